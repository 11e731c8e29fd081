# rseq_plane clock trees: the core tree by the tree builder, and each lane tree by hand

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
  estimate_parasitics -placement
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc location_of {cell} {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  lmap value [$inst getLocation] { ord::dbu_to_microns $value }
}

proc input_of {cell} {
  get_pins -of_objects $cell -filter "direction == input"
}

proc output_net {cell} {
  get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

# The tap of a lane's input registers on a tree net, as a given cell, at the net's driver and
# behind a given count of delay buffers. It returns the registers' mean arrival.
proc hang_tap {tap net cell count pins} {
  set input [input_of $tap]
  while {1} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    if {![string match lane_delay* [get_full_name $driver]]} break
    set above [get_full_name [get_nets -of_objects [input_of $driver]]]
    set below [get_full_name [get_nets -of_objects $input]]
    disconnect_pin $below $input
    delete_instance [get_full_name $driver]
    delete_net $below
    connect_pin $above $input
  }
  disconnect_pin [get_full_name [get_nets -of_objects $input]] $input
  connect_pin $net $input
  replace_cell [get_full_name $tap] $cell
  set location [location_of [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]]
  place_inst -name [get_full_name $tap] -location $location
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::delay_buffer -load_pins [input_of $tap] -location $location \
      -buffer_name lane_delay -net_name lane_delay
  }
  mean_arrival $pins
}

# The cell centre of a list of pins
proc centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [location_of [get_cells -of_objects $pin]] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  list $x $y
}

# Pins cut in halves across the longer side of their box, until each part holds at most size
proc clusters {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set placed [lmap pin $pins { list $pin {*}[location_of [get_cells -of_objects $pin]] }]
  set xs [lmap entry $placed { lindex $entry 1 }]
  set ys [lmap entry $placed { lindex $entry 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap entry [lsort -real -index $axis $placed] { lindex $entry 0 }]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 $half-1] $size] [clusters [lrange $sorted $half end] $size]
}

# A buffer at the centre of pins of one net, driving them
proc drive {pins cell name} {
  insert_buffer -buffer_cell $cell -load_pins $pins -location [centre $pins] -buffer_name $name -net_name $name
}

# Lane trees
# The tree builder balances every lane register against the deepest branch, behind a clock gate
# of the elastic buffer, whose 66 registers lie across the whole entry band. It builds the lane
# trees eight levels deep, 225 ps and more at the slow corner against 150 ps for the core tree.
# Every data bit of the lane pins then needs that much delay for hold, and so does each row
# output in shift mode, where the mean arrival of the scan clock mixes the lane and core trees.
# Each lane tree is built again here under the lane's clock mux: a root buffer, then each clock
# gate with one buffer beside it for all its registers, and a level of middle buffers over leaf
# buffers for the other registers. The input registers get a branch of their own below.
unset_dont_touch [get_cells $clock_cells]
foreach clock [get_clocks RX_LCLK*] {
  set lane [string range [get_name $clock] end end]
  set mux [get_cells "g_lane*$lane*.u_clock_mux.u_mux"]
  set mux_net [get_full_name [output_net $mux]]

  # the builder's tree taken down, each register pin on its gate or on the mux
  set sinks {}
  set buffers {}
  set gates {}
  set front [list [list $mux_net $mux_net]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net owner
      foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
          lappend buffers [get_full_name $cell]
          lappend next [list [get_full_name [output_net $cell]] $owner]
        } else {
          dict lappend sinks $owner $load
          if {[string match ICG* [get_property $cell ref_name]]} {
            lappend gates $load
            lappend next [list [get_full_name [output_net $cell]] [get_full_name [output_net $cell]]]
          }
        }
      }
    }
    set front $next
  }
  dict for {owner pins} $sinks {
    foreach pin $pins {
      set net [get_full_name [get_nets -of_objects $pin]]
      if {$net ne $owner} {
        disconnect_pin $net $pin
        connect_pin $owner $pin
      }
    }
  }
  foreach buffer $buffers {
    set output [get_full_name [output_net [get_cells $buffer]]]
    delete_instance $buffer
    delete_net $output
  }

  # gates
  set gated {}
  foreach pin $gates {
    set gate [get_cells -of_objects $pin]
    set registers [dict get $sinks [get_full_name [output_net $gate]]]
    lappend gated {*}$registers
    place_inst -name [get_full_name $gate] -location [centre $registers]
    drive $registers $gate_buffer lane_gated
  }

  # other registers, the input registers aside
  set plain {}
  set inputs {}
  foreach pin [dict get $sinks $mux_net] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[string match *.u_receiver.word* $name] || [string match *.u_receiver.previous_word* $name]} {
      lappend inputs $pin
    } elseif {$pin ni $gates} {
      lappend plain $pin
    }
  }
  set leaves [lmap cluster [clusters $plain $leaf_size] { input_of [drive $cluster $leaf_buffer lane_leaf] }]
  set middles [lmap cluster [clusters $leaves $middle_size] { input_of [drive $cluster $leaf_buffer lane_middle] }]
  drive [concat $middles $gates] $lane_root_buffer lane_root

  # input registers: a buffer beside each register, and one tap buffer for both, on the mux
  # until the search below
  set locals {}
  foreach register {word previous_word} {
    set pins {}
    foreach pin $inputs {
      if {[string match *.u_receiver.$register* [get_full_name [get_cells -of_objects $pin]]]} {
        lappend pins $pin
      }
    }
    lappend locals [input_of [drive $pins $leaf_buffer lane_input]]
  }
  set tap [drive $locals [lindex $tap_cells 0] lane_tap]
  puts [format "clock tree: lane %s rebuilt, %d gates, %d middle and %d leaf buffers, %d taken down; gated at %.1f ps, others at %.1f ps" \
    $lane [llength $gates] [llength $middles] [llength $leaves] [llength $buffers] [mean_arrival $gated] [mean_arrival $plain]]

  # Lane input registers
  # Lane data is held only 60 ps after the lane clock at the pin, while the registers take the
  # clock well over 100 ps later at the slow corner, so every data bit needs delay for hold. The
  # input register and the one behind it take the clock input_lead ps ahead of the lane's mean
  # arrival. The input register feeds the one behind it alone, and both feed the block register
  # only through the barrel shifter, so the lead costs no hold inside the lane.
  set target [expr {[mean_arrival [all_registers -rise_clock $clock -edge_triggered -clock_pins]] - $input_lead}]

  # tree nets above the clock gates, from the mux down, with their drivers' arrival
  set tree_nets {}
  set front [list [get_nets $mux_net]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend tree_nets [list [get_full_name $net] [get_property [get_pins -of_objects $net -filter "direction == output"] arrival_max_rise]]
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer] && ![regexp {^lane_(input|tap|delay)} [get_full_name $cell]]} {
          lappend next [output_net $cell]
        }
      }
    }
    set front $next
  }

  # The tap is tried on every tree net up to the target, in each of the tap cells, at the net's
  # driver so that the net takes no long wire. The try that brings the registers nearest the
  # target without passing it is taken. Where none comes within the tolerance behind it, delay
  # buffers in front of the latest try ahead of the target are tried too.
  set tries {}
  foreach candidate $tree_nets {
    lassign $candidate net driver_arrival
    if {$driver_arrival > $target} continue
    foreach cell $tap_cells {
      lappend tries [list $net $cell 0 [hang_tap $tap $net $cell 0 $inputs]]
    }
  }
  set ahead {}
  set behind {}
  foreach try [lsort -real -index 3 $tries] {
    if {[lindex $try 3] < $target} {
      lappend ahead $try
    } else {
      lappend behind $try
    }
  }
  set choice [lindex $behind 0]
  if {[llength $ahead] && ($choice eq "" || [lindex $choice 3] - $target > $input_tolerance)} {
    lassign [lindex $ahead end] net cell
    for {set count 1} {$count <= 8} {incr count} {
      set arrival [hang_tap $tap $net $cell $count $inputs]
      if {$arrival >= $target} {
        if {$choice eq "" || $arrival < [lindex $choice 3]} {
          set choice [list $net $cell $count $arrival]
        }
        break
      }
    }
  }
  if {$choice eq ""} {
    error "clock tree: no tree net brings the lane $lane input registers to [format %.1f $target] ps"
  }
  lassign $choice net cell count
  set arrival [hang_tap $tap $net $cell $count $inputs]
  set_dont_touch [get_cells lane_*]
  puts [format "clock tree: lane %s input registers at %.1f ps for %.1f ps, from %s through %s and %d delay buffers" \
    $lane $arrival $target $net $cell $count]
}
set_dont_touch [get_cells $clock_cells]
estimate_parasitics -placement
