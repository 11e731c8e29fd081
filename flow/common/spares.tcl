# spare-cell groups on a grid over the rows
source flow/common/spare_check.tcl

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# flop master
# A spare flop takes the scan twin of the netlist's most common plain flop, the master that the
# scan stage swaps in for it.
set flop_counts {}
foreach inst [$block getInsts] {
  if {[regsub {^DFF([HL])QN(x[123]_)} [[$inst getMaster] getName] {SDF\1\2} twin]} {
    dict incr flop_counts $twin
  }
}
if {![dict size $flop_counts]} {
  error "spares: the netlist has no plain flop to take the master from"
}
set spare_flop [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]

# group contents, west to east, each cell with its tie
set group {
  tie_0 TIELOx1_ASAP7_75t_L {}
  flop_0 FLOP tie_0
  flop_1 FLOP tie_0
  icg_0 ICGx1_ASAP7_75t_L tie_0
  aoi22_0 AOI22x1_ASAP7_75t_L tie_0
  xor2_0 XOR2x1_ASAP7_75t_L tie_0
  tie_1 TIELOx1_ASAP7_75t_L {}
  nand2_0 NAND2x1_ASAP7_75t_L tie_1
  nand2_1 NAND2x1_ASAP7_75t_L tie_1
  nor2_0 NOR2x1_ASAP7_75t_L tie_1
  nor2_1 NOR2x1_ASAP7_75t_L tie_1
  inv_0 INVx1_ASAP7_75t_L tie_1
  inv_1 INVx1_ASAP7_75t_L tie_1
  oai22_0 OAI22x1_ASAP7_75t_L tie_1
}
set group [string map [list FLOP $spare_flop] $group]
set group_width 0
foreach {kind master_name tie} $group {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  dict set masters $kind $master
  incr group_width [$master getWidth]
}

# Keep-outs: macros with their halos, and placement blockages, soft ones too
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
  lappend keep_outs [list [expr {[$box xMin] - [lindex $margins 0]}] [expr {[$box yMin] - [lindex $margins 1]}] \
    [expr {[$box xMax] + [lindex $margins 2]}] [expr {[$box yMax] + [lindex $margins 3]}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Cells already placed (taps, end caps), by row
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# The free spans of a row, as pairs of x in database units
# A row piece under the minimum width lies in a gap between macros, which is no place for a
# spare, so it has no span. The level's rows already leave out pieces that narrow.
proc free_spans {row} {
  set box [$row getBBox]
  if {[$box dx] < $::spare_row_min_width * $::micron} {
    return {}
  }
  set busy [expr {[dict exists $::taken [$box yMin]] ? [dict get $::taken [$box yMin]] : {}}]
  foreach keep $::keep_outs {
    lassign $keep x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      lappend busy [list $x0 $x1]
    }
  }
  set spans {}
  set start [$box xMin]
  foreach interval [lsort -integer -index 0 $busy] {
    lassign $interval x0 x1
    if {$x0 > $start} {
      lappend spans [list $start [expr {min($x0, [$box xMax])}]]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < [$box xMax]} {
    lappend spans [list $start [$box xMax]]
  }
  return $spans
}

# grid
# The grid is centred on the core, with as many points across each side as the pitch fits
# best. Each grid point takes the free span nearest to it, within a quarter pitch, on a site of
# its row. A point without one gets no group.
set pitch [expr {round($spare_pitch * $micron)}]
set reach [expr {$pitch / 4}]
set core [$block getCoreArea]
proc grid_points {low high pitch} {
  set count [expr {max(1, round(double($high - $low) / $pitch))}]
  set first [expr {($low + $high - ($count - 1) * $pitch) / 2}]
  lmap i [lsearch -all [lrepeat $count 0] 0] { expr {$first + $i * $pitch} }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set places {}
foreach y [grid_points [$core yMin] [$core yMax] $pitch] {
  foreach x [grid_points [$core xMin] [$core xMax] $pitch] {
    set best ""
    set best_distance [expr {2 * $reach + 1}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$dy > $reach} continue
      set origin [lindex [$row getOrigin] 0]
      foreach span [free_spans $row] {
        lassign $span x0 x1
        set x0 [expr {$origin + int(ceil(double($x0 - $origin) / $site_width)) * $site_width}]
        set last [expr {$x1 - $group_width}]
        if {$last < $x0} continue
        set left [expr {min(max($x - $group_width / 2, $x0), $last)}]
        set left [expr {$origin + (($left - $origin) / $site_width) * $site_width}]
        if {$left < $x0} {
          incr left $site_width
        }
        if {$left > $last} continue
        set distance [expr {abs($left + $group_width / 2 - $x) + $dy}]
        if {abs($left + $group_width / 2 - $x) <= $reach && $distance < $best_distance} {
          set best [list $row $left]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      lappend places $best
      lassign $best row left
      dict lappend taken [[$row getBBox] yMin] [list $left [expr {$left + $group_width}]]
    }
  }
}

# groups
# Every input is tied low, the flops' clock pins too, and every output left open. The spare flops
# stay off the clock tree, since the tree builder took them for sinks at every grid point and
# made the top's register tree 35 ps later; a metal fix that uses one joins its clock pin to the
# nearest ungated leaf. Every spare is kept from here on. The supplies are connected before
# anything is kept.
set index 0
set spares {}
foreach place $places {
  lassign $place row left
  set prefix [format "spare_g%03d" $index]
  set x $left
  set y [[$row getBBox] yMin]
  set ties {}
  foreach {kind master_name tie} $group {
    set master [dict get $masters $kind]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    lappend spares $inst

    if {$tie eq ""} {
      set net [odb::dbNet_create $block ${prefix}_${kind}_net]
      [$inst findITerm L] connect $net
      dict set ties $kind $net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [dict get $ties $tie]
      }
    }
  }
  incr index
}
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# list for the later stages
write_spares $::env(BUILD)/floorplan/spares.txt
puts "[spare_figures] in the netlist, flops $spare_flop, pitch $spare_pitch um"
