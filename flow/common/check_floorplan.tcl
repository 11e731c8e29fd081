# The placed design against the floorplan and scan targets of its level
source flow/common/read.tcl
read_db $::env(DATABASE)
source flow/common/constraints.tcl

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set results {}
proc result {name pass text} {
  lappend ::results [format "%-4s %-14s %s" [expr {$pass ? "pass" : "FAIL"}] $name $text]
}

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set die [$block getDieArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set used [expr {$area / ([$core dx] * double([$core dy]))}]
result utilization [expr {abs($used - $utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of the core, target %.1f%% +/- %.1f" [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]

# outline: ratio, with the long side north
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio / $aspect_ratio - 1) <= 0.05}] \
  [format "%.2f x %.2f um, width over height %.2f, target %.2f" [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}] $ratio $aspect_ratio]

# keep-outs: every cell inside the core and clear of each macro's halo
set outside 0
set in_halo 0
set macros {}
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set keep [$inst getBBox]
      lappend halos [list [expr {[$keep xMin] - [$halo xMin]}] [expr {[$keep yMin] - [$halo yMin]}] \
        [expr {[$keep xMax] + [$halo xMax]}] [expr {[$keep yMax] + [$halo yMax]}]]
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    incr outside
  }
  if {[[$inst getMaster] isBlock]} continue
  foreach halo $halos {
    lassign $halo left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      incr in_halo
    }
  }
}
result keep-outs [expr {$outside == 0 && $in_halo == 0}] "$outside cells outside the core, $in_halo in macro halos"

# pin sides
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set edge [expr {$y >= [$die yMax] - $micron ? "north" : $y <= [$die yMin] + $micron ? "south"
                  : $x <= [$die xMin] + $micron ? "west" : $x >= [$die xMax] - $micron ? "east" : "inside"}]
  foreach {pattern side west east} $pin_sides {
    if {[string match $pattern $name]} {
      set share [expr {$side in {north south} ? ($x - [$die xMin]) / [$die dx] : ($y - [$die yMin]) / [$die dy]}]
      if {$edge ne $side || $share < $west || $share > $east} {
        lappend misplaced "$name ($edge)"
      }
      break
    }
  }
}
result pin-sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# macro orientation
set turned {}
foreach macro $macros {
  if {[$macro getOrient] ni $macro_orientations} {
    lappend turned "[$macro getName] [$macro getOrient]"
  }
}
result macros [expr {![llength $turned]}] "[llength $macros] macros, [llength $turned] turned [lrange $turned 0 4]"

# channels: the plain gap between each two neighbouring partitions of a row
set partitions {}
foreach macro $macros {
  if {[[$macro getMaster] getName] in $partition_masters} {
    set box [$macro getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$macro getName]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set channels {}
set wide {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lassign $west -> west_y0 west_x1 west_y1 west_name
  lassign $east east_x0 east_y0 -> east_y1 east_name
  if {$east_y0 >= $west_y1 || $west_y0 >= $east_y1} continue
  set gap [expr {double($east_x0 - $west_x1) / $micron}]
  lappend channels [format %.3f $gap]
  if {$gap > $channel_limit + 1e-6} {
    lappend wide "$west_name-$east_name [format %.3f $gap]"
  }
}
result channels [expr {![llength $wide]}] \
  "[llength $partitions] partitions, channels [join $channels {, }] um, limit $channel_limit [lrange $wide 0 4]"

# chains: traced from each scan output back to its scan input
set domain {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend domain [$block findInst [get_full_name $cell]] [get_name $clock]
  }
}
set faults {}
set chained {}
set lengths {}
set planned [tcl::mathop::+ {*}[dict values $scan_chains]]
for {set index $scan_first_chain} {$index < $scan_first_chain + $planned} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set clocks {}
  set length 0
  set head [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {$net ne $head} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend faults "chain $index is broken"
      break
    }
    set inst [$driver getInst]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      incr length
      dict set chained $inst $index
      if {[dict exists $domain $inst]} {
        lappend clocks {*}[dict get $domain $inst]
      } else {
        lappend clocks unclocked
      }
      set net [[$inst findITerm SI] getNet]
    } elseif {[$inst findITerm A] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      lappend faults "chain $index meets [[$inst getMaster] getName]"
      break
    }
  }
  set clocks [lsort -unique $clocks]
  lappend lengths $length
  if {[llength $clocks] != 1} {
    lappend faults "chain $index spans [join $clocks {, }]"
  }
  if {$length > $scan_chain_limit} {
    lappend faults "chain $index has $length flops"
  }
}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    if {[dict exists $chained $inst]} {
      lappend faults "spare [$inst getName] is on chain [dict get $chained $inst]"
    }
  } elseif {![dict exists $chained $inst]} {
    lappend faults "[$inst getName] is on no chain"
  }
}
set per_domain {}
dict for {inst index} $chained {
  dict set per_domain [dict get $domain $inst] $index 1
}
dict for {clock count} $scan_chains {
  if {![dict exists $per_domain $clock] || [dict size [dict get $per_domain $clock]] != $count} {
    lappend faults "$clock has [expr {[dict exists $per_domain $clock] ? [dict size [dict get $per_domain $clock]] : 0}] chains, planned $count"
  }
}
result chains [expr {![llength $faults]}] \
  "$planned chains, [dict size $chained] flops, $spare_flops spare flops off them, longest [tcl::mathfunc::max {*}$lengths] [lrange $faults 0 4]"

# spares: as the floorplan listed them, tied and fixed
source flow/common/spare_check.tcl
set spare_fault ""
if {[catch {check_spares} listed]} {
  set spare_fault $listed
  set listed 0
}
result spares [expr {$spare_fault eq ""}] "[spare_figures], $listed as listed $spare_fault"

# The partitions' chains lie below the level's own, and their ports stay wired to the partition
# pins through port buffers alone.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}
proc through_buffers {iterm direction} {
  while {$iterm ne "NULL" && [[$iterm getInst] findITerm A] ne "NULL"} {
    set inst [$iterm getInst]
    if {$direction eq "forward"} {
      set iterm [lindex [loads [[$inst findITerm Y] getNet]] 0]
    } else {
      set iterm [[[$inst findITerm A] getNet] getFirstOutput]
    }
    if {$iterm eq ""} {
      return NULL
    }
  }
  return $iterm
}
set rewired {}
for {set index 0} {$index < $scan_first_chain} {incr index} {
  foreach {port direction} {scan_in forward scan_out backward} {
    set net [[$block findBTerm "$port\[$index\]"] getNet]
    set iterms [$net getITerms]
    set end [through_buffers [expr {$direction eq "forward" ? [lindex [loads $net] 0] : [$net getFirstOutput]}] $direction]
    if {[llength $iterms] != 1 || $end in {NULL ""} || ![[[$end getInst] getMaster] isBlock]} {
      lappend rewired "$port\[$index\]"
    }
  }
}
result partitions [expr {![llength $rewired]}] \
  "$scan_first_chain chains of partitions, [llength $rewired] ports not wired to a partition [lrange $rewired 0 4]"

# routing layers: signal pins and wires at or below the specification's top layer, and the grid
# at or below the level's top power layer
set limits [open signoff/$::env(LEVEL).limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set highest [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set highest_power [[[ord::get_db_tech] findLayer $power_top_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $highest_power : $highest}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $highest_power : $highest}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend above [$net getName]
      }
    }
  }
}
set settings_top [lindex [split $signal_layers -] end]
result layers [expr {![llength $above] && $top_routing_layer eq $top_layer && $settings_top eq $top_layer}] \
  "limit $top_layer, power $power_top_layer, settings $top_routing_layer and $signal_layers, [llength [lsort -unique $above]] pins or nets above"

set report [open $::env(REPORT) w]
puts $report [join $results \n]
close $report
puts [join $results \n]
if {[llength [lsearch -all $results FAIL*]]} {
  error "floorplan targets missed"
}
