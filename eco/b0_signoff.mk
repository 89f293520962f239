# B0 layer XOR, spare report and synthesis

B0_SRC ?= build/b0/src
b0_final_dir ?= $(work_home)/results/asap7/hru/b0

.PHONY: layer-xor layer-xor-selftest spare-report spare-report-selftest b0-synth

# Compare A0 and B0 on every layer
klayout_python ?= $(or $(PYTHON_EXE),python3)
layer_xor_threads ?= $(shell n=$(NUM_CORES); echo $$((n < 4 ? n : 4)))
layer_xor = $(klayout_python) scripts/layer_xor.py --threads $(layer_xor_threads)
layer_xor_a0 ?= $(final)/6_final.gds
layer_xor_b0 ?= $(b0_final_dir)/6_final.gds
layer_xor_dir ?= build/layer_xor

layer-xor:
	$(layer_xor) $(layer_xor_a0) $(layer_xor_b0) --report $(layer_xor_dir)/a0_b0.tsv

# Pass a GDS against itself and against a copy with one shape more on M2,
# and fail a copy with one shape more on M1
layer-xor-selftest:
	@mkdir -p $(layer_xor_dir)
	$(layer_xor) $(layer_xor_a0) $(layer_xor_dir)/m1_added.gds --add-shape M1
	$(layer_xor) $(layer_xor_a0) $(layer_xor_dir)/m2_added.gds --add-shape M2
	$(layer_xor) $(layer_xor_a0) $(layer_xor_a0)
	$(layer_xor) $(layer_xor_a0) $(layer_xor_dir)/m2_added.gds --report $(layer_xor_dir)/m2_added.tsv
	@awk -F '\t' '$$2 == "20/0" && $$5 > 0 { found = 1 } END { exit !found }' $(layer_xor_dir)/m2_added.tsv || \
		{ echo "layer_xor.py did not report the shape added on M2"; exit 1; }
	@$(layer_xor) $(layer_xor_a0) $(layer_xor_dir)/m1_added.gds; status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "layer_xor.py failed the GDS with a shape added on M1, as it must"; \
	else \
		echo "layer_xor.py gave exit status $$status on a GDS with a shape added on M1, not 1"; exit 1; \
	fi

# Report the spares of A0, and of B0 against the gates that its scripts list
spare_report_dir ?= build/spare_report
b0_gate_files ?= $(b0_final_dir)/b0_hold_gates.tsv $(b0_final_dir)/b0_loop_repair_gates.tsv

spare-report:
	$(PYTHON) scripts/spare_report.py $(final)/6_final.odb --out $(spare_report_dir)/a0.txt
	$(PYTHON) scripts/spare_report.py $(b0_final_dir)/6_final.odb --gates $(b0_gate_files) --out $(spare_report_dir)/b0.txt

# Fail once 300 spares are taken, which leaves 1.32% of A0's instances free
spare-report-selftest:
	@mkdir -p $(spare_report_dir)
	@if $(PYTHON) scripts/spare_report.py $(final)/6_final.odb --plant 300 > $(spare_report_dir)/planted.txt; then \
		echo "spare_report.py passed a block with 300 spares taken"; exit 1; \
	elif grep '^FAIL spare share left' $(spare_report_dir)/planted.txt; then \
		echo "spare_report.py failed the block with 300 spares taken, as it must"; \
	else \
		tail -n 3 $(spare_report_dir)/planted.txt; echo "spare_report.py failed for another reason"; exit 1; \
	fi

# Synthesise the B0 RTL with the A0 script, then keep A0's cones where B0 leaves the RTL alone
# The fresh synthesis can build an unchanged cone another way, which the
# equivalence check with the A0 layout cannot decide (the population count in
# u_regs, for one).
b0_rtl_files = $(abspath $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(B0_SRC)/design.json))
b0_synth_dir := $(work_home)/results/asap7/hru/b0_synth
b0_liberty := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
b0_yosys = yosys -q -p 'read_liberty -lib $(b0_liberty); $(1)'

b0-synth: b0-sources
	@test -n '$(b0_rtl_files)' || { echo "$(B0_SRC)/design.json lists no RTL files"; exit 1; }
	$(orfs) FLOW_VARIANT=b0_synth VERILOG_FILES='$(b0_rtl_files)' synth
	$(call b0_yosys,read_rtlil $(results)/1_1_yosys_canonicalize.rtlil; write_json $(b0_synth_dir)/a0_rtl.json)
	$(call b0_yosys,read_rtlil $(b0_synth_dir)/1_1_yosys_canonicalize.rtlil; write_json $(b0_synth_dir)/b0_rtl.json)
	$(call b0_yosys,read_verilog $(results)/1_2_yosys.v; hierarchy -top hru; write_json $(b0_synth_dir)/a0_netlist.json)
	$(call b0_yosys,read_verilog $(b0_synth_dir)/1_2_yosys.v; hierarchy -top hru; write_json $(b0_synth_dir)/b0_netlist.json)
	$(PYTHON) eco/b0_incremental.py --a0-rtl $(b0_synth_dir)/a0_rtl.json --b0-rtl $(b0_synth_dir)/b0_rtl.json \
		--a0-netlist $(b0_synth_dir)/a0_netlist.json --b0-netlist $(b0_synth_dir)/b0_netlist.json \
		--out $(b0_synth_dir)/1_3_incremental.json --report $(b0_synth_dir)/1_3_incremental.rpt
	$(call b0_yosys,read_json $(b0_synth_dir)/1_3_incremental.json; hierarchy -check -top hru; check -assert -mapped; \
		tee -q -o $(b0_synth_dir)/1_3_incremental_stat.txt stat; write_verilog -nohex -nodec $(b0_synth_dir)/1_3_incremental.v)
	@tail -n 1 $(b0_synth_dir)/1_3_incremental.rpt
