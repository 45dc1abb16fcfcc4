# A top stage after the tree opens the previous database with both corners,
# the slice's views of both corners and propagated clocks, as the tree and
# global route stages do.
proc open_top_backend_stage {} {
  global level signal_layers clock_layers backend_corners block_dir
  set ::clock_tree_built 1
  read_db $::env(INPUT)
  read_backend_libraries
  foreach corner $backend_corners {
    read_liberty -corner $corner $block_dir/slc_slice_$corner.lib
  }
  read_constraints
  set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
}

# M8 and M9 carry only the supply straps, and the platform gives them no
# resistance, so extraction would leave them out. They get the extraction
# rules' values, as the sign-off command takes them.
proc set_upper_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
