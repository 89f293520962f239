# Melaleuca-HRU scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have only a typical view, so their spread is widened to 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Shifting
# scan_en is left free and timed as a port with the 4000 ps budget below, so
# that a change of scan_en settles at every scan flop's SE pin and every clock
# gate's test enable before the next edge. The functional inputs of the scan
# flops are then timed too, at 10 ns.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Ports on clk
set core_inputs [get_ports {resolve_valid* resolve_block* resolve_slot* resolve_mispredict* resolve_taken* resolve_target_hash* alloc_valid alloc_slots* alloc_snapshot* alloc_repair* fill_in_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {resolve_ready* squash_* alloc_ready alloc_block* restore_* repair_* fill_out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ports on reg_clk, chain 16 included
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[16]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[16]}]
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Scan enable to chain 16
# Chain 16 shifts on reg_clk, which this SDC leaves unrelated to clk, so
# scan_en's budget on clk cannot time its flops, and the crossing bound below
# would hold them to one functional period. They are bounded from the pin to
# the shift period instead, so that the 4000 ps outside the block and the
# scan_en tree inside it fit one 10 ns test cycle. Before the scan flops are
# swapped in, scan_en reaches no register and the bound is left out.
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]] > 0} {
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# Resets
# rst_n and reg_rst_n assert asynchronously and are released through two-flop
# reset synchronisers, so only the wire to the first stages is bounded, to the
# functional clk period, and the hold check is left out.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Crossings between clk and reg_clk
# No chain crosses a clock. The functional crossings through the register
# handshake's synchronisers keep the bound they have in functional mode, one
# clk period, and their hold check is left out.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
