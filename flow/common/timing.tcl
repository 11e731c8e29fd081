# timing at placement: slow corner, ideal clocks, by capturing clock
estimate_parasitics -placement

# worst and total negative slack of each clock's endpoints, in ps
set summary {}
set count {}
set negative {}
set failing {}
foreach delay {max min} {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
    set clock [$end target_clk]
    if {$clock eq "NULL"} continue
    set key [list [get_name $clock] $delay]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $summary $key]} {
      dict set summary $key $slack
      dict set negative $key 0.0
      dict set failing $key 0
    }
    dict incr count $key
    dict set summary $key [expr {min($slack, [dict get $summary $key])}]
    if {$slack < 0} {
      dict set negative $key [expr {[dict get $negative $key] + $slack}]
      dict incr failing $key
    }
  }
}

set block [ord::get_db_block]
set cells 0
set flops 0
set fast 0
set area 0.0
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    incr flops
  }
  if {[string match *_SL [$master getName]]} {
    incr fast
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

set report [open $::env(BUILD)/place/timing.rpt w]
puts $report [format "cells %d, flops %d, SLVT %.1f%%, utilization %.1f%% (cells and taps %.1f um2 in a core of %.1f um2)" \
  $cells $flops [expr {100.0 * $fast / $cells}] [expr {100 * $area / $core_area}] $area $core_area]
puts $report ""
puts $report [format "%-10s %9s %9s %10s %11s %12s" clock endpoints failing "WNS (ps)" "TNS (ps)" "hold (ps)"]
foreach clock [lsort [lsort -unique [lmap key [dict keys $summary] { lindex $key 0 }]]] {
  set key [list $clock max]
  puts $report [format "%-10s %9d %9d %10.1f %11.1f %12.1f" $clock [dict get $count $key] \
    [dict get $failing $key] [dict get $summary $key] [dict get $negative $key] \
    [dict get $summary [list $clock min]]]
}
puts $report ""
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
}
puts $report $paths

# Ports and crossings end most of the paths above, so the worst between registers follow.
with_output_to_variable paths {
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 2 -fields {fanout cap slew} -digits 1
}
puts $report $paths
close $report
