source flow/scripts/common.tcl

# SETTINGS
set database $::env(IR_DB)
set report_file [file normalize $::env(IR_REPORT)]
set work_dir [file dirname $report_file]
file mkdir $work_dir

set supply_v 0.63
set load_margin 1.25
set budget_pct(slc_slice) 0.8
set budget_pct(slc_top) 1.6
set array_budget_pct 2.4

# No gate-level activity of the functional workload exists for a placed
# database, so every net gets a stated toggle rate per cache cycle.
set func_activity 0.2
if {[info exists ::env(IR_FUNC_ACTIVITY)]} {
  set func_activity $::env(IR_FUNC_ACTIVITY)
}
set shift_activity 0.5
if {[info exists ::env(IR_SHIFT_ACTIVITY)]} {
  set shift_activity $::env(IR_SHIFT_ACTIVITY)
}
set cache_period_ps 938
set fabric_period_ps 2500
set slot_ps 2000
set stopped_ps 1e9

# The platform gives M8 and M9 no resistance, which stops the solver. We
# take sign-off's 0.01 kohm/um for both.
set top_metal_resistance 0.01

# SOURCES
# The top is fed at its bumps, on a 50 um grid from (25, 25), VDD where the
# column and row numbers add up to an even number and VSS elsewhere. Each bump
# is one source point, as in sign-off, on the nearest node of its net on the
# top layer. The slice is fed at its supply pins, the M6 straps under the top's
# M7 straps, so the top's drop runs from the bumps to those pins and the two
# levels' drops add.
set bump_pitch 50.0
set bump_first 25.0
set bump_size 0.0

# SRAM POWER
# The specification's figure in mW at one access a cycle, and each macro's
# accesses a cycle at the functional peak. No SRAM is accessed in shift. The
# macros' own Liberty is left unread, so that its power is not counted twice.
set sram_mw(fakeram_256x128) 5.0
set sram_mw(fakeram7_64x256) 4.0
set sram_mw(fakeram_256x64) 3.0
set sram_mw(fakeregfile_128x64) 3.0
set sram_rate(fakeram_256x128) 0.125     ;# one data way a beat, over eight macros
set sram_rate(fakeram_256x64) 0.5        ;# one check row a beat, over two macros
set sram_rate(fakeram7_64x256) 1.0       ;# every lookup reads both tag macros
set sram_rate(fakeregfile_128x64) 2.0    ;# one write and one read port each

# DATABASE AND LIBRARIES
set sram_masters($level) {}
set block_views($level) {}
read_db $database
read_libraries
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $top_metal_resistance
set_layer_rc -layer M9 -resistance $top_metal_resistance
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set macros {}
set slices {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists sram_mw($master)]} {
    lappend macros $inst
  } elseif {$master eq "slc_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort $slices]
if {$level eq "slc_slice" && [llength $macros] != 12} {
  error "ir_slots: expected 12 SRAM macros in the slice, found [llength $macros]"
}
if {$level eq "slc_top" && [llength $slices] != 4} {
  error "ir_slots: expected four slices in the top, found [llength $slices]"
}

# BUMP FILES
if {$level eq "slc_top"} {
  set lines(VDD) {}
  set lines(VSS) {}
  for {set column 0} {$bump_first + $column * $bump_pitch <= $die_width} {incr column} {
    for {set row 0} {$bump_first + $row * $bump_pitch <= $die_height} {incr row} {
      set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      set volts [expr {$net eq "VDD" ? $supply_v : 0.0}]
      lappend lines($net) [format "%.3f,%.3f,%.3f,%.3f" [expr {$bump_first + $column * $bump_pitch}] \
        [expr {$bump_first + $row * $bump_pitch}] $bump_size $volts]
    }
  }
  foreach net {VDD VSS} {
    set source_file($net) $work_dir/bumps_$net.csv
    set handle [open $source_file($net) w]
    puts $handle [join $lines($net) \n]
    close $handle
    puts "ir_slots: [llength $lines($net)] $net bumps"
  }
}

# SLICE FIGURES FOR THE TOP
# The top takes each slice's power per case from the slice's own report, and
# adds the slice's drop to its own for the array's budget.
if {$level eq "slc_top"} {
  set slice_report $::env(IR_SLICE_REPORT)
  set handle [open $slice_report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^POWER slc_slice (\S+) (\S+)$} $line -> case milliwatts]} {
      set slice_mw($case) $milliwatts
    } elseif {[regexp {^DROP slc_slice (\S+) (\S+) (\S+)$} $line -> case net millivolts]} {
      set slice_mv($case,$net) $millivolts
    }
  }
  close $handle
  foreach case {func shift idle} {
    if {![info exists slice_mw($case)] || ![info exists slice_mv($case,VDD)] || ![info exists slice_mv($case,VSS)]} {
      error "ir_slots: $slice_report lacks the slice's $case figures"
    }
  }
}

# CASES
# func: the stated toggle rate at the level's own clocks, and the SRAMs at
# their access rates. shift: the level's every net toggling at 50% in its
# 2 ns, so the clocks run at 2 ns, which also puts both clock edges in the
# window. idle: leakage only, for a level whose slot is not the one shifting.
# At the top, slot 0 shifts the top's own flops and slot k shifts slice k - 1.
if {$level eq "slc_slice"} {
  set clock_ports {clk}
  set cases {func shift idle}
} else {
  set clock_ports {clk_cache clk_fabric clk_test}
  set cases {func slot0 slot1 slot2 slot3 slot4}
}
if {[info exists ::env(IR_CASES)]} {
  foreach case $::env(IR_CASES) {
    if {$case ni $cases} {
      error "ir_slots: $level has no case $case"
    }
  }
  set cases $::env(IR_CASES)
}

proc set_activity {kind} {
  global clock_ports cache_period_ps fabric_period_ps slot_ps stopped_ps func_activity shift_activity
  foreach clock [all_clocks] {
    delete_clock $clock
  }
  switch $kind {
    func {
      create_clock -name clk_cache -period $cache_period_ps [get_ports [lindex $clock_ports 0]]
      if {[llength $clock_ports] > 1} {
        create_clock -name clk_fabric -period $fabric_period_ps [get_ports clk_fabric]
        create_clock -name clk_test -period $stopped_ps [get_ports clk_test]
      }
      set_power_activity -global -activity $func_activity
      set_power_activity -input -activity $func_activity
    }
    shift {
      foreach port $clock_ports {
        create_clock -name $port -period $slot_ps [get_ports $port]
      }
      set_power_activity -global -activity $shift_activity
      set_power_activity -input -activity $shift_activity
    }
    idle {
      # A clock of 1 ms stands for a stopped one, since OpenSTA needs a clock
      # for its activities. Its power is a millionth of a running clock's.
      foreach port $clock_ports {
        create_clock -name $port -period $stopped_ps [get_ports $port]
      }
      set_power_activity -global -activity 0.0
      set_power_activity -input -activity 0.0
    }
  }
}

proc set_sram_power {active} {
  global macros sram_mw sram_rate
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set milliwatts [expr {$active ? $sram_mw($master) * $sram_rate($master) : 0.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
  }
}

# Runs one solve and returns the worst drop in mV, the power in mW and the
# instance at the worst point.
proc solve {net voltage_file} {
  global supply_v level source_file
  set command [list analyze_power_grid -net $net -voltage_file $voltage_file]
  if {$level eq "slc_top"} {
    lappend command -vsrc $source_file($net)
  }
  tee -variable text $command
  if {![regexp {Worstcase IR drop: *(\S+) V} $text -> volts] || ![regexp {Total power *: *(\S+) W} $text -> watts]} {
    error "ir_slots: no IR report for $net from analyze_power_grid"
  }
  # The voltage file gives every pin to the microvolt, where the report rounds to three digits.
  set worst_instance "-"
  set worst_drop -1.0
  set handle [open $voltage_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply_v - $voltage : $voltage}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_instance "$instance ($x, $y)"
    }
  }
  close $handle
  if {$volts > $worst_drop + 1e-5} {
    set worst_drop $volts
    set worst_instance "a grid node"
  }
  return [list [expr {max($worst_drop, $volts) * 1e3}] [expr {$watts * 1e3}] $worst_instance]
}

set results {}
set report_lines {}
set failures 0
set started [clock seconds]

foreach case $cases {
  # ACTIVITY AND MACRO POWER
  set_sram_power [expr {$case eq "func"}]
  if {$level eq "slc_slice"} {
    set_activity $case
  } else {
    if {$case eq "func"} {
      set_activity func
    } elseif {$case eq "slot0"} {
      set_activity shift
    } else {
      set_activity idle
    }
    set slice_cases {}
    foreach place $slices {
      if {$case eq "func"} {
        set slice_case func
      } elseif {$case eq "slot[expr {[string index $place end] + 1}]"} {
        set slice_case shift
      } else {
        set slice_case idle
      }
      lappend slice_cases $slice_case
      set_pdnsim_inst_power -inst $place -power [expr {$slice_mw($slice_case) * 1e-3}]
    }
  }

  # SOLVES
  foreach net {VDD VSS} {
    set voltage_file $work_dir/voltage_${case}_$net.csv
    lassign [solve $net $voltage_file] millivolts milliwatts instance
    lappend report_lines [format "DROP %s %s %s %.3f" $level $case $net $millivolts]
    puts [format "ir_slots: %s %s %.3f mV, %.2f mW, worst at %s" $case $net $millivolts $milliwatts $instance]

    # The drop is linear in the load, so 1.25 times the load gives 1.25 times the drop.
    set drop_pct [expr {100.0 * $load_margin * $millivolts * 1e-3 / $supply_v}]
    set limit_pct [expr {$load_margin * $budget_pct($level)}]
    set verdict [expr {$drop_pct <= $limit_pct ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      incr failures
    }
    lappend results [list $case $net $milliwatts $millivolts $drop_pct $limit_pct $verdict $instance]

    # The array adds the drop inside the slice that this case loads hardest.
    if {$level eq "slc_top"} {
      set slice_worst 0.0
      foreach slice_case $slice_cases {
        if {$slice_mv($slice_case,$net) > $slice_worst} {
          set slice_worst $slice_mv($slice_case,$net)
        }
      }
      set array_mv [expr {$millivolts + $slice_worst}]
      set array_pct [expr {100.0 * $load_margin * $array_mv * 1e-3 / $supply_v}]
      set array_limit_pct [expr {$load_margin * $array_budget_pct}]
      set array_verdict [expr {$array_pct <= $array_limit_pct ? "pass" : "FAIL"}]
      if {$array_verdict ne "pass"} {
        incr failures
      }
      lappend results [list "$case+slice" $net "" $array_mv $array_pct $array_limit_pct $array_verdict \
        [format "top %.3f mV, slice %.3f mV" $millivolts $slice_worst]]
    }
  }
  lappend report_lines [format "POWER %s %s %.4f" $level $case $milliwatts]
}

# REPORT
set handle [open $report_file w]
puts $handle "IR drop of $level from $database"
puts $handle [format "supply %.2f V, load %.2f times, functional toggle rate %.2f a cache cycle, shift %.2f in %d ps" \
  $supply_v $load_margin $func_activity $shift_activity $slot_ps]
puts $handle ""
puts $handle [format "%-12s %-4s %10s %10s %14s %14s %-7s %s" case rail power_mw drop_mv drop_pct_1.25 limit_pct verdict worst]
foreach result $results {
  lassign $result case net milliwatts millivolts drop_pct limit_pct verdict where
  set power_text [expr {$milliwatts eq "" ? "-" : [format "%.2f" $milliwatts]}]
  puts $handle [format "%-12s %-4s %10s %10.3f %14.3f %14.3f %-7s %s" $case $net $power_text $millivolts $drop_pct $limit_pct $verdict $where]
}
puts $handle ""
foreach line $report_lines {
  puts $handle $line
}
puts $handle [format "took %d s" [expr {[clock seconds] - $started}]]
if {$failures == 0} {
  puts $handle "IR_SLOTS PASS"
} else {
  puts $handle "IR_SLOTS FAIL $failures"
}
close $handle

set handle [open $report_file]
puts [read $handle]
close $handle
if {$failures > 0} {
  exit 1
}
