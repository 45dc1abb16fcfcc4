# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set vt_tags {L R SL}

# Macros that each level instantiates, with their views.
set sram_masters(slc_slice) {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set sram_masters(slc_top) {fakeregfile_128x64}
set block_views(slc_slice) {}
set block_views(slc_top) {slc_slice}
set block_dir build/slc_slice/views

# Routing layers of each level. The slice leaves M6 to its straps and to the
# top's crossing buses.
set signal_layers(slc_slice) M2-M5
set signal_layers(slc_top) M2-M7
set clock_layers(slc_slice) M4-M5
set clock_layers(slc_top) M4-M7

# Pin layers of each level. The top's north edge carries 1,344 requester pins
# over the hub, so it uses M7 beside M5.
set pin_layers_hor(slc_slice) M4
set pin_layers_ver(slc_slice) M5
set pin_layers_hor(slc_top) M4
set pin_layers_ver(slc_top) {M5 M7}

# Placement density of each level.
set place_density(slc_slice) 0.60
set place_density(slc_top) 0.60

proc read_kit_lefs {} {
  global platform_dir vt_tags sram_masters block_views block_dir level
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $sram_masters($level) {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach block $block_views($level) {
    read_lef $block_dir/$block.lef
  }
}

# One corner a session, the slow one (SS, 0.63 V, 100 C) unless TIMING_CORNER names
# another. The SRAMs have one typical view for every corner.
set corner_tag(slow) SS
set corner_tag(typical) TT
set corner_tag(fast) FF
set corner slow
if {[info exists ::env(TIMING_CORNER)]} {
  set corner $::env(TIMING_CORNER)
}

proc read_libraries {} {
  global platform_dir vt_tags sram_masters block_views block_dir level corner corner_tag
  source $platform_dir/liberty_suppressions.tcl
  foreach tag $vt_tags {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_$corner_tag($corner)_nldm_*.lib*] {
        read_liberty $file
      }
    }
  }
  foreach master $sram_masters($level) {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
  foreach block $block_views($level) {
    read_liberty $block_dir/${block}_$corner.lib
  }
}

proc read_constraints {} {
  # The synthesis list of cells that no step may use, from mk/flow.mk.
  foreach pattern $::env(FLOW_DONT_USE) {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  # The platform's clock wire estimate is 51 ohm/um. The tree is built on M5
  # at 19 ohm/um, so the estimate follows that layer.
  set_wire_rc -clock -layer M5
}

# A stage opens the previous stage's database with libraries and constraints.
proc open_stage {} {
  global level signal_layers clock_layers
  read_db $::env(INPUT)
  read_libraries
  read_constraints
  set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
}

proc write_stage {} {
  write_db $::env(OUTPUT)
}
