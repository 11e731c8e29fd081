# A metal-only change on a routed database: the gates of CHANGE on the level's spare cells, with
# no cell added, removed, moved or resized, and every net whose pins changed routed again.
source flow/common/read_scenes.tcl
source flow/common/stage_report.tcl
read_db $::env(START)
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(ECO_SETTINGS)
source $::env(CHANGE)

set block [ord::get_db_block]
set out $::env(OUT)

# The database escapes brackets in instance names, as the netlist reader does.
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "spare patch: no instance $name in the database"
  }
  return $inst
}

proc find_pin {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare patch: $name has no pin $pin"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# start state
set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# clock arrival at every register and leaf net, on the release's own extraction
foreach scene $::scenes {
  read_spef -corner $scene $::env(START_SPEF)
}
set register_arrival [dict create]
set leaf_arrival [dict create]
foreach pin [all_registers -clock [get_clocks $eco_clock] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
  dict set register_arrival [string map {\\ {}} [get_full_name $cell]] $arrival
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $leaf_arrival $net] || [dict get $leaf_arrival $net] < $arrival} {
    dict set leaf_arrival $net $arrival
  }
}

# spare groups of the floorplan's list, by kind
set groups [dict create]
set spare_file [open $::env(SPARE_LIST)]
foreach line [split [read $spare_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set name [lindex $line 0]
  if {![regexp {^(spare_g\d+)_([a-z0-9]+)_\d+$} $name -> group kind]} {
    error "spare patch: unreadable spare name $name"
  }
  if {$kind eq "tie"} continue
  dict lappend groups $group $kind [find_inst $name]
}
close $spare_file

# reference nets
# A tree anchor stands for its net and every net that buffers carry from it, and an inverted
# anchor for the nets behind an odd number of inverters. A gate reads the one nearest to it.
proc tree_nets {root inverted} {
  set found {}
  set queue [list [list $root 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net odd
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {$odd == $inverted} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|HB)} $name]} {
        set flip 0
      } elseif {[regexp {^INV} $name]} {
        set flip 1
      } else {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$odd ^ $flip}]]
        }
      }
    }
  }
  return $found
}

set anchors [dict create]
set pin_anchors [dict create]
foreach {name definition} $change_anchors {
  lassign $definition kind inst pin
  set net [[find_pin $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "spare patch: $inst/$pin is on no net"
  }
  switch $kind {
    pin {
      dict set anchors $name [list $net]
      dict set pin_anchors $name 1
    }
    tree { dict set anchors $name [tree_nets $net 0] }
    inverted_tree { dict set anchors $name [tree_nets $net 1] }
    default { error "spare patch: anchor kind $kind" }
  }
}

# cuts: the old driver moves onto a net of its own, and the patch drives the old net
set cut_before [dict create]
set cut_after [dict create]
foreach {name inst pin} $change_cuts {
  set iterm [find_pin $inst $pin]
  dict set cut_after $name [$iterm getNet]
  dict set cut_before $name [list $iterm]
}

# Each cluster of gates takes the spare group nearest to the cells that it connects to by pin
# anchors and cuts, among the groups with a free spare of every kind that it needs. A tree
# offers a net near any place, so trees don't pull. A cluster of a long path (a repeater) is
# placed instead at its share of the way from the path's source to the group of the cluster that
# the path ends in, so those clusters come last.
set group_place [dict create]
proc cluster_place {cluster} {
  if {[dict exists $::change_paths $cluster]} {
    lassign [dict get $::change_paths $cluster] source destination share
    if {[dict exists $::group_place $source]} {
      lassign [dict get $::group_place $source] x1 y1
    } else {
      set driver [[lindex [dict get $::anchors $source] 0] getFirstOutput]
      lassign [centre [$driver getInst]] x1 y1
    }
    lassign [dict get $::group_place $destination] x2 y2
    return [list [expr {round($x1 + $share * ($x2 - $x1))}] [expr {round($y1 + $share * ($y2 - $y1))}]]
  }
  set xs {}
  set ys {}
  foreach gate $::change_gates {
    lassign $gate name group kind pins
    if {$group ne $cluster} continue
    foreach {pin signal} $pins {
      set nets {}
      if {[dict exists $::pin_anchors $signal]} {
        set nets [dict get $::anchors $signal]
      } elseif {[dict exists $::cut_after $signal]} {
        set nets [list [dict get $::cut_after $signal]]
      } elseif {[regexp {^before:(.*)$} $signal -> cut]} {
        set nets [list [dict get $::cut_after $cut]]
      }
      foreach net $nets {
        foreach iterm [$net getITerms] {
          lassign [centre [$iterm getInst]] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
  }
  if {![llength $xs]} {
    error "spare patch: cluster $cluster connects to no cell"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set middle [expr {[llength $xs] / 2}]
  list [lindex $xs $middle] [lindex $ys $middle]
}

set used [dict create]
set taken [dict create]
# A path cluster waits for the clusters that its path starts and ends in.
set clusters {}
foreach gate $change_gates {
  set cluster [lindex $gate 1]
  if {$cluster ni $clusters && ![dict exists $change_paths $cluster]} {
    lappend clusters $cluster
  }
}
set waiting [dict keys $change_paths]
while {[llength $waiting]} {
  set left {}
  foreach cluster $waiting {
    lassign [dict get $change_paths $cluster] source destination
    if {$destination in $clusters && ($source in $clusters || [dict exists $anchors $source])} {
      lappend clusters $cluster
    } else {
      lappend left $cluster
    }
  }
  if {[llength $left] == [llength $waiting]} {
    error "spare patch: paths of [join $left {, }] end in no placed cluster"
  }
  set waiting $left
}
foreach cluster $clusters {
  set place [cluster_place $cluster]
  set needed [dict create]
  foreach gate $change_gates {
    if {[lindex $gate 1] eq $cluster} {
      dict incr needed [lindex $gate 2]
    }
  }
  set best ""
  dict for {group kinds} $groups {
    set room 1
    dict for {kind count} $needed {
      set free 0
      foreach {spare_kind inst} $kinds {
        if {$spare_kind eq $kind && ![dict exists $taken $inst]} {
          incr free
        }
      }
      if {$free < $count} {
        set room 0
      }
    }
    if {!$room} continue
    set first [lindex $kinds 1]
    set gap [distance [centre $first] $place]
    if {$best eq "" || $gap < $best_gap} {
      set best $group
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "spare patch: no group has room for cluster $cluster"
  }
  foreach gate $change_gates {
    lassign $gate name group kind pins
    if {$group ne $cluster} continue
    foreach {spare_kind inst} [dict get $groups $best] {
      if {$spare_kind eq $kind && ![dict exists $taken $inst]} {
        dict set taken $inst 1
        dict set used $name $inst
        break
      }
    }
  }
  dict set group_place $cluster [centre [lindex [dict get $groups $best] 1]]
  puts [format "spare patch: cluster %s on %s, %.1f um from its place" $cluster $best \
    [expr {$best_gap / double([$block getDbUnitsPerMicron])}]]
}

# new nets, one for each signal that a used spare drives
set new_nets [dict create]
proc signal_net {signal near} {
  if {[dict exists $::new_nets $signal]} {
    return [dict get $::new_nets $signal]
  }
  if {[dict exists $::cut_after $signal]} {
    return [dict get $::cut_after $signal]
  }
  if {[regexp {^before:(.*)$} $signal -> cut]} {
    return [dict get $::cut_before_net $cut]
  }
  if {[dict exists $::anchors $signal]} {
    set best ""
    foreach net [dict get $::anchors $signal] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set gap [distance [centre [$driver getInst]] $near]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      error "spare patch: anchor $signal has no driven net"
    }
    return $best
  }
  error "spare patch: signal $signal is neither new, an anchor nor a cut"
}

# The used spares and their ties lose dont_touch, since the database refuses to disconnect a pin
# of a kept cell or net, and get it back once routed.
set freed_nets {}
dict for {name inst} $used {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend freed_nets $net
    }
  }
}

global_route -start_incremental

# outputs first, so that every signal has its net
set cut_before_net [dict create]
foreach {cut iterms} $cut_before {
  set iterm [lindex $iterms 0]
  set net [odb::dbNet_create $block "${change_prefix}_${cut}_before"]
  $iterm disconnect
  $iterm connect $net
  dict set cut_before_net $cut $net
}
foreach gate $change_gates {
  lassign $gate name group kind pins
  set inst [dict get $used $name]
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "spare patch: [$inst getName] has no pin $pin"
    }
    if {![$iterm isOutputSignal]} continue
    if {[dict exists $cut_after $signal]} {
      set net [dict get $cut_after $signal]
    } else {
      set net [odb::dbNet_create $block "${change_prefix}_$signal"]
      dict set new_nets $signal $net
    }
    $iterm connect $net
  }
}

# A leaf is gated when a clock gate stands anywhere between it and the clock's source.
proc gated {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# inputs, and the flops' clocks
# A flop's clock pin joins the nearest ungated leaf net of the clock whose arrival lies within a
# window around that of the register named in its gate, so that its paths keep the skew of the
# logic that it sits in.
set leaf_report {}
foreach gate $change_gates {
  lassign $gate name group kind pins
  set inst [dict get $used $name]
  set place [centre $inst]
  set assigned {}
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} continue
    lappend assigned $pin
    if {$pin eq "CLK"} {
      set target [dict get $register_arrival $signal]
      set best ""
      dict for {net_name arrival} $leaf_arrival {
        if {abs($arrival - $target) > $eco_leaf_window} continue
        set net [$block findNet $net_name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [gated $net]} continue
        set gap [distance [centre [$driver getInst]] $place]
        if {$best eq "" || $gap < $best_gap} {
          set best $net
          set best_gap $gap
          set best_arrival $arrival
        }
      }
      if {$best eq ""} {
        error "spare patch: no leaf of $eco_clock within $eco_leaf_window ps of $signal"
      }
      set net $best
      lappend leaf_report [format "%s on %s (%.1f ps, register %.1f ps, %.1f um)" [$inst getName] \
        [$net getName] $best_arrival $target [expr {$best_gap / double([$block getDbUnitsPerMicron])}]]
    } else {
      set net [signal_net $signal $place]
    }
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni $assigned && $pin ni {SE SI}} {
      error "spare patch: $name leaves [$inst getName]/$pin on its tie"
    }
  }
}
puts "spare patch: clock leaves\n  [join $leaf_report "\n  "]"

# no cell added, removed, moved or resized
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    puts "spare patch: $name added"
    incr faults
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    puts "spare patch: $name resized"
    incr faults
  } elseif {[dict get $start_places $name] ne [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    puts "spare patch: $name moved"
    incr faults
  }
}
if {[llength [$block getInsts]] != [dict size $start_places]} {
  puts "spare patch: [expr {[dict size $start_places] - [llength [$block getInsts]]}] cells removed"
  incr faults
}
if {$faults} {
  error "spare patch: $faults cells changed"
}

# changed nets lose their wires and are routed again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "spare patch: [llength $touched] nets routed again: [lsort [lmap net $touched { $net getName }]]"

# An overflow that only the capacity held back by the layer adjustments sees, on a few edges
# with tracks free on each, is left to the detailed router, as the global router accepts it.
# Any other stops the stage, since no cell may move to relieve it.
set congestion $out/congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
set reserve_edges 0
if {[file exists $congestion] && [file size $congestion]} {
  set file [open $congestion]
  set text [read $file]
  close $file
  set edges [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text]
  foreach {match capacity usage} $edges {
    if {$usage > $capacity} {
      error "spare patch: global route overflow beyond the adjusted capacity, see $congestion"
    }
  }
  set reserve_edges [expr {[llength $edges] / 3}]
  if {$reserve_edges > $eco_reserve_edges} {
    error "spare patch: $reserve_edges edges over the adjusted capacity, see $congestion"
  }
  puts "spare patch: $reserve_edges edges over the adjusted capacity with free tracks, left to the detailed router"
}
detailed_route -output_drc $out/drc.rpt -verbose 1

dict for {name inst} $used {
  $inst setDoNotTouch 1
}
foreach net $freed_nets {
  $net setDoNotTouch 1
}
global_connect

# record of the patch
set file [open $out/spares_used.txt w]
puts $file "# spares that the change uses: name, gate of the change"
dict for {name inst} $used {
  puts $file "[$inst getName] $name"
}
close $file
set file [open $out/registers.txt w]
puts $file "# spare flops and the RTL registers that they stand for"
foreach {name register} $change_registers {
  puts $file "[[dict get $used $name] getName] $register"
}
close $file
set report [open $out/patch.rpt w]
puts $report "spares used: [dict size $used] in [llength [lsort -unique [lmap inst [dict values $used] { regsub {_[a-z0-9]+_\d+$} [$inst getName] {} }]]] groups"
dict for {name inst} $used {
  puts $report [format "  %-24s %-28s %s" $name [$inst getName] [[$inst getMaster] getName]]
}
puts $report "nets routed again: [llength $touched]"
puts $report "global route edges over the adjusted capacity, with free tracks: $reserve_edges"
puts $report "clock leaves:\n  [join $leaf_report "\n  "]"
close $report

write_db $::env(BUILD)/route/$::env(TOP).odb
