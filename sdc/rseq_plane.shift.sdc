# rseq_plane, scan shift mode (ps, fF)

# Shift mode: every domain runs on the scan clock and the flops shift their chains.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# scan clock: the lane muxes select scan_clk, and the top's own mux puts it on core_clk
create_clock -name SCAN_CLK -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 32 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 8 [get_clocks SCAN_CLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads: the top's port buffers drive every input, and each output sees a top buffer and a short wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port is on the scan clock in this mode, with half the shift period on each side of the pin.
source /opt/signoff/sdc.tcl
set inputs [get_ports {rx_data* scan_in*}]
set outputs [all_outputs]
set_input_delay {*}[at_mean_arrival SCAN_CLK] -max 5000 $inputs
set_input_delay {*}[at_mean_arrival SCAN_CLK] -min 0 $inputs
set_output_delay {*}[at_mean_arrival SCAN_CLK] -max 5000 $outputs
set_output_delay {*}[at_mean_arrival SCAN_CLK] -min 0 $outputs

# Resets are asynchronous at the pins and meet reset synchronizers, so only their wires are bounded.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rx_rst_n* core_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n* core_rst_n}]
