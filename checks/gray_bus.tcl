# Gray pointer buses and buffer data of every elastic buffer, in one corner
source checks/read_flat.tcl

set delay_limit $::env(GRAY_DELAY_PS)
set spread_limit $::env(GRAY_SPREAD_PS)
set data_limit $::env(BUFFER_DATA_PS)

# registers of a query, synchronizers' tie cells left out
proc registers {pattern} {
  set found [get_cells -quiet -filter "is_sequential == 1" $pattern]
  if {![llength $found]} {
    error "gray: no register matches $pattern"
  }
  return $found
}

# Clock arrival at a register's clock pin: none while clocks are ideal.
proc latency {cell} {
  if {!$::clock_tree_built} {
    return 0.0
  }
  get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise
}

# One row for each bus. The pointers and the entries are bounded by maximum delays that ignore
# clock latency, so the arrival of each path is its delay. A bit's arrival at the synchronizer
# counts against the clock at its own capturing flop, so the spread holds the skew of both clocks.
set rows {}
set lanes [lsort -unique [lmap cell [get_cells -filter "is_sequential == 1" g_lane*.u_buffer.write_gray*] {
  regsub {^g_lane\[?(\d+)\]?\..*$} [get_full_name $cell] {\1}
}]]
if {[llength $lanes] != 4} {
  error "gray: write pointers of [llength $lanes] lanes found, 4 expected"
}
foreach lane $lanes {
  set buffer "g_lane*$lane*.u_buffer"
  foreach {bus source first_stage} [list \
    "write pointer" $buffer.write_gray* $buffer.u_write_pointer_sync.first_stage* \
    "read pointer" $buffer.read_gray* $buffer.u_read_pointer_sync.first_stage*] {
    set sources [registers $source]
    set delays {}
    set arrivals {}
    foreach capture [registers $first_stage] {
      set data_pin [get_pins [get_full_name $capture]/D]
      set end [find_timing_paths -to $data_pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {![llength $end]} {
        error "gray: no path into [get_full_name $data_pin]"
      }
      if {![$end is_path_delay]} {
        error "gray: [get_full_name $data_pin] is not under the pointer's maximum delay"
      }
      set launch [get_cells -of_objects [get_property $end startpoint]]
      if {[lsearch -exact [lmap cell $sources { get_full_name $cell }] [get_full_name $launch]] < 0} {
        error "gray: [get_full_name $data_pin] is driven from [get_full_name $launch]"
      }
      set delay [get_property $end arrival]
      lappend delays $delay
      lappend arrivals [expr {[latency $launch] + $delay - [latency $capture]}]
    }
    if {[llength $delays] != 4} {
      error "gray: $bus of lane $lane has [llength $delays] bits, 4 expected"
    }
    set worst [tcl::mathfunc::max {*}$delays]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set pass [expr {$worst <= $delay_limit && $spread <= $spread_limit}]
    lappend rows [list $corner $lane $bus [join [lmap delay $delays { format %.0f $delay }] ,] \
      [format %.1f $worst] [format %.1f $spread] $delay_limit/$spread_limit [expr {$pass ? "pass" : "FAIL"}]]
  }

  # buffer data read by the core
  set ends [find_timing_paths -from [registers $buffer.g_entry*.stored*] -to [get_clocks CORE_CLK] \
    -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "gray: no path from the entries of lane $lane into the core"
  }
  set delays {}
  foreach end $ends {
    if {![$end is_path_delay]} {
      error "gray: [get_full_name [get_property $end endpoint]] is not under the buffer data's maximum delay"
    }
    lappend delays [get_property $end arrival]
  }
  set worst [tcl::mathfunc::max {*}$delays]
  lappend rows [list $corner $lane "entry data" "[llength $delays] endpoints" [format %.1f $worst] - \
    $data_limit [expr {$worst <= $data_limit ? "pass" : "FAIL"}]]
}

# rows for the summary
set table [open $::env(RESULT).next w]
puts $table [join {corner lane bus bit_delays_ps delay_ps spread_ps limits_ps result} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table
file rename -force $::env(RESULT).next $::env(RESULT)
