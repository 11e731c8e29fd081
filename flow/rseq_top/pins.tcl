# Top pin plan, sourced by floorplan.tcl for its outline and columns

# Pins sit on the routing tracks of their layer: M5 across the north and
# south edges, M4 along the west edge. place_pin centres a pin on its
# location, so every pin is pushed inside the die to lie flush with the edge.
proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    if {![llength $found]} {
        error "pins: no port matches $pattern"
    }
    lsort -dictionary $found
}

proc spread {ports layer edge from to pitch} {
    set count [llength $ports]
    if {($count - 1) * $pitch > $to - $from} {
        error "pins: $count pins at $pitch um don't fit between $from and $to um"
    }
    set start [expr {($from + $to) / 2 - ($count - 1) * $pitch / 2}]
    foreach port $ports {
        switch $edge {
            south { place_pin -pin_name $port -layer $layer -location [list [on_track $start 0.012 0.048] 0] -force_to_die_boundary }
            west { place_pin -pin_name $port -layer $layer -location [list 0 [on_track $start 0.012 0.048]] -force_to_die_boundary }
        }
        set start [expr {$start + $pitch}]
    }
}

# Lane pins
# Each lane pin stands straight above the partition pin that it feeds, so the
# lane buses drop through the north band without a turn.
set lane_pins 0
foreach port [concat [ports_matching rx_lclk*] [ports_matching rx_rst_n*] [ports_matching rx_data*]] {
    set target ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[string match u_plane* [[$iterm getInst] getName]]} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        error "pins: $port reaches no partition pin"
    }
    set box [$target getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name $port -layer M5 -location [list $x $die_height] -force_to_die_boundary
    incr lane_pins
}

# Egress data
# Slice k's 256 bits leave the south edge under slice column k, 7 tracks apart.
for {set slice 0} {$slice < 4} {incr slice} {
    set ports {}
    for {set bit [expr {256 * $slice}]} {$bit < 256 * ($slice + 1)} {incr bit} {
        lappend ports "eg_data\[$bit\]"
    }
    set column_x [expr {$slice * $slice_width + ($slice >= 2 ? $island : 0)}]
    spread $ports M5 south $column_x [expr {$column_x + $slice_width}] 0.336
}

# Egress control
# The header, valid and ready leave the middle of the south edge, under the
# control island.
set control [concat [ports_matching eg_header*] eg_valid eg_ready]
spread $control M5 south $island_west $island_east 0.336

# Core clock and reset
# Both enter at the south-west corner, beside the scan clock, where the core
# clock mux stands.
spread {core_clk core_rst_n} M5 south 0 4.0 1.008
spread {scan_clk scan_mode scan_en} M4 west 0 8.0 1.008

# Scan chains
# The west edge is free only above the slice macros, so the chains use the
# stretch from the row band up to the north edge, each chain's input and
# output side by side: the top's own chains low, the partitions' higher up.
# The 208 scan pins stand ten M4 tracks apart, which takes 99.4 um of the
# 112 um there.
set chains {}
for {set chain [expr {[llength [ports_matching scan_in*]] - 1}]} {$chain >= 0} {incr chain -1} {
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set macro_top [expr {$egress_band + 2 * $buffer_height}]
spread $chains M4 west [expr {$macro_top + 2.0}] [expr {$die_height - 2.0}] 0.480

puts "pins: $lane_pins lane pins above their partitions"
