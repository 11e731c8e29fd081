# rseq_plane pins by interface and edge

proc port_names {pattern} {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  lsort -dictionary $names
}

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]

# Each lane owns a quarter of the north edge, lane 0 west, with its clock and reset amid its data.
for {set lane 0} {$lane < 4} {incr lane} {
  set data [port_names rx_data$lane*]
  set pins [concat [lrange $data 0 32] rx_lclk$lane rx_rst_n$lane [lrange $data 33 end]]
  set west [expr {$width * $lane / 4.0}]
  set east [expr {$width * ($lane + 1) / 4.0}]
  set_io_pin_constraint -pin_names $pins -region top:$west-$east -group -order
}

# South edge: scan to the west, rows with the core clock and reset in the middle, status to the east.
set scan [concat scan_clk scan_mode scan_en [port_names scan_in*] [port_names scan_out*]]
set_io_pin_constraint -pin_names $scan -region bottom:0-[expr {$width * 0.12}]

set rows [port_names row_data*]
set pins [concat row_valid row_first row_last row_crc_ok [lrange $rows 0 127] core_clk core_rst_n [lrange $rows 128 end]]
set_io_pin_constraint -pin_names $pins -region bottom:[expr {$width * 0.12}]-[expr {$width * 0.88}] -group -order

set status [concat [port_names stat_lane_up*] stat_aligned stat_align_loss [port_names stat_block_drops*]]
set_io_pin_constraint -pin_names $status -region bottom:[expr {$width * 0.88}]-$width

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
