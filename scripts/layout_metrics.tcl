# Targets that sign-off does not measure, on a clocked database of one level:
# SLVT share of cells, hold-buffer share of cell area, utilization and clock
# skew. Run as
#   LEVEL=slc_slice INPUT=x.odb SDC_FILE=... SIGNOFF_MODE=func REPORT=x.txt \
#     openroad -no_init -exit scripts/layout_metrics.tcl
# At the top, SLICE_VIEW_DIR names the slice's timing views, and the skew is
# that of the top's own clk_cache sinks, the slices' clock pins among them.
# The last line of the report is METRICS PASS or METRICS FAIL, and a failure
# exits with status 1.

source flow/scripts/common.tcl
# The top reads the slice's timing views from SLICE_VIEW_DIR, as its stages do.
if {[info exists ::env(SLICE_VIEW_DIR)]} {
  set block_dir $::env(SLICE_VIEW_DIR)
}

# LIMITS
# Olivenite-SLC specification, section Targets. A test may tighten them
# through the environment to see the check fail.
set slvt_max_pct 35.0
set hold_max_pct(slc_slice) 10.0
set hold_max_pct(slc_top) 8.0
set skew_max_ps 100.0
set utilization_target(slc_slice) {54.0 3.0}
foreach {name variable} {METRICS_SLVT_MAX slvt_max_pct METRICS_SKEW_MAX skew_max_ps} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
if {[info exists ::env(METRICS_HOLD_MAX)]} {
  set hold_max_pct($level) $::env(METRICS_HOLD_MAX)
}

set failures {}
set lines {}
proc record {text} {
  global lines
  lappend lines $text
  puts $text
}
proc fail {text} {
  global failures
  lappend failures $text
  record "FAIL $text"
}

# A database with the tree builder's buffers has a built tree, and its
# constraints are read with propagated clocks. Any other keeps ideal clocks,
# which the skew check below fails.
read_db $::env(INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
read_libraries
read_constraints
set dbu [$block getDbUnitsPerMicron]

# CELL MIX
# Hold buffers are the ones the repair and ECO steps name holdN, at any
# depth of the hierarchy: the top keeps its units, so its names read
# u_wb_chain/hold20870, which a match on the whole name missed (3,737 of
# the 22,984 in top route 1).
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0} {
  fail "no standard cells in $::env(INPUT)"
} else {
  set slvt_pct [expr {100.0 * $slvt / $cells}]
  set hold_pct [expr {100.0 * $hold_area / $cell_area}]
  record [format "cells %d, SLVT %d (%.1f%%, at most %.1f%%)" $cells $slvt $slvt_pct $slvt_max_pct]
  record [format "hold buffers %d, %.1f um2 of %.1f um2 (%.2f%%, at most %.1f%%)" \
    $hold_count $hold_area $cell_area $hold_pct $hold_max_pct($level)]
  if {$slvt_pct > $slvt_max_pct} {
    fail "SLVT share over its limit"
  }
  if {$hold_pct > $hold_max_pct($level)} {
    fail "hold-buffer share over its limit"
  }
}

# UTILIZATION
# Macros and every placed cell but fill over the core, as the floorplan counts it.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set placed_area $macro_area
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set utilization [expr {100.0 * $placed_area / $core_area}]
if {[info exists utilization_target($level)]} {
  lassign $utilization_target($level) target tolerance
  record [format "utilization %.1f%% (target %.1f +- %.1f)" $utilization $target $tolerance]
  if {abs($utilization - $target) > $tolerance} {
    fail "utilization off its target"
  }
} else {
  record [format "utilization %.1f%% (no target at this level)" $utilization]
}

# CLOCK SKEW
# Spread of clk_cache arrivals over every register and macro clock pin. Only a
# built tree gives a figure: ideal clocks fail here.
set clock_name clk_cache
set clocks [get_clocks -quiet $clock_name]
if {[llength $clocks] == 0} {
  fail "no clock $clock_name in the constraints"
} elseif {![get_property $clocks is_propagated]} {
  fail "clock $clock_name is ideal, so the database has no built tree to measure"
} else {
  if {[info exists ::env(METRICS_SPEF)]} {
    read_spef $::env(METRICS_SPEF)
    record "parasitics from $::env(METRICS_SPEF)"
  } else {
    estimate_parasitics -placement
    record "parasitics estimated from placement"
  }
  set earliest 1e9
  set latest -1e9
  set sinks 0
  # At the top the AHB side's registers run on clk_fabric, so only the
  # registers that clk_cache clocks are taken there.
  if {$level eq "slc_top"} {
    set sink_pins [all_registers -clock $clock_name -clock_pins]
  } else {
    set sink_pins [get_pins -hierarchical -filter "is_register_clock == 1"]
  }
  foreach pin $sink_pins {
    foreach arrival [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] {
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        continue
      }
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    }
    incr sinks
  }
  if {$sinks == 0 || $latest < $earliest} {
    fail "no clock arrivals found at register clock pins"
  } else {
    set skew [expr {$latest - $earliest}]
    record [format "clock %s: %d sinks, arrivals %.1f to %.1f ps, skew %.1f ps (at most %.1f)" \
      $clock_name $sinks $earliest $latest $skew $skew_max_ps]
    if {$skew > $skew_max_ps} {
      fail "skew over its limit"
    }
  }
}

# VERDICT
set handle [open $::env(REPORT) w]
foreach line $lines {
  puts $handle $line
}
if {[llength $failures] == 0} {
  puts $handle "METRICS PASS"
  close $handle
  puts "METRICS PASS"
} else {
  puts $handle "METRICS FAIL"
  close $handle
  puts "METRICS FAIL"
  exit 1
}
