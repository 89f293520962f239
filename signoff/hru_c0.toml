include = "signoff/hru.common.toml"
design = "$src/design.json"

# C0 sources from make c0-sources, its blocks from make signoff-c0
# The routed base block is read with -D variant=base, for the parasitics that
# the ECO stage repairs against.
[vars]
src = "build/c0/src"
flow = "build/flow/results/asap7/hru_c0"
variant = "eco"

[files]
synth = "$flow/base/1_2_yosys.v"
odb = "$flow/$variant/6_final.odb"
gds = "$flow/$variant/6_final.gds"

# C0 has B0's function, so it reads B0's suppress-bit bound in each mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/b0_shift.sdc"]

# CONTROL bit 2 reads reg_wdata[2], as in B0
[[allow]]
what = "unread_input"
names = [
  "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]",
  "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
  "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
  "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "the register port carries 32-bit words, but only CONTROL is writable and in C0, as in B0, it holds bits 2 to 0; writes to the other bits are ignored, as the register map specifies"

[[crossing]]
scheme = "qualified"
from = ["reg_wdata[2]"]
reason = "the loop-suppress bit is loaded straight from the port, in the clk access that the synchronised request enables; the requester holds reg_wdata from reg_req until reg_ack, which rises only after that access"
