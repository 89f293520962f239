# Melaleuca-HRU implementation

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3

FLOW_WORK ?= $(CURDIR)/build/flow
work_home := $(FLOW_WORK)
results := $(work_home)/results/asap7/hru/base
final := $(work_home)/results/asap7/hru/eco
reports := $(work_home)/reports/asap7/hru/base
logs := $(work_home)/logs/asap7/hru/base

# Cells the flow must not pick
# The platform's list bars every scan flop and clock gate. This one bars DFFHQx4,
# so flops map to DFFHQNx1, whose scan twin is SDFHx1, and leaves ICG* and SDFH*
# free for the clock-gate and scan steps.
dont_use := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDFL*_ASAP7*

orfs := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(work_home) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(dont_use)'

include flow/views.mk

# B0 respin: patches, metal-only ECO and its views
include $(wildcard eco/*.mk)

# C0 revision
include c0/c0.mk

.PHONY: synth floorplan place cts route finish eco-timing place-report final-picture path-picture drop-maps pictures clock-report signoff signoff-a0 signoff-b0 own-checks \
	xcheck xcheck-selftest check-vt-mix check-vt-mix-selftest check-spares check-spares-selftest \
	check-utilization check-utilization-selftest scan-shift scan-shift-selftest flow-checks ci check-floorplan check-floorplan-selftest clean-place clean-flow

# Stages
synth:
	$(orfs) synth

floorplan:
	$(orfs) floorplan

place:
	$(orfs) place

cts:
	$(orfs) cts

route:
	$(orfs) route

# Fill, final report and GDS
finish:
	$(orfs) finish

# Vt swaps on the routed block's failing setup paths, then its own final stage
# The repair reads the sign-off's own extraction of the routed block.
eco_parasitics := $(dir $(work_home))signoff_base

eco-timing: finish
	mkdir -p $(work_home)/results/asap7/hru/eco $(work_home)/logs/asap7/hru/eco $(work_home)/reports/asap7/hru/eco
	signoff run signoff/hru.toml --only parasitics -D variant=base -j $(NUM_CORES) --out $(eco_parasitics)
	$(orfs) FLOW_VARIANT=eco ECO_PARASITICS=$(eco_parasitics)/parasitics \
		run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_eco_timing
	openroad -python -exit -no_init -no_splash flow/eco_apply.py $(results)/6_final.odb \
		$(final)/vt_swaps.tsv $(final)/5_route.odb
	$(orfs) FLOW_VARIANT=eco do-finish
	$(orfs) FLOW_VARIANT=eco do-gds

# Timing, congestion and pictures of the placed block
place-report:
	QT_QPA_PLATFORM=offscreen $(orfs) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_report

# Picture of the routed block
final-picture:
	QT_QPA_PLATFORM=offscreen $(orfs) run RUN_SCRIPT=$(CURDIR)/flow/final_picture.tcl RUN_LOG_NAME_STEM=6_picture

# Worst select-loop path at SS on the final block, on the sign-off's extraction
path-picture:
	QT_QPA_PLATFORM=offscreen $(orfs) run RUN_SCRIPT=$(CURDIR)/flow/path_picture.tcl RUN_LOG_NAME_STEM=6_path_picture \
		PATH_SPEF=$(CURDIR)/build/signoff/hru/parasitics/SS.spef

# Drop maps of both rails from the sign-off's terminal voltages
drop_maps := build/drop_maps
drop-maps:
	$(PYTHON) scripts/drop_map.py build/signoff/hru/ir $(drop_maps)/a0 --odb $(final)/6_final.odb --label A0
	$(PYTHON) scripts/drop_map.py build/signoff/hru_b0/ir $(drop_maps)/b0 --odb $(b0_results)/6_final.odb --label B0

# Every picture of both blocks after make signoff, the layouts cut to 64 colours for the records
pictures := build/pictures
pictures: final-picture path-picture drop-maps b0-picture
	mkdir -p $(pictures)
	for picture in hru_routed hru_grid hru_select_path hru_b0_changes; do \
		magick $(work_home)/$$picture.png -colors 64 PNG8:$(pictures)/$$picture.png || exit 1; \
	done
	cp $(drop_maps)/a0/VDD_drop.png $(pictures)/a0_vdd_drop.png
	cp $(drop_maps)/a0/VSS_drop.png $(pictures)/a0_vss_drop.png
	cp $(drop_maps)/b0/VDD_drop.png $(pictures)/b0_vdd_drop.png
	cp $(drop_maps)/b0/VSS_drop.png $(pictures)/b0_vss_drop.png

# Insertion delay, skew and clock gate placement after the clock tree
clock-report:
	QT_QPA_PLATFORM=offscreen $(orfs) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=4_clock_report CLOCK_REPORT_ODB=4_cts.odb

# Constraints, placement and supplies of the placed block
flow-checks:
	$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_checks

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(results)/3_place.odb flow/config.mk

# The check must fail on a floorplan with known faults
check-floorplan-selftest:
	@if $(PYTHON) scripts/check_floorplan.py --facts tests/cases/floorplan_bad.json flow/config.mk; then \
		echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else \
		echo "check_floorplan.py failed the bad floorplan, as it must"; \
	fi

# No control output unknown after reset, in a four-state simulation
xcheck:
	bash scripts/xcheck.sh

xcheck-selftest:
	@if bash scripts/xcheck.sh --fault; then \
		echo "xcheck.sh passed an undriven allocation valid"; exit 1; \
	else \
		echo "xcheck.sh failed the undriven allocation valid, as it must"; \
	fi

check-vt-mix:
	$(PYTHON) scripts/check_vt_mix.py $(final)/6_final.odb

check-vt-mix-selftest:
	@if $(PYTHON) scripts/check_vt_mix.py --cells tests/cases/vt_bad.json; then \
		echo "check_vt_mix.py passed a block over the SLVT share"; exit 1; \
	else \
		echo "check_vt_mix.py failed the block over the SLVT share, as it must"; \
	fi

# Shift through every scan chain of the final netlist
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(final)/6_final.v --work build/own_checks/scan_shift

# The shift must fail once a chain is broken
scan-shift-selftest:
	$(PYTHON) scripts/scan_shift.py tests/cases/scan_shift_small.v --chains 3 --work build/own_checks/scan_shift_small
	@if $(PYTHON) scripts/scan_shift.py tests/cases/scan_shift_small.v --chains 3 --break si --work build/own_checks/scan_shift_small; then \
		echo "scan_shift.py passed a broken chain"; exit 1; \
	else \
		echo "scan_shift.py failed the broken chain, as it must"; \
	fi

check-utilization:
	$(PYTHON) scripts/check_utilization.py $(final)/6_final.odb

check-utilization-selftest:
	@if $(PYTHON) scripts/check_utilization.py --facts tests/cases/utilization_bad.json; then \
		echo "check_utilization.py passed a core at 60% utilization"; exit 1; \
	else \
		echo "check_utilization.py failed the bad core, as it must"; \
	fi

check-spares:
	$(PYTHON) scripts/check_spares.py $(final)/6_final.odb

check-spares-selftest:
	@for case in spares_bad spares_clock_bad; do \
		if $(PYTHON) scripts/check_spares.py --facts tests/cases/$$case.json; then \
			echo "check_spares.py passed tests/cases/$$case.json"; exit 1; \
		fi; \
	done; echo "check_spares.py failed both bad cases, as it must"

# The project's own checks of the finished block, each with its bad case
own_checks := xcheck xcheck-selftest check-vt-mix check-vt-mix-selftest \
	check-spares check-spares-selftest check-utilization check-utilization-selftest \
	scan-shift scan-shift-selftest check-floorplan check-floorplan-selftest clock-report

own_checks_dir ?= build/own_checks
own-checks:
	@mkdir -p $(own_checks_dir); failed=""; \
	for check in $(own_checks); do \
		echo "=== $$check"; \
		if $(MAKE) --no-print-directory $$check > $(own_checks_dir)/$$check.log 2>&1; then \
			tail -n 2 $(own_checks_dir)/$$check.log; echo "PASS $$check"; \
		else \
			tail -n 5 $(own_checks_dir)/$$check.log; echo "FAIL $$check ($(own_checks_dir)/$$check.log)"; failed="$$failed $$check"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# Everything from a clean checkout to both revisions' GDS, views and sign-off
# A0 and B0 are judged one after the other once the A0 block is final, each
# sign-off alone, since three side by side once ran out of memory; B0 is
# judged even when A0 fails.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
signoff:
	$(MAKE) eco-timing
	@status=0; \
	$(MAKE) signoff-a0 || status=1; \
	$(MAKE) signoff-b0 || status=1; \
	exit $$status

signoff-a0:
	$(MAKE) views
	@status=0; \
	$(MAKE) own-checks || status=1; \
	signoff run signoff/hru.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# B0 on the final A0 block: patched sources, both ECOs, views, own checks, sign-off
signoff-b0:
	$(MAKE) b0-synth
	$(MAKE) b0
	$(MAKE) views-b0
	@status=0; \
	$(MAKE) check-eco-gates-selftest reroute-probe-selftest layer-xor layer-xor-selftest spare-report spare-report-selftest || status=1; \
	signoff run signoff/hru_b0.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

ci:
	$(MAKE) place
	$(MAKE) flow-checks

clean-place:
	$(orfs) clean_place

clean-flow:
	rm -rf $(work_home)
