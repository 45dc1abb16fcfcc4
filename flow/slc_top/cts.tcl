source flow/scripts/common.tcl
source flow/slc_slice/backend.tcl
source flow/slc_top/region_fill.tcl
source flow/slc_top/unit_groups.tcl
source flow/scripts/clock_gates.tcl
source flow/scripts/sram_clocks.tcl
source flow/slc_top/clock_trunk.tcl
set block_dir $::env(SLICE_VIEW_DIR)

# LIBRARIES
# Slow and fast corner in one session, the slice by its view of each corner.
set ::clock_tree_built 0
read_db $::env(INPUT)
read_backend_libraries
foreach corner $backend_corners {
  read_liberty -corner $corner $block_dir/slc_slice_$corner.lib
}
read_constraints
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
set block [ord::get_db_block]

# SLICE INSERTION DELAY
# The slice's clock pin carries the delay from the pin to its registers as
# the view's min and max clock tree path arcs. The tree builder would take
# the mean of the max rise and fall arcs, but a view whose earliest register
# is clocked at the pin itself (a min arc of zero) has no tree. Its setup,
# hold and clock-to-output arcs then count from the pin, so the slice is
# balanced as a register at its pin.
foreach corner $backend_corners {
  lassign [view_clock_tree_path $block_dir/slc_slice_$corner.lib min_clock_tree_path] min_rise min_fall
  lassign [view_clock_tree_path $block_dir/slc_slice_$corner.lib max_clock_tree_path] max_rise max_fall
  if {min($min_rise, $min_fall) <= 0.0} {
    set slice_insertion($corner) 0.0
  } else {
    set slice_insertion($corner) [expr {($max_rise + $max_fall) / 2.0}]
  }
  puts [format "cts: slice view %s: clock tree path min %.1f/%.1f ps, max %.1f/%.1f ps (rise/fall), insertion %.1f ps" \
    $corner $min_rise $min_fall $max_rise $max_fall $slice_insertion($corner)]
}

# CLOCK GATES
# As in the slice, each gate is split into ICGx3 clones of at most 16
# registers, which drive their groups without a tree of their own. The top's
# groups are formed by count alone, as in its tree runs so far, so the span
# allowed is larger than the strip.
split_clock_gates 16 2000 ICGx3_ASAP7_75t_L
legalize_top

# New clock buffers, each beside its load, with a clock net of its own.
proc add_clock_buffer {iterm name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm Y] connect $output
  [$buffer findITerm A] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# SCAN ENABLE TREE
# The internal scan enable reaches every scan flop, clock gate and slice of
# the top (about 17,900 pins). Case analysis holds it at 0 in func, so
# repair never buffers it and the router's edge counter overflowed on it
# (GRT-0228). It gets a tree of its own here: BUFx4 leaves for groups of at
# most 24 pins and BUFx12 nodes for groups of at most 12 below them, by
# bisection on location, with a BUFx16f root beside its driver. Repair then
# runs with test_mode free, so that the tree's long upper wires are repaired
# as the capture path from the scan_en flop on clk_slot4 needs, and the
# functional constraints are read again.
set scan_net [$block findNet scan_enable]
if {$scan_net eq "NULL"} {
  error "cts: no scan_enable net"
}
set scan_driver ""
foreach iterm [$scan_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set scan_driver [$iterm getInst]
  }
}
set scan_pins [llength [net_loads $scan_net]]
lassign [fanout_tree $scan_net scan_enable_tree 24 BUFx4_ASAP7_75t_L 12 BUFx12_ASAP7_75t_L] levels count
set scan_nodes [net_loads $scan_net]
lassign [$scan_driver getLocation] x y
set scan_root [place_buffer scan_enable_root BUFx16f_ASAP7_75t_L [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $scan_net SIGNAL]
move_loads $scan_nodes [output_net $scan_root]
puts "cts: scan_enable: $scan_pins pins, $count tree buffers on $levels levels and a root buffer"

legalize_top
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
read_constraints
legalize_top

# CLOCK MUXES
# Every clock reaches its registers through a clock mux in the hub: the hub's
# own registers and the register files through u_hub_clock_mux, the AHB side
# through u_fabric_clock_mux, and each slice's clock pin and the lockup latches
# behind its chain through its own mux. The mux outputs carry clk_cache or
# clk_fabric in func and the slot clocks in test, so these trees serve both.
# The slot clocks are generated on the slot cells' outputs, never on the
# muxes, since two generated clocks on one pin stop the builder (CTS-0114).
# The ring and its slot cells stand beside the muxes, so the test clock and
# the slot nets up to the muxes stay a few microns long and get no tree.
#
# Left free, the muxes were cloned into the lanes during the tree step, with
# clk_cache buffered out to the clones through up to 1.3 mm of repeaters
# ahead of each tree. The muxes and their select inverters are therefore
# held in place and left untouched.
set muxes [dict create]
foreach inst [$block getInsts] {
  if {[string match *_clock_mux.* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [string map {\\ ""} [$inst getName]]]
  }
  if {[string match *_clock_mux.u_mux [$inst getName]]} {
    dict set muxes [$inst getName] $inst
  }
}
if {[dict size $muxes] != 6} {
  error "cts: expected six clock muxes, found [dict size $muxes]"
}

# STRIP GEOMETRY
# Channel k is west of u_slice<k>. The trunk runs in the south band and the
# slice chains in the north band, each along the middle of its band.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "slc_slice"} {
    lappend slices [list [ord::dbu_to_microns [[$inst getBBox] xMin]] $inst]
  }
}
set slices [lsort -real -index 0 $slices]
set core [$block getCoreArea]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]
set slice_box [[lindex $slices 0 1] getBBox]
set slice_south [ord::dbu_to_microns [$slice_box yMin]]
set slice_north [ord::dbu_to_microns [$slice_box yMax]]
set channel_width [expr {[lindex $slices 1 0] - [ord::dbu_to_microns [[[lindex $slices 0 1] getBBox] xMax]]}]
set south_lane [expr {($core_south + $slice_south) / 2.0}]
set north_lane [expr {($slice_north + $core_north) / 2.0}]
set channel_centres {}
foreach entry $slices {
  lappend channel_centres [expr {[lindex $entry 0] - $channel_width / 2.0}]
}
set trunk_step 150.0
set trunk_master BUFx16f_ASAP7_75t_L

proc nearest_channel {x} {
  set best 0
  for {set k 1} {$k < [llength $::channel_centres]} {incr k} {
    if {abs($x - [lindex $::channel_centres $k]) < abs($x - [lindex $::channel_centres $best])} {
      set best $k
    }
  }
  return $best
}

# HUB TRUNK
# Driven from the hub mux at the west edge, the builder's tree ran 17 to 18
# buffers deep and its far registers arrived 480 ps after the median. The
# hub clock therefore gets a trunk of its own: a root beside the mux, a
# spine of BUFx16f every 150 um or less along the south band to channel 3,
# a tap in each of channels 1 to 3 and one for the hub with channel 0. Every
# sink moves to the tap of its area, the builder runs below the taps only,
# and the taps are then delayed to equal arrival.
#
# The hub tap is fed back west from a spine buffer, so that it arrives near
# channel 3's tap and shares part of the trunk with it. The builder's tree
# below the hub tap (about 3,100 sinks, six to seven levels) is deeper than
# those below the channel taps (two or three), so the fold stands west of
# the middle between the hub tap and channel 3 by hub_tree_excess at the
# spine's 0.48 ps/um at SS. The trial that measured the excess found 170 ps
# once every register of the hub was counted. The 250 ps used before came
# from a trial that counted only 90 of them, and put the hub's registers
# 120 ps before channel 3's (top clock tree 2).
set hub_mux [dict get $muxes u_hub_clock_mux.u_mux]
set hub_net [output_net $hub_mux]
set hub_sinks [net_loads $hub_net]
set tap_sinks [lrepeat [llength $slices] {}]

# LATE FORWARD REGISTERS
# A lane whose forward registers stand more than one repeated hop (800 um)
# from the hub's east edge, as lane 3's do with TOP_FORWARD_CHANNEL=own,
# gets a tap of its own for them, clocked TOP_FORWARD_SKEW_PS after the
# other taps. The hop from the hub gains that time and the short hop to the
# slice pins gives it up (top_place_19).
set forward_skew $::env(TOP_FORWARD_SKEW_PS)
set hub_east [expr {[lindex $slices 0 0] - $channel_width}]
set late_lanes {}
if {$forward_skew > 0.0} {
  for {set k 0} {$k < [llength $slices]} {incr k} {
    if {[lindex $channel_centres $k] - $hub_east > 800.0} {
      lappend late_lanes $k
    }
  }
}
set late_sinks [dict create]
foreach iterm $hub_sinks {
  set name [[$iterm getInst] getName]
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_channel[./](sreq_|cfg_|swbc_|credit_forward|maint_slot|u_request_gate)} $name -> lane]
      && $lane in $late_lanes} {
    dict lappend late_sinks $lane $iterm
    continue
  }
  lassign [iterm_location $iterm] x y
  set k [nearest_channel $x]
  lset tap_sinks $k [concat [lindex $tap_sinks $k] [list $iterm]]
}

lassign [$hub_mux getLocation] x y
set mux_x [ord::dbu_to_microns $x]
set mux_y [ord::dbu_to_microns $y]
set trunk_root [place_buffer clock_trunk_root $trunk_master $mux_x $mux_y $hub_net CLOCK]
set spine_net [output_net $trunk_root]
set spine {}
set corners [list [list $mux_x $mux_y] [list $mux_x $south_lane]]
set stations [dict create]
for {set k 1} {$k < [llength $slices]} {incr k} {
  lappend corners [list [lindex $channel_centres $k] $south_lane]
  set chain [buffer_chain clock_trunk_[llength $spine] $trunk_master $spine_net $corners $trunk_step]
  set spine [concat $spine $chain]
  dict set stations $k [lindex $chain end]
  set spine_net [output_net [lindex $chain end]]
  set corners [list [list [lindex $channel_centres $k] $south_lane]]
}

lassign [centroid [lindex $tap_sinks 0]] hub_x hub_y
set hub_tree_excess 170.0
set trunk_delay 0.48
set fold_x [expr {($hub_x + [lindex $channel_centres end]) / 2.0 - $hub_tree_excess / $trunk_delay / 2.0}]
set fold ""
foreach buffer $spine {
  set x [ord::dbu_to_microns [lindex [$buffer getLocation] 0]]
  if {$fold eq "" || abs($x - $fold_x) < abs([ord::dbu_to_microns [lindex [$fold getLocation] 0]] - $fold_x)} {
    set fold $buffer
  }
}
set fold_x [ord::dbu_to_microns [lindex [$fold getLocation] 0]]
set fold_y [expr {$south_lane + 1.0}]
set corners [list [list $fold_x $fold_y] [list $hub_x $fold_y] [list $hub_x $hub_y]]
set return_chain [buffer_chain clock_trunk_return $trunk_master [output_net $fold] $corners $trunk_step]

set taps {}
set hub_tap [lindex $return_chain end]
$hub_tap swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
lappend taps [list hub $hub_tap [lindex $tap_sinks 0]]
for {set k 1} {$k < [llength $slices]} {incr k} {
  set sinks [lindex $tap_sinks $k]
  if {[llength $sinks] == 0} {
    continue
  }
  lassign [centroid $sinks] x y
  set tap [place_buffer clock_tap_channel$k BUFx12_ASAP7_75t_L [lindex $channel_centres $k] $y \
    [output_net [dict get $stations $k]] CLOCK]
  lappend taps [list channel$k $tap $sinks]
}
set late_taps {}
dict for {k sinks} $late_sinks {
  lassign [centroid $sinks] x y
  set tap [place_buffer clock_tap_forward$k BUFx12_ASAP7_75t_L [lindex $channel_centres $k] $y \
    [output_net [dict get $stations $k]] CLOCK]
  lappend taps [list forward$k $tap $sinks]
  lappend late_taps forward$k
}
set tree_nets {}
foreach item $taps {
  lassign $item area tap sinks
  move_loads $sinks [output_net $tap]
  lappend tree_nets [[output_net $tap] getName]
  puts "cts: hub clock tap $area with [llength $sinks] sinks"
}
puts "cts: hub trunk of [llength $spine] spine buffers to channel 3, [llength $return_chain] back to the hub from x = [format %.1f $fold_x] um"

# SLICE CHAINS
# Each slice clock runs from its mux along the north band to its channel,
# where one buffer drops to the slice's clock pin, and on to the next
# channel for the lockup latches behind the slice's chain. The routed view's
# pin is 2.3 fF, so no tree is needed below either end.
set slice_buffers {}
foreach entry $slices {
  set slice [lindex $entry 1]
  set name [$slice getName]
  set mux [dict get $muxes ${name}_clock_mux.u_mux]
  set mux_net [output_net $mux]
  set latches {}
  set clock_pin ""
  foreach iterm [net_loads $mux_net] {
    if {[$iterm getInst] eq $slice} {
      set clock_pin $iterm
    } else {
      lappend latches $iterm
    }
  }
  lassign [$mux getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set k [lsearch -exact -index 1 $slices $slice]
  set channel_x [lindex $channel_centres $k]
  set corners [list [list $x $y] [list $x $north_lane] [list $channel_x $north_lane]]
  set chain [buffer_chain slice_clock_${name} $trunk_master $mux_net $corners $trunk_step]
  lassign [iterm_location $clock_pin] pin_x pin_y
  set drop [place_buffer slice_clock_${name}_pin BUFx12_ASAP7_75t_L [expr {$pin_x - 2.0}] $pin_y \
    [output_net [lindex $chain end]] CLOCK]
  move_loads [list $clock_pin] [output_net $drop]
  lappend slice_buffers [list $drop "$name/clk"]
  if {[llength $latches]} {
    lassign [centroid $latches] latch_x latch_y
    set corners [list [list $channel_x $north_lane] [list $latch_x $north_lane] [list $latch_x $latch_y]]
    set latch_chain [buffer_chain slice_clock_${name}_latches $trunk_master [output_net [lindex $chain end]] $corners $trunk_step]
    move_loads $latches [output_net [lindex $latch_chain end]]
  }
  puts "cts: $name clock chain of [llength $chain] buffers, [llength $latches] lockup latches"
}
legalize_top

# TREE
# BUFx4 to BUFx12 on M4 to M7 below the hub taps and on the fabric mux, with
# the slow corner's M5 estimate from the constraints. Only these nets are
# listed, so the trunk and the slice chains are not buffered again. The
# builder's own insertion delay is switched off, and the slices are
# balanced below instead. No non-default rule and no dummy load, for the
# reasons given in the slice's tree stage (ODB-0445, CTS-0118).
lappend tree_nets [[output_net [dict get $muxes u_fabric_clock_mux.u_mux]] getName]
puts "cts: tree nets $tree_nets"
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L -clk_nets $tree_nets \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load -no_insertion_delay
legalize_top

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Buffers that settling moved off a slice can leave long clock wires behind.
repair_clock_nets
legalize_top
estimate_parasitics -placement
write_db [file dirname $::env(OUTPUT)]/9_1_cts_builder.odb
report_clock_areas "cts tree" $channel_centres $channel_width

# TAP BALANCE
# The taps' groups differ in size and so in the depth of the builder's tree
# below them. Each group's register median is brought to the latest one by
# BUFx12 stages at its tap, which take over every load of the tap.
set tap_names {}
foreach item $taps {
  lassign $item area tap sinks
  set names {}
  foreach iterm $sinks {
    set names [concat $names [sink_registers $iterm]]
  }
  lappend tap_names [list $area $tap $names]
}
set tap_target ""
foreach item $tap_names {
  lassign $item area tap names
  set median [group_median $names]
  puts [format "cts: tap %s register median %.1f ps" $area $median]
  if {$area ni $late_taps && ($tap_target eq "" || $median > $tap_target)} {
    set tap_target $median
  }
}

# DELAY STAGES
# A stage is a BUFx12 beside the driver that takes over all of its loads.
proc add_delay_stages {driver prefix count} {
  set block [ord::get_db_block]
  lassign [[$driver getInst] getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set name "${prefix}_delay[incr ::delay_stages]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    set net [$driver getNet]
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
set delay_stages 0

# Stages go in by batches, each sized from the delay per stage of the batch
# before. The first guess of 30 ps is above the 23 ps that a BUFx12 stage
# adds, because the first stage also unloads the weak mux and adds less, and
# an early batch should fall short rather than overshoot. For the same
# reason the measured delay per stage is taken as 15 ps at least, and each
# batch covers only 80% of what is left. Without that rule the slice pins
# were overshot by 50 to 70 ps in top clock tree 2, and with it still by up
# to 47 ps, because a first batch averages 15 to 19 ps a stage and the later
# stages add 23.5 ps each.
proc delay_until {driver prefix measure target} {
  set step 30.0
  set arrival [{*}$measure]
  set stages 0
  while {$target - $arrival > $step / 2.0 && $stages < 120} {
    set count [expr {max(1, int(floor(0.8 * ($target - $arrival) / $step)))}]
    add_delay_stages $driver $prefix $count
    estimate_parasitics -placement
    set moved [{*}$measure]
    incr stages $count
    puts [format "cts: %s %d delay stages, %.1f ps against %.1f ps" $prefix $stages $moved $target]
    if {$moved <= $arrival} {
      break
    }
    set step [expr {max(15.0, ($moved - $arrival) / $count)}]
    set arrival $moved
  }
  return [list $arrival $stages]
}

foreach item $tap_names {
  lassign $item area tap names
  set target $tap_target
  if {$area in $late_taps} {
    set target [expr {$tap_target + $forward_skew}]
  }
  lassign [delay_until [$tap findITerm Y] clock_tap_$area [list group_median $names] $target] arrival stages
  puts [format "cts: tap %s register median %.1f ps after %d delay stages, target %.1f ps" $area $arrival $stages $target]
}
legalize_top
estimate_parasitics -placement

# REGISTER FILE CLOCKS
# Each register file clock pin gets a BUFx8 beside it, whose input climbs
# the register tree until the pin arrives 50 ps before the registers' median,
# so that the macros' 50 ps input hold needs no buffers.
set regfile_target [expr {[median_register_arrival] - 50.0}]
set regfile_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    foreach pin {wclk rclk} {
      set clock [$inst findITerm $pin]
      lassign [$clock getAvgXY] found x y
      set x [expr {[[$inst getBBox] xMin] - [ord::microns_to_dbu 3.0]}]
      set name "regfile_clock_[llength $regfile_buffers]"
      lappend regfile_buffers [list [add_clock_buffer $clock $name BUFx8_ASAP7_75t_L $x $y] "[$inst getName]/$pin"]
    }
  }
}
legalize_top
estimate_parasitics -placement

foreach item $regfile_buffers {
  lassign $item buffer pin_name
  lassign [climb_tree [$buffer findITerm A] [list clock_pin_arrival $pin_name] $regfile_target] start arrival steps
  puts [format "cts: %s from %.1f to %.1f ps, %d levels up, target %.1f ps" $pin_name $start $arrival $steps $regfile_target]
}
puts "cts: [remove_unloaded_tree_buffers] tree buffers removed"
legalize_top
estimate_parasitics -placement

# SLICE CLOCK PINS
# Every slice pin should arrive at the registers' median less the slice's
# insertion delay. The slices cannot be made earlier than their chains
# allow, so the hub clock is first delayed at its mux by BUFx12 stages until
# the latest slice fits, and each earlier slice then gets stages at its own
# mux until it lies within half a stage of its target. The stages take over
# every load of the mux, so the lockup latches follow their slice.

# HUB ROOT DELAY
proc latest_slice_need {slice_buffers insertion} {
  set latest ""
  foreach item $slice_buffers {
    set need [expr {[clock_pin_arrival [lindex $item 1]] + $insertion}]
    if {$latest eq "" || $need > $latest} {
      set latest $need
    }
  }
  return $latest
}
set hub_mux [[dict get $muxes u_hub_clock_mux.u_mux] findITerm Y]
set median [median_register_arrival]
set need [latest_slice_need $slice_buffers $slice_insertion(slow)]
lassign [delay_until $hub_mux u_hub_clock_mux median_register_arrival $need] arrival stages
puts [format "cts: register median from %.1f to %.1f ps, %d delay stages, latest slice needs %.1f ps" \
  $median $arrival $stages $need]
legalize_top
estimate_parasitics -placement

# SLICE DELAY
set slice_target [expr {[median_register_arrival] - $slice_insertion(slow)}]
foreach item $slice_buffers {
  lassign $item buffer pin_name
  set slice [lindex [split $pin_name /] 0]
  set mux [[dict get $muxes ${slice}_clock_mux.u_mux] findITerm Y]
  set start [clock_pin_arrival $pin_name]
  lassign [delay_until $mux ${slice}_clock_mux [list clock_pin_arrival $pin_name] $slice_target] arrival stages
  puts [format "cts: %s from %.1f to %.1f ps, %d delay stages, target %.1f ps" \
    $pin_name $start $arrival $stages $slice_target]
}
legalize_top
estimate_parasitics -placement

# FABRIC TREE IN TEST MODE
# In test mode the hub's registers and the AHB side's both run on clk_slot0,
# through u_hub_clock_mux and u_fabric_clock_mux. In func the two clocks are
# unrelated, so the fabric tree is short (about 290 ps at SS) against the
# hub's (about 1,340 ps at SS, behind the hub mux's delay stages and the
# trunk). In top route 1 that left every chain hop from an AHB-side register
# into a hub register 0.7 to 1.0 ns short of hold in shift and capture (171
# endpoints at SS, -986.3 ps, u_ahb_regs into u_wbuf), and the AHB outputs
# short of their hold against the slot clock's mean arrival. The slot input
# of the fabric mux therefore gets a buffer of its own, and BUFx12 stages on
# it until the AHB side's register median meets the hub registers' median
# with test_mode high. Func timing does not pass through that input.
set fabric_names {}
foreach pin [all_registers -clock clk_fabric -edge_triggered -clock_pins] {
  lappend fabric_names [get_full_name [$pin instance]]
}
if {[llength $fabric_names] == 0} {
  error "cts: no register on clk_fabric"
}
set fabric_mux [dict get $muxes u_fabric_clock_mux.u_mux]
set slot_pin ""
foreach iterm [$fabric_mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [timer_name [$driver getInst]] eq "u_shift_clocks.g_slot\[0\].u_slot_cell.u_icg"} {
      set slot_pin $iterm
    }
  }
}
if {$slot_pin eq ""} {
  error "cts: no slot 0 input found on u_fabric_clock_mux.u_mux"
}
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
# The mux is held, so it is released while its input pin moves to the
# buffer's net and from stage to stage.
lassign [$slot_pin getAvgXY] found x y
$fabric_mux setDoNotTouch 0
set fabric_test_buffer [add_clock_buffer $slot_pin u_fabric_clock_mux_test BUFx12_ASAP7_75t_L $x $y]
estimate_parasitics -placement
set hub_test_median [median_register_arrival]
set fabric_test_start [group_median $fabric_names]
lassign [delay_until [$fabric_test_buffer findITerm Y] u_fabric_clock_mux_test [list group_median $fabric_names] $hub_test_median] arrival stages
$fabric_mux setDoNotTouch 1
puts [format "cts: test mode: AHB side register median from %.1f to %.1f ps (%d registers), %d delay stages, hub register median %.1f ps" \
  $fabric_test_start $arrival [llength $fabric_names] $stages $hub_test_median]
unset_case_analysis [get_ports test_mode]
read_constraints
legalize_top
estimate_parasitics -placement

# TREE REPORTS
# The constraints are read again, so that the port budgets count from the
# mean arrival of the balanced tree.
read_constraints
estimate_parasitics -placement
set median [report_clock_areas "cts balanced" $channel_centres $channel_width]
report_slice_pins "cts balanced" $median $slice_insertion(slow)
set report_dir [file dirname $::env(OUTPUT)]/reports
file mkdir $report_dir
set report $report_dir/cts_clocks.txt
report_clock_latency > $report
report_clock_latency -include_internal_latency -clocks clk_cache >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
report_backend_summary tree

write_stage
