# A functional patch (eco/netlist_patch.py) on a routed database: new cells and registers in
# free sites near their logic with every old cell locked, new registers on the nearest scan
# chains and on leaf nets of their clock, dead gates swept, and the changed nets routed again
# incrementally.
source flow/common/read_scenes.tcl
source flow/common/stage_report.tcl
read_db $::env(START)
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(ECO_SETTINGS)
source $::env(PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(OUT)

# The database escapes brackets in instance names, as the netlist reader does.
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc centre {inst} {
  if {[dict exists $::positions $inst]} {
    return [dict get $::positions $inst]
  }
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

# start state: places of the cells and pins of the nets
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# registers
set created {}
set positions [dict create]
set new_nets [dict create]
set new_outputs [dict create]
foreach entry $patch_registers {
  lassign $entry name master outputs
  if {![regsub {^DFF([HL])QN(x[123]_)} $master {SDF\1\2} scan_master]} {
    error "eco: register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] [database_name $name]]
  lappend created $inst
  foreach {pin net_name} $outputs {
    set net [odb::dbNet_create $block "eco1_net_[dict size $new_nets]"]
    dict set new_nets $net_name $net
    dict set new_outputs "$name/$pin" $net
    [$inst findITerm $pin] connect $net
  }
}

# copied cells and their output nets
foreach entry $patch_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend created $inst
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
      set net [odb::dbNet_create $block [lindex $reference 1]]
      dict set new_nets [lindex $reference 1] $net
      $iterm connect $net
    }
  }
}
set created_names [dict create]
foreach inst $created {
  dict set created_names [$inst getName] 1
}

# Constants come from tie cells of the patch's own.
set ties [dict create]
proc tie_net {value} {
  if {![dict exists $::ties $value]} {
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set pin [expr {$value ? "H" : "L"}]
    set inst [odb::dbInst_create $::block [$::db findMaster $master] "eco1_tie$value"]
    lappend ::created $inst
    dict set ::created_names [$inst getName] 1
    set net [odb::dbNet_create $::block "eco1_tie${value}_net"]
    [$inst findITerm $pin] connect $net
    dict set ::ties $value $net
  }
  dict get $::ties $value
}

# A value that the routed database carries can have several drivers (a buffer tree, say). Each
# load takes the candidate nearest to it once new cells have a place.
proc resolve {reference near} {
  lassign $reference kind value
  switch $kind {
    net { return [dict get $::new_nets $value] }
    new { return [dict get $::new_outputs "$value/[lindex $reference 2]"] }
    port { return [[$::block findBTerm $value] getNet] }
    const { return [tie_net $value] }
    pins {
      set best ""
      foreach candidate $value {
        lassign $candidate name pin
        set inst [find_inst $name]
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set gap [expr {$near eq "" ? 0 : [distance [centre $inst] $near]}]
        if {$best eq "" || $gap < $best_gap} {
          set best $net
          set best_gap $gap
        }
      }
      if {$best eq ""} {
        error "eco: no routed driver of $value"
      }
      return $best
    }
  }
}

# Drivers of nets that lose a load are checked for dead logic afterwards.
set orphans {}
proc connect_pin {inst pin reference near} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [resolve $reference $near]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    set driver [$old getFirstOutput]
    if {$driver ne "NULL"} {
      lappend ::orphans [[$driver getInst] getName]
    }
  }
  $iterm connect $net
}

proc connect_all {placed} {
  foreach entry $::patch_cells {
    lassign $entry name master pins
    set inst [$::block findInst $name]
    set near [expr {$placed ? [centre $inst] : {}}]
    foreach {pin reference} $pins {
      if {![[$inst findITerm $pin] isOutputSignal]} {
        connect_pin $inst $pin $reference $near
      }
    }
  }
  foreach entry $::patch_connections {
    lassign $entry name pin reference
    set inst [find_inst $name]
    set near [expr {$placed ? [centre $inst] : {}}]
    connect_pin $inst $pin $reference $near
  }
}
connect_all 0

# places
# A new cell starts at the mean place of its placed neighbours, and every new cell then moves to
# the mean of all its neighbours a number of times, as a spring model would settle.
proc neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > $::eco_fanout_limit} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {![dict exists $::created_names [$cell getName]] || [dict exists $::positions $cell]} {
        lappend places [centre $cell]
      }
    }
  }
  return $places
}

for {set pass 0} {$pass < $eco_place_passes} {incr pass} {
  foreach inst $created {
    set places [neighbours $inst]
    if {![llength $places]} continue
    set x 0
    set y 0
    foreach place $places {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    dict set positions $inst [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
  }
}
foreach inst $created {
  if {![dict exists $positions $inst]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# The spring places can lie in a crowded part of the die, which legalization alone would pack
# full. Each new cell moves to the nearest bin whose cells, old and new, stay under a density,
# in the order of the cells' sizes, the largest first.
set bin [ord::microns_to_dbu $eco_bin_size]
set bin_area [expr {$bin * $bin}]
set used [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^FILLER} [$master getName]] || [dict exists $created_names [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$master isBlock]} {
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict set used "$x $y" $bin_area
      }
    }
    continue
  }
  lassign [centre $inst] x y
  dict incr used "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {[$box getDX] * [$box getDY]}]
}
set die [$block getCoreArea]
set limit [expr {$eco_bin_density * $bin_area}]
set sized [lsort -integer -decreasing -index 1 [lmap inst $created {
  list $inst [expr {([[$inst getMaster] getWidth] + 2 * $eco_padding * 54) * [[$inst getMaster] getHeight]}]
}]]
set moved_to_room 0
foreach entry $sized {
  lassign $entry inst area
  lassign [dict get $positions $inst] x y
  set column [expr {$x / $bin}]
  set row [expr {$y / $bin}]
  set found 0
  for {set ring 0} {$ring < 40 && !$found} {incr ring} {
    set best ""
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
        set key "[expr {$column + $dx}] [expr {$row + $dy}]"
        set bx [expr {($column + $dx) * $bin + $bin / 2}]
        set by [expr {($row + $dy) * $bin + $bin / 2}]
        if {$bx < [$die xMin] || $bx > [$die xMax] || $by < [$die yMin] || $by > [$die yMax]} continue
        set taken [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
        if {$taken + $area > $limit} continue
        set gap [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $gap < $best_gap} {
          set best $key
          set best_gap $gap
          set best_place [list $bx $by]
        }
      }
    }
    if {$best ne ""} {
      set found 1
      dict incr used $best $area
      if {$ring} {
        dict set positions $inst $best_place
        incr moved_to_room
      }
    }
  }
  if {!$found} {
    error "eco: no bin with room near [$inst getName]"
  }
}
puts "eco: $moved_to_room new cells moved out of crowded bins"

# Loads now take their nearest candidates.
connect_all 1

# dead gates
# Gates whose last load went with the replaced logic are removed, then the gates that only they
# read, and so on. Registers, clock gates, macros and kept cells stay.
proc unloaded {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  expr {$outputs > 0}
}

set removed {}
while {[llength $orphans]} {
  set name [lindex $orphans end]
  set orphans [lrange $orphans 0 end-1]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $created_names $name]} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} continue
  if {[regexp {^(DFF|SDF|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {![unloaded $inst]} continue
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend orphans [[$driver getInst] getName]
      }
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}
puts "eco: [llength $created] cells added, [llength $removed] dead gates swept"

# scan chains
# Each chain is traced back from its scan output. A new register goes into the chain of the
# nearest register of its clock whose chain has room left, just ahead of that register.
set chain_of [dict create]
set chain_length [dict create]
set chain_room [dict create]
for {set chain $eco_first_chain} {$chain < $eco_first_chain + $eco_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      dict set chain_of $inst $chain
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[$inst findITerm A] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  dict set chain_length $chain $length
  dict set chain_room $chain [expr {int(floor($length * $eco_chain_growth))}]
}
set chain_added [dict create]
foreach inst $created {
  if {[$inst findITerm SI] eq "NULL"} continue
  set place [centre $inst]
  set best ""
  dict for {member chain} $chain_of {
    if {[dict get $chain_room $chain] <= 0 || [dict exists $created_names [$member getName]]} continue
    set gap [distance [centre $member] $place]
    if {$best eq "" || $gap < $best_gap} {
      set best $member
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco: no chain has room for [$inst getName]"
  }
  set chain [dict get $chain_of $best]
  set shift_in [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $shift_in
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  dict set chain_of $inst $chain
  dict incr chain_room $chain -1
  dict incr chain_added $chain
}
set chain_report {}
foreach chain [lsort -integer [dict keys $chain_added]] {
  set count [dict get $chain_added $chain]
  set length [dict get $chain_length $chain]
  lappend chain_report [format "chain %d: %d flops, %d added (%.1f%%)" $chain $length $count \
    [expr {100.0 * $count / $length}]]
}
puts "eco: [join $chain_report "\neco: "]"

# clocks
# A new register hangs on the leaf net of the nearest register on the same clock, with a bounded
# number of new loads on each leaf.
set leaf_added [dict create]
foreach {registers peers} $patch_clock_peers {
  set leaves {}
  foreach peer $peers {
    set other [find_inst $peer]
    lappend leaves [list [[$other findITerm CLK] getNet] [centre $other]]
  }
  foreach name $registers {
    set inst [find_inst $name]
    set place [centre $inst]
    set best ""
    foreach leaf $leaves {
      lassign $leaf net other
      if {[dict exists $leaf_added $net] && [dict get $leaf_added $net] >= $eco_leaf_loads} continue
      set gap [distance $other $place]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      error "eco: no leaf net with room for $name"
    }
    [$inst findITerm CLK] connect $best
    dict incr leaf_added $best
  }
}
set leaf_report {}
dict for {net count} $leaf_added {
  lappend leaf_report "[$net getName] +$count"
}
puts "eco: clock leaves [join $leaf_report {, }]"

# legal places, old cells locked
# Fill comes out of every row and goes back after routing. Fill cells are named by row and site,
# so where no new cell lands they come back under the same names.
remove_fillers
foreach inst $created {
  lassign [dict get $positions $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
# New cells keep free sites beside them, since the patch's registers and adders pull together.
set_placement_padding -instances [get_cells [lmap inst $created { string map {\\ {}} [$inst getName] }]] \
  -left $eco_padding -right $eco_padding
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $created_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -instances [get_cells [lmap inst $created { string map {\\ {}} [$inst getName] }]] \
  -left 0 -right 0
global_connect
check_placement -verbose

# moved old cells, which the locks should leave at none
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]
      && [dict get $start_places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "eco: [$inst getName] moved"
  }
}
if {$moved} {
  error "eco: $moved cells of the routed database moved"
}
write_db $out/placed.odb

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
puts "eco: [llength $touched] nets routed again"

set congestion $out/congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion]} {
  error "eco: global route overflow, see $congestion"
}
detailed_route -output_drc $out/drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

# record of the patch
set report [open $out/patch.rpt w]
puts $report "cells added: [llength $created]"
puts $report "dead gates removed: [llength $removed]"
puts $report "nets routed again: [llength $touched]"
puts $report [join $chain_report \n]
puts $report "clock leaves: [join $leaf_report {, }]"
close $report
set file [open $out/removed.txt w]
puts $file [join [lsort [lmap name $removed { string map {\\ {}} $name }]] \n]
close $file

write_db $::env(BUILD)/route/$::env(TOP).odb
