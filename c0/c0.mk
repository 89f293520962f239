# C0 revision: B0's function with gated register banks, on all layers

C0_SRC ?= build/c0/src
C0_RTL_PATCH ?= c0/rtl.patch
C0_BENCH_WORK ?= build/c0/bench

.PHONY: c0-sources c0-bench

# Copy the B0 sources, then apply the C0 patch
# The bench is B0's, unchanged. Files whose content is unchanged keep their
# dates, so that the flow does not synthesize again.
c0-sources: b0-sources
	@test -n "$(C0_SRC)"
	rm -rf $(C0_SRC).new
	mkdir -p $(C0_SRC).new $(C0_SRC)
	cp -r $(B0_SRC)/rtl $(B0_SRC)/tb $(C0_SRC).new/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(C0_SRC).new < $(C0_RTL_PATCH)
	sed 's#$(B0_SRC)/#$(C0_SRC)/#g' $(B0_SRC)/design.json > $(C0_SRC).new/design.json
	! grep -q '$(B0_SRC)' $(C0_SRC).new/design.json
	rsync -rc --delete $(C0_SRC).new/ $(C0_SRC)/
	rm -rf $(C0_SRC).new
	@echo "C0 sources in $(C0_SRC)"

# Build the C0 bench with Verilator and run every bench run
c0-bench: c0-sources
	$(MAKE) --no-print-directory bench-runs BENCH_SRC=$(C0_SRC) BENCH_WORK=$(C0_BENCH_WORK) BENCH_NAME=C0

# Cells the C0 flow must not pick
# Up to placement, A0's list. From the clock tree on, the kit's hold buffers
# HB1xp67 to HB4xp67, which A0's *xp* pattern bars, are freed for hold repair.
# Placement keeps them barred, so that port and slew buffers are never delay
# cells. The other weak cells stay barred, as in A0.
c0_hold_dont_use := *x1p*_ASAP7* A*xp*_ASAP7* HAxp5_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
	DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDFL*_ASAP7*

C0_WORK ?= $(work_home)
c0_orfs := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/c0/config.mk \
	WORK_HOME=$(C0_WORK) \
	NUM_CORES=$(NUM_CORES) \
	C0_SRC=$(C0_SRC)

.PHONY: c0-synth c0-place c0-cts

c0-synth: c0-sources
	$(c0_orfs) DONT_USE_CELLS='$(dont_use)' synth

c0-place: c0-synth
	$(c0_orfs) DONT_USE_CELLS='$(dont_use)' place

c0-cts: c0-place
	$(c0_orfs) DONT_USE_CELLS='$(c0_hold_dont_use)' cts

# Routing and the finished block
# The hold cells stay free, since global routing repairs hold again.
.PHONY: c0-grt c0-route c0-finish

c0-grt: c0-cts
	$(c0_orfs) DONT_USE_CELLS='$(c0_hold_dont_use)' grt

c0-route: c0-grt
	$(c0_orfs) DONT_USE_CELLS='$(c0_hold_dont_use)' route

c0-finish: c0-route
	$(c0_orfs) DONT_USE_CELLS='$(c0_hold_dont_use)' finish

# Vt swaps on the routed block's failing setup paths, then its own final stage
# As in A0 (make eco-timing), on the sign-off's own extraction of the routed
# base block.
c0_base := $(C0_WORK)/results/asap7/hru_c0/base
c0_final := $(C0_WORK)/results/asap7/hru_c0/eco
c0_eco_parasitics := $(dir $(C0_WORK))signoff_c0_base

.PHONY: c0-eco

c0-eco: c0-finish
	mkdir -p $(c0_final) $(C0_WORK)/logs/asap7/hru_c0/eco $(C0_WORK)/reports/asap7/hru_c0/eco
	signoff run signoff/hru_c0.toml --only parasitics -D variant=base -D flow=$(C0_WORK)/results/asap7/hru_c0 \
		-j $(NUM_CORES) --out $(c0_eco_parasitics)
	$(c0_orfs) DONT_USE_CELLS='$(c0_hold_dont_use)' FLOW_VARIANT=eco ECO_PARASITICS=$(c0_eco_parasitics)/parasitics \
		run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_eco_timing
	openroad -python -exit -no_init -no_splash flow/eco_apply.py $(c0_base)/6_final.odb \
		$(c0_final)/vt_swaps.tsv $(c0_final)/5_route.odb
	$(c0_orfs) DONT_USE_CELLS='$(c0_hold_dont_use)' FLOW_VARIANT=eco do-finish
	$(c0_orfs) DONT_USE_CELLS='$(c0_hold_dont_use)' FLOW_VARIANT=eco do-gds

# Hand-off views, own checks and sign-off of the finished C0 block
c0_views_dir ?= build/views_c0
c0_own_checks := check-vt-mix check-spares check-utilization scan-shift check-floorplan

.PHONY: views-c0 own-checks-c0 signoff-c0

# Write them with the A0 recipes, on C0's constraints (B0's)
views-c0:
	$(MAKE) --no-print-directory views views_dir=$(c0_views_dir) views_odb=$(c0_final)/6_final.odb \
		views_gds=$(c0_final)/6_final.gds HRU_REVISION_SDC=$(CURDIR)/constraints/b0.sdc

# A0's own checks of the finished block, on C0's databases
own-checks-c0:
	$(MAKE) --no-print-directory own-checks own_checks='$(c0_own_checks)' own_checks_dir=build/own_checks_c0 \
		final=$(c0_final) results=$(c0_base)

# C0 from its sources to the sign-off, after A0's and B0's
# Its detailed routing takes about 30 GB, so it runs alone.
signoff-c0:
	$(MAKE) c0-eco
	$(MAKE) views-c0
	@status=0; \
	$(MAKE) own-checks-c0 || status=1; \
	signoff run signoff/hru_c0.toml -D flow=$(C0_WORK)/results/asap7/hru_c0 -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	exit $$status
