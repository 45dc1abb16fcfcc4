# LISTED MISSES
# Bench runs that fail on the current RTL. They stay out of design.json's runs,
# and so out of CI, until the mend of their cause lands, and the README lists
# them. The target builds the bench as the sign-off bench check does and fails
# while any of them fails.
MISS_DIR  := build/misses
MISS_RUNS := waiting
MISS_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --top-module slc_tb -Itb -Irtl -Imodel

.PHONY: bench-misses

bench-misses:
	@mkdir -p $(MISS_DIR)
	files=$$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))'); \
	  $(MISS_VERILATOR) --Mdir $(MISS_DIR)/obj -o bench tests/models/*.v tests/misses/bench_cells.v $$files > $(MISS_DIR)/build.log 2>&1 \
	  || { tail -20 $(MISS_DIR)/build.log; echo "bench-misses: the bench did not build"; exit 2; }
	failed=0; for run in $(MISS_RUNS); do \
	  $(MISS_DIR)/obj/bench +verilator+seed+1 +test=$$run +period_ns=0.938 > $(MISS_DIR)/$$run.log 2>&1 || true; \
	  if tail -1 $(MISS_DIR)/$$run.log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(MISS_DIR)/$$run.log; then \
	    echo "bench-misses: $$run passes"; \
	  else \
	    echo "bench-misses: $$run fails: $$(grep -m1 'BENCH FAIL' $(MISS_DIR)/$$run.log || tail -1 $(MISS_DIR)/$$run.log)"; failed=1; \
	  fi; \
	done; test $$failed -eq 0
