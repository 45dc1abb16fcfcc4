# SIGN-OFF
# The sign-off command judges each level first. The own checks follow on the
# final databases, each with its log and report under build/signoff/own/. A
# failing step does not stop the ones after it, and the target fails at the
# end if any step failed.
SIGNOFF_OWN_DIR := build/signoff/own
SIGNOFF_STEPS   := $(SIGNOFF_OWN_DIR)/steps.txt

# The final databases of both levels, and the targets that build them. The
# top's final database is taken as built (make final-top with
# TOP_VIEW_DIR=build/slc_slice/routed_views, as in the top's records), since
# its flow reads the placed slice views unless told otherwise.
FINAL_SLICE_ODB ?= build/slc_slice/final.odb
FINAL_TOP_ODB   ?= build/slc_top/final.odb
SIGNOFF_BUILD   ?= final-slice routed-views-slice

.PHONY: signoff flat-timing flat-timing-selftest

# One step: its output goes to the console and to its log, and its result to
# the step list. A dry run (make -n) only prints the steps.
ifneq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
signoff_step = $(2)
else
signoff_step = status=PASS; ( $(2) ) 2>&1 | tee $(SIGNOFF_OWN_DIR)/$(1).log || status=FAIL; \
  echo "$(1) $$status $(3)" >> $(SIGNOFF_STEPS)
endif

# A level passes only with the verdict SIGNOFF PASS. OPEN and PARTIAL leave
# exit status 0, so the verdict in the run's report decides.
signoff_level = $(SIGNOFF) run signoff/$(1).toml -j $(THREADS) --out build/signoff/$(1) && \
  grep -q '"verdict": *"PASS"' build/signoff/$(1)/report.json

OWN_MAKE = $(MAKE) --no-print-directory

signoff: $(SIGNOFF_BUILD)
	rm -rf $(SIGNOFF_OWN_DIR)
	mkdir -p $(SIGNOFF_OWN_DIR)
	$(call signoff_step,signoff_slc_slice,$(call signoff_level,slc_slice),build/signoff/slc_slice/report.json)
	$(call signoff_step,signoff_slc_top,$(call signoff_level,slc_top),build/signoff/slc_top/report.json)
	$(call signoff_step,flat_timing,$(OWN_MAKE) flat-timing,$(SIGNOFF_OWN_DIR)/flat_timing.txt)
	$(call signoff_step,scan_flush,$(OWN_MAKE) scan-flush OWN_LAYOUT_DIR=$(SIGNOFF_OWN_DIR) \
	  FLUSH_TOP_ODB=$(FINAL_TOP_ODB) FLUSH_SLICE_ODB=$(FINAL_SLICE_ODB),$(SIGNOFF_OWN_DIR)/flush/array)
	$(call signoff_step,four_state,$(OWN_MAKE) signoff-own OWN_DIR=$(SIGNOFF_OWN_DIR),$(SIGNOFF_OWN_DIR)/xprop)
	$(call signoff_step,ir_slots,$(OWN_MAKE) ir-slots OWN_LAYOUT_DIR=$(SIGNOFF_OWN_DIR) \
	  IR_SLICE_DB=$(FINAL_SLICE_ODB) IR_TOP_DB=$(FINAL_TOP_ODB),$(SIGNOFF_OWN_DIR)/ir)
	$(call signoff_step,layout_metrics,$(OWN_MAKE) metrics-slice && \
	  cp build/metrics/slc_slice.txt $(SIGNOFF_OWN_DIR)/metrics_slc_slice.txt,$(SIGNOFF_OWN_DIR)/metrics_slc_slice.txt)
	$(call signoff_step,layout_metrics_top,$(OWN_MAKE) metrics-top && \
	  cp build/metrics/slc_top.txt $(SIGNOFF_OWN_DIR)/metrics_slc_top.txt,$(SIGNOFF_OWN_DIR)/metrics_slc_top.txt)
	@printf '\n%-18s %-6s %s\n' check result report
	@awk '{printf "%-18s %-6s %s\n", $$1, $$2, $$3}' $(SIGNOFF_STEPS)
	@! grep -q ' FAIL ' $(SIGNOFF_STEPS)

# FLAT TIMING
# The whole array in sta, from the final netlists and parasitics, in every
# mode at the slow and fast corners. The slice netlist and SPEF are those of
# its routed views. FLAT_NO_SPEF is set to 0 here so that a value left in
# the environment can never reach a sign-off run.
FLAT_TOP_NETLIST   ?= build/slc_top/final.v
FLAT_TOP_SPEF      ?= build/slc_top/final.spef
FLAT_SLICE_NETLIST ?= build/slc_slice/routed_views/slc_slice.v
FLAT_SLICE_SPEF    ?= build/slc_slice/routed_views/slc_slice.spef
FLAT_JOBS          ?= 2
FLAT_TIMING = FLAT_JOBS=$(FLAT_JOBS) sta -no_init -no_splash -exit scripts/flat_timing.tcl

flat-timing:
	@mkdir -p $(SIGNOFF_OWN_DIR)
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  FLAT_NO_SPEF=0 FLAT_REPORT=$(SIGNOFF_OWN_DIR)/flat_timing.txt $(FLAT_TIMING)

# SELF TEST
# On the placed top and the slice with its clock tree, timed without
# parasitics since neither level is routed. Three runs:
# - a missing slice SPEF must stop the check with exit status 2, before any
#   session starts;
# - the repository's constraints must give the usual report, in shift at the
#   fast corner;
# - the same constraints with 3 ns of hold uncertainty from slot 1 to slot 2,
#   more than the 2 ns of margin behind a lockup latch, must fail that
#   boundary's hold at its eight latch outputs, one a chain, with exit status
#   1, and no other boundary may fail.
FLAT_PLACED_TOP_ODB   ?= build/slc_top/8_detail_place.odb
FLAT_PLACED_SLICE_ODB ?= build/slc_slice/9_cts.odb
FLAT_SELFTEST_DIR     := build/flat/selftest
FLAT_PLACED = FLAT_TOP_NETLIST=$(FLAT_SELFTEST_DIR)/slc_top.v FLAT_SLICE_NETLIST=$(FLAT_SELFTEST_DIR)/slc_slice.v

# The netlists are written afresh on every run. Depending on the databases
# instead would let make rebuild the placed levels first.
flat-timing-selftest:
	@mkdir -p $(FLAT_SELFTEST_DIR)
	test -f $(FLAT_PLACED_TOP_ODB) -a -f $(FLAT_PLACED_SLICE_ODB)
	rm -f $(FLAT_SELFTEST_DIR)/slc_top.v $(FLAT_SELFTEST_DIR)/slc_slice.v
	echo 'read_db $(FLAT_PLACED_TOP_ODB); write_verilog $(FLAT_SELFTEST_DIR)/slc_top.v' | \
	  openroad -no_init -no_splash -exit > $(FLAT_SELFTEST_DIR)/write_top.log 2>&1
	echo 'read_db $(FLAT_PLACED_SLICE_ODB); write_verilog $(FLAT_SELFTEST_DIR)/slc_slice.v' | \
	  openroad -no_init -no_splash -exit > $(FLAT_SELFTEST_DIR)/write_slice.log 2>&1
	rm -f $(FLAT_SELFTEST_DIR)/missing.spef
	touch $(FLAT_SELFTEST_DIR)/top_stand_in.spef
	status=0; $(FLAT_PLACED) FLAT_TOP_SPEF=$(FLAT_SELFTEST_DIR)/top_stand_in.spef \
	  FLAT_SLICE_SPEF=$(FLAT_SELFTEST_DIR)/missing.spef FLAT_REPORT=$(FLAT_SELFTEST_DIR)/missing.txt \
	  $(FLAT_TIMING) > $(FLAT_SELFTEST_DIR)/missing.log 2>&1 || status=$$?; \
	  cat $(FLAT_SELFTEST_DIR)/missing.txt; test $$status -eq 2
	grep -q '^FLAT ERROR FLAT_SLICE_SPEF .*missing.spef is missing' $(FLAT_SELFTEST_DIR)/missing.txt
	grep -q '^FLAT SUMMARY ERROR ' $(FLAT_SELFTEST_DIR)/missing.txt
	cp constraints/slc_top.sdc $(FLAT_SELFTEST_DIR)/slot_skew.sdc
	echo 'set_clock_uncertainty -hold 3000 -from [get_clocks clk_slot1] -to [get_clocks clk_slot2]' \
	  >> $(FLAT_SELFTEST_DIR)/slot_skew.sdc
	good=0; bad=0; \
	  $(FLAT_PLACED) FLAT_NO_SPEF=1 FLAT_MODES=shift FLAT_CORNERS=fast \
	  FLAT_REPORT=$(FLAT_SELFTEST_DIR)/good.txt $(FLAT_TIMING) > $(FLAT_SELFTEST_DIR)/good.log 2>&1 & good_pid=$$!; \
	  $(FLAT_PLACED) FLAT_NO_SPEF=1 FLAT_MODES=shift FLAT_CORNERS=fast \
	  FLAT_SDC=$(FLAT_SELFTEST_DIR)/slot_skew.sdc FLAT_REPORT=$(FLAT_SELFTEST_DIR)/slot_skew.txt \
	  $(FLAT_TIMING) > $(FLAT_SELFTEST_DIR)/slot_skew.log 2>&1 || bad=$$?; \
	  wait $$good_pid || good=$$?; \
	  cat $(FLAT_SELFTEST_DIR)/good.txt $(FLAT_SELFTEST_DIR)/slot_skew.txt; \
	  echo "good input: exit status $$good, slot skew: exit status $$bad"; \
	  test $$good -le 1 -a $$bad -eq 1
	grep -q '^FLAT shift *fast *hold *slot1-slot2 .* PASS ' $(FLAT_SELFTEST_DIR)/good.txt
	grep -q '^FLAT shift *fast *hold *slot1-slot2 .* FAIL ' $(FLAT_SELFTEST_DIR)/slot_skew.txt
	awk '$$4 == "hold" && $$5 == "slot1-slot2" {found = 1; failing = $$8} END {exit !(found && failing == 8)}' \
	  $(FLAT_SELFTEST_DIR)/slot_skew.txt
	test $$(grep -c '^FLAT shift *fast *hold *slot[0-9]-slot[0-9] .* FAIL ' $(FLAT_SELFTEST_DIR)/slot_skew.txt) -eq 1
	grep -q '^FLAT SUMMARY FAIL .*FLAT_NO_SPEF=1' $(FLAT_SELFTEST_DIR)/slot_skew.txt
	@echo "flat-timing-selftest: PASS, a missing slice SPEF stops the check and 3 ns of slot skew fails boundary slot1-slot2 alone"
