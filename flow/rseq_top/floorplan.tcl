# Top floorplan: partitions in a row along the north edge, cell storage by slice below

set block [ord::get_db_block]

# Macros by query
# A memory's place follows from the generate blocks around it in the RTL: the
# plane from g_plane[p], the slice from g_slice[k], the table from its
# wrapper's instance name. A name that doesn't fit stops the floorplan instead
# of leaving a macro unplaced.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc name_part {inst pattern} {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp -- $pattern $name -> part]} {
        error "floorplan: $name has no part $pattern"
    }
    return $part
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Partitions
# Plane 0 to 3 from west to east, centred, on the pin and site grid. The pitch
# is rounded down to the grid once, so no channel grows past the plane gap.
set plane_y [expr {$die_height - $north_band - $plane_height}]
set plane_y [expr {floor($plane_y / $row_height) * $row_height}]
set grid [expr {8 * $site_width}]
set plane_pitch [expr {floor(($plane_width + $plane_gap) / $grid) * $grid}]
set row_x [expr {($die_width - 3 * $plane_pitch - $plane_width) / 2}]
set row_x [expr {round($row_x / $grid) * $grid}]
for {set plane 0} {$plane < 4} {incr plane} {
    set inst [$block findInst u_plane$plane]
    if {$inst eq "NULL"} {
        error "floorplan: no partition u_plane$plane"
    }
    place_at $inst [expr {$row_x + $plane * $plane_pitch}] $plane_y R0
}

# Cell buffers by slice
# Slice column k holds row k of all four planes as a 2 x 2 cluster. The west
# pair is mirrored so that every pin edge faces the channel, and the lower row
# is flipped upside down so that all four macros' read pins lie together in
# the middle of the channel, beside the plane mux. Macros that abut break the
# router's M4 spacing between one macro's supply pins and the other's
# obstruction, so each pair stands half a macro gap in from its column's edges
# and the upper row a macro gap above the lower one.
set buffers {}
foreach inst [macros_of fakeram7_64x256] {
    dict set buffers [list [name_part $inst {g_slice\[(\d)\]}] [name_part $inst {g_plane\[(\d)\]}]] $inst
}
if {[dict size $buffers] != 16} {
    error "floorplan: found [dict size $buffers] buffer macros, expected 16"
}
set orientations [dict create west,upper MY west,lower R180 east,upper R0 east,lower MX]
dict for {key inst} $buffers {
    lassign $key slice plane
    set side [expr {$plane < 2 ? "west" : "east"}]
    set row [expr {$plane % 2 ? "lower" : "upper"}]
    set x [expr {$slice * $slice_width + ($slice >= 2 ? $island : 0) + $macro_gap / 2}]
    if {$side eq "east"} {
        set x [expr {$x + $buffer_width + $channel - $macro_gap}]
    }
    set y [expr {$row eq "upper" ? $egress_band + $buffer_height + $macro_gap : $egress_band}]
    place_at $inst $x $y [dict get $orientations $side,$row]
}

# Control island
# The seed table, the queue tables and the link macros of planes 0 and 1 stand
# against the west edge of the island, those of planes 2 and 3 against its
# east edge, and all pins face the arbiter in the middle. The seed table ends
# the west stack at its foot. At its top, the hold buffers of its inputs met
# the arbiter's hole levels at the island's north-west corner, and detailed
# routing did not converge there. Each macro stands 0.1 um
# below the one above it, since placement moves a macro by up to half a track
# to put its pins on the tracks.
set island_west [expr {2 * $slice_width}]
set island_east [expr {$island_west + $island}]
set control {}
set seed {}
foreach inst [concat [macros_of fakeregfile_64x64] [macros_of fakeram7_64x28]] {
    if {[string match *u_seed_table* [$inst getName]]} {
        lappend seed $inst
        continue
    }
    dict set control [list [name_part $inst {g_plane\[(\d)\]}] [name_part $inst {u_(queue_table|link)\.}]] $inst
}
if {[dict size $control] != 8 || [llength $seed] != 1} {
    error "floorplan: found [dict size $control] queue and link macros and [llength $seed] seed tables, expected 8 and 1"
}
set stacks [dict create \
    west [list [dict get $control {0 queue_table}] [dict get $control {1 queue_table}] \
        [dict get $control {0 link}] [dict get $control {1 link}] $seed] \
    east [list [dict get $control {2 queue_table}] [dict get $control {3 queue_table}] \
        [dict get $control {2 link}] [dict get $control {3 link}]]]
dict for {side stack} $stacks {
    set top [expr {$egress_band + 2 * $buffer_height}]
    foreach inst $stack {
        lassign [size_of [[$inst getMaster] getName]] width height
        set y [expr {$top - $height - 0.1}]

        # The M6 straps alternate between the rails every 2.5 um, with VSS on
        # multiples of 5 um from the core's lower edge. The seed table, under
        # 10 um tall, is centred on a VSS strap, so that two VDD straps cross
        # it 2.5 um from its middle. Centred between two straps, it took all
        # of its VDD current through one strap and dropped 9 mV more than the
        # grid beside it. The macro grid's M5 straps span about 8.5 um of a
        # link table's middle, so that a link table centred on a strap met
        # two straps of one rail and one of the other, whose current then took
        # half the vias (18.1 mV on VSS against 12.7 mV on VDD at plane 0). A
        # link table is centred a quarter pitch from a strap, where each rail
        # has one strap 1.25 um and one 3.75 um from its middle.
        set grid_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
        set centre [expr {$y + $height / 2 - $grid_y}]
        if {$height < 10.0} {
            set y [expr {$grid_y + floor($centre / 5.0) * 5.0 - $height / 2}]
        } elseif {$height < 12.0} {
            set y [expr {$grid_y + floor(($centre - 1.25) / 2.5) * 2.5 + 1.25 - $height / 2}]
        }

        if {$side eq "west"} {
            place_at $inst $island_west $y MY
        } else {
            place_at $inst [expr {$island_east - $width}] $y R0
        }
        set top [ord::dbu_to_microns [[$inst getBBox] yMin]]
    }
}

# Rows
# Rows stop short of every macro by the halo, which leaves each pin edge room
# for its wires. Pieces under 14 um wide would get no tap and are dropped, and
# that also keeps the channels between the partitions plain.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14.0

# Room at the pin edges
# Every buffer macro input needs about five hold buffers next to its pin, so
# global placement leaves a strip beyond the halo of each pin edge free for
# them. The blockage is soft, so the buffers can be legalized into it later.
foreach inst [concat [dict values $buffers] [dict values $control] $seed] {
    set box [$inst getBBox]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] in {MY R180}} {
        set x0 [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
        set x1 [expr {$x0 + $hold_strip}]
    } else {
        set x1 [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}]
        set x0 [expr {$x1 - $hold_strip}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

source $::env(LEVEL_DIR)/pins.tcl
