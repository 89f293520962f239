# B0 sources and bench

B0_SRC ?= build/b0/src
B0_RTL_PATCH ?= eco/b0_rtl.patch
B0_TB_PATCH ?= eco/b0_tb.patch
B0_BENCH_WORK ?= build/b0/bench
BENCH_TIMEOUT ?= 120

.PHONY: b0-sources b0-bench bench-runs

# Copy the A0 RTL and bench, then apply the B0 patches
# A hunk that does not apply exactly fails the target, so the patches must be
# brought up to date whenever rtl/ or tb/ moves. The B0 design description
# gives the second random seed's run to the B0 run, because the bench may have
# twelve runs at most.
b0-sources:
	@test -n "$(B0_SRC)"
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)
	cp -r rtl tb $(B0_SRC)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(B0_SRC) < $(B0_RTL_PATCH)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(B0_SRC) < $(B0_TB_PATCH)
	$(PYTHON) -c 'import json, sys; src = sys.argv[1]; d = json.load(open("design.json")); \
		d["files"] = [src + "/" + f for f in d["files"]]; d["bench"]["files"] = [src + "/" + f for f in d["bench"]["files"]]; \
		runs = d["bench"]["plusargs"]; runs[runs.index("+test=random +seed=2")] = "+test=b0"; \
		json.dump(d, open(src + "/design.json", "w"), indent=2)' $(B0_SRC) || \
		{ echo "design.json has no +test=random +seed=2 run to give to +test=b0"; exit 1; }
	@echo "B0 sources in $(B0_SRC)"

# Build the B0 bench with Verilator and run every bench run of the B0 design
b0-bench: b0-sources
	$(MAKE) --no-print-directory bench-runs BENCH_SRC=$(B0_SRC) BENCH_WORK=$(B0_BENCH_WORK) BENCH_NAME=B0

# Build a patched copy's bench and run each of its runs
bench-runs:
	@test -n "$(BENCH_SRC)" -a -n "$(BENCH_WORK)"
	rm -rf $(BENCH_WORK)
	mkdir -p $(BENCH_WORK)
	@echo "building the $(BENCH_NAME) bench in $(BENCH_WORK)"
	@verilator --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style \
		--top-module hru_tb -Mdir $(BENCH_WORK)/obj \
		$$($(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(BENCH_SRC)/design.json) \
		sim/fakeregfile_128x64.v tests/models/ICGx1_ASAP7_75t_R.v \
		> $(BENCH_WORK)/build.log 2>&1 || { tail -n 20 $(BENCH_WORK)/build.log; exit 1; }
	@period=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(BENCH_SRC)/design.json); \
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_SRC)/design.json > $(BENCH_WORK)/runs.txt; \
	failed=""; \
	while read -r arguments; do \
		name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
		log=$(BENCH_WORK)/$$(echo "$$name" | tr '=,' '_-').log; \
		timeout $(BENCH_TIMEOUT) $(BENCH_WORK)/obj/Vhru_tb $$arguments +period_ns=$$period > $$log 2>&1 < /dev/null; \
		if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			echo "PASS $$name"; \
		else \
			grep -m 5 '^ERROR' $$log; echo "FAIL $$name ($$log)"; failed="$$failed $$name"; \
		fi; \
		if [ "$$name" = "test=workload" ]; then grep '^FIGURE' $$log; fi; \
	done < $(BENCH_WORK)/runs.txt; \
	if [ -n "$$failed" ]; then echo "$(BENCH_NAME) bench failed:$$failed"; exit 1; fi; \
	echo "$(BENCH_NAME) bench: all runs passed"
