# TOP BACKEND
# Clock tree and global route of the top, with the same content stamps as
# the stages before. TOP_PLACED names the legalized database that the tree
# starts from, so that a backend run can start from a copy of it. Both stages
# read the slice's views from SLICE_VIEW_DIR, as every top stage does.
TOP_PLACED  ?= $(FLOW_BUILD)/slc_top/8_detail_place.odb
TOP_BACKEND := flow/slc_slice/backend.tcl flow/slc_top/region_fill.tcl flow/slc_top/unit_groups.tcl constraints/slc_top.sdc $(TOP_SLICE_INPUTS)

# The tree stage splits the clock gates, builds the scan enable tree, the
# hub trunk and the trees, and balances the taps, register files and slices.
# It took 42 minutes in top clock tree 2 and gets 90. Setup and hold repair
# on the balanced tree is a stage of its own, so that it can run again
# without the tree, and gets 90 minutes as well. TOP_SETUP_ITERATIONS bounds
# the setup repair.
TOP_SETUP_ITERATIONS ?= 600
# How late the forward registers of a lane beyond one hop from the hub are
# clocked (cts.tcl, LATE FORWARD REGISTERS); 0 gives them no tap of their own.
TOP_FORWARD_SKEW_PS ?= 0

$(FLOW_BUILD)/slc_top/9_1_cts_balance.stamp: $(TOP_PLACED) flow/slc_top/cts.tcl flow/slc_top/clock_trunk.tcl flow/scripts/clock_gates.tcl flow/scripts/sram_clocks.tcl $(TOP_BACKEND) $(FLOW_SCRIPTS) FORCE
	$(call content_stamp,$(FLOW_THREADS) $(FLOW_DONT_USE) $(slc_top_ENV) TOP_FORWARD_SKEW_PS=$(TOP_FORWARD_SKEW_PS))

$(FLOW_BUILD)/slc_top/9_1_cts_balance.odb: $(FLOW_BUILD)/slc_top/9_1_cts_balance.stamp
	@mkdir -p $(FLOW_BUILD)/slc_top/logs $(FLOW_BUILD)/slc_top/reports
	LEVEL=slc_top INPUT=$(TOP_PLACED) OUTPUT=$@ $(slc_top_ENV) TOP_FORWARD_SKEW_PS=$(TOP_FORWARD_SKEW_PS) \
	  FLOW_DONT_USE="$(FLOW_DONT_USE)" timeout 90m openroad -no_init -threads $(FLOW_THREADS) -exit -log $(FLOW_BUILD)/slc_top/logs/9_1_cts_balance.log flow/slc_top/cts.tcl

$(FLOW_BUILD)/slc_top/9_cts.stamp: $(FLOW_BUILD)/slc_top/9_1_cts_balance.odb flow/slc_top/cts_repair.tcl flow/slc_top/clock_trunk.tcl $(TOP_BACKEND) $(FLOW_SCRIPTS) FORCE
	$(call content_stamp,$(FLOW_THREADS) $(FLOW_DONT_USE) $(slc_top_ENV) $(TOP_SETUP_ITERATIONS))

$(FLOW_BUILD)/slc_top/9_cts.odb: $(FLOW_BUILD)/slc_top/9_cts.stamp
	LEVEL=slc_top INPUT=$(FLOW_BUILD)/slc_top/9_1_cts_balance.odb OUTPUT=$@ $(slc_top_ENV) TOP_SETUP_ITERATIONS=$(TOP_SETUP_ITERATIONS) \
	  FLOW_DONT_USE="$(FLOW_DONT_USE)" timeout 90m openroad -no_init -threads $(FLOW_THREADS) -exit -log $(FLOW_BUILD)/slc_top/logs/9_cts.log flow/slc_top/cts_repair.tcl

# HOLD IN THE TEST MODES
# Hold repair with the capture constraints, which time the chain hops and
# functional paths between the AHB side and the hub that the func
# constraints leave out, one session a corner (see test_hold.tcl), the slow
# corner first. TOP_TEST_HOLD_PERCENT caps each session's buffers as a
# share of the cell count.
TOP_TEST_HOLD_PERCENT ?= 2

$(FLOW_BUILD)/slc_top/9_2_test_hold_slow.stamp: $(FLOW_BUILD)/slc_top/9_cts.odb flow/slc_top/test_hold.tcl $(TOP_BACKEND) $(FLOW_SCRIPTS) FORCE
	$(call content_stamp,$(FLOW_THREADS) $(FLOW_DONT_USE) $(slc_top_ENV) $(TOP_TEST_HOLD_PERCENT))

$(FLOW_BUILD)/slc_top/9_2_test_hold_slow.odb: $(FLOW_BUILD)/slc_top/9_2_test_hold_slow.stamp
	LEVEL=slc_top INPUT=$(FLOW_BUILD)/slc_top/9_cts.odb OUTPUT=$@ $(slc_top_ENV) SIGNOFF_MODE=capture TIMING_CORNER=slow \
	  TOP_TEST_HOLD_PERCENT=$(TOP_TEST_HOLD_PERCENT) FLOW_DONT_USE="$(FLOW_DONT_USE)" timeout 60m \
	  openroad -no_init -threads $(FLOW_THREADS) -exit -log $(FLOW_BUILD)/slc_top/logs/9_2_test_hold_slow.log flow/slc_top/test_hold.tcl

$(FLOW_BUILD)/slc_top/9_3_test_hold_fast.stamp: $(FLOW_BUILD)/slc_top/9_2_test_hold_slow.odb flow/slc_top/test_hold.tcl $(TOP_BACKEND) $(FLOW_SCRIPTS) FORCE
	$(call content_stamp,$(FLOW_THREADS) $(FLOW_DONT_USE) $(slc_top_ENV) $(TOP_TEST_HOLD_PERCENT))

$(FLOW_BUILD)/slc_top/9_3_test_hold_fast.odb: $(FLOW_BUILD)/slc_top/9_3_test_hold_fast.stamp
	LEVEL=slc_top INPUT=$(FLOW_BUILD)/slc_top/9_2_test_hold_slow.odb OUTPUT=$@ $(slc_top_ENV) SIGNOFF_MODE=capture TIMING_CORNER=fast \
	  TOP_TEST_HOLD_PERCENT=$(TOP_TEST_HOLD_PERCENT) FLOW_DONT_USE="$(FLOW_DONT_USE)" timeout 60m \
	  openroad -no_init -threads $(FLOW_THREADS) -exit -log $(FLOW_BUILD)/slc_top/logs/9_3_test_hold_fast.log flow/slc_top/test_hold.tcl

# The global route of the tree, with the overflow by area of the strip, the
# repairs on its parasitics and timing. The route takes about 25 minutes,
# but on tree 11 the slew and load repair on its parasitics took about 100
# more and the setup repair after it was still running 2 h 46 min into the
# stage (runs/top_cts_10.rst), so the stage gets 300 minutes, as the
# detailed route does.
$(FLOW_BUILD)/slc_top/10_global_route.stamp: $(FLOW_BUILD)/slc_top/9_3_test_hold_fast.odb flow/slc_top/global_route.tcl flow/slc_top/overflow_map.tcl flow/slc_top/clock_trunk.tcl $(TOP_BACKEND) $(FLOW_SCRIPTS) FORCE
	$(call content_stamp,$(FLOW_THREADS) $(FLOW_DONT_USE) $(slc_top_ENV))

$(FLOW_BUILD)/slc_top/10_global_route.odb: $(FLOW_BUILD)/slc_top/10_global_route.stamp
	LEVEL=slc_top INPUT=$(FLOW_BUILD)/slc_top/9_3_test_hold_fast.odb OUTPUT=$@ $(slc_top_ENV) \
	  FLOW_DONT_USE="$(FLOW_DONT_USE)" timeout 300m openroad -no_init -threads $(FLOW_THREADS) -exit -log $(FLOW_BUILD)/slc_top/logs/10_global_route.log flow/slc_top/global_route.tcl

# A global route of the legalized top before the tree, read for its
# overflow by area, with ideal clocks. It writes to placed_route/, so that
# its reports stand apart from those of the tree's route.
$(FLOW_BUILD)/slc_top/placed_route/global_route.stamp: $(TOP_PLACED) flow/slc_top/global_route.tcl flow/slc_top/overflow_map.tcl flow/slc_top/clock_trunk.tcl $(TOP_BACKEND) $(FLOW_SCRIPTS) FORCE
	$(call content_stamp,$(FLOW_THREADS) $(FLOW_DONT_USE) $(slc_top_ENV))

$(FLOW_BUILD)/slc_top/placed_route/global_route.odb: $(FLOW_BUILD)/slc_top/placed_route/global_route.stamp
	@mkdir -p $(FLOW_BUILD)/slc_top/logs
	LEVEL=slc_top INPUT=$(TOP_PLACED) OUTPUT=$@ CLOCK_TREE_BUILT=0 $(slc_top_ENV) \
	  FLOW_DONT_USE="$(FLOW_DONT_USE)" timeout 60m openroad -no_init -threads $(FLOW_THREADS) -exit -log $(FLOW_BUILD)/slc_top/logs/placed_global_route.log flow/slc_top/global_route.tcl

# Capture-mode timing of the scan enable tree on the tree database, from
# the scan_en capture flop on clk_slot4 to every slot.
$(FLOW_BUILD)/slc_top/reports/scan_enable_capture.txt: $(FLOW_BUILD)/slc_top/9_cts.odb flow/slc_top/scan_enable_timing.tcl $(TOP_BACKEND)
	LEVEL=slc_top INPUT=$(FLOW_BUILD)/slc_top/9_cts.odb REPORT=$@ $(slc_top_ENV) SIGNOFF_MODE=capture \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/slc_top/logs/scan_enable_capture.log flow/slc_top/scan_enable_timing.tcl

# DETAILED ROUTE
# From the global route's guides, for at most TOP_DRT_ITERATIONS rounds of
# the router, with five hours. The database is written whatever markers
# remain; the stage prints their count and keeps the router's report.
TOP_DRT_ITERATIONS ?= 64

# The router takes most of the top's time, so it has a thread count of its
# own, pinned like FLOW_THREADS, since its result depends on it.
TOP_DRT_THREADS ?= 10

$(FLOW_BUILD)/slc_top/11_detail_route.stamp: $(FLOW_BUILD)/slc_top/10_global_route.odb flow/slc_top/detail_route.tcl flow/slc_top/open_backend.tcl $(TOP_BACKEND) $(FLOW_SCRIPTS) FORCE
	$(call content_stamp,$(TOP_DRT_THREADS) $(FLOW_DONT_USE) $(slc_top_ENV) $(TOP_DRT_ITERATIONS))

$(FLOW_BUILD)/slc_top/11_detail_route.odb: $(FLOW_BUILD)/slc_top/11_detail_route.stamp
	LEVEL=slc_top INPUT=$(FLOW_BUILD)/slc_top/10_global_route.odb OUTPUT=$@ $(slc_top_ENV) TOP_DRT_ITERATIONS=$(TOP_DRT_ITERATIONS) \
	  FLOW_DONT_USE="$(FLOW_DONT_USE)" timeout 300m openroad -no_init -threads $(TOP_DRT_THREADS) -exit -log $(FLOW_BUILD)/slc_top/logs/11_detail_route.log flow/slc_top/detail_route.tcl

# FINAL DATABASE AND GDS
$(FLOW_BUILD)/slc_top/12_final.stamp: $(FLOW_BUILD)/slc_top/11_detail_route.odb flow/slc_top/final.tcl flow/slc_top/open_backend.tcl $(TOP_BACKEND) $(FLOW_SCRIPTS) FORCE
	$(call content_stamp,$(FLOW_THREADS) $(FLOW_DONT_USE) $(slc_top_ENV))

$(FLOW_BUILD)/slc_top/12_final.odb: $(FLOW_BUILD)/slc_top/12_final.stamp
	LEVEL=slc_top INPUT=$(FLOW_BUILD)/slc_top/11_detail_route.odb OUTPUT=$@ $(slc_top_ENV) \
	  FLOW_DONT_USE="$(FLOW_DONT_USE)" timeout 60m openroad -no_init -threads $(FLOW_THREADS) -exit -log $(FLOW_BUILD)/slc_top/logs/12_final.log flow/slc_top/final.tcl

$(FLOW_BUILD)/slc_top/final.odb: $(FLOW_BUILD)/slc_top/12_final.odb
	cp $< $@

$(FLOW_BUILD)/slc_top/final.spef: $(FLOW_BUILD)/slc_top/12_final.odb
	cp $(FLOW_BUILD)/slc_top/12_final.spef $@

# The final netlist, for flat timing of the whole array (mk/signoff.mk).
# The fill, tap and decap cells stay in it as instances without pins.
$(FLOW_BUILD)/slc_top/final.v: $(FLOW_BUILD)/slc_top/final.odb
	echo 'read_db $<; write_verilog $@' | openroad -no_init -no_splash -exit > $(FLOW_BUILD)/slc_top/logs/final_verilog.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/slc_top/logs/final_verilog.log; exit 1; }
	test -s $@

# KLayout reads the top's DEF with the kit's LEFs, the register file's and
# the slice's hand-off abstract, and merges the cells' layouts with the
# slice's GDS. The register files and SRAMs have no layout in the kit, so
# their cells stay empty and are black boxes to the decks.
TOP_SLICE_GDS ?= $(FLOW_BUILD)/slc_slice/final.gds
TOP_LEFS := $(ORFS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach tag,L R SL,$(ORFS_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
            $(ORFS_PLATFORM)/lef/fakeregfile_128x64.lef $(TOP_VIEW_DIR)/slc_slice.lef
TOP_GDS  := $(foreach tag,L R SL,$(ORFS_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) $(TOP_SLICE_GDS)

$(FLOW_BUILD)/slc_top/klayout/slc_top.lyt: $(ORFS_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	sed 's,<lef-files>.*</lef-files>,$(foreach file,$(TOP_LEFS),<lef-files>$(shell realpath -m --relative-to=$(FLOW_BUILD)/slc_top $(file))</lef-files>),' $< > $@

$(FLOW_BUILD)/slc_top/final.gds: $(FLOW_BUILD)/slc_top/12_final.odb $(FLOW_BUILD)/slc_top/klayout/slc_top.lyt $(TOP_SLICE_GDS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=slc_top -rd in_def=$(FLOW_BUILD)/slc_top/12_final.def \
	  -rd in_files="$(TOP_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(FLOW_BUILD)/slc_top/klayout/slc_top.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/slc_top/logs/final_gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/slc_top/logs/final_gds.log; exit 1; }

# TOP BACKEND TARGETS
.PHONY: cts-top global-route-top global-route-placed-top scan-enable-timing-top route-top final-top picture-route-top
cts-top: $(FLOW_BUILD)/slc_top/9_cts.odb
global-route-top: $(FLOW_BUILD)/slc_top/10_global_route.odb
global-route-placed-top: $(FLOW_BUILD)/slc_top/placed_route/global_route.odb
scan-enable-timing-top: $(FLOW_BUILD)/slc_top/reports/scan_enable_capture.txt
route-top: $(FLOW_BUILD)/slc_top/11_detail_route.odb
final-top: $(FLOW_BUILD)/slc_top/final.odb $(FLOW_BUILD)/slc_top/final.gds $(FLOW_BUILD)/slc_top/final.spef $(FLOW_BUILD)/slc_top/final.v

# LAYOUT PICTURE
# runs/top_route.png is written by this target from the top's final DEF, with
# the slices drawn as their abstracts and the signal layers M2 to M7.
picture-route-top: $(FLOW_BUILD)/slc_top/12_final.odb
	ASPECT=0.1 EXTRA_LEFS=$(abspath $(TOP_VIEW_DIR)/slc_slice.lef) \
	  $(PYTHON_EXE) flow/scripts/layout_image.py $(FLOW_BUILD)/slc_top/12_final.def runs/top_route.png M2 M3 M4 M5 M6 M7
