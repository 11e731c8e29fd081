# global route and timing repair on the routes; detailed routing waits for no overflow and near timing
source flow/common/read_scenes.tcl
source flow/common/stage_report.tcl
read_db $::env(BUILD)/cts/$::env(TOP).odb
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router accepts a route whose only overflow is against the capacity that an adjustment holds
# back, but it writes the congestion report for every overflow. The stage stops on that report.
set congestion $::env(BUILD)/route/congestion.rpt
proc stop_on_overflow {congestion} {
  if {[file exists $congestion] && [file size $congestion]} {
    error "global route: overflow, see $congestion"
  }
}

file delete -force $congestion
global_route -congestion_report_file $congestion -verbose
stop_on_overflow $congestion
estimate_parasitics -global_routing

# repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
stop_on_overflow $congestion
estimate_parasitics -global_routing
write_stage_report $::env(BUILD)/route/global.rpt

# gate to detailed routing
set share [dict get [cell_figures] slvt]
if {$share > $slvt_limit} {
  error "global route: SLVT is $share% of the cells, over $slvt_limit%"
}
foreach scene $::scenes {
  dict for {key values} [slack_figures $scene] {
    if {[lindex $values 0] < $route_slack_floor} {
      error "global route: [lindex $key 0] [lindex $key 1] slack [lindex $values 0] ps in $scene, under $route_slack_floor ps"
    }
  }
}

write_db $::env(BUILD)/route/global.odb
