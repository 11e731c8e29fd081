# Abeokuta-RSEQ top, functional mode (ps, fF)

# Core clock
create_clock -name CORE_CLK -period 1054 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks CORE_CLK]
set_clock_uncertainty -hold 8 [get_clocks CORE_CLK]

# Lane clocks
for {set lane 0} {$lane < 16} {incr lane} {
    create_clock -name RX_LCLK$lane -period 1242.2 [get_ports rx_lclk$lane]
}
set_clock_uncertainty -setup 37 [get_clocks RX_LCLK*]
set_clock_uncertainty -hold 8 [get_clocks RX_LCLK*]

# Every lane clock is asynchronous to the core clock and to the other lanes.
# They meet only inside the plane partitions, at the elastic buffers, and the
# partitions' timing views hold no path between two clocks. So nothing crosses
# at the top but the partition ports, and the top needs no clock exception.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode: the core clock mux passes core_clk and the chains capture.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable low selects every scan flop's functional input.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory macros come with one typical view only, so they get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Lane data, against the lane clock at the pin
for {set lane 0} {$lane < 16} {incr lane} {
    set data [get_ports "rx_data$lane\[*\]"]
    set_input_delay -clock RX_LCLK$lane -max 500 $data
    set_input_delay -clock RX_LCLK$lane -min 60 $data
}

# Egress, against the mean core clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival CORE_CLK]
set_input_delay {*}$outside -max 520 [get_ports eg_ready]
set_input_delay {*}$outside -min 0 [get_ports eg_ready]
set egress [get_ports {eg_valid eg_data[*] eg_header[*]}]
set_output_delay {*}$outside -max 470 $egress
set_output_delay {*}$outside -min 0 $egress

# Scan ports
# The tester holds the scan inputs and ignores the scan outputs in this mode.
# Each chain's ports get a nominal 100 ps of the clock of the domain that the
# chain runs through, so that no path through them is left open. Chains
# 18p + 3l to 18p + 3l + 2 run through lane l of plane p, the other six of
# plane p and the top's own chains 72 to 103 through the core.
proc chain_ports {side chains} {
    get_ports [lmap chain $chains { string cat $side {[} $chain {]} }]
}

set core_chains {}
for {set plane 0} {$plane < 4} {incr plane} {
    for {set lane 0} {$lane < 4} {incr lane} {
        set first [expr {18 * $plane + 3 * $lane}]
        set chains [list $first [expr {$first + 1}] [expr {$first + 2}]]
        set clock RX_LCLK[expr {4 * $plane + $lane}]
        set_input_delay -clock $clock -max 100 [chain_ports scan_in $chains]
        set_input_delay -clock $clock -min 0 [chain_ports scan_in $chains]
        set_output_delay -clock $clock -max 100 [chain_ports scan_out $chains]
        set_output_delay -clock $clock -min 0 [chain_ports scan_out $chains]
    }
    for {set chain [expr {18 * $plane + 12}]} {$chain < 18 * $plane + 18} {incr chain} {
        lappend core_chains $chain
    }
}
for {set chain 72} {$chain < 104} {incr chain} {
    lappend core_chains $chain
}

set core_inputs [concat [get_ports scan_clk] [chain_ports scan_in $core_chains]]
set_input_delay {*}$outside -max 100 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 100 [chain_ports scan_out $core_chains]
set_output_delay {*}$outside -min 0 [chain_ports scan_out $core_chains]

# Resets
# The resets are asynchronous at the pins and are released through a two-flop
# synchronizer in every domain, at both levels. Each gets an input delay of 0
# on the clock of the domain that it resets, only so that the partitions'
# timing views, which turn their reset paths into setup checks, see a clocked
# arrival. The bound below replaces the check that this clock would give.
set_input_delay -clock CORE_CLK 0 [get_ports core_rst_n]
for {set lane 0} {$lane < 16} {incr lane} {
    set_input_delay -clock RX_LCLK$lane 0 [get_ports rx_rst_n$lane]
}
set resets [get_ports {core_rst_n rx_rst_n*}]
# We bound the delay from a reset pin to every synchronizer by one core
# period, so that the top's and the partitions' core synchronizers see a
# release in the same or the next core cycle.
set_max_delay -ignore_clock_latency 1000 -from $resets
# A release is sampled by the synchronizer, so it needs no hold check.
set_false_path -hold -from $resets
