# Melaleuca-HRU limits

kind = "block"
kit = "asap7"

# planned size is about 48,000 cells; this is the ceiling
cells = 96000

[limits]
ir_drop_pct = 3

# Static drop: 3% per rail, taking 1.5 mW per SRAM. The power and drop
# checks take each SRAM at its own Liberty power on the workload (about
# 5 mW), which is above 1.5 mW, and add no macro_mw: a drop within the
# limit at that power is within it at 1.5 mW.

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# ports in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# west edge
[[timing.port]]
name = ["resolve_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["squash_*"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# east edge
[[timing.port]]
name = ["alloc_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["restore_*", "repair_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# south and north edges
[[timing.port]]
name = ["fill_in_*", "fill_out_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# every other port, scan included
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained rates and restore latency from the workload run
[[goal]]
figure = "bench_alloc_per_kcycle"
min = 1000

[[goal]]
figure = "bench_resolve_per_kcycle"
min = 4000

[[goal]]
figure = "bench_restore_per_kcycle"
min = 1000

[[goal]]
figure = "bench_restore_latency_cycles"
max = 6

# outline at RTL freeze: 1.2 wide to 1 tall at 46% starting utilization,
# 173.772 x 146.88 um die around a 169.452 x 142.56 um core
[[goal]]
figure = "die_area_um2"
max = 25524
