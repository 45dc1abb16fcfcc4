# Times in ps and loads in fF, the units of the ASAP7 Liberty files.

# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
  error "slc_top.sdc: unknown mode $mode"
}

# The implementation flow reads the functional constraints with the scan
# enable free. test_mode stays held, since with it free every register would
# see both clk_cache and its slot clock through the muxes.
set test_pins_free [expr {[info exists ::env(FLOW_TEST_PINS_FREE)] && $::env(FLOW_TEST_PINS_FREE)}]

# CLOCKS
if {$mode eq "func"} {
  create_clock -name clk_cache -period 938 [get_ports clk_cache]
  set_clock_uncertainty -setup 30 [get_clocks clk_cache]
  set_clock_uncertainty -hold 8 [get_clocks clk_cache]

  create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
  set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
  set_clock_uncertainty -hold 75 [get_clocks clk_fabric]
}

# The test clock and its slots exist in every mode. In func they clock only
# the slot ring and the scan enable capture flop, which would otherwise be
# left without a clock, and the muxes keep them from every other register.
create_clock -name clk_test -period 2000 [get_ports clk_test]

# Slot k is ring flop k through its slot cell: high for two test clock
# cycles in five, rising 2k ns after slot 0. The clocks sit on the cells'
# outputs, after the ring, and never on the clock muxes, which case analysis
# on test_mode resolves instead.
for {set k 0} {$k < 5} {incr k} {
  set slot_cell [get_cells -hierarchical "u_shift_clocks*g_slot*${k}*u_slot_cell*u_icg"]
  create_generated_clock -name clk_slot$k -source [get_ports clk_test] \
    -edges [list [expr {1 + 2 * $k}] [expr {5 + 2 * $k}] [expr {11 + 2 * $k}]] \
    [get_pins -of_objects $slot_cell -filter "lib_pin_name == GCLK"]
}
set test_clocks [get_clocks {clk_test clk_slot*}]
set_clock_uncertainty -setup 30 $test_clocks
set_clock_uncertainty -hold 8 $test_clocks

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CASE ANALYSIS
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
set slices [get_cells -quiet -hierarchical -filter "ref_name == slc_slice"]

if {$mode eq "func"} {
  # Functional mode: the clock muxes pass clk_cache and clk_fabric, the
  # reset synchronizers are in use and the internal scan enable is low.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Test modes: the muxes pass the slot clocks and the resets come from the pins.
  set_case_analysis 1 [get_ports test_mode]
}

# The shift enable is held at the scan flops and at the slices' scan_en
# pins, and not at the capture flop, because an ICG whose SE is held at 1
# passes no clock edge in OpenSTA and would leave its registers untimed.
if {!$test_pins_free && $mode eq "shift" && [llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  set_case_analysis 1 [get_pins -of_objects $slices -filter "lib_pin_name == scan_en"]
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

# The register files have a typical view only.
set regfile_cells [get_lib_cells */fakeregfile*]
set_timing_derate -early -cell_delay 0.90 $regfile_cells
set_timing_derate -late -cell_delay 1.10 $regfile_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set resets [get_ports {rst_cache_n rst_fabric_n}]

if {$mode eq "func"} {
  set cache_side [at_mean_arrival clk_cache]
  set fabric_side [at_mean_arrival clk_fabric]

  set_input_delay {*}$cache_side -max 420 [get_ports -filter "direction == input" {req* rsp*}]
  set_input_delay {*}$cache_side -min 0 [get_ports -filter "direction == input" {req* rsp*}]
  set_output_delay {*}$cache_side -max 420 [get_ports -filter "direction == output" {req* rsp*}]
  set_output_delay {*}$cache_side -min 0 [get_ports -filter "direction == output" {req* rsp*}]

  set_input_delay {*}$cache_side -max 470 [get_ports -filter "direction == input" m_axi_*]
  set_input_delay {*}$cache_side -min 0 [get_ports -filter "direction == input" m_axi_*]
  set_output_delay {*}$cache_side -max 470 [get_ports -filter "direction == output" m_axi_*]
  set_output_delay {*}$cache_side -min 0 [get_ports -filter "direction == output" m_axi_*]

  set_input_delay {*}$fabric_side -max 1250 [get_ports -filter "direction == input" ahb_*]
  set_input_delay {*}$fabric_side -min 0 [get_ports -filter "direction == input" ahb_*]
  set_output_delay {*}$fabric_side -max 1250 [get_ports -filter "direction == output" ahb_*]
  set_output_delay {*}$fabric_side -min 0 [get_ports -filter "direction == output" ahb_*]

  # scan_en is taken by the capture flop on slot 4 in every mode.
  set slot4_side [at_mean_arrival clk_slot4]
  set_input_delay {*}$slot4_side -max 4000 [get_ports scan_en]
  set_input_delay {*}$slot4_side -min 0 [get_ports scan_en]
} else {
  # The tester drives and samples every pin in the test modes. Scan data
  # enters on slot 0 and leaves from slot 4, scan_en is captured on slot 4,
  # and the functional pins are held to the scan budget on slot 0.
  set slot0_side [at_mean_arrival clk_slot0]
  set slot4_side [at_mean_arrival clk_slot4]

  set_input_delay {*}$slot0_side -max 4000 [get_ports {scan_in[*]}]
  set_input_delay {*}$slot0_side -min 0 [get_ports {scan_in[*]}]
  set_input_delay {*}$slot4_side -max 4000 [get_ports scan_en]
  set_input_delay {*}$slot4_side -min 0 [get_ports scan_en]
  set_output_delay {*}$slot4_side -max 4000 [get_ports {scan_out[*]}]
  set_output_delay {*}$slot4_side -min 0 [get_ports {scan_out[*]}]

  set functional_inputs [get_ports -filter "direction == input" {req* rsp* m_axi_* ahb_*}]
  set functional_outputs [get_ports -filter "direction == output" {req* rsp* m_axi_* ahb_*}]
  set_input_delay {*}$slot0_side -max 4000 $functional_inputs
  set_input_delay {*}$slot0_side -min 0 $functional_inputs
  set_output_delay {*}$slot0_side -max 4000 $functional_outputs
  set_output_delay {*}$slot0_side -min 0 $functional_outputs
}

# EXCEPTIONS
if {$mode eq "func"} {
  # The table handshake is the only functional path between the two clocks.
  # Its request, acknowledge and reset views enter two-flop synchronizers, and
  # its payload is held stable from staging until the far side has captured
  # it. The bound of one cache period keeps the bits of each word within one
  # capture cycle. The chain hops between the AHB side and the hub cross too,
  # but carry data only in the test modes, where both sides run on the slot
  # clocks; the flow repairs their hold under the capture constraints.
  set_max_delay -ignore_clock_latency 938 -from [get_clocks clk_fabric] -to [get_clocks clk_cache]
  set_max_delay -ignore_clock_latency 938 -from [get_clocks clk_cache] -to [get_clocks clk_fabric]
  # The clocks are asynchronous, so hold between them has no meaning.
  set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_cache]
  set_false_path -hold -from [get_clocks clk_cache] -to [get_clocks clk_fabric]

  # Both resets are asynchronous and reach only their synchronizers here.
  # Their bound is one cache period to the synchronizer flops.
  set_max_delay -ignore_clock_latency 938 -from $resets
  # An asynchronous reset has no hold relation to either clock.
  set_false_path -hold -from $resets

  # The chains carry nothing while test_mode is low, so scan_in reaches
  # only deselected scan inputs and scan_out carries no functional data.
  # The chains exist once scan is inserted.
  if {[llength $scan_flops]} {
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
  }

  # With the scan enable free, the implementation flow times the shift paths
  # at the cache period. The chains are stitched by location, and each one's
  # hop from the east end of the top's own segment back to slice 0 is about
  # 1.1 mm, which no repeated wire crosses in 938 ps. Shift runs at 100 MHz,
  # so every path into a scan input or a lockup latch gets ten cache periods
  # for setup (9.38 ns against the 10 ns slot period) and keeps its hold check
  # at the launch edge. Sign-off holds the scan enable by case analysis and
  # times these paths in shift mode. The slices' scan_in pins are scan
  # inputs too, since each leads only to the first flop of a slice chain.
  set lockups [get_cells -quiet scan_lockup_*]
  if {$test_pins_free && [llength $lockups]} {
    set shift_inputs [concat \
      [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"] \
      [get_pins -of_objects $lockups -filter "lib_pin_name == D"] \
      [get_pins -quiet {u_slice*/scan_in[*]}]]
    set_multicycle_path -setup 10 -to $shift_inputs
    set_multicycle_path -hold 9 -to $shift_inputs
  }
} else {
  # In the test modes the resets come straight from the pins and the tester
  # holds them through shift and capture, so they are bounded like scan data.
  set_max_delay -ignore_clock_latency 4000 -from $resets
  # Held through the whole pattern, so no hold relation to the slot clocks.
  set_false_path -hold -from $resets
  # The handshake outputs are gated with the resets, which reach them through
  # the synchronizers' bypass in these modes. A reset held through the pattern
  # never changes an output that the tester strobes.
  set_false_path -from $resets -to [all_outputs]
}
