# Top clock trees: a trunk to the die centre, the register tree and an H to the partitions from
# there, and the memories hung on the register tree

set block [ord::get_db_block]

proc location_of {inst_name} {
  lmap value [[[ord::get_db_block] findInst $inst_name] getLocation] { ord::dbu_to_microns $value }
}

proc pin_location {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
  set box [[$inst findITerm [get_property [get_pins $pin] lib_pin_name]] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points from one place to another, first along x and then along y, at most a step apart or a
# given count of them. The start is left out and the end is the last point.
proc path_points {from to step {count 0}} {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {abs($x1 - $x0)}]
  set length [expr {$dx + abs($y1 - $y0)}]
  if {!$count} {
    set count [expr {max(1, int(ceil($length / $step)))}]
  }
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / $count}]
    if {$along <= $dx} {
      lappend points [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
    } else {
      set up [expr {$along - $dx}]
      lappend points [list $x1 [expr {$y0 + ($y1 > $y0 ? $up : -$up)}]]
    }
  }
  return $points
}

# A chain of buffers in front of the given pins, one at each point, the first one nearest the
# driver. It returns their names in that order.
proc chain {pins points cell name} {
  set buffers {}
  foreach point $points {
    lappend buffers [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
      -location $point -buffer_name $name -net_name $name]]
  }
  return $buffers
}

proc input_of {buffer} {
  get_full_name [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]
}

# A pin that no clock reaches, such as a held memory among a memory's feeders, reads as an
# infinite arrival and is left out.
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "clock tree: no clock arrival at [llength $pins] pins"
  }
  expr {$sum / $count}
}

proc arrival_of {pin} {
  estimate_parasitics -global_routing
  get_property [get_pins $pin] arrival_max_rise
}

# No buffer can be inserted on a net with a kept cell among its pins, so the clock gates and the
# mux are kept only while the tree builder runs, and again with the new buffers at the end.
unset_dont_touch [get_cells $clock_cells]

# Core clock root
# The scan mux beside the core_clk pin drives every core clock sink of the top.
set mux [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"]]
set root [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]

# Macros off the root
# Left on the root net, the memories and the partitions go onto one macro tree of their own, which
# the tree builder clocks hundreds of ps ahead of the registers and balances the register tree
# against. They are taken off while the register tree is built and hung on again below.
# The gates in front of the partitions' scan clock pins join their core clock pins' leaves after
# the tree (scan_clock.tcl).
set scan_gates {}
foreach pin [get_pins -filter "direction == input" */scan_clk] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  lappend scan_gates [get_full_name [get_cells -of_objects $driver]]
}

set partition_pins {}
set memory_pins {}
foreach pin [get_pins -of_objects $root -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] in $scan_gates} {
    # joined again after the tree
  } elseif {[get_property $cell is_macro]} {
    lappend partition_pins [get_full_name $pin]
  } elseif {[get_property $cell is_memory]} {
    lappend memory_pins [get_full_name $pin]
  } else {
    continue
  }
  disconnect_pin [get_full_name $root] $pin
}
puts "clock tree: [llength $partition_pins] partition, [llength $memory_pins] memory and [llength $scan_gates] scan gate clock pins held off"

# Clock gates
# Placement leaves each clock gate beside the logic of its enable, 100 um from its 256 registers
# on the mean. Each gate is moved to the middle of its registers, so that its own branch is short
# and the ungated tree comes near every slice channel a gate's delay ahead of the registers
# there, which is where the memories are tapped. A gate whose enable follows a data input (the
# output register's, behind eg_ready) stays beside its enable logic instead: the input arrives
# late in the cycle and the gate's clock a branch early, so the enable takes the short wire and
# the tree the long one.
proc from_input {pin} {
  foreach start [get_fanin -to [get_pins $pin] -startpoints_only -trace_arcs all] {
    set port [get_ports -quiet [get_full_name $start]]
    if {[llength $port] && [get_property $port direction] eq "input" && ![string match scan_* [get_full_name $port]]} {
      return 1
    }
  }
  return 0
}

set moved_gates {}
set kept_gates {}
foreach gate [get_cells $clock_cells] {
  if {[get_full_name $gate] eq [get_full_name $mux] || [get_full_name $gate] in $scan_gates} {
    continue
  }
  if {[from_input [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]]} {
    lappend kept_gates [get_full_name $gate]
    continue
  }
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set sinks [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    lassign [pin_location $sink] sink_x sink_y
    set x [expr {$x + $sink_x / [llength $sinks]}]
    set y [expr {$y + $sink_y / [llength $sinks]}]
  }
  place_inst -name [get_full_name $gate] -location [list $x $y]
  lappend moved_gates $gate
}
puts "clock tree: [llength $moved_gates] gates moved to their registers, [llength $kept_gates] kept beside their enables: $kept_gates"

# A moved gate's test enable keeps a wire as long as the move, and scan_en is held constant in
# both modes, so no repair ever sees its slew. Each gate's test enable, the pin that buffers and
# inverters lead back to the scan_en port, takes repeaters from beside its driver, one each trunk
# step.
proc from_port {pin port} {
  while {1} {
    set net [get_nets -of_objects [get_pins $pin]]
    if {[llength [get_ports -quiet -of_objects $net]]} {
      return [expr {[get_full_name [get_ports -of_objects $net]] eq $port}]
    }
    set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set master [get_lib_cells -of_objects $cell]
    if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
      return 0
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

foreach gate $moved_gates {
  foreach pin [get_pins -of_objects $gate -filter "direction == input && is_clock == 0"] {
    if {![from_port $pin scan_en]} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver_location [location_of [get_full_name [get_cells -of_objects $driver]]]
    set points [lrange [path_points $driver_location [pin_location $pin] $trunk_step] 0 end-1]
    chain [list [get_full_name $pin]] [concat [list $driver_location] $points] $tap_buffer scan_enable
  }
}
detailed_placement

# Trunk
# The trunk starts with a buffer beside the mux, which so drives no long wire, and runs east
# along the egress band, where its buffers find rows, and north through the control island to
# the die centre.
set die [$block getDieArea]
set centre [list [ord::dbu_to_microns [expr {[$die xMax] / 2}]] [ord::dbu_to_microns [expr {[$die yMax] / 2}]]]
set mux_location [location_of [get_full_name $mux]]
set trunk_points [concat [list $mux_location] [path_points $mux_location $centre $trunk_step]]
set loads [get_pins -of_objects $root -filter "direction == input"]
chain $loads $trunk_points $trunk_buffer trunk
set centre_net [get_nets -of_objects [lindex $loads 0]]
puts "clock tree: trunk of [llength $trunk_points] buffers to ([join $centre {, }])"

# Register tree
# Unbounded, the tree builder spends skew on slack. Its bound is an option of the router's own,
# which tools/ holds.
set_dont_touch [get_cells [concat $clock_cells trunk*]]
source tools/hooks/tree_options.tcl
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options
unset_dont_touch [get_cells $clock_cells]
set register_roots [lmap pin [get_pins -of_objects $centre_net -filter "direction == input"] { get_full_name $pin }]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set registers {}
foreach pin [all_registers -clock [get_clocks CORE_CLK] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
    lappend registers $pin
  }
}

# Partition H
# An arm runs west and one east from the centre to the middle of each pair of partition pins, and
# splits there to the two pins. Both arms take the same number of buffers, so every pin sees the
# same stages.
set partition_pins [lsort -command {apply {{a b} {
  expr {[lindex [pin_location $a] 0] < [lindex [pin_location $b] 0] ? -1 : 1}
}}} $partition_pins]
foreach pin $partition_pins {
  connect_pin [get_full_name $centre_net] [get_pins $pin]
}

set splits {}
set arm 0.0
foreach pair [list [lrange $partition_pins 0 1] [lrange $partition_pins 2 3]] {
  set pair_x [expr {([lindex [pin_location [lindex $pair 0]] 0] + [lindex [pin_location [lindex $pair 1]] 0]) / 2}]
  dict set splits $pair [list $pair_x [lindex $centre 1]]
  set arm [expr {max($arm, abs($pair_x - [lindex $centre 0]))}]
}
set arm_buffers [expr {int(ceil($arm / $trunk_step))}]

chain $partition_pins [list $centre] $trunk_buffer partition_tree
set leg_ends {}
dict for {pair split} $splits {
  chain $pair [path_points $centre $split $trunk_step $arm_buffers] $trunk_buffer partition_tree
  foreach pin $pair {
    set leg [chain [list $pin] [path_points $split [pin_location $pin] $trunk_step] $trunk_buffer partition_tree]
    dict set leg_ends $pin [lindex $leg end]
  }
}

# Routed estimates
# The tree's leaves run on the signal layers, which the placement estimate prices at the trunk's
# rate, and that moved the registers 30 to 40 ps later against the taps at the first global
# route. The balance below is therefore struck on global routes, which follow each new buffer.
global_route
global_route -start_incremental
estimate_parasitics -global_routing

# Partition insertion
# A partition's own tree is in its slow timing view as the clock tree path of its clock pin, a
# table over the slew at the pin. This gives the mean of its earliest and latest flop.
proc view_insertion {pin} {
  set pin [get_pins $pin]
  set slew [get_property $pin slew_max_rise]
  set cell [get_cells -of_objects $pin]
  set library [get_libs "[get_property $cell ref_name]_[lindex $::env(CORNERS) 0]"]
  set file [open [get_property $library filename]]
  set text [read $file]
  close $file
  set start [string first "pin(\"[get_property $pin lib_pin_name]\")" $text]
  set delays {}
  foreach path {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $path]
    if {$start < 0 || ![regexp -start $start $pattern $text -> template values]} {
      error "clock tree: no $path for [get_full_name $pin] in [get_property $library filename]"
    }
    regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set high [lindex $index $i]
      if {$slew <= $high} {
        set low [lindex $index $i-1]
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set delay [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
        break
      }
    }
    lappend delays $delay
  }
  expr {([lindex $delays 0] + [lindex $delays 1]) / 2}
}

# Balance
# Each partition pin should see the registers' mean arrival less the partition's own insertion
# and the partition lead, so that the partitions' flops take the clock with the top's. While a
# partition pin is later than that, the register tree takes a buffer at its root. Every
# partition pin is then brought up to its target with delay buffers in front of the last buffer
# of its leg, where the load is small.
proc partition_target {pin} {
  expr {[mean_arrival $::registers] - [view_insertion $pin] - $::partition_lead}
}

# Delay buffers in front of a buffer of a hung pin's branch, until the pin is within the
# tolerance of its target or later
proc bring_up {pin target_proc front name} {
  global delay_buffer hang_tolerance
  set delays 0
  while {[arrival_of $pin] < [$target_proc $pin] - $hang_tolerance} {
    if {[incr delays] > 12} {
      error "clock tree: $pin still early after 12 delay buffers"
    }
    chain [list [input_of $front]] [list [location_of $front]] $delay_buffer $name
  }
  return $delays
}

proc partition_lateness {} {
  estimate_parasitics -global_routing
  set lateness -1e9
  foreach pin $::partition_pins {
    set lateness [expr {max($lateness, [arrival_of $pin] - [partition_target $pin])}]
  }
  return $lateness
}

set root_delays 0
while {[partition_lateness] > $hang_tolerance} {
  if {[incr root_delays] > 12} {
    error "clock tree: the partitions are still [format %.1f [partition_lateness]] ps late after 12 buffers at the register root"
  }
  chain $register_roots [list $centre] $tap_buffer register_delay
}
foreach pin $partition_pins {
  bring_up $pin partition_target [dict get $leg_ends $pin] partition_delay
}

# Memory taps
# Each memory is clocked about 40 ps ahead of the registers that feed its inputs (write data,
# address and enables), which takes that much off the 50 ps hold of every input and spares most
# hold buffers. Its read paths gain the same. Its target comes from those registers alone, but
# never lies further than the skew room ahead of the latest register, since the memories are
# sinks of the top's tree and their lead counts in its skew.
proc latest_arrival {pins} {
  set latest -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}
estimate_parasitics -global_routing
set latest_register [latest_arrival $registers]

proc memory_target {pin} {
  set inputs [get_pins -of_objects [get_cells -of_objects [get_pins $pin]] -filter "direction == input && is_clock == 0"]
  set starts [get_fanin -to $inputs -startpoints_only -flat]
  set clock_pins [get_pins -quiet -of_objects [get_cells -quiet -of_objects $starts] -filter "is_clock == 1"]
  expr {max([mean_arrival $clock_pins] - $::memory_lead, $::latest_register - $::memory_skew_room)}
}

# Register tree nets above the clock gates, found from its root buffers through its buffers, with
# the late arrival and the place of each driver.
set tree_nets {}
set front [lmap pin $register_roots {
  get_nets -of_objects [get_pins -of_objects [get_cells -of_objects [get_pins $pin]] -filter "direction == output"]
}]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    lappend tree_nets [list [get_full_name $net] [get_property $driver arrival_max_rise] \
      {*}[location_of [get_full_name [get_cells -of_objects $driver]]]]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  set front $next
}

# A memory's clock pin is fed from a tree net through tap buffers from beside that net's driver,
# one each tap step, so that the tree net takes no long wire. The nets are tried in order of the
# estimate that they give, the latest below the target first, and a try that lands later than
# the target is taken back. Delay buffers in front of the first tap buffer then bring the pin up
# to its target.
proc unhang {pin buffers} {
  set nets [lmap buffer $buffers {
    get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]]
  }]
  disconnect_pin [lindex $nets end] [get_pins $pin]
  foreach buffer $buffers {
    delete_instance $buffer
  }
  foreach net $nets {
    delete_net $net
  }
}

set first_taps {}
foreach pin $memory_pins {
  set target [memory_target $pin]
  set location [pin_location $pin]
  set candidates {}
  foreach candidate $tree_nets {
    lassign $candidate net arrival net_x net_y
    set points [concat [list [list $net_x $net_y]] [lrange [path_points [list $net_x $net_y] $location $tap_step] 0 end-1]]
    set estimate [expr {$arrival + [llength $points] * $tap_delay}]
    if {$estimate <= $target} {
      lappend candidates [list $estimate $net $points]
    }
  }

  set taps {}
  foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 $tap_tries-1] {
    lassign $candidate estimate net points
    connect_pin $net [get_pins $pin]
    set taps [chain [list $pin] $points $tap_buffer memory_tap]
    if {[arrival_of $pin] <= $target + $hang_tolerance} {
      break
    }
    unhang $pin $taps
    set taps {}
  }
  if {![llength $taps]} {
    error "clock tree: none of [llength $candidates] register tree nets brings $pin to its target of [format %.1f $target] ps"
  }
  dict set first_taps $pin [lindex $taps 0]
  bring_up $pin memory_target [lindex $taps 0] memory_delay
}

# Fresh routes
# The incremental router keeps new nets to the signal layers, and a fresh route puts the taps'
# nets on M6 and M7 as clock nets, where they come out up to 30 ps sooner. Every hung pin is
# checked on fresh routes and brought up to its target again, until none takes a delay buffer.
detailed_placement
global_route -end_incremental
for {set round 1} {$round <= 3} {incr round} {
  global_route
  set added 0
  foreach pin $partition_pins {
    incr added [bring_up $pin partition_target [dict get $leg_ends $pin] partition_delay]
  }
  foreach pin $memory_pins {
    incr added [bring_up $pin memory_target [dict get $first_taps $pin] memory_delay]
  }
  puts "clock tree: round $round on fresh routes took $added delay buffers"
  if {!$added} {
    break
  }
  detailed_placement
}
set_dont_touch [get_cells -quiet [concat $clock_cells scan_enable* trunk* partition_tree* register_delay* partition_delay* memory_tap* memory_delay*]]

puts [format "clock tree: %d registers, mean late arrival %.1f ps, latest %.1f ps, %d buffers at their root" \
  [llength $registers] [mean_arrival $registers] [latest_arrival $registers] $root_delays]
foreach pin [concat $partition_pins $memory_pins] {
  set target [expr {$pin in $partition_pins ? [partition_target $pin] : [memory_target $pin]}]
  puts [format "clock tree: %s at %.1f ps for %.1f ps" $pin [arrival_of $pin] $target]
}
