# Scan clock at the partitions
# In shift mode a partition's core domain takes scan_clk through the core mux and the top's core
# tree, while its lane domains take it at the partition's own scan_clk pin. The partition is
# closed with both pins switching together, so its lane-to-core and core-to-lane paths hold only
# if the top keeps them so at every corner and under the timing derates. The RTL feeds both
# pins from the core clock mux, and after the tree each partition's scan_clk pin moves onto
# the leaf net that drives its core_clk pin: in shift mode that net
# carries scan_clk, the two pins share one clock path, and clock reconvergence takes the derates
# of that path off the paths between the domains. In the functional mode the pin carries the
# core clock to the lane clock muxes' unselected inputs, where scan_mode stops it, and the
# partition's functional view has no arc from the pin.

# Port buffer
set port_net [get_nets -of_objects [get_ports scan_clk]]
set port_buffer [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == input"]]
if {[llength $port_buffer] != 1 || ![get_property [get_lib_cells -of_objects $port_buffer] is_buffer]} {
  error "scan clock: scan_clk should drive one input buffer"
}
set feed_net [get_full_name [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]]

# Each partition's scan_clk pin on the net of its core_clk pin
set partitions [lmap cell [get_cells -filter "is_macro == 1"] { get_full_name $cell }]
set old_nets {}
foreach partition $partitions {
  set pin [get_pins $partition/scan_clk]
  set net [get_nets -quiet -of_objects $pin]
  set core_net [get_full_name [get_nets -of_objects [get_pins $partition/core_clk]]]

  # The clock tree leaves the pin unconnected, for which the net query gives NULL.
  if {[llength $net] && $net ne "NULL"} {
    if {[get_full_name $net] ne $feed_net} {
      lappend old_nets [get_full_name $net]
    }
    disconnect_pin [get_full_name $net] $pin
  }
  connect_pin $core_net $pin
  puts "scan clock: $partition/scan_clk on $core_net, the net of $partition/core_clk"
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
puts "scan clock: [llength $partitions] partitions on their core clock nets, $removed old feed buffers removed"

# The pins share the core pins' arrival in shift mode at every corner.
foreach partition $partitions {
  foreach corner $::env(CORNERS) {
    with_output_to_variable text {
      report_arrival -scene shift_$corner $partition/scan_clk
    }
    if {![regexp {\(SCAN_CLK \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      error "scan clock: no scan clock arrival at $partition/scan_clk in shift_$corner"
    }
    puts [format "scan clock: %s/scan_clk at %.1f ps in shift_%s" $partition $late $corner]
  }
}

set_dont_touch [get_cells $port_buffer]
