# SETTINGS
FLOW_THREADS ?= 6
FLOW_BUILD   := build
ORFS_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Yosys maps flops to DFFHQx4, which has no scan twin, and the platform's
# config.mk overwrites DONT_USE_CELLS, so the full list is given here.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RTL_FILES     := rtl/slc_pkg.sv $(sort $(filter-out rtl/slc_pkg.sv,$(wildcard rtl/*.sv)))

# The slice's own files, as designs/slc_slice.json lists them, so that a change
# in the hub alone leaves the slice's stages as they are.
SLICE_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/slc_slice.json'))['files']))")
SLICE_VERILOG ?= $(abspath $(SLICE_RTL))

# The top's synthesis knows the slice by its timing view alone. With the
# slice's RTL present, the front end gives each instance the slice's
# parameters, which the view does not have.
TOP_VERILOG   ?= $(abspath $(filter-out rtl/slc_slice.sv,$(RTL_FILES)))

OPENROAD_RUN = FLOW_DONT_USE="$(FLOW_DONT_USE)" openroad -no_init -threads $(FLOW_THREADS) -exit
ORFS_MAKE    = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) \
               DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_SCRIPTS := flow/scripts/common.tcl
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stamp holds the hash of a stage's inputs and settings, and is rewritten
# only when that hash changes, so a stage reruns on new content and never on
# a newer date alone. Paths inside the working tree are hashed relative to
# it, so that a tree checked out elsewhere (the sources of synthesis are
# named by absolute path) does not rebuild the same content.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sed 's|$(CURDIR)/||g' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# One stage: the stamp of its inputs, then one openroad session that reads
# the previous database and writes its own.
# $(1) level, $(2) stage, $(3) previous output, $(4) script, $(5) other
# inputs, $(6) settings of this stage alone
define flow_stage
$(FLOW_BUILD)/$(1)/$(2).stamp: $(3) $(4) $(5) $(FLOW_SCRIPTS) flow/$(1)/pins.tcl FORCE
	$$(call content_stamp,$(FLOW_THREADS) $(FLOW_DONT_USE) $$($(1)_ENV) $(6))

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).stamp
	@mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	LEVEL=$(1) INPUT=$(3) OUTPUT=$$@ $$($(1)_ENV) $(6) \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/$(1)/logs/$(2).log $(4)
endef

FORCE:

# SLICE SYNTHESIS
# Source attributes carry the checkout's path, so they are dropped to keep the
# netlist, and every stamp after it, the same in any clone.
slc_slice_CONFIG   := $(abspath flow/slc_slice/config.mk)
# Where the way select registers stand: strip, edge or channel
# (flow/slc_slice/way_selects.tcl).
SLICE_WAY_SELECTS ?= strip
slc_slice_ENV      := SDC_FILE=constraints/slc_slice.sdc FLOW_TEST_PINS_FREE=1 SIGNOFF_MODE=func SLICE_WAY_SELECTS=$(SLICE_WAY_SELECTS)
slc_slice_ORFS     := $(abspath $(FLOW_BUILD)/slc_slice/orfs)

$(FLOW_BUILD)/slc_slice/synth.stamp: $(SLICE_VERILOG) flow/slc_slice/config.mk constraints/slc_slice.sdc FORCE
	$(call content_stamp,$(FLOW_DONT_USE) $(SLICE_VERILOG))

$(FLOW_BUILD)/slc_slice/1_synth.v: $(FLOW_BUILD)/slc_slice/synth.stamp
	rm -rf $(slc_slice_ORFS)
	$(ORFS_MAKE) DESIGN_CONFIG=$(slc_slice_CONFIG) WORK_HOME=$(slc_slice_ORFS) \
	  SLICE_VERILOG="$(SLICE_VERILOG)" \
	  $(slc_slice_ORFS)/results/asap7/slc_slice/base/1_2_yosys.v
	sed -e '/^ *(\* src = .* \*)$$/d' $(slc_slice_ORFS)/results/asap7/slc_slice/base/1_2_yosys.v > $@
	cp $(slc_slice_ORFS)/reports/asap7/slc_slice/base/synth_stat.txt $(FLOW_BUILD)/slc_slice/synth_stat.txt

# SLICE STAGES
$(eval $(call flow_stage,slc_slice,2_floorplan,$(FLOW_BUILD)/slc_slice/1_synth.v,flow/slc_slice/floorplan.tcl,constraints/slc_slice.sdc flow/slc_slice/way_selects.tcl))
$(eval $(call flow_stage,slc_slice,3_pdn,$(FLOW_BUILD)/slc_slice/2_floorplan.odb,flow/slc_slice/pdn.tcl,))
$(eval $(call flow_stage,slc_slice,4_taps,$(FLOW_BUILD)/slc_slice/3_pdn.odb,flow/scripts/taps.tcl,))
$(eval $(call flow_stage,slc_slice,5_scan_swap,$(FLOW_BUILD)/slc_slice/4_taps.odb,flow/scripts/scan_step.tcl,$(wildcard flow/scripts/scan_swap.tcl flow/scan_exclude.txt),SCAN_STEP=swap))
$(eval $(call flow_stage,slc_slice,6_global_place,$(FLOW_BUILD)/slc_slice/5_scan_swap.odb,flow/scripts/global_place.tcl,constraints/slc_slice.sdc flow/slc_slice/way_selects.tcl))
$(eval $(call flow_stage,slc_slice,7_scan_stitch,$(FLOW_BUILD)/slc_slice/6_global_place.odb,flow/scripts/scan_step.tcl,$(wildcard flow/scripts/scan_stitch.tcl),SCAN_STEP=stitch))
$(eval $(call flow_stage,slc_slice,8_detail_place,$(FLOW_BUILD)/slc_slice/7_scan_stitch.odb,flow/scripts/detail_place.tcl,constraints/slc_slice.sdc flow/scripts/fence_buffers.tcl))

# SLICE CHECKS
# The CI target stops on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply pin, in every mode.
$(FLOW_BUILD)/slc_slice/6_checks.stamp: $(FLOW_BUILD)/slc_slice/6_global_place.odb flow/scripts/check_placed.tcl constraints/slc_slice.sdc FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(FLOW_BUILD)/slc_slice/6_checks.pass: $(FLOW_BUILD)/slc_slice/6_checks.stamp
	@rm -f $@
	for mode in func shift capture; do \
	  LEVEL=slc_slice INPUT=$(FLOW_BUILD)/slc_slice/6_global_place.odb SDC_FILE=constraints/slc_slice.sdc \
	  SIGNOFF_MODE=$$mode REPORT=$(FLOW_BUILD)/slc_slice/reports/checks_$$mode.txt \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/slc_slice/logs/checks_$$mode.log flow/scripts/check_placed.tcl || exit 1; \
	done
	touch $@

# SLICE TIMING
$(FLOW_BUILD)/slc_slice/timing.stamp: $(FLOW_BUILD)/slc_slice/8_detail_place.odb flow/scripts/report_timing.tcl constraints/slc_slice.sdc FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(FLOW_BUILD)/slc_slice/reports/timing_func.txt: $(FLOW_BUILD)/slc_slice/timing.stamp
	LEVEL=slc_slice INPUT=$(FLOW_BUILD)/slc_slice/8_detail_place.odb SDC_FILE=constraints/slc_slice.sdc \
	  SIGNOFF_MODE=func REPORT=$@ \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/slc_slice/logs/timing_func.log flow/scripts/report_timing.tcl

# SLICE VIEWS
# The abstract and one timing view a corner, each in its own session, from
# constraints without driving cells.
define slice_view
$(FLOW_BUILD)/slc_slice/views/$(1).stamp: $(FLOW_BUILD)/slc_slice/8_detail_place.odb flow/scripts/write_views.tcl $(FLOW_SCRIPTS) constraints/slc_slice.sdc FORCE
	$$(call content_stamp,$(FLOW_THREADS) $(1))

$(FLOW_BUILD)/slc_slice/views/$(1).done: $(FLOW_BUILD)/slc_slice/views/$(1).stamp
	LEVEL=slc_slice INPUT=$(FLOW_BUILD)/slc_slice/8_detail_place.odb OUTPUT=$$@ \
	  $(slc_slice_ENV) SDC_NO_DRIVER=1 TIMING_CORNER=$(1) \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/slc_slice/logs/views_$(1).log flow/scripts/write_views.tcl
endef

SLICE_CORNERS := slow typical fast
$(foreach corner,$(SLICE_CORNERS),$(eval $(call slice_view,$(corner))))
SLICE_VIEWS := $(foreach corner,$(SLICE_CORNERS),$(FLOW_BUILD)/slc_slice/views/$(corner).done)

# The files themselves, so that the top's stamps hash their content.
SLICE_VIEW_FILES := $(FLOW_BUILD)/slc_slice/views/slc_slice.lef \
                    $(foreach corner,$(SLICE_CORNERS),$(FLOW_BUILD)/slc_slice/views/slc_slice_$(corner).lib)
$(FLOW_BUILD)/slc_slice/views/slc_slice.lef: $(FLOW_BUILD)/slc_slice/views/slow.done ;
$(foreach corner,$(SLICE_CORNERS),$(eval $(FLOW_BUILD)/slc_slice/views/slc_slice_$(corner).lib: $(FLOW_BUILD)/slc_slice/views/$(corner).done ;))

# SLICE TARGETS
.PHONY: synth-slice gpl-slice place-slice views-slice
synth-slice: $(FLOW_BUILD)/slc_slice/1_synth.v
gpl-slice: $(FLOW_BUILD)/slc_slice/6_checks.pass
place-slice: $(FLOW_BUILD)/slc_slice/6_checks.pass $(FLOW_BUILD)/slc_slice/reports/timing_func.txt
views-slice: $(SLICE_VIEWS)

# TOP SYNTHESIS
slc_top_CONFIG   := $(abspath flow/slc_top/config.mk)
slc_top_ENV      := SDC_FILE=constraints/slc_top.sdc FLOW_TEST_PINS_FREE=1 SIGNOFF_MODE=func
slc_top_ORFS     := $(abspath $(FLOW_BUILD)/slc_top/orfs)

$(FLOW_BUILD)/slc_top/synth.stamp: $(TOP_VERILOG) flow/slc_top/config.mk constraints/slc_top.sdc $(SLICE_VIEW_FILES) FORCE
	$(call content_stamp,$(FLOW_DONT_USE) $(TOP_VERILOG))

$(FLOW_BUILD)/slc_top/1_synth.v: $(FLOW_BUILD)/slc_top/synth.stamp
	rm -rf $(slc_top_ORFS)
	$(ORFS_MAKE) DESIGN_CONFIG=$(slc_top_CONFIG) WORK_HOME=$(slc_top_ORFS) \
	  TOP_VERILOG="$(TOP_VERILOG)" FLOW_BUILD_DIR=$(abspath $(FLOW_BUILD)) \
	  $(slc_top_ORFS)/results/asap7/slc_top/base/1_2_yosys.v
	sed -e '/^ *(\* src = .* \*)$$/d' $(slc_top_ORFS)/results/asap7/slc_top/base/1_2_yosys.v > $@
	cp $(slc_top_ORFS)/reports/asap7/slc_top/base/synth_stat.txt $(FLOW_BUILD)/slc_top/synth_stat.txt

# TOP STAGES
# Every top stage reads the slice's views, and the stitch follows the
# slice's own chains. Both come from the build folder, so that a run in
# another folder uses the views copied there. TOP_VIEW_DIR names the views
# of the stages from the floorplan on, the placed views by default, which
# this file writes. Any other folder, such as the routed views, is read as
# it stands, so its abstract and its three timing views must exist.
# Synthesis always reads the placed views.
TOP_VIEW_DIR ?= $(FLOW_BUILD)/slc_slice/views

# ROUTING VIEW OF THE SLICE
# The stages read a copy of the views in build/slc_top/slice_view, whose
# abstract has no M5 or V5 obstruction and no M6 obstruction at the strap
# rows. The floorplan blocks M5 over each slice instead, and the PDN stage
# blocks M6 over the strap rows, which route_view.tcl lists in
# slc_slice_m6.txt. The global router drops most of the layer above an
# obstructed layer of a block's abstract, but not above a routing blockage
# of the top's own. The hand-off abstract is not changed.
TOP_ROUTE_VIEW_DIR := $(FLOW_BUILD)/slc_top/slice_view
TOP_SLICE_INPUTS   := $(TOP_ROUTE_VIEW_DIR)/slc_slice.lef $(TOP_ROUTE_VIEW_DIR)/slc_slice_m6.txt $(foreach corner,$(SLICE_CORNERS),$(TOP_ROUTE_VIEW_DIR)/slc_slice_$(corner).lib)

$(TOP_ROUTE_VIEW_DIR)/view.stamp: $(TOP_VIEW_DIR)/slc_slice.lef $(foreach corner,$(SLICE_CORNERS),$(TOP_VIEW_DIR)/slc_slice_$(corner).lib) flow/slc_top/route_view.tcl FORCE
	$(call content_stamp,$(TOP_VIEW_DIR))

$(TOP_ROUTE_VIEW_DIR)/slc_slice.lef: $(TOP_ROUTE_VIEW_DIR)/view.stamp
	INPUT=$(TOP_VIEW_DIR)/slc_slice.lef OUTPUT=$@ M6_OUTPUT=$(TOP_ROUTE_VIEW_DIR)/slc_slice_m6.txt tclsh flow/slc_top/route_view.tcl

$(TOP_ROUTE_VIEW_DIR)/slc_slice_m6.txt: $(TOP_ROUTE_VIEW_DIR)/slc_slice.lef
	@test -f $@

$(TOP_ROUTE_VIEW_DIR)/slc_slice_%.lib: $(TOP_ROUTE_VIEW_DIR)/view.stamp
	cp $(TOP_VIEW_DIR)/slc_slice_$*.lib $@

slc_top_ENV += SLICE_VIEW_DIR=$(TOP_ROUTE_VIEW_DIR) \
               SCAN_REPORT_DIR=$(FLOW_BUILD)/slc_top SCAN_SLICE_CHAINS=$(FLOW_BUILD)/slc_slice/scan_chains.txt
TOP_GPL_TIMING   ?= 0
# reach: forward registers in the channel nearest their slice within one hop
# of the hub; own: beside their own slice (see regions.tcl).
TOP_FORWARD_CHANNEL ?= reach

$(eval $(call flow_stage,slc_top,2_floorplan,$(FLOW_BUILD)/slc_top/1_synth.v,flow/slc_top/floorplan.tcl,constraints/slc_top.sdc $(TOP_SLICE_INPUTS)))
$(eval $(call flow_stage,slc_top,3_pdn,$(FLOW_BUILD)/slc_top/2_floorplan.odb,flow/slc_top/pdn.tcl,$(TOP_SLICE_INPUTS)))
$(eval $(call flow_stage,slc_top,4_taps,$(FLOW_BUILD)/slc_top/3_pdn.odb,flow/slc_top/taps.tcl,$(TOP_SLICE_INPUTS)))
$(eval $(call flow_stage,slc_top,5_scan_swap,$(FLOW_BUILD)/slc_top/4_taps.odb,flow/slc_top/scan_step.tcl,flow/scripts/scan_step.tcl $(wildcard flow/scripts/scan_swap.tcl flow/scan_exclude.txt) $(TOP_SLICE_INPUTS),SCAN_STEP=swap))
$(eval $(call flow_stage,slc_top,6_global_place,$(FLOW_BUILD)/slc_top/5_scan_swap.odb,flow/slc_top/global_place.tcl,flow/slc_top/regions.tcl flow/slc_top/region_fill.tcl constraints/slc_top.sdc $(TOP_SLICE_INPUTS),TOP_GPL_TIMING=$(TOP_GPL_TIMING) TOP_FORWARD_CHANNEL=$(TOP_FORWARD_CHANNEL)))
$(eval $(call flow_stage,slc_top,7_scan_stitch,$(FLOW_BUILD)/slc_top/6_global_place.odb,flow/slc_top/scan_step.tcl,flow/scripts/scan_step.tcl $(wildcard flow/scripts/scan_stitch.tcl) $(FLOW_BUILD)/slc_slice/scan_chains.txt $(TOP_SLICE_INPUTS),SCAN_STEP=stitch))

# LEGALIZATION AND SETUP REPAIR
# Legalization with the lane regions once ran for 41 minutes without a line
# of output, so it has a stage of its own that is stopped after 15 minutes.
# Setup repair and its own legalization get an hour.
$(FLOW_BUILD)/slc_top/8_1_legalize.stamp: $(FLOW_BUILD)/slc_top/7_scan_stitch.odb flow/slc_top/legalize.tcl flow/slc_top/region_fill.tcl $(FLOW_SCRIPTS) $(TOP_SLICE_INPUTS) FORCE
	$(call content_stamp,$(FLOW_THREADS) $(FLOW_DONT_USE) $(slc_top_ENV))

$(FLOW_BUILD)/slc_top/8_1_legalize.odb: $(FLOW_BUILD)/slc_top/8_1_legalize.stamp
	@mkdir -p $(FLOW_BUILD)/slc_top/logs $(FLOW_BUILD)/slc_top/reports
	LEVEL=slc_top INPUT=$(FLOW_BUILD)/slc_top/7_scan_stitch.odb OUTPUT=$@ $(slc_top_ENV) \
	  FLOW_DONT_USE="$(FLOW_DONT_USE)" timeout 15m openroad -no_init -threads $(FLOW_THREADS) -exit -log $(FLOW_BUILD)/slc_top/logs/8_1_legalize.log flow/slc_top/legalize.tcl

$(FLOW_BUILD)/slc_top/8_detail_place.stamp: $(FLOW_BUILD)/slc_top/8_1_legalize.odb flow/slc_top/detail_place.tcl flow/slc_top/region_fill.tcl flow/slc_top/unit_groups.tcl $(FLOW_SCRIPTS) constraints/slc_top.sdc $(TOP_SLICE_INPUTS) FORCE
	$(call content_stamp,$(FLOW_THREADS) $(FLOW_DONT_USE) $(slc_top_ENV))

$(FLOW_BUILD)/slc_top/8_detail_place.odb: $(FLOW_BUILD)/slc_top/8_detail_place.stamp
	LEVEL=slc_top INPUT=$(FLOW_BUILD)/slc_top/8_1_legalize.odb OUTPUT=$@ $(slc_top_ENV) \
	  FLOW_DONT_USE="$(FLOW_DONT_USE)" timeout 60m openroad -no_init -threads $(FLOW_THREADS) -exit -log $(FLOW_BUILD)/slc_top/logs/8_detail_place.log flow/slc_top/detail_place.tcl

# TOP TIMING
# Worst paths by clock, failing endpoints and the worst path of each lane.
$(FLOW_BUILD)/slc_top/timing.stamp: $(FLOW_BUILD)/slc_top/8_detail_place.odb flow/slc_top/report_timing.tcl constraints/slc_top.sdc $(TOP_SLICE_INPUTS) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(FLOW_BUILD)/slc_top/reports/timing_func.txt: $(FLOW_BUILD)/slc_top/timing.stamp
	LEVEL=slc_top INPUT=$(FLOW_BUILD)/slc_top/8_detail_place.odb $(slc_top_ENV) REPORT=$@ \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/slc_top/logs/timing_func.log flow/slc_top/report_timing.tcl

# TOP TARGETS
# The tree and the global route of the top are in mk/top_backend.mk.
.PHONY: synth-top place-top
synth-top: $(FLOW_BUILD)/slc_top/1_synth.v
place-top: $(FLOW_BUILD)/slc_top/reports/timing_func.txt

# TOP PICTURE
# runs/top_place.png, from the legalized top with the slices as abstracts.
.PHONY: picture-top
picture-top: $(FLOW_BUILD)/slc_top/8_detail_place.odb
	echo 'read_db $<; write_def $(FLOW_BUILD)/slc_top/8_detail_place.def' | openroad -no_init -exit
	ASPECT=0.1 EXTRA_LEFS=$(abspath $(FLOW_BUILD)/slc_slice/views/slc_slice.lef) \
	  $(PYTHON_EXE) flow/scripts/layout_image.py $(FLOW_BUILD)/slc_top/8_detail_place.def runs/top_place.png

# LAYOUT PICTURE
# runs/slice_place.png is written by this target from the legalized slice.
.PHONY: picture-slice
picture-slice: $(FLOW_BUILD)/slc_slice/8_detail_place.odb
	echo 'read_db $<; write_def $(FLOW_BUILD)/slc_slice/8_detail_place.def' | openroad -no_init -exit
	ASPECT=0.34 $(PYTHON_EXE) flow/scripts/layout_image.py $(FLOW_BUILD)/slc_slice/8_detail_place.def runs/slice_place.png
