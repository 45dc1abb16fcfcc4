# SLICE BACKEND
# Clock tree, routing, ECO and final database, with the same content stamps
# as the stages before. SLICE_PLACED names the legalized database that the
# tree starts from, so that a backend run can start from a copy of it.
SLICE_PLACED  ?= $(FLOW_BUILD)/slc_slice/8_detail_place.odb
SLICE_BACKEND := flow/slc_slice/backend.tcl constraints/slc_slice.sdc

$(eval $(call flow_stage,slc_slice,9_cts,$(SLICE_PLACED),flow/scripts/cts.tcl,$(SLICE_BACKEND) flow/scripts/clock_gates.tcl flow/scripts/sram_clocks.tcl flow/slc_slice/way_selects.tcl))
$(eval $(call flow_stage,slc_slice,10_global_route,$(FLOW_BUILD)/slc_slice/9_cts.odb,flow/scripts/global_route.tcl,$(SLICE_BACKEND)))

# DETAILED ROUTE
# The route session keeps its database beside its report when markers
# remain. Markers at macro pins then get one recovery round in a session of
# its own, whose database becomes the stage's; see marker_recovery.tcl. The
# kept database of an earlier run is removed first, so that a failed route
# is never followed by a recovery from stale data.
SLICE_ROUTE := $(FLOW_BUILD)/slc_slice/11_detail_route
$(SLICE_ROUTE).stamp: $(FLOW_BUILD)/slc_slice/10_global_route.odb flow/scripts/detail_route.tcl flow/scripts/marker_recovery.tcl $(SLICE_BACKEND) $(FLOW_SCRIPTS) flow/slc_slice/pins.tcl FORCE
	$(call content_stamp,$(FLOW_THREADS) $(FLOW_DONT_USE) $(slc_slice_ENV))

$(SLICE_ROUTE).odb: $(SLICE_ROUTE).stamp
	@mkdir -p $(FLOW_BUILD)/slc_slice/logs $(FLOW_BUILD)/slc_slice/reports
	rm -f $(SLICE_ROUTE).markers.odb $(SLICE_ROUTE).recovery_markers.odb
	LEVEL=slc_slice INPUT=$(FLOW_BUILD)/slc_slice/10_global_route.odb OUTPUT=$@ $(slc_slice_ENV) \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/slc_slice/logs/11_detail_route.log flow/scripts/detail_route.tcl \
	|| { test -f $(SLICE_ROUTE).markers.odb && cp $(SLICE_ROUTE).drc.rpt $(SLICE_ROUTE).first.drc.rpt \
	  && LEVEL=slc_slice INPUT=$(SLICE_ROUTE).markers.odb OUTPUT=$@ $(slc_slice_ENV) \
	     GUIDES=$(FLOW_BUILD)/slc_slice/10_global_route.guide MARKER_REPORT=$(SLICE_ROUTE).first.drc.rpt \
	     $(OPENROAD_RUN) -log $(FLOW_BUILD)/slc_slice/logs/11_marker_recovery.log flow/scripts/marker_recovery.tcl; }
$(eval $(call flow_stage,slc_slice,11_1_eco,$(FLOW_BUILD)/slc_slice/11_detail_route.odb,flow/scripts/eco.tcl,$(SLICE_BACKEND)))

# TIMING ECO ROUNDS
# Threshold-voltage swaps, clock moves, clock and port register fixes, slew
# and hold repair on the routed database (see timing_eco.tcl). The final
# stage reads the first round, which met setup, hold and the slew limits on
# run 28. A second round, 11_3, judges the first one's changes on extracted
# parasitics and is not in the chain; SLICE_ROUTED names the database that
# the final stage reads.
$(eval $(call flow_stage,slc_slice,11_2_timing_eco,$(FLOW_BUILD)/slc_slice/11_1_eco.odb,flow/scripts/timing_eco.tcl,$(SLICE_BACKEND)))
$(eval $(call flow_stage,slc_slice,11_3_timing_eco,$(FLOW_BUILD)/slc_slice/11_2_timing_eco.odb,flow/scripts/timing_eco.tcl,$(SLICE_BACKEND)))
SLICE_ROUTED ?= $(FLOW_BUILD)/slc_slice/11_2_timing_eco.odb
$(eval $(call flow_stage,slc_slice,12_final,$(SLICE_ROUTED),flow/scripts/final.tcl,$(SLICE_BACKEND)))

# FINAL DATABASE AND GDS
# final.tcl writes the DEF beside its database. KLayout reads the DEF with a
# run-time copy of the platform's technology file whose LEF list is rewritten
# relative to the DEF's folder, since KLayout resolves it from there.
SLICE_LEFS := $(ORFS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(foreach tag,L R SL,$(ORFS_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
              $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(ORFS_PLATFORM)/lef/$(macro).lef)
SLICE_GDS  := $(foreach tag,L R SL,$(ORFS_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(FLOW_BUILD)/slc_slice/final.odb: $(FLOW_BUILD)/slc_slice/12_final.odb
	cp $< $@

$(FLOW_BUILD)/slc_slice/klayout/slc_slice.lyt: $(ORFS_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	sed 's,<lef-files>.*</lef-files>,$(foreach file,$(SLICE_LEFS),<lef-files>$(shell realpath --relative-to=$(FLOW_BUILD)/slc_slice $(file))</lef-files>),' $< > $@

# The SRAMs have no layout in the kit, so their cells stay empty and are
# black boxes to the decks.
$(FLOW_BUILD)/slc_slice/final.gds: $(FLOW_BUILD)/slc_slice/12_final.odb $(FLOW_BUILD)/slc_slice/klayout/slc_slice.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=slc_slice -rd in_def=$(FLOW_BUILD)/slc_slice/12_final.def \
	  -rd in_files="$(SLICE_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(FLOW_BUILD)/slc_slice/klayout/slc_slice.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/slc_slice/logs/final_gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/slc_slice/logs/final_gds.log; exit 1; }

# ROUTED VIEWS
# One session a corner, from the final database with extracted parasitics
# and constraints without driving cells. They go to routed_views/ and leave
# the placed views that the top reads now untouched.
define slice_routed_view
$(FLOW_BUILD)/slc_slice/routed_views/$(1).stamp: $(FLOW_BUILD)/slc_slice/final.odb flow/scripts/write_routed_views.tcl $(FLOW_SCRIPTS) $(SLICE_BACKEND) FORCE
	$$(call content_stamp,$(FLOW_THREADS) $(1))

$(FLOW_BUILD)/slc_slice/routed_views/$(1).done: $(FLOW_BUILD)/slc_slice/routed_views/$(1).stamp
	LEVEL=slc_slice INPUT=$(FLOW_BUILD)/slc_slice/final.odb OUTPUT=$$@ \
	  $(slc_slice_ENV) SDC_NO_DRIVER=1 TIMING_CORNER=$(1) \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/slc_slice/logs/routed_views_$(1).log flow/scripts/write_routed_views.tcl
endef

$(foreach corner,$(SLICE_CORNERS),$(eval $(call slice_routed_view,$(corner))))
SLICE_ROUTED_VIEWS := $(foreach corner,$(SLICE_CORNERS),$(FLOW_BUILD)/slc_slice/routed_views/$(corner).done)

# BACKEND TARGETS
.PHONY: route-slice timing-eco-slice final-slice routed-views-slice picture-route-slice
route-slice: $(FLOW_BUILD)/slc_slice/11_detail_route.odb
timing-eco-slice: $(FLOW_BUILD)/slc_slice/11_2_timing_eco.odb
final-slice: $(FLOW_BUILD)/slc_slice/final.odb $(FLOW_BUILD)/slc_slice/final.gds
routed-views-slice: $(SLICE_ROUTED_VIEWS)

# runs/slice_route.png, from the final DEF.
picture-route-slice: $(FLOW_BUILD)/slc_slice/12_final.odb
	ASPECT=0.34 $(PYTHON_EXE) flow/scripts/layout_image.py $(FLOW_BUILD)/slc_slice/12_final.def runs/slice_route.png M2 M3 M4 M5 M6
