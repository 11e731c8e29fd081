# Abeokuta-RSEQ top, scan shift mode (ps, fF)

# Scan clock
create_clock -name SCAN_CLK -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 32 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 8 [get_clocks SCAN_CLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode: the core clock mux passes scan_clk to the top and the partitions.
set_case_analysis 1 [get_ports scan_mode]
# Scan enable high selects every scan flop's shift input.
set_case_analysis 1 [get_ports scan_en]
# The lane muxes inside the partitions pass scan_clk in this mode, so the lane
# clock pins are idle, and the tester holds them low. The partitions' timing
# views know only the functional mode and would otherwise clock their lane
# registers from these pins.
set_case_analysis 0 [get_ports rx_lclk*]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory macros come with one typical view only, so they get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan ports, against the mean scan clock arrival at the registers
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival SCAN_CLK]
set_input_delay {*}$tester -max 4000 [get_ports scan_in*]
set_input_delay {*}$tester -min 0 [get_ports scan_in*]
set_output_delay {*}$tester -max 4000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]

# Functional ports
# The tester holds the functional inputs and ignores the functional outputs
# while the chains shift, so they get the scan ports' budget.
set held [get_ports {core_clk rx_data* eg_ready}]
set_input_delay {*}$tester -max 4000 $held
set_input_delay {*}$tester -min 0 $held
set ignored [get_ports {eg_valid eg_data[*] eg_header[*]}]
set_output_delay {*}$tester -max 4000 $ignored
set_output_delay {*}$tester -min 0 $ignored

# Resets
set resets [get_ports {core_rst_n rx_rst_n*}]
# The resets stay asynchronous in this mode: the bound of the functional mode holds.
set_max_delay -ignore_clock_latency 1000 -from $resets
# A release is sampled by the synchronizer, so it needs no hold check.
set_false_path -hold -from $resets
