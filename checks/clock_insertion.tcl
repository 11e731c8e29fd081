# clock insertion and skew at every flop and macro clock pin, in one corner
source checks/read_flat.tcl

# limits by clock: insertion, skew within one level, skew across levels
set limits [list CORE_CLK $::env(CORE_LIMITS_PS) RX_LCLK* $::env(LANE_LIMITS_PS)]

# level of a sink: the partition copy that holds it, or the top
proc level_of {pin} {
  foreach {copy partition} $::copies {
    if {[string first $copy/ [get_full_name $pin]] == 0} {
      return $copy
    }
  }
  return $::env(TOP)
}

set rows {}
source checks/spares_used.tcl
set spare_sinks {}
foreach {pattern clock_limits} $limits {
  lassign $clock_limits insertion_limit within_limit across_limit
  foreach clock [get_clocks $pattern] {
    set name [get_name $clock]

    # sinks
    # Every register is expected to take the clock's rising edge at a rising-edge pin. Any other
    # stops the check, which reads rising arrivals only.
    set sinks [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    set registers [all_registers -clock $clock -clock_pins]
    if {[llength $sinks] != [llength $registers]} {
      error "clocks: [expr {[llength $registers] - [llength $sinks]}] registers of $name are latches or take its falling edge"
    }
    foreach pin $sinks {
      if {[regexp {^(DFFL|SDFL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        error "clocks: [get_full_name $pin] takes the falling edge of $name"
      }
    }

    # The register query ignores case analysis, so it also lists the lane registers behind their
    # clock muxes, whose scan inputs carry the core clock in the functional mode. A register counts
    # only where the timer finds the clock at its pin.
    set sinks [lmap pin $sinks {
      if {$name ni [lmap each [get_property $pin clocks] { get_name $each }]} continue
      set pin
    }]

    # memory clock pins that the register query leaves out
    set names [lmap pin $sinks { get_full_name $pin }]
    foreach macro [get_cells -quiet -hierarchical -filter "is_memory == 1"] {
      foreach pin [get_pins -quiet -of_objects $macro -filter "is_clock == 1"] {
        if {$name in [lmap each [get_property $pin clocks] { get_name $each }] && [get_full_name $pin] ni $names} {
          lappend sinks $pin
        }
      }
    }
    if {![llength $sinks]} {
      error "clocks: $name reaches no flop or macro"
    }

    # Spare flops hang on the core tree like any register, so they count among its sinks. The
    # flops that a metal-only change uses belong there.
    foreach pin $sinks {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[regexp {(^|/)spare_g\d+_flop_} $cell] && ![used_spare $cell]} {
        dict incr spare_sinks $name
      }
    }

    # arrivals, late and derated
    set arrivals {}
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "clocks: no rising arrival of $name at [get_full_name $pin] ($arrival)"
      }
      dict lappend arrivals [level_of $pin] [list $arrival [get_full_name $pin]]
      dict lappend arrivals all [list $arrival [get_full_name $pin]]
    }

    # one row a level, and one across the levels where there are several
    foreach level [lsort [dict keys $arrivals]] {
      if {$level eq "all" && [dict size $arrivals] == 2} continue
      set values [lsort -real -index 0 [dict get $arrivals $level]]
      lassign [lindex $values end] latest latest_sink
      lassign [lindex $values 0] earliest earliest_sink
      set skew [expr {$latest - $earliest}]
      set skew_limit [expr {$level eq "all" ? $across_limit : $within_limit}]
      set pass [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]
      lappend rows [list $corner $name $level [llength $values] [format %.1f $latest] [format %.1f $earliest] \
        [format %.1f $skew] $latest_sink $earliest_sink $insertion_limit $skew_limit [expr {$pass ? "pass" : "FAIL"}]]
    }
  }
}

# The spare flops stay off every clock tree, their clock pins tied low, except those that a
# metal-only change uses.
set spare_flops [llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *spare_g*_flop_*]]
puts "clocks: $spare_flops spare flops, [llength [lsearch -all [dict keys $::used_spares] *_flop_*]] used by a change, [dict size $spare_sinks] clocks reach unused spares"
if {[dict size $spare_sinks]} {
  error "clocks: spare flops on a clock ($spare_sinks)"
}

# rows for the summary
set table [open $::env(RESULT).next w]
puts $table [join {corner clock level sinks latest_ps earliest_ps skew_ps latest_sink earliest_sink insertion_limit skew_limit result} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table
file rename -force $::env(RESULT).next $::env(RESULT)
