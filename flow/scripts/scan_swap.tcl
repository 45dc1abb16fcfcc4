# SETTINGS
if {![info exists ::scan_level]} {
  set ::scan_level [[ord::get_db_block] getName]
}
if {![info exists ::scan_exclude_file]} {
  set ::scan_exclude_file [file normalize [file join [file dirname [info script]] .. scan_exclude.txt]]
}
if {![info exists ::scan_enable_net]} {
  set ::scan_enable_net ""
}
if {![info exists ::scan_tie_cell]} {
  set ::scan_tie_cell TIELOx1_ASAP7_75t_R
}
if {![info exists ::scan_report_dir]} {
  set ::scan_report_dir build/$::scan_level
}

# PROCEDURES
proc scan_swap_fail {message} {
  utl::error DFT 901 "scan_swap: $message"
}

# Only * is a wildcard, so the brackets of bus bits match literally.
proc scan_swap_match {pattern name} {
  return [string match [string map {\\ \\\\ ? \\? [ \\[ ] \\]} $pattern] $name]
}

proc scan_swap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set db [ord::get_db]
set block [ord::get_db_block]

# EXCLUSIONS
# Each line names a level and an instance pattern. Only sequential cells
# count as matches, and a pattern of this level that matches none fails.
if {![file readable $::scan_exclude_file]} {
  scan_swap_fail "cannot read $::scan_exclude_file"
}
set exclude_patterns {}
set handle [open $::scan_exclude_file]
foreach line [split [read $handle] "\n"] {
  set fields [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[llength $fields] == 0} {
    continue
  }
  if {[llength $fields] != 2} {
    close $handle
    scan_swap_fail "bad line in $::scan_exclude_file: $line"
  }
  if {[lindex $fields 0] eq $::scan_level} {
    lappend exclude_patterns [lindex $fields 1]
  }
}
close $handle

set sequential {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend sequential $inst
  }
}

set excluded [dict create]
set pattern_counts {}
foreach pattern $exclude_patterns {
  set count 0
  foreach inst $sequential {
    set name [$inst getName]
    if {[scan_swap_match $pattern $name]} {
      dict set excluded $name $pattern
      incr count
    }
  }
  lappend pattern_counts $pattern $count
}

file mkdir $::scan_report_dir
set report [open [file join $::scan_report_dir scan_swap.txt] w]
puts $report "pattern matches"
foreach {pattern count} $pattern_counts {
  puts $report "$pattern $count"
}
puts $report ""
puts $report "excluded master"
foreach name [lsort [dict keys $excluded]] {
  puts $report "$name [[[$block findInst $name] getMaster] getName]"
}
close $report

set unmatched {}
foreach {pattern count} $pattern_counts {
  if {$count == 0} {
    lappend unmatched $pattern
  }
}
if {[llength $unmatched] > 0} {
  scan_swap_fail "exclusion patterns of $::scan_level match no sequential cell: [join $unmatched {, }]"
}

# SCAN ENABLE
# The scan enable of the clock gates is the internal one. Without clock
# gates the slice takes its scan_en port, and the top must be told.
if {$::scan_enable_net ne ""} {
  set enable_net [$block findNet $::scan_enable_net]
  if {$enable_net eq "NULL"} {
    scan_swap_fail "scan enable net $::scan_enable_net not found"
  }
} else {
  set gate_nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [scan_swap_driver $net]
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {$driver eq "" && [llength [$net getBTerms]] == 0} {
      continue
    }
    dict incr gate_nets [$net getName]
  }
  if {[dict size $gate_nets] > 1} {
    scan_swap_fail "clock gates have several scan enable nets ([join [dict keys $gate_nets] {, }]); set scan_enable_net"
  }
  if {[dict size $gate_nets] == 1} {
    set enable_net [$block findNet [lindex [dict keys $gate_nets] 0]]
  } elseif {$::scan_level eq "slc_slice"} {
    set port [$block findBTerm scan_en]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      scan_swap_fail "no scan_en port"
    }
    set enable_net [$port getNet]
  } else {
    scan_swap_fail "no clock gate shows the internal scan enable; set scan_enable_net"
  }
}

# Walk back from the enable through the gates that qualify it. The slice
# must reach its scan_en port, and the top exactly one flop, the unscanned
# capture flop.
set capture_flops {}
set source_ports {}
set frontier [list $enable_net]
set visited [dict create]
for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
  set next {}
  foreach net $frontier {
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach bterm [$net getBTerms] {
      lappend source_ports [$bterm getName]
    }
    set driver [scan_swap_driver $net]
    if {$driver eq ""} {
      continue
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $driver_master]} {
      lappend capture_flops [$driver_inst getName]
      continue
    }
    if {[regexp {^(DHL|DLL|ICG|TIE)} $driver_master]} {
      continue
    }
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [$iterm getNet]
      }
    }
  }
  set frontier $next
}
set capture_flop ""
if {$::scan_level eq "slc_top"} {
  if {[llength $capture_flops] != 1} {
    scan_swap_fail "scan enable net [$enable_net getName] comes from [llength $capture_flops] flops, not from one capture flop"
  }
  set capture_flop [lindex $capture_flops 0]
  if {![dict exists $excluded $capture_flop]} {
    scan_swap_fail "capture flop $capture_flop is not excluded from scan"
  }
} elseif {[lsearch -exact $source_ports scan_en] < 0 || [llength $capture_flops] > 0} {
  scan_swap_fail "scan enable net [$enable_net getName] does not come from the scan_en port alone"
}

# SCAN-IN TIE
set tie_master [$db findMaster $::scan_tie_cell]
if {$tie_master eq "NULL"} {
  scan_swap_fail "tie cell $::scan_tie_cell not found"
}
set tie_net [odb::dbNet_create $block scan_si_tie_lo]
if {$tie_net eq "NULL"} {
  scan_swap_fail "net scan_si_tie_lo exists already; was the design swapped before?"
}
set tie_inst [odb::dbInst_create $block $tie_master scan_si_tie]
[$tie_inst findITerm L] connect $tie_net

# SWAP
# The kit's only rising-edge scan flop is SDFH, which has QN alone, so a
# DFFHQx4 gets an inverter on D to keep the polarity of its Q.
set swapped [dict create]
set already_scan 0
set left_alone 0
set inverters 0
set grouped 0
foreach inst $sequential {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[dict exists $excluded $name]} {
    continue
  }
  if {[regexp {^SDF} $master_name]} {
    incr already_scan
    continue
  }
  if {[regexp {^(DHL|DLL)} $master_name]} {
    incr left_alone
    continue
  }
  if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    set invert_d 0
  } elseif {[regexp {^DFFHQ(x4)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    set invert_d 1
  } else {
    scan_swap_fail "$name is a $master_name, which has no rising-edge scan twin; exclude it or map it to DFFHQN"
  }
  set scan_name SDFH${drive}_ASAP7_75t_$flavor
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    scan_swap_fail "$scan_name is not loaded"
  }

  # A linked hierarchy keeps module membership but flat nets. Hierarchical
  # nets on a flop would need ports that this script does not make.
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getModNet] ne "NULL"} {
      scan_swap_fail "$name has hierarchical nets; link the netlist flat"
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set module [$inst getModule]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set dont_touch [$inst isDoNotTouch]
  # A flop in a placement group (a fence or region of the floorplan) keeps
  # it: a new instance joins no group, and the placer would be free to move
  # it, with its nets, out of the region.
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
  foreach {pin net} $connections {
    switch -- $pin {
      Q {
        set pin QN
      }
      D {
        if {$invert_d} {
          set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavor] ${name}_scan_inv 0 $module]
          set inverted [odb::dbNet_create $block ${name}_scan_d]
          [$inverter findITerm A] connect $net
          if {$group ne "NULL"} {
            $group addInst $inverter
          }
          [$inverter findITerm Y] connect $inverted
          set net $inverted
          incr inverters
        }
      }
    }
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect $tie_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  if {$status ne "NONE"} {
    $scan_inst setPlacementStatus $status
  }
  if {$dont_touch} {
    $scan_inst setDoNotTouch 1
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
    incr grouped
  }
  dict incr swapped $scan_name
}

# SUMMARY
set total 0
set by_master {}
foreach scan_name [lsort [dict keys $swapped]] {
  incr total [dict get $swapped $scan_name]
  lappend by_master "$scan_name [dict get $swapped $scan_name]"
}
if {$total == 0} {
  scan_swap_fail "no flop was swapped"
}
set capture_note ""
if {$capture_flop ne ""} {
  set capture_note " from $capture_flop"
}
puts "scan_swap: $::scan_level swapped $total flops ([join $by_master {, }]), $inverters D inverters, $grouped kept in their placement groups, excluded [dict size $excluded] by [llength $exclude_patterns] patterns, $already_scan already scan, $left_alone latches left, SE on [$enable_net getName]$capture_note, SI on scan_si_tie_lo"
