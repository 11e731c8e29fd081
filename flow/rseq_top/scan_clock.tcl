# Scan clock at the partitions
# In shift mode a partition's core domain takes scan_clk through the core mux and the top's core
# tree, while its lane domains take it at the partition's own scan_clk pin, which the top feeds
# from the port. The partition is built with both pins switching together, so its lane-to-core
# paths hold only if the top keeps them so. Left unbalanced, the scan_clk pins came 130 to 225 ps
# ahead of the core_clk pins, and flat timing missed hold in shift mode at about 2,000 endpoints
# behind the lane buffers. Each scan_clk pin is therefore brought up to its core_clk pin with
# delay buffers in front of it. The feed from the port runs on the signal layers, which the
# placement estimate prices 50 ps too slow on the way to the eastern partitions, so the gap is
# read on fresh global routes. That wire is no faster at the fast corner, so the gap is taken
# as the mean over the corners.
proc shift_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene shift_$corner $pin
  }
  if {![regexp {\(SCAN_CLK \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "scan clock: no scan clock arrival at $pin in shift_$corner"
  }
  return $late
}

proc shift_gap {partition} {
  set gaps [lmap corner $::env(CORNERS) {
    expr {[shift_arrival $partition/core_clk $corner] - [shift_arrival $partition/scan_clk $corner]}
  }]
  expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}
}

proc routed_estimates {} {
  global_route
  estimate_parasitics -global_routing
}

set partitions [lmap cell [get_cells -filter "is_macro == 1"] { get_full_name $cell }]
routed_estimates
foreach partition $partitions {
  set delays 0
  while {[shift_gap $partition] > $hang_tolerance / 2.0} {
    if {[incr delays] > 24} {
      error "scan clock: $partition/scan_clk still early after 24 delay buffers"
    }
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $partition/scan_clk] \
      -location [pin_location $partition/scan_clk] -buffer_name scan_delay -net_name scan_delay
    routed_estimates
  }
}

detailed_placement
routed_estimates
foreach partition $partitions {
  puts [format "scan clock: %s/scan_clk %.1f ps ahead of core_clk, mean of the corners" \
    $partition [shift_gap $partition]]
}
set_dont_touch [get_cells -quiet scan_delay*]
