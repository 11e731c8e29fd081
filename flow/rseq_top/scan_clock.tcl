# Scan clock at the partitions
# In shift mode a partition's core domain takes scan_clk through the core mux and the top's core
# tree, while its lane domains take it at the partition's own scan_clk pin. The partition is
# closed with both pins switching together, so its lane-to-core and core-to-lane paths hold only
# if the top keeps them so at every corner and under the timing derates. Each scan_clk pin is fed
# by a clock gate that opens in scan mode. After the tree the gate moves beside the buffer that
# drives the partition's core_clk pin and takes that buffer's input net, so the two pins share
# the clock path up to the last stage, and clock reconvergence takes the derates of that path off
# the paths between the domains. In the functional mode the gate holds the pin low.

# Port buffer
set port_net [get_nets -of_objects [get_ports scan_clk]]
set port_buffer [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == input"]]
if {[llength $port_buffer] != 1 || ![get_property [get_lib_cells -of_objects $port_buffer] is_buffer]} {
  error "scan clock: scan_clk should drive one input buffer"
}
set_dont_touch [get_cells $port_buffer]

# Each gate beside the leaf buffer of its partition's core_clk pin
set partitions [lmap cell [get_cells -filter "is_macro == 1"] { get_full_name $cell }]
foreach partition $partitions {
  set gate_output [get_pins -of_objects [get_nets -of_objects [get_pins $partition/scan_clk]] -filter "direction == output"]
  set gate [get_full_name [get_cells -of_objects $gate_output]]
  if {$gate ni $scan_gates} {
    error "scan clock: $partition/scan_clk is not driven by a scan gate"
  }

  set leaf_output [get_pins -of_objects [get_nets -of_objects [get_pins $partition/core_clk]] -filter "direction == output"]
  set leaf [get_cells -of_objects $leaf_output]
  if {![get_property [get_lib_cells -of_objects $leaf] is_buffer]} {
    error "scan clock: $partition/core_clk is not driven by a tree buffer"
  }
  set leaf_input [get_pins -of_objects $leaf -filter "direction == input"]
  set leaf_net [get_full_name [get_nets -of_objects $leaf_input]]

  unset_dont_touch [get_cells $gate]
  connect_pin $leaf_net [get_pins $gate/CLK]
  place_inst -name $gate -location [location_of [get_full_name $leaf]]
  set_dont_touch [get_cells $gate]
  puts "scan clock: $gate on $leaf_net beside [get_full_name $leaf], which drives $partition/core_clk"
}

# Arrivals at both pins in shift mode
foreach partition $partitions {
  foreach corner $::env(CORNERS) {
    set late {}
    foreach pin {scan_clk core_clk} {
      with_output_to_variable text {
        report_arrival -scene shift_$corner $partition/$pin
      }
      if {![regexp {\(SCAN_CLK \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
        error "scan clock: no scan clock arrival at $partition/$pin in shift_$corner"
      }
      lappend late $arrival
    }
    puts [format "scan clock: %s scan_clk at %.1f ps, core_clk at %.1f ps in shift_%s" $partition {*}$late $corner]
  }
}
