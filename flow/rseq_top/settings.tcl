# rseq_top settings by stage

# floorplan: bands and channels in um, from which outline.tcl draws the outline
set channel 25.0
set island 74.0
set egress_band 10.0
set row_band 50.0
set north_band 6.0
set plane_gap 12.0
set macro_halo 2.0
set macro_gap 0.2
set hold_strip 4.0

# floorplan targets of the placed design
set utilization 0.60
set utilization_tolerance 0.03
set aspect_ratio 2.0
set macro_orientations {R0 MX MY R180}
set partition_masters {rseq_plane}
set channel_limit 12.0

# pins: each lane's pins within its plane's quarter of the north edge, give or
# take 2%, egress data under the slices, egress control under the island, core
# clock and reset at the south-west corner, scan chains on the west edge above
# the slice macros, scan control at its south end
set pin_sides {}
for {set lane 0} {$lane < 16} {incr lane} {
    set west [expr {$lane / 4 * 0.25 - 0.02}]
    set east [expr {$lane / 4 * 0.25 + 0.27}]
    foreach pattern [list "rx_data$lane\\\[*" rx_lclk$lane rx_rst_n$lane] {
        lappend pin_sides $pattern north $west $east
    }
}
lappend pin_sides eg_data* south 0 1
lappend pin_sides eg_header* south 0.41 0.59 eg_valid south 0.41 0.59 eg_ready south 0.41 0.59
lappend pin_sides core_clk south 0 0.02 core_rst_n south 0 0.02
lappend pin_sides scan_in* west 0.47 1 scan_out* west 0.47 1 scan_* west 0 0.05

# taps
set tap_distance 25

# spares: groups on a grid of this pitch in um, about 1% of the placed cells, in row pieces
# no narrower than the minimum width in um
set spare_pitch 30
set spare_row_min_width 14.0

# routing: M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set power_top_layer M9

# placement
set placement_density 0.60
set max_fanout 24

# scan: the top's own chains, after the 72 that pass through the partitions
set scan_chains {CORE_CLK 32}
set scan_chain_limit 500
set scan_first_chain 72
