# rseq_plane, functional mode (ps, fF)

# Functional mode: every domain runs on its own clock and the scan flops take their data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# core clock
create_clock -name CORE_CLK -period 1054 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks CORE_CLK]
set_clock_uncertainty -hold 8 [get_clocks CORE_CLK]

# lane clocks, 804.92 MHz plus 100 ppm
for {set lane 0} {$lane < 4} {incr lane} {
  create_clock -name RX_LCLK$lane -period 1242.2 [get_ports rx_lclk$lane]
  set_clock_uncertainty -setup 37 [get_clocks RX_LCLK$lane]
  set_clock_uncertainty -hold 8 [get_clocks RX_LCLK$lane]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads: the top's port buffers drive every input, and each output sees a top buffer and a short wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# lane data, valid 500 ps after the lane clock at the pin and held 60 ps
for {set lane 0} {$lane < 4} {incr lane} {
  set_input_delay -clock RX_LCLK$lane -max 500 [get_ports rx_data$lane*]
  set_input_delay -clock RX_LCLK$lane -min 60 [get_ports rx_data$lane*]
}

# Rows and status go to the top's registers, and the partition takes half of the core cycle,
# counted from the mean clock arrival at its registers.
source /opt/signoff/sdc.tcl
set core_outputs [get_ports {row_* stat_*}]
set_output_delay {*}[at_mean_arrival CORE_CLK] -max 527 $core_outputs
set_output_delay {*}[at_mean_arrival CORE_CLK] -min 0 $core_outputs

# Each scan port is timed on the clock of its chain's domain, with the same half cycle: chains
# 0 to 11 run three to a lane, 12 to 17 through the core.
for {set chain 0} {$chain < 18} {incr chain} {
  set clock [expr {$chain < 12 ? "RX_LCLK[expr {$chain / 3}]" : "CORE_CLK"}]
  set_input_delay {*}[at_mean_arrival $clock] -max 527 [get_ports scan_in\[$chain\]]
  set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}[at_mean_arrival $clock] -max 527 [get_ports scan_out\[$chain\]]
  set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports scan_out\[$chain\]]
}

# Resets are asynchronous at the pins and meet reset synchronizers, so only their wires are bounded.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rx_rst_n* core_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n* core_rst_n}]

# crossings between each lane and the core, both ways
for {set lane 0} {$lane < 4} {incr lane} {
  # Instance names are matched without their brackets, which the layout tools escape differently.
  set receiver "g_lane*$lane*.u_receiver"
  set buffer "g_lane*$lane*.u_buffer"

  # Gray write pointer into the core's synchronizer: its bits must land within one core cycle
  # of each other, so the path is bounded and not timed to either clock.
  set_max_delay 700 -ignore_clock_latency -from [get_cells $buffer.write_gray*] -to [get_cells $buffer.u_write_pointer_sync.first_stage*]
  set_false_path -hold -from [get_cells $buffer.write_gray*] -to [get_cells $buffer.u_write_pointer_sync.first_stage*]

  # Gray read pointer back into the lane's synchronizer, bounded alike.
  set_max_delay 700 -ignore_clock_latency -from [get_cells $buffer.read_gray*] -to [get_cells $buffer.u_read_pointer_sync.first_stage*]
  set_false_path -hold -from [get_cells $buffer.read_gray*] -to [get_cells $buffer.u_read_pointer_sync.first_stage*]

  # The drop count crosses in Gray code too, bounded alike.
  set_max_delay 700 -ignore_clock_latency -from [get_cells $buffer.drop_gray*] -to [get_cells $buffer.u_drop_count_sync.first_stage*]
  set_false_path -hold -from [get_cells $buffer.drop_gray*] -to [get_cells $buffer.u_drop_count_sync.first_stage*]

  # An entry is read by the core only after its write pointer has passed the synchronizer,
  # two core cycles after the write, so its data path into the head registers is bounded
  # rather than timed.
  set_max_delay 900 -ignore_clock_latency -from [get_cells $buffer.g_entry*.stored*] -to [get_clocks CORE_CLK]
  set_false_path -hold -from [get_cells $buffer.g_entry*.stored*] -to [get_clocks CORE_CLK]

  # The lane's lock flag meets a synchronizer in the core.
  set_max_delay 900 -ignore_clock_latency -from [get_cells $receiver.locked*] -to [get_cells $buffer.u_lane_up_sync.first_stage*]
  set_false_path -hold -from [get_cells $receiver.locked*] -to [get_cells $buffer.u_lane_up_sync.first_stage*]
}
