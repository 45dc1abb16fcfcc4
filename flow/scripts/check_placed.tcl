source flow/scripts/common.tcl

set failures {}
set report [open $::env(REPORT) w]

# CONSTRAINTS
# Every STA warning while the constraints are read counts, above all a name
# or pattern that matches nothing.
read_db $::env(INPUT)
read_libraries
utl::teeStringBegin
read_constraints
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[string match {*WARNING STA-*} $line]} {
    lappend failures "constraints ($::env(SIGNOFF_MODE)): $line"
  }
}

# UNCONSTRAINED ENDPOINTS
utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  lappend failures "check_setup ($::env(SIGNOFF_MODE)):\n$setup_log"
}

# MACROS
# Each macro is placed and fixed, inside the core and clear of every other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance must sit on a supply net of its own kind.
# The grid's own connection to macros and taps is checked where it is built,
# since cells before legalization sit off the rails.
global_connect
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}

# VERDICT
puts $report "mode $::env(SIGNOFF_MODE): [llength $macros] macros, $supply_pins supply pins checked"
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] placement checks failed, see $::env(REPORT)"
}
puts "placement checks passed in mode $::env(SIGNOFF_MODE)"
