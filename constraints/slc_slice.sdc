# Times in ps and loads in fF, the units of the ASAP7 Liberty files.

# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
  error "slc_slice.sdc: unknown mode $mode"
}

# The implementation flow reads the functional constraints with the test pins
# free, so that hold repair also sees the scan paths.
set test_pins_free [expr {[info exists ::env(FLOW_TEST_PINS_FREE)] && $::env(FLOW_TEST_PINS_FREE)}]

# CLOCK
if {$mode eq "func"} {
  set clock_name clk_cache
  create_clock -name clk_cache -period 938 [get_ports clk]
} else {
  set clock_name clk_slot
  create_clock -name clk_slot -period 10000 -waveform {0 4000} [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SRAM CLOCKS BEFORE THE TREE
# The tree stage clocks every SRAM 50 ps ahead of the registers
# (flow/scripts/cts.tcl), which covers the macros' input hold. With ideal
# clocks the SRAM clock pins get the same offset, so that placement and its
# repairs see the paths into the macros 50 ps shorter and those out of them
# 50 ps longer, as the tree will make them. Without it, the output stage's
# decoders settled at the west end in runs 30 and 31, up to 190 um from the
# east data macros, and run 31's tree stage ended with the macros' write
# data 62.8 ps short at SS.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set sram_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] -filter "lib_pin_name == clk"]
  if {[llength $sram_clock_pins]} {
    set_clock_latency -50 $sram_clock_pins
  }
}

# CASE ANALYSIS
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]

if {!$test_pins_free} {
  if {$mode eq "func"} {
    # Functional mode: the slice's own reset retiming register is in use.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: the chains do not shift and the SRAM enables are live.
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # Test modes take the reset straight from the pin, bypassing the retiming register.
    set_case_analysis 1 [get_ports test_mode]
  }

  # The shift enable is held at the scan flops themselves and not at the port,
  # because an ICG whose SE is held at 1 passes no clock edge in OpenSTA and
  # would leave every register behind it untimed.
  if {$mode eq "shift" && [llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  }
}

# DRIVERS AND LOADS
if {!([info exists ::env(SDC_NO_DRIVER)] && $::env(SDC_NO_DRIVER))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

if {$mode eq "func"} {
  set input_budget 200
  set output_budget 200
} else {
  set input_budget 4000
  set output_budget 4000
}

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# EXCEPTIONS
if {$mode eq "func" && [llength $scan_flops]} {
  # The chains carry nothing while scan_en is low, so the last chain flop's
  # functional output is not a path to scan_out in this mode. Before scan
  # insertion scan_out is tied and has no path at all.
  set_false_path -to [get_ports {scan_out[*]}]
}
