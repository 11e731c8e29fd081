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

# clock arrival at each leaf net of the routed database, the latest of its registers, on the
# release's own extraction
foreach scene $::scenes {
  read_spef -corner $scene $::env(START_SPEF)
}
set leaf_arrival [dict create]
set latest_register -1e9
foreach pin [all_registers -clock [get_clocks $eco_clock] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $leaf_arrival $net] || [dict get $leaf_arrival $net] < $arrival} {
    dict set leaf_arrival $net $arrival
  }
  set latest_register [expr {max($latest_register, $arrival)}]
}
puts [format "eco: latest %s register at %.1f ps" $eco_clock $latest_register]

# start state: places of the cells and pins of the nets
set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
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
        set inst [$::block findInst [database_name $name]]
        if {$inst eq "NULL"} {
          set inst [$::block findInst $name]
        }
        if {$inst eq "NULL"} continue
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
proc sweep_dead {} {
  while {[llength $::orphans]} {
    set name [lindex $::orphans end]
    set ::orphans [lrange $::orphans 0 end-1]
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [dict exists $::created_names $name]} continue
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
          lappend ::orphans [[$driver getInst] getName]
        }
      }
    }
    lappend ::removed $name
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
}
sweep_dead

# cell area of the routed database in square bins, macros counted in full, for the room around a
# leaf buffer
set bin [ord::microns_to_dbu $eco_bin_size]
set used [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^FILLER} [$master getName]] || [dict exists $created_names [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$master isBlock]} {
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict set used "$x $y" [expr {$bin * $bin}]
      }
    }
    continue
  }
  lassign [centre $inst] x y
  dict incr used "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {[$box getDX] * [$box getDY]}]
}
proc density_around {place} {
  lassign $place x y
  set column [expr {$x / $::bin}]
  set row [expr {$y / $::bin}]
  set area 0
  set bins 0
  for {set dx -$::eco_leaf_bins} {$dx <= $::eco_leaf_bins} {incr dx} {
    for {set dy -$::eco_leaf_bins} {$dy <= $::eco_leaf_bins} {incr dy} {
      set key "[expr {$column + $dx}] [expr {$row + $dy}]"
      if {[dict exists $::used $key]} {
        incr area [dict get $::used $key]
      }
      incr bins
    }
  }
  expr {double($area) / ($bins * $::bin * $::bin)}
}

# clocks
# A new register hangs on a leaf net of the registers on its clock, and is placed beside that
# leaf's buffer, so its clock wire stays short. It takes the leaf whose buffer is nearest to its
# spring place among leaves with room for more loads and that arrive a margin ahead of the latest
# register, since new loads make a leaf later. Leaves in crowded rows are passed over, so that the
# registers and the logic between them find free sites near each other, and so are leaves outside
# the ECO's register region where it sets one. Registers go in the order of their names, so that
# the bits of one count share leaves.
set leaf_added [dict create]
foreach {registers peers} $patch_clock_peers {
  set leaves [dict create]
  foreach peer $peers {
    set net [[[find_inst $peer] findITerm CLK] getNet]
    if {[dict exists $leaves $net] || ![dict exists $leaf_arrival [$net getName]]} continue
    if {[dict get $leaf_arrival [$net getName]] > $latest_register - $eco_leaf_margin} continue
    set driver [centre [[$net getFirstOutput] getInst]]
    if {[density_around $driver] > $eco_leaf_density} continue
    if {[info exists eco_register_region]} {
      lassign [lmap value $eco_register_region { ord::microns_to_dbu $value }] x1 y1 x2 y2
      lassign $driver x y
      if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
    }
    dict set leaves $net $driver
  }
  puts "eco: [dict size $leaves] leaf nets within the margin for [llength $registers] registers"
  foreach name [lsort -dictionary $registers] {
    set inst [find_inst $name]
    set place [centre $inst]
    set best ""
    dict for {net driver} $leaves {
      if {[dict exists $leaf_added $net] && [dict get $leaf_added $net] >= $eco_leaf_loads} continue
      set gap [distance $driver $place]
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
    dict set positions $inst [dict get $leaves $best]
  }
}

# legal places, old cells locked
# Fill comes out of every row and goes back after routing. Fill cells are named by row and site,
# so where no new cell lands they come back under the same names. Global placement then moves the
# new cells alone from their spring places, for short wires within the density of the rows
# around them, and legalization puts them on free sites.
remove_fillers
foreach inst $created {
  lassign [dict get $positions $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $created_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The new registers stay beside their leaf buffers while the logic between them is placed.
foreach inst $created {
  if {[$inst findITerm CLK] ne "NULL"} {
    $inst setPlacementStatus LOCKED
  }
}
global_placement -incremental -density $eco_density -keep_resize_below_overflow 0
foreach inst $created {
  $inst setPlacementStatus PLACED
}
foreach inst $created {
  dict set positions $inst [centre $inst]
}
set_placement_padding -instances [get_cells [lmap inst $created { string map {\\ {}} [$inst getName] }]] \
  -left $eco_padding -right $eco_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -instances [get_cells [lmap inst $created { string map {\\ {}} [$inst getName] }]] \
  -left 0 -right 0
set positions [dict create]

# Loads take their nearest candidates again, from the legal places.
connect_all 1
sweep_dead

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

set leaf_report {}
dict for {net count} $leaf_added {
  lappend leaf_report "[$net getName] +$count"
}
puts "eco: clock leaves [join $leaf_report {, }]"

# electrical and setup repair of the patch on placement parasitics
# The old cells are kept as they are: the repair buffers nets and sizes the new cells alone.
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $created_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_cell_moves -skip_placing_again
foreach inst $kept {
  $inst setDoNotTouch 0
}

# Buffers that the repair puts in can push old neighbours aside. Those go back to their places,
# and legalization moves the new cells around them.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} continue
  lassign [dict get $start_places $name] location orient
  if {[list [$inst getLocation] [$inst getOrient]] ne [list $location $orient]} {
    $inst setLocation {*}$location
    $inst setOrient $orient
    incr restored
  }
}
puts "eco: $restored old cells put back after the repair"
set repaired 0
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {![dict exists $created_names [$inst getName]]} {
    dict set created_names [$inst getName] 1
    lappend created $inst
    incr repaired
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: repair of the patch added $repaired cells"

puts "eco: [llength $created] cells added, [llength $removed] dead gates swept"
global_connect
check_placement -verbose

# resized and moved old cells, which the locks and the kept cells should leave at none
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    puts "eco: $name resized"
  }
}
if {$resized} {
  error "eco: $resized cells of the routed database resized"
}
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

# Where the changed nets overflow, the new cells on the crowded edges move a few rows up or down,
# in turn, get more free sites beside them and are legalized again, with every other cell locked,
# and their nets are routed again, for a few rounds.
set congestion $out/congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
# After the last round, an overflow on a few edges that only the capacity held back by the
# layer adjustments sees, with tracks free on every one (usage within capacity in the report), is
# left to the detailed router, as the global router itself accepts it. Any other stops the stage.
proc reserve_only {congestion} {
  set file [open $congestion]
  set text [read $file]
  close $file
  set edges [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text]
  foreach {match capacity usage} $edges {
    if {$usage > $capacity} {
      return -1
    }
  }
  expr {[llength $edges] / 3}
}
set reserve_edges 0
for {set round 1} {[file exists $congestion] && [file size $congestion]} {incr round} {
  if {$round > $eco_route_rounds} {
    set reserve_edges [reserve_only $congestion]
    if {$reserve_edges < 0 || $reserve_edges > $eco_reserve_edges} {
      error "eco: global route overflow after $eco_route_rounds rounds, see $congestion"
    }
    puts "eco: $reserve_edges edges over the adjusted capacity with free tracks, left to the detailed router"
    break
  }
  set file [open $congestion]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  set crowded [dict create]
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $created_names [$inst getName]]} {
        dict set crowded $inst 1
      }
    }
  }
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $crowded $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set cells [get_cells [lmap inst [dict keys $crowded] { string map {\\ {}} [$inst getName] }]]
  set_placement_padding -instances $cells -left [expr {$eco_padding + $round}] -right [expr {$eco_padding + $round}]
  set index 0
  foreach inst [dict keys $crowded] {
    set step [expr {($index % 2 ? -1 : 1) * $round * $eco_route_step * [[$inst getMaster] getHeight]}]
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $step}]
    incr index
  }
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [dict keys $crowded] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
    }
  }
  puts "eco: overflow, round $round, [dict size $crowded] new cells on the crowded edges placed again"
  file delete -force $congestion
  global_route -end_incremental -congestion_report_file $congestion
}
detailed_route -output_drc $out/drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

# record of the patch
set report [open $out/patch.rpt w]
puts $report "cells added: [llength $created], $repaired of them by the repair of the patch"
puts $report "dead gates removed: [llength $removed]"
puts $report "nets routed again: [llength $touched]"
puts $report "global route edges over the adjusted capacity, with free tracks: $reserve_edges"
puts $report [join $chain_report \n]
puts $report "clock leaves: [join $leaf_report {, }]"
close $report
set file [open $out/removed.txt w]
puts $file [join [lsort [lmap name $removed { string map {\\ {}} $name }]] \n]
close $file

write_db $::env(BUILD)/route/$::env(TOP).odb
