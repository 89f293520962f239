# Melaleuca-HRU revision C0 flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export DESIGN_NICKNAME = hru_c0
export C0_DIR := $(PROJECT_DIR)/c0
C0_SRC ?= build/c0/src

# Sources
# make c0-sources writes the C0 copy of the RTL.
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/$(C0_SRC)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/c0_flow.sdc
export HRU_FLOW_SDC = $(SDC_FILE)

# Placement
# The select registers stay in the select guide, and the scan chains take
# their flops gate by gate.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(C0_DIR)/placement_guides.tcl
export POST_GLOBAL_PLACE_TCL = $(C0_DIR)/post_global_place.tcl

# Clock tree
# The input port registers get a tree of their own, whose root is fed after
# the tree so that they are clocked ahead of the registers' mean, and their
# inputs meet hold by arrival rather than by buffers. At FF the 5% derates
# part an early reference from a late capture by about 28 ps, so the lead at
# SS is 40 ps, and at most 50, inside the port registers' 5% of the period.
# The allocation registers then launch the SRAM write data that much
# earlier, so the SRAMs lead by 75 ps. Each of those feeds is a tap buffer
# from the register tree net point whose arrival fits (c0/clock_taps.tcl).
export PRE_CTS_TCL = $(C0_DIR)/cts_pre.tcl
# No dummy loads: run 4's tree held 875 of them (70 um2) on its leaves, in
# the age matrix where global routing overflowed.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load
export POST_CTS_TCL = $(C0_DIR)/cts_post.tcl
export PORT_CLOCK_LEAD = 40
export PORT_CLOCK_LEAD_MAX = 50
export SRAM_CLOCK_LEAD = 75
export CLOCK_TAP_CELL = BUFx12_ASAP7_75t_L
export CLOCK_TAP_TOLERANCE = 3
export CLOCK_TAP_PER_NET = 3

# Global routing
# The stage's own repair is replaced by C0's, which routes again between
# its setup and hold repairs (c0/grt_post.tcl). The hold repair of the tree
# and of global routing takes the largest hold cell for every chain; each is
# then sized down to the delay it must give.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(C0_DIR)/grt_post.tcl

# Hook scripts are inputs of their stages
c0_results = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(c0_results)/1_2_yosys.v: $(SYNTH_SCRIPT) $(VERILOG_FILES)
$(c0_results)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(LAYER_PARASITICS_FILE)
$(c0_results)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(c0_results)/3_1_place_gp_skip_io.odb: $(PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(FLOW_DIR)/placement_guides.tcl
$(c0_results)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/post_global_place.tcl $(FLOW_DIR)/spare_cells.tcl $(FLOW_DIR)/scan_stitch.tcl $(C0_DIR)/scan_group.tcl $(C0_DIR)/select_registers.tcl
$(c0_results)/3_4_place_resized.odb: $(POST_RESIZE_TCL)
$(c0_results)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_DIR)/cts_pre.tcl $(FLOW_DIR)/clock_hang.tcl $(C0_DIR)/clock_taps.tcl
$(c0_results)/5_1_grt.odb: $(POST_GLOBAL_ROUTE_TCL) $(C0_DIR)/hold_cells.tcl
