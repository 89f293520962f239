# B0 metal-only changes on the routed A0 block

b0_results := $(work_home)/results/asap7/hru/b0
b0_gate_lists := $(b0_results)/b0_hold_gates.tsv $(b0_results)/b0_loop_repair_gates.tsv
b0_selftest := $(work_home)/b0_selftest

.PHONY: b0 b0-timing check-eco-gates check-eco-gates-selftest

# Both changes in order, then the block's own final stage and GDS
b0: $(final)/6_final.odb
	mkdir -p $(b0_results) $(work_home)/logs/asap7/hru/b0 $(work_home)/reports/asap7/hru/b0
	$(orfs) FLOW_VARIANT=b0 run RUN_SCRIPT=$(CURDIR)/eco/b0_hold.tcl RUN_LOG_NAME_STEM=5_b0_hold
	$(orfs) FLOW_VARIANT=b0 run RUN_SCRIPT=$(CURDIR)/eco/b0_loop_repair.tcl RUN_LOG_NAME_STEM=5_b0_loop_repair
	$(MAKE) --no-print-directory check-eco-gates
	$(orfs) FLOW_VARIANT=b0 do-finish
	$(orfs) FLOW_VARIANT=b0 do-gds

# Clock-gate enables and the changed paths, A0 and B0 side by side
b0-timing:
	$(orfs) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/eco/b0_timing.tcl RUN_LOG_NAME_STEM=6_b0_timing
	$(orfs) FLOW_VARIANT=b0 HRU_REVISION_SDC=$(CURDIR)/constraints/b0.sdc run RUN_SCRIPT=$(CURDIR)/eco/b0_timing.tcl RUN_LOG_NAME_STEM=6_b0_timing

check-eco-gates:
	$(PYTHON) scripts/check_eco_gates.py $(b0_gate_lists)

# The check must fail on a change of 31 gates and pass one of 30
# Each list ends with the AO22 of a spare MUX2 without its select inverter,
# which still counts as two gates.
check-eco-gates-selftest:
	@mkdir -p $(b0_selftest)
	@for count in 30 31; do \
		printf 'change\tinstance\tmaster\tx_um\ty_um\treach_um\tfunction\n' > $(b0_selftest)/gates_$$count.tsv; \
		for cluster in $$(seq 1 $$((count - 2))); do \
			printf 'case\tspare_%d_nand2\tNAND2x1_ASAP7_75t_R\t0\t0\t0\tgate\n' $$cluster >> $(b0_selftest)/gates_$$count.tsv; \
		done; \
		printf 'case\tspare_0_mux\tAO22x1_ASAP7_75t_R\t0\t0\t0\tmux\n' >> $(b0_selftest)/gates_$$count.tsv; \
	done
	$(PYTHON) scripts/check_eco_gates.py $(b0_selftest)/gates_30.tsv
	@if $(PYTHON) scripts/check_eco_gates.py $(b0_selftest)/gates_31.tsv; then \
		echo "check_eco_gates.py passed a change of 31 gates"; exit 1; \
	else \
		echo "check_eco_gates.py failed the change of 31 gates, as it must"; \
	fi

# The reroute on the flow's gcd block, with every fifth signal net rerouted
# It runs in minutes, where the B0 block takes hours to reach.
# The flow's Makefile gives some .sdc files no rule of their own, so under make -j
# (as in make signoff) a fresh gcd build stops on them: it runs with -j1.
probe_home := $(abspath build/reroute_probe)
probe_env = PROJECT_DIR=$(CURDIR) PROBE_OUT=$(probe_home)/out \
	PROBE_DB=$(probe_home)/gcd/results/asap7/gcd/base/5_route.odb \
	PROBE_FASTROUTE_TCL=$(FLOW_HOME)/platforms/asap7/fastroute.tcl \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4

.PHONY: reroute-probe
reroute-probe:
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
		DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(probe_home)/gcd NUM_CORES=2 route
	$(probe_env) openroad -no_init -no_splash -threads 2 -exit eco/reroute_probe.tcl
	$(probe_env) openroad -no_init -no_splash -threads 2 -exit eco/reroute_check.tcl

# The probe must fail once the held copies take the half-width end extension
.PHONY: reroute-probe-selftest
reroute-probe-selftest: reroute-probe
	mkdir -p $(probe_home)/bad/eco
	sed 's/ STRIPE$$/ NONE/' eco/b0_spares.tcl > $(probe_home)/bad/eco/b0_spares.tcl
	! cmp -s eco/b0_spares.tcl $(probe_home)/bad/eco/b0_spares.tcl
	$(probe_env) PROJECT_DIR=$(probe_home)/bad PROBE_OUT=$(probe_home)/bad/out \
		openroad -no_init -no_splash -threads 2 -exit eco/reroute_probe.tcl
	@if $(probe_env) PROBE_OUT=$(probe_home)/bad/out \
		openroad -no_init -no_splash -threads 2 -exit eco/reroute_check.tcl; then \
		echo "reroute_check.tcl passed held copies with extended ends"; exit 1; \
	else \
		echo "reroute_check.tcl failed held copies with extended ends, as it must"; \
	fi

# Picture of the B0 block with the wires of the nets on the spare cells it uses
.PHONY: b0-picture
b0-picture:
	QT_QPA_PLATFORM=offscreen B0_ODB=$(b0_results)/6_final.odb B0_GATES="$(b0_gate_lists)" \
		B0_PICTURE=$(work_home)/hru_b0_changes.png openroad -no_init -no_splash -exit eco/b0_picture.tcl
