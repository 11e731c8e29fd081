# Scan clock at the partitions
# In shift mode a partition's core domain takes scan_clk through the core mux and the top's core
# tree, while its lane domains take it at the partition's own scan_clk pin. The partition is built
# with both pins switching together, so its lane-to-core paths hold only if the top keeps them so.
# Fed straight from the port, the scan_clk pins came 130 to 225 ps ahead of the core_clk pins, and
# flat timing missed hold in shift mode at about 2,000 endpoints behind the lane buffers.
#
# Placement's repair leaves scan_clk, a plain input in the functional mode, on a string of BUFx2
# across the die, which extraction found up to 170 ps slower than the global-route estimate. So
# each partition pin first gets a trunk of its own from the port's input buffer, of the core
# trunk's buffers and steps, and then delay buffers in front of the pin, one at a time and each
# legalized, until the mean gap over the corners, read on fresh global routes, is under one and a
# half times the tolerance. The bias leaves the lanes a little early, because the read pointers'
# synchronizer inputs, which a late lane clock squeezes, hold less margin in the partition than
# the paths into its core domain.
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
  detailed_placement
  global_route
  estimate_parasitics -global_routing
  set gaps [lmap corner $::env(CORNERS) {
    expr {[shift_arrival $partition/core_clk $corner] - [shift_arrival $partition/scan_clk $corner]}
  }]
  expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}
}

# Port buffer
set port_net [get_nets -of_objects [get_ports scan_clk]]
set port_buffer [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == input"]]
if {[llength $port_buffer] != 1 || ![get_property [get_lib_cells -of_objects $port_buffer] is_buffer]} {
  error "scan clock: scan_clk should drive one input buffer"
}
set feed_net [get_full_name [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]]
set feed_start [location_of [get_full_name $port_buffer]]

# Trunks
set partitions [lmap cell [get_cells -filter "is_macro == 1"] { get_full_name $cell }]
set old_nets {}
foreach partition $partitions {
  set pin [get_pins $partition/scan_clk]
  set net [get_nets -of_objects $pin]
  if {[get_full_name $net] ne $feed_net} {
    lappend old_nets [get_full_name $net]
  }
  disconnect_pin [get_full_name $net] $pin
  connect_pin $feed_net $pin
  set points [concat [list $feed_start] [path_points $feed_start [pin_location $partition/scan_clk] $trunk_step]]
  chain [list $partition/scan_clk] $points $trunk_buffer scan_trunk
}

# The buffers that fed the partitions before, once nothing is left behind them
set removed 0
set front [lsort -unique $old_nets]
while {[llength $front]} {
  set next {}
  foreach name $front {
    set net [get_nets -quiet $name]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {![get_property [get_lib_cells -of_objects $driver] is_buffer]} {
      continue
    }
    set input_net [get_full_name [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]]
    delete_instance [get_full_name $driver]
    delete_net $name
    incr removed
    if {$input_net ne $feed_net} {
      lappend next $input_net
    }
  }
  set front [lsort -unique $next]
}
puts "scan clock: trunks to [llength $partitions] partitions, $removed old feed buffers removed"

# Balance
foreach partition $partitions {
  set delays 0
  while {[set gap [shift_gap $partition]] > 1.5 * $hang_tolerance} {
    if {[incr delays] > 24} {
      error "scan clock: $partition/scan_clk still early after 24 delay buffers"
    }
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $partition/scan_clk] \
      -location [pin_location $partition/scan_clk] -buffer_name scan_delay -net_name scan_delay
  }
  puts [format "scan clock: %s/scan_clk %.1f ps ahead of core_clk, mean of the corners, after %d delay buffers" \
    $partition $gap $delays]
}

set_dont_touch [get_cells -quiet {scan_trunk* scan_delay*}]
set_dont_touch [get_cells $port_buffer]
