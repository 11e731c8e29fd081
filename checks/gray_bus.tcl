# Gray pointer buses and buffer data of every elastic buffer, in one corner
source checks/read_flat.tcl

set delay_limit $::env(GRAY_DELAY_PS)
set spread_limit $::env(GRAY_SPREAD_PS)
set data_limit $::env(BUFFER_DATA_PS)

# registers of a query, synchronizers' tie cells left out
proc registers {pattern} {
  get_cells -quiet -filter "is_sequential == 1" $pattern
}

# Clock arrival at a register's clock pin: none while clocks are ideal.
proc latency {cell} {
  if {!$::clock_tree_built} {
    return 0.0
  }
  get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise
}

proc margin {limit value} {
  format %.1f [expr {$limit - $value}]
}

# Each partition copy in the top, or the partition alone, holds four lanes.
set scopes [expr {[llength $copies] ? [dict keys $copies] : [list ""]}]
set expected $::env(ELASTIC_BUFFERS)
if {4 * [llength $scopes] != $expected} {
  error "gray: [expr {4 * [llength $scopes]}] elastic buffers in $::env(TOP), $expected expected"
}

# The pointers cross under maximum delays that ignore clock latency, so the arrival of each path
# is its datapath delay. For the spread, a bit's arrival at its synchronizer counts from the clock
# at its launching flop and against the clock at its own capturing flop, so it holds the skew of
# both clocks.
set buses {
  "write pointer" write_gray u_write_pointer_sync 4
  "read pointer" read_gray u_read_pointer_sync 4
  "drop count" drop_gray u_drop_count_sync 8
}
set rows {}
foreach scope $scopes {
  set prefix [expr {$scope eq "" ? "" : "$scope/"}]
  set copy [expr {$scope eq "" ? $::env(TOP) : $scope}]
  for {set lane 0} {$lane < 4} {incr lane} {
    set buffer "${prefix}g_lane*$lane*.u_buffer"

    # lane clock, as the top names it
    set clocks [lsort -unique [concat {*}[lmap cell [registers $buffer.write_gray*] {
      lmap clock [get_property [get_pins [get_full_name $cell]/CLK] clocks] { get_name $clock }
    }]]]
    set lane_clock [expr {[llength $clocks] == 1 ? $clocks : "-"}]

    foreach {bus source synchronizer width} $buses {
      set sources [lmap cell [registers $buffer.$source*] { get_full_name $cell }]
      set captures [registers $buffer.$synchronizer.first_stage*]
      if {[llength $sources] != $width || [llength $captures] != $width} {
        puts "gray: $bus of $copy lane $lane has [llength $sources] source and [llength $captures] synchronizer flops, $width expected"
        lappend rows [list $corner $copy $lane $lane_clock $bus "not found" - - $delay_limit/$spread_limit - FAIL]
        continue
      }

      set delays {}
      set arrivals {}
      set launches {}
      set launch_clocks {}
      set capture_clocks {}
      foreach capture $captures {
        set data_pin [get_pins [get_full_name $capture]/D]
        set end [find_timing_paths -to $data_pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {![llength $end]} {
          error "gray: no path into [get_full_name $data_pin]"
        }
        if {![$end is_path_delay]} {
          error "gray: [get_full_name $data_pin] is not under the pointer's maximum delay"
        }
        set launch [get_cells -of_objects [get_property $end startpoint]]
        if {[get_full_name $launch] ni $sources} {
          error "gray: [get_full_name $data_pin] is driven from [get_full_name $launch]"
        }
        lappend launches [get_full_name $launch]
        set delay [get_property $end arrival]
        lappend delays $delay
        lappend launch_clocks [latency $launch]
        lappend capture_clocks [latency $capture]
        lappend arrivals [expr {[lindex $launch_clocks end] + $delay - [lindex $capture_clocks end]}]
      }
      puts [format "gray: %s lane %d %s, clock arrivals %.1f to %.1f ps at launch, %.1f to %.1f ps at capture" \
        $copy $lane $bus [tcl::mathfunc::min {*}$launch_clocks] [tcl::mathfunc::max {*}$launch_clocks] \
        [tcl::mathfunc::min {*}$capture_clocks] [tcl::mathfunc::max {*}$capture_clocks]]
      if {[llength [lsort -unique $launches]] != $width} {
        error "gray: $bus of $copy lane $lane is launched from [llength [lsort -unique $launches]] of its $width flops"
      }

      set worst [tcl::mathfunc::max {*}$delays]
      set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
      set pass [expr {$worst <= $delay_limit && $spread <= $spread_limit}]
      lappend rows [list $corner $copy $lane $lane_clock $bus [join [lmap delay $delays { format %.0f $delay }] ,] \
        [format %.1f $worst] [format %.1f $spread] $delay_limit/$spread_limit \
        [margin $delay_limit $worst]/[margin $spread_limit $spread] [expr {$pass ? "pass" : "FAIL"}]]
    }

    # buffer data read by the core
    set entries [registers $buffer.g_entry*.stored*]
    set ends {}
    if {[llength $entries]} {
      set ends [find_timing_paths -from $entries -to [get_clocks CORE_CLK] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1]
    }
    if {![llength $ends]} {
      puts "gray: no path from the [llength $entries] entry flops of $copy lane $lane into the core"
      lappend rows [list $corner $copy $lane $lane_clock "entry data" "not found" - - $data_limit - FAIL]
      continue
    }
    set delays {}
    foreach end $ends {
      if {![$end is_path_delay]} {
        error "gray: [get_full_name [get_property $end endpoint]] is not under the buffer data's maximum delay"
      }
      lappend delays [get_property $end arrival]
    }
    set worst [tcl::mathfunc::max {*}$delays]
    lappend rows [list $corner $copy $lane $lane_clock "entry data" "[llength $delays] endpoints" [format %.1f $worst] - \
      $data_limit [margin $data_limit $worst] [expr {$worst <= $data_limit ? "pass" : "FAIL"}]]
  }
}

# rows for the summary
set table [open $::env(RESULT).next w]
puts $table [join {corner copy lane lane_clock bus bit_delays_ps delay_ps spread_ps limits_ps margins_ps result} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table
file rename -force $::env(RESULT).next $::env(RESULT)
