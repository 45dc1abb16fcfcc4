# INPUTS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top_netlist [setting FLAT_TOP_NETLIST ""]
set top_spef [setting FLAT_TOP_SPEF ""]
set slice_netlist [setting FLAT_SLICE_NETLIST ""]
set slice_spef [setting FLAT_SLICE_SPEF ""]
set sdc_file [setting FLAT_SDC constraints/slc_top.sdc]
set report_file [setting FLAT_REPORT build/signoff/own/flat_timing.txt]
set no_spef [expr {[setting FLAT_NO_SPEF 0] eq "1"}]
set parasitics [expr {$no_spef ? "none" : "spef"}]

set slot_count 5
set slice_count 4
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}

# Cells that carry no timing and stand in the netlist as black boxes.
set physical_masters {TAPCELL_* FILLER* DECAP* FILLERxp5*}

# KIT LIBRARIES
# The kit's NLDM files by group and date, as the platform lists them. The
# glob would otherwise also take a second, newer SIMPLE RVT FF file.
set kit_lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set corner_tag(slow) SS
set corner_tag(fast) FF
set lib_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc corner_libraries {corner} {
  global kit_lib_dir corner_tag lib_groups macro_masters
  set files {}
  foreach tag {L R SL} {
    foreach {group date} $lib_groups {
      set found [glob -nocomplain $kit_lib_dir/asap7sc7p5t_${group}_${tag}VT_$corner_tag($corner)_nldm_$date.lib*]
      if {[llength $found] != 1} {
        error "expected one $group ${tag}VT $corner_tag($corner) library in $kit_lib_dir, found [llength $found]"
      }
      lappend files [lindex $found 0]
    }
  }
  # The SRAM and register file views are typical only, and serve both corners.
  foreach master $macro_masters {
    lappend files $kit_lib_dir/$master.lib
  }
  return $files
}

proc line_tail {} {
  return "parasitics $::parasitics"
}

if {![info exists ::env(FLAT_SESSION)]} {
  # DRIVER
  # The driver checks every input, then runs one session of this script for
  # each mode and corner, because several corners in one session mix the
  # slot clocks' latencies. It joins the sessions' lines into one report.
  set modes [setting FLAT_MODES "func shift capture"]
  set corners [setting FLAT_CORNERS "slow fast"]
  set jobs [setting FLAT_JOBS 1]
  set work [setting FLAT_WORK [file rootname $report_file]]
  file mkdir [file dirname $report_file] $work
  file delete -force $report_file

  proc stop_run {message} {
    set handle [open $::report_file w]
    puts $handle "FLAT ERROR $message [line_tail]"
    puts $handle "FLAT SUMMARY ERROR [line_tail]"
    close $handle
    puts "flat_timing: $message"
    exit 2
  }

  # Every input is checked before any session starts.
  set inputs [list FLAT_TOP_NETLIST $top_netlist FLAT_SLICE_NETLIST $slice_netlist FLAT_SDC $sdc_file]
  if {!$no_spef} {
    lappend inputs FLAT_TOP_SPEF $top_spef FLAT_SLICE_SPEF $slice_spef
  }
  foreach {name path} $inputs {
    if {$path eq ""} {
      stop_run "$name is not set"
    }
    if {![file readable $path]} {
      stop_run "$name $path is missing"
    }
  }
  foreach mode $modes {
    if {$mode ni {func shift capture}} {
      stop_run "unknown mode $mode"
    }
  }
  foreach corner $corners {
    if {![info exists corner_tag($corner)]} {
      stop_run "unknown corner $corner"
    }
    if {[catch {corner_libraries $corner} files]} {
      stop_run $files
    }
    foreach file $files {
      if {![file readable $file]} {
        stop_run "library $file is missing"
      }
    }
  }

  # SESSIONS
  set queue {}
  foreach mode $modes {
    foreach corner $corners {
      lappend queue [list $mode $corner]
    }
  }
  set sessions $queue
  set running 0
  set program [info nameofexecutable]

  proc start_session {} {
    global queue running program work
    lassign [lindex $queue 0] mode corner
    set queue [lrange $queue 1 end]
    set name ${mode}_$corner
    file delete -force $work/$name.part
    set ::env(FLAT_SESSION) "$mode $corner"
    set ::env(FLAT_PART) $work/$name.part
    set log [open $work/$name.log w]
    set pipe [open "|[list $program -no_init -no_splash -threads 1 -exit [info script]] 2>@1" r]
    unset ::env(FLAT_SESSION)
    fconfigure $pipe -blocking 0
    fileevent $pipe readable [list session_output $pipe $log $name]
    incr running
    puts "flat_timing: $name started, log $work/$name.log"
  }

  proc session_output {pipe log name} {
    global running queue jobs status
    puts -nonewline $log [read $pipe]
    if {![eof $pipe]} {
      return
    }
    fconfigure $pipe -blocking 1
    set code 0
    if {[catch {close $pipe} message options]} {
      set code 2
      set error_code [dict get $options -errorcode]
      if {[lindex $error_code 0] eq "CHILDSTATUS"} {
        set code [lindex $error_code 2]
      }
    }
    close $log
    set status($name) $code
    puts "flat_timing: $name ended with exit status $code"
    incr running -1
    if {[llength $queue]} {
      start_session
    } elseif {$running == 0} {
      set ::all_done 1
    }
  }

  for {set i 0} {$i < $jobs && [llength $queue]} {incr i} {
    start_session
  }
  vwait ::all_done

  # REPORT
  # A session that crashed, stopped or left out a section is an error, never
  # a pass.
  set lines {}
  set errors 0
  set failed 0
  set checks 0
  foreach session $sessions {
    lassign $session mode corner
    set name ${mode}_$corner
    set expected [list "$mode $corner setup all" "$mode $corner hold all"]
    if {$mode eq "func"} {
      lappend expected "$mode $corner skew clk_cache"
    }
    if {$mode eq "shift"} {
      for {set k 0} {$k < $slot_count - 1} {incr k} {
        lappend expected "$mode $corner setup slot$k-slot[expr {$k + 1}]"
        lappend expected "$mode $corner hold slot$k-slot[expr {$k + 1}]"
      }
      for {set k 0} {$k < $slot_count} {incr k} {
        lappend expected "$mode $corner skew clk_slot$k"
      }
    }
    set found {}
    set ended 0
    if {[file readable $work/$name.part]} {
      set handle [open $work/$name.part]
      foreach line [split [read $handle] \n] {
        if {$line eq ""} continue
        if {[string match "FLAT END *" $line]} {
          set ended 1
          continue
        }
        lappend lines $line
        set fields [regexp -all -inline {\S+} $line]
        set result [lindex $fields end-2]
        if {[lindex $fields 1] eq "ERROR"} {
          incr errors
        } elseif {[llength $fields] == 12 && $result in {PASS FAIL}} {
          lappend found [join [lrange $fields 1 4]]
          incr checks
          if {$result eq "FAIL"} {
            incr failed
          }
        } else {
          lappend lines "FLAT ERROR $mode $corner unparsed line in $work/$name.part [line_tail]"
          incr errors
        }
      }
      close $handle
    }
    if {$status($name) != 0 || !$ended} {
      lappend lines "FLAT ERROR $mode $corner session ended with exit status $status($name), see $work/$name.log [line_tail]"
      incr errors
    }
    foreach key $expected {
      if {$key ni $found} {
        lappend lines "FLAT ERROR $key missing from the session's results [line_tail]"
        incr errors
      }
    }
  }

  if {$errors} {
    set verdict ERROR
    set exit_code 2
  } elseif {$failed} {
    set verdict FAIL
    set exit_code 1
  } else {
    set verdict PASS
    set exit_code 0
  }
  set summary "FLAT SUMMARY $verdict checks $checks failed $failed errors $errors [line_tail]"
  if {$no_spef} {
    append summary " (FLAT_NO_SPEF=1: without parasitics, not a sign-off result)"
  }
  lappend lines $summary

  set handle [open $report_file w]
  puts $handle [format "%-4s %-7s %-6s %-5s %-11s %10s %12s %7s %9s %-6s %s" \
    "#" mode corner check scope worst_ps total_ps failing count result parasitics]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
  puts [join $lines \n]
  exit $exit_code
}

# SESSION
# The log goes through the driver's pipe, so it is written line by line.
fconfigure stdout -buffering line
lassign $::env(FLAT_SESSION) mode corner
set part_file $::env(FLAT_PART)
set part [open $part_file w]

proc emit {line} {
  puts $::part $line
  flush $::part
  puts $line
}

proc session_error {message} {
  emit "FLAT ERROR $::mode $::corner $message [line_tail]"
  close $::part
  exit 2
}

proc slack_ps {value} {
  if {![string is double -strict $value] || abs($value) >= 1e29} {
    session_error "unparsed or unconstrained slack '$value'"
  }
  return $value
}

proc result_line {check scope wns tns failing endpoints} {
  if {![string is double -strict $tns]} {
    session_error "unparsed total negative slack '$tns'"
  }
  set result [expr {$wns < 0 ? "FAIL" : "PASS"}]
  emit [format "FLAT %-7s %-6s %-5s %-11s %10.1f %12.1f %7d %9d %-6s %s" \
    $::mode $::corner $check $scope $wns $tns $failing $endpoints $result [line_tail]]
}

# Paths of one slot boundary: worst slack, total negative slack, failing
# endpoints and endpoints seen, each endpoint once at its worst slack.
proc boundary_slacks {delay from to} {
  set worst [dict create]
  foreach target $to {
    set ends [find_timing_paths -path_delay $delay -from $from -to $target \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set pin [get_full_name [[$end path] pin]]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
  }
  set wns ""
  set tns 0.0
  set failing 0
  dict for {pin slack} $worst {
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  return [list $wns $tns $failing [dict size $worst]]
}

if {[catch {
  # LIBRARIES
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }

  # NETLISTS
  # The slice netlist goes first, so that the top's instances of slc_slice
  # link to it and not to a black box.
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design slc_top

  set slices [get_cells -filter "ref_name == slc_slice" *]
  if {[llength $slices] != $slice_count} {
    error "found [llength $slices] instances of slc_slice at the top, expected $slice_count"
  }
  set slice_names {}
  foreach slice $slices {
    lappend slice_names [get_full_name $slice]
  }
  set slice_names [lsort $slice_names]

  set masters [dict create]
  foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_hierarchical]} {
      dict set masters [get_property $instance ref_name] 1
    }
  }
  foreach master [dict keys $masters] {
    if {[llength [get_lib_cells -quiet */$master]]} continue
    set physical 0
    foreach pattern $physical_masters {
      if {[string match $pattern $master]} {
        set physical 1
      }
    }
    if {!$physical} {
      error "cell $master has no Liberty view in the $corner corner"
    }
  }
  puts "flat_timing: linked slc_top with [llength $slice_names] slices ([join $slice_names {, }]), [dict size $masters] cell types"

  # PARASITICS
  # The slice's SPEF is read once for each instance, under its path.
  if {!$no_spef} {
    read_spef $top_spef
    foreach name $slice_names {
      read_spef -path $name $slice_spef
    }
    # A driver without parasitics counts only where its net has a load, since
    # unused input bits and unloaded outputs have no wire to extract.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial]} {
      error "no parasitic annotation summary"
    }
    set loaded {}
    foreach line [lrange [split $annotation \n] 1 end] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} continue
      if {[catch {sta::get_port_pin_error driver $name} driver]} {
        lappend loaded $name
        continue
      }
      set pins [$driver connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {$pin ne $driver && [$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port]) && $name ni $loaded} {
          lappend loaded $name
        }
      }
      $pins finish
    }
    puts "flat_timing: $unannotated drivers without parasitics, [llength $loaded] of them loaded, $partial partly annotated"
    foreach name $loaded {
      puts "  $name"
    }
    if {[llength $loaded] || $partial} {
      error "[llength $loaded] loaded drivers without parasitics and $partial partly annotated, first [lindex $loaded 0]"
    }
  }

  # CONSTRAINTS
  # The top's constraints cover the whole array once the slices are read as
  # netlists. The slice's own derate on its SRAMs, which have a typical view
  # only, is added here because the slice's constraints are not read.
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc $sdc_file
  set sram_cells [get_lib_cells */fakeram*]
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells

  # In shift the top's constraints hold the slices' scan_en pins. In a flat
  # netlist that value reaches the slices' clock gates, and an ICG whose SE is
  # held at 1 passes no clock edge in OpenSTA, so every gated slice register
  # would go untimed. The hold is taken off those pins and stays on the SE
  # pins of the scan flops of every level, as in the slice's own constraints.
  if {$mode eq "shift"} {
    set slice_enables [get_pins -quiet -of_objects $slices -filter "lib_pin_name == scan_en"]
    if {[llength $slice_enables] != $slice_count} {
      error "the top's constraints hold [llength $slice_enables] slice scan_en pins in shift, expected $slice_count"
    }
    unset_case_analysis $slice_enables
  }

  # WHOLE ARRAY
  # Failing endpoints are counted from the paths themselves, once each,
  # since an endpoint can end paths of several groups.
  set endpoints [sta::endpoint_count]
  foreach {check delay} {setup max hold min} {
    set wns [slack_ps [worst_slack -$delay]]
    set tns [total_negative_slack -$delay]
    set failing [dict create]
    foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1] {
      dict set failing [get_full_name [[$end path] pin]] 1
    }
    result_line $check all $wns $tns [dict size $failing] $endpoints
    report_checks -path_delay $delay -format full_clock_expanded
  }

  # SLOT BOUNDARIES
  # Boundary k covers every path launched on slot k and captured on slot
  # k + 1, and the paths into the lockup latches of crossing k, which sit on
  # slot k.
  if {$mode eq "shift"} {
    for {set k 0} {$k < $slot_count - 1} {incr k} {
      set next [expr {$k + 1}]
      set latches [get_pins -quiet scan_lockup_*_$k/D]
      if {[llength $latches] == 0} {
        error "no lockup latch of crossing $k (scan_lockup_*_$k)"
      }
      set to [list [get_clocks clk_slot$next] $latches]
      foreach {check delay} {setup max hold min} {
        lassign [boundary_slacks $delay [get_clocks clk_slot$k] $to] wns tns failing seen
        if {$wns eq ""} {
          error "no $check path from clk_slot$k to clk_slot$next"
        }
        result_line $check slot$k-slot$next [slack_ps $wns] $tns $failing $seen
      }
    }
  }

  # CLOCK SKEW
  # The spread of a clock's arrival over every flop, latch and SRAM clock pin
  # of the array: clk_cache in func, and each slot clock in shift. Each pin
  # counts at the mean of its early and late rising arrival, so that the
  # derates do not show as skew. The limit is the specification's, from its
  # section on skew, cells and threshold voltages.
  set skew_limit_ps 100.0
  set skew_clocks {}
  if {$mode eq "func"} {
    set skew_clocks clk_cache
  } elseif {$mode eq "shift"} {
    for {set k 0} {$k < $slot_count} {incr k} {
      lappend skew_clocks clk_slot$k
    }
  }
  if {[llength $skew_clocks]} {
    foreach clock $skew_clocks {
      set earliest($clock) ""
      set latest($clock) ""
      set sinks($clock) 0
    }
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
      if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} continue
      set clock [get_full_name $clocks]
      if {$clock ni $skew_clocks} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
      }
      set arrival [expr {($early + $late) / 2.0}]
      if {$earliest($clock) eq "" || $arrival < $earliest($clock)} {
        set earliest($clock) $arrival
        set earliest_pin($clock) [get_full_name $pin]
      }
      if {$latest($clock) eq "" || $arrival > $latest($clock)} {
        set latest($clock) $arrival
        set latest_pin($clock) [get_full_name $pin]
      }
      incr sinks($clock)
    }
    foreach clock $skew_clocks {
      if {$sinks($clock) == 0} {
        error "no clock pin of $clock found"
      }
      set skew [expr {$latest($clock) - $earliest($clock)}]
      set result [expr {$skew > $skew_limit_ps ? "FAIL" : "PASS"}]
      emit [format "FLAT %-7s %-6s %-5s %-11s %10.1f %12.1f %7d %9d %-6s %s" \
        $mode $corner skew $clock $skew $skew_limit_ps [expr {$result eq "FAIL"}] $sinks($clock) $result [line_tail]]
      puts [format "flat_timing: %s arrives at %d clock pins from %.1f ps (%s) to %.1f ps (%s)" \
        $clock $sinks($clock) $earliest($clock) $earliest_pin($clock) $latest($clock) $latest_pin($clock)]
    }
  }

  # CONSTRAINT CHECKS
  # Ports without a delay are the clock and reset pins that the mode does not
  # time, and sign-off judges the top's ports already, so only registers,
  # endpoints, clocks and loops are checked here. Every finding is an error
  # of the run, and timing goes on so that the report shows every result.
  # Two findings are checked again pin by pin:
  # - check_setup also counts a clock that case analysis stops at a clock
  #   mux, so a register pin is multiply clocked only where more than one
  #   clock arrives at it;
  # - an endpoint is unconstrained only where a path reaches it with neither
  #   a check nor an exception. An endpoint that a set_max_delay alone bounds,
  #   or that is false on every path, is as the constraints state it.
  set findings [sta::check_timing_cmd 0 0 1 1 1 1 1]
  foreach finding $findings {
    set message [string trimright [lindex $finding 0] .]
    regsub {^Warning: } $message {} message
    set names [lrange $finding 1 end]
    set kept {}
    if {[string match "*multiple clocks*" $message]} {
      foreach name $names {
        if {[llength [get_property [get_pins $name] clocks]] > 1} {
          lappend kept $name
        }
      }
    } elseif {[string match "*unconstrained endpoints*" $message]} {
      foreach name $names {
        set object [get_pins -quiet $name]
        if {$object eq ""} {
          set object [get_ports $name]
        }
        foreach delay {max min} {
          foreach end [find_timing_paths -to $object -unconstrained -path_delay $delay] {
            if {[$end is_unconstrained] && $name ni $kept} {
              lappend kept $name
            }
          }
        }
      }
    } else {
      set kept $names
    }
    puts "flat_timing: $message, [llength $kept] of [llength $names] stand after the pin check"
    foreach name $kept {
      puts "  $name"
    }
    if {[llength $kept]} {
      emit "FLAT ERROR $mode $corner check_setup: $message, [llength $kept] after the pin check, first [lindex $kept 0] [line_tail]"
    }
  }
} message]} {
  puts $::errorInfo
  session_error $message
}

emit "FLAT END $mode $corner"
close $part
exit 0
