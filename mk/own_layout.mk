# OWN LAYOUT CHECKS
# The array flush and the IR drop per shift slot run outside CI. On placed
# databases the flush took 41 minutes in Icarus on one thread, and the IR
# script 5 minutes for the slice and 17 for the top. The databases are
# variables, so the same targets run on the final ones.
OWN_LAYOUT_DIR ?= build/own_layout

.PHONY: scan-flush scan-flush-selftest ir-slots ir-slots-selftest

# ARRAY FLUSH
FLUSH_TOP_ODB      ?= build/slc_top/8_detail_place.odb
FLUSH_SLICE_ODB    ?= build/slc_slice/8_detail_place.odb
FLUSH_TOP_CHAINS   ?= build/slc_top/scan_chains.txt
FLUSH_SLICE_CHAINS ?= build/slc_slice/scan_chains.txt
FLUSH_SLICE_ORDER  ?= $(dir $(FLUSH_SLICE_CHAINS))scan_chain_order.txt
FLUSH_DIR          := $(OWN_LAYOUT_DIR)/flush
FLUSH = python3 tests/scan/run_array_flush.py --top-chains $(FLUSH_TOP_CHAINS) \
  --slice-chains $(FLUSH_SLICE_CHAINS) --models $(FLUSH_DIR)/models

scan-flush:
	$(FLUSH) --top-odb $(FLUSH_TOP_ODB) --slice-odb $(FLUSH_SLICE_ODB) --work $(FLUSH_DIR)/array

# The bad netlists come from the good run's. In the slice, the flop at
# position 300 of chain 3 takes its SI past the flop before it, so chain 3
# of the array loses four flops. At the top, the lockup latch of chain 5 at
# its third crossing becomes a buffer. Exactly those two chains must fail.
scan-flush-selftest: scan-flush
	@mkdir -p $(FLUSH_DIR)/selftest
	python3 tests/scan/break_netlist.py $(FLUSH_DIR)/array/slice.v $(FLUSH_DIR)/selftest/slice.v \
	  --skip 3 300 --order $(FLUSH_SLICE_ORDER)
	python3 tests/scan/break_netlist.py $(FLUSH_DIR)/array/top.v $(FLUSH_DIR)/selftest/top.v \
	  --remove-lockup scan_lockup_5_2
	status=0; $(FLUSH) --top-netlist $(FLUSH_DIR)/selftest/top.v --slice-netlist $(FLUSH_DIR)/selftest/slice.v \
	  --work $(FLUSH_DIR)/selftest > $(FLUSH_DIR)/selftest/run.log 2>&1 || status=$$?; \
	  cat $(FLUSH_DIR)/selftest/run.log; test $$status -eq 1
	grep -q '^flush: chain 3 .* FAILED' $(FLUSH_DIR)/selftest/run.log
	grep -q '^flush: chain 5 .* FAILED' $(FLUSH_DIR)/selftest/run.log
	grep -q '^flush: 6 passed, 2 failed$$' $(FLUSH_DIR)/selftest/run.log
	@echo "scan-flush-selftest: PASS, the flush fails chains 3 and 5 of the bad netlists only"

# IR DROP PER SLOT
# The slice runs first, because the top takes the slice's power and drop per
# case from its report. Both levels run even when the slice misses its share.
IR_SLICE_DB ?= build/slc_slice/8_detail_place.odb
IR_TOP_DB   ?= build/slc_top/8_detail_place.odb
IR_DIR      := $(OWN_LAYOUT_DIR)/ir
OWN_LAYOUT_THREADS ?= 2
IR_SLOTS = openroad -no_init -no_splash -threads $(OWN_LAYOUT_THREADS) -exit scripts/ir_slots.tcl

ir-slots:
	@mkdir -p $(IR_DIR)/slc_slice $(IR_DIR)/slc_top
	slice=0; LEVEL=slc_slice IR_DB=$(IR_SLICE_DB) IR_REPORT=$(IR_DIR)/slc_slice/ir_slots.txt \
	  $(IR_SLOTS) > $(IR_DIR)/slc_slice/run.log 2>&1 || slice=$$?; \
	  grep -q '^IR_SLOTS ' $(IR_DIR)/slc_slice/ir_slots.txt || { tail -20 $(IR_DIR)/slc_slice/run.log; exit 2; }; \
	  top=0; LEVEL=slc_top IR_DB=$(IR_TOP_DB) IR_SLICE_REPORT=$(IR_DIR)/slc_slice/ir_slots.txt \
	  IR_REPORT=$(IR_DIR)/slc_top/ir_slots.txt $(IR_SLOTS) > $(IR_DIR)/slc_top/run.log 2>&1 || top=$$?; \
	  cat $(IR_DIR)/slc_slice/ir_slots.txt; \
	  grep -q '^IR_SLOTS ' $(IR_DIR)/slc_top/ir_slots.txt || { tail -20 $(IR_DIR)/slc_top/run.log; exit 2; }; \
	  cat $(IR_DIR)/slc_top/ir_slots.txt; test $$slice -eq 0 -a $$top -eq 0

# A tenfold shift toggle rate on the slice must fail the shift case, with at
# least five times the drop of the normal run, and a missing database must
# stop the script.
ir-slots-selftest:
	@mkdir -p $(IR_DIR)/selftest
	LEVEL=slc_slice IR_DB=$(IR_SLICE_DB) IR_CASES=shift IR_REPORT=$(IR_DIR)/selftest/normal.txt \
	  $(IR_SLOTS) > $(IR_DIR)/selftest/normal.log 2>&1 || true
	grep -q '^IR_SLOTS ' $(IR_DIR)/selftest/normal.txt
	status=0; LEVEL=slc_slice IR_DB=$(IR_SLICE_DB) IR_CASES=shift IR_SHIFT_ACTIVITY=5.0 \
	  IR_REPORT=$(IR_DIR)/selftest/tenfold.txt $(IR_SLOTS) > $(IR_DIR)/selftest/tenfold.log 2>&1 || status=$$?; \
	  cat $(IR_DIR)/selftest/tenfold.txt; test $$status -ne 0
	grep -q '^shift  *VDD .* FAIL ' $(IR_DIR)/selftest/tenfold.txt
	normal=$$(awk '$$1 == "DROP" && $$3 == "shift" && $$4 == "VDD" {print $$5}' $(IR_DIR)/selftest/normal.txt); \
	  tenfold=$$(awk '$$1 == "DROP" && $$3 == "shift" && $$4 == "VDD" {print $$5}' $(IR_DIR)/selftest/tenfold.txt); \
	  echo "shift VDD drop $$normal mV normal, $$tenfold mV tenfold"; \
	  awk -v normal=$$normal -v tenfold=$$tenfold 'BEGIN {exit !(normal > 0 && tenfold >= 5 * normal)}'
	rm -f $(IR_DIR)/selftest/missing.txt
	status=0; LEVEL=slc_slice IR_DB=$(IR_DIR)/selftest/missing.odb IR_REPORT=$(IR_DIR)/selftest/missing.txt \
	  $(IR_SLOTS) > $(IR_DIR)/selftest/missing.log 2>&1 || status=$$?; test $$status -ne 0
	test ! -e $(IR_DIR)/selftest/missing.txt
	@echo "ir-slots-selftest: PASS, the check fails a tenfold shift load and stops on a missing database"
