# figures of a back-end stage: cells, clock trees, and slack per clock in each scene
source flow/common/spare_check.tcl

proc cell_figures {} {
  set block [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set fast 0
  set area 0.0
  set taps 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    switch [$master getType] {
      CORE {
        incr cells
        set area [expr {$area + $size}]
        if {[string match *_SL [$master getName]]} {
          incr fast
        }
      }
      CORE_WELLTAP {
        set taps [expr {$taps + $size}]
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  dict create cells $cells area $area slvt [expr {100.0 * $fast / $cells}] \
    utilization [expr {100.0 * ($area + $taps) / $core_area}]
}

# Insertion and skew come from the timer's clock latency report, with the SDC's derates, so the
# skew holds the early and late derates' spread too. A hardened block's sinks count with the
# insertion that its timing view gives inside it.
proc clock_tree_figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      with_output_to_variable text {
        report_clock_latency -clocks $clock -scenes $corner -include_internal_latency -digits 1
      }
      set latest 0.0
      set earliest 1e9
      set skew 0.0
      # Every register and memory takes the rising edge, so the falling edge's section, whose
      # view latencies run 20 ps longer at a partition, is left out.
      set edge ""
      foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
          continue
        }
        if {$edge ne "rise"} {
          continue
        }
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> low high]} {
          set earliest [expr {min($earliest, $low)}]
          set latest [expr {max($latest, $high)}]
        } elseif {[regexp {^\s*([-0-9.]+)\s+skew$} $line -> value]} {
          set skew [expr {max($skew, $value)}]
        }
      }
      if {$earliest > $latest} {
        error "report: no clock latency read for $name at $corner"
      }
      dict set figures $name $corner [list $earliest $latest $skew]
    }
  }
  return $figures
}

# worst and total negative slack of each clock's endpoints, setup and hold, in one scene
proc slack_figures {scene} {
  set figures {}
  foreach delay {max min} {
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 1e30] {
      set clock [$end target_clk]
      if {$clock eq "NULL"} continue
      set key [list [get_name $clock] $delay]
      set slack [expr {[$end slack] * 1e12}]
      if {![dict exists $figures $key]} {
        dict set figures $key [list $slack 0.0 0]
      }
      lassign [dict get $figures $key] worst total failing
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
      dict set figures $key [list [expr {min($worst, $slack)}] $total $failing]
    }
  }
  return $figures
}

# Every back-end stage ends here, so the spares are held to the floorplan's list here too.
proc write_stage_report {file} {
  check_spares
  set report [open $file w]
  set cells [cell_figures]
  puts $report [format "cells %d, area %.1f um2, SLVT %.1f%%, utilization %.1f%%" \
    [dict get $cells cells] [dict get $cells area] [dict get $cells slvt] [dict get $cells utilization]]
  puts $report "[spare_figures], as the floorplan placed them"

  puts $report ""
  puts $report [format "%-10s %-6s %13s %13s %10s" clock corner "earliest (ps)" "latest (ps)" "skew (ps)"]
  dict for {clock corners} [clock_tree_figures] {
    dict for {corner values} $corners {
      puts $report [format "%-10s %-6s %13.1f %13.1f %10.1f" $clock $corner {*}$values]
    }
  }

  puts $report ""
  puts $report [format "%-10s %-10s %10s %11s %8s %10s %11s %8s" clock scene "WNS (ps)" "TNS (ps)" failing \
    "hold (ps)" "hold TNS" failing]
  foreach scene $::scenes {
    set slack [slack_figures $scene]
    foreach clock [lsort -unique [lmap key [dict keys $slack] { lindex $key 0 }]] {
      set setup {0 0 0}
      set hold {0 0 0}
      if {[dict exists $slack [list $clock max]]} {
        set setup [dict get $slack [list $clock max]]
      }
      if {[dict exists $slack [list $clock min]]} {
        set hold [dict get $slack [list $clock min]]
      }
      puts $report [format "%-10s %-10s %10.1f %11.1f %8d %10.1f %11.1f %8d" $clock $scene {*}$setup {*}$hold]
    }
  }

  foreach delay {max min} {
    with_output_to_variable paths {
      report_checks -path_delay $delay -scenes $::scenes -group_path_count 2 -fields {fanout cap slew} -digits 1
    }
    puts $report ""
    puts $report $paths
  }
  close $report
}
