# rseq_plane settings by stage

# floorplan
set utilization 0.58
set utilization_tolerance 0.02
set aspect_ratio 1.5
set partition_masters {}
set channel_limit 12.0
set core_margin 1.08
set macro_orientations {R0}

# Port buffers, fanout repair and ties add this share to the netlist's area by the end of
# placement, as measured on the partition's runs; the outline allows for it.
set placement_growth 1.05

# pins: each lane's pins within its quarter of the north edge, lane 0 west, all others south
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_sides {}
for {set lane 0} {$lane < 4} {incr lane} {
  foreach pattern [list rx_data$lane* rx_lclk$lane rx_rst_n$lane] {
    lappend pin_sides $pattern north [expr {$lane / 4.0}] [expr {($lane + 1) / 4.0}]
  }
}
lappend pin_sides * south 0 1

# taps
set tap_distance 25

# spares: groups on a grid of this pitch in um, about 1% of the placed cells, in row pieces
# no narrower than the minimum width in um
set spare_pitch 20
set spare_row_min_width 14.0

# routing
set signal_layers M2-M5
set clock_layers M4-M5
set top_routing_layer M5
set power_top_layer M5

# placement
set placement_density 0.70
set max_fanout 24

# scan: chains per domain in port order from the first chain's port, and the longest chain
set scan_chains {RX_LCLK0 3 RX_LCLK1 3 RX_LCLK2 3 RX_LCLK3 3 CORE_CLK 6}
set scan_first_chain 0
set scan_chain_limit 500
