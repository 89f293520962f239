include = "signoff/hru.common.toml"
design = "$src/design.json"

# B0 sources from make b0-sources, its netlist from make b0-synth, its layout from make b0
[vars]
src = "build/b0/src"
flow = "build/flow/results/asap7/hru"

[files]
synth = "$flow/b0_synth/1_3_incremental.v"
odb = "$flow/b0/6_final.odb"
gds = "$flow/b0/6_final.gds"

# Metal-only change on the routed A0 block
[frozen]
start = "$flow/eco/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

# B0 adds the suppress bit's crossing bound in each mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/b0_shift.sdc"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# CONTROL bit 2 reads reg_wdata[2] in B0
[[allow]]
what = "unread_input"
names = [
  "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]",
  "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
  "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
  "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "the register port carries 32-bit words, but only CONTROL is writable and in B0 it holds bits 2 to 0; writes to the other bits are ignored, as the register map specifies"

[[crossing]]
scheme = "qualified"
from = ["reg_wdata[2]"]
reason = "the loop-suppress bit is loaded straight from the port, in the clk access that the synchronised request enables; the requester holds reg_wdata from reg_req until reg_ack, which rises only after that access"
