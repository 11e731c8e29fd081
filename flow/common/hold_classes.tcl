# Hold cells and hold endpoints by class, with their slack, clock arrivals and the memories' lead

set hold_class_names {
  memory_data "memory data"
  memory_control "memory address and control"
  partition "partition ports"
  scan "scan hops"
  other "other"
}
set hold_write_data_pins {wd_in* wdata_in*}

# The repairs after the tree also turn a few port buffers into delay cells under their own names,
# so every delay cell counts as a hold cell besides the hold* cells.
proc is_hold_cell {inst} {
  expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

# kind of each macro master: memory or partition
proc macro_kinds {} {
  set kinds [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $kinds $name] || ![$master isBlock]} {
      continue
    }
    set cell [lindex [get_lib_cells $name] 0]
    dict set kinds $name [expr {[get_property $cell is_memory] ? "memory" : "partition"}]
  }
  return $kinds
}

# The database escapes the brackets of instance names, which the timer's names leave bare.
proc pin_name {iterm} {
  string map {\\ ""} [format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# driver of a net: {pin ITERM}, {port NAME} or nothing
proc net_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list port [$bterm getName]]
    }
  }
  return {}
}

# the hold cell that drives a net, or nothing
proc hold_driver {net cells} {
  lassign [net_driver $net] kind driver
  if {$kind eq "pin" && [dict exists $cells [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return {}
}

# Class of one end pin, given whether its chain starts at a partition output. The same rules
# sort the failing endpoints before repair, where the start is the path's startpoint.
proc end_class {master pin from_partition kinds} {
  set kind [expr {[dict exists $kinds $master] ? [dict get $kinds $master] : ""}]
  if {$kind eq "memory"} {
    foreach pattern $::hold_write_data_pins {
      if {[string match $pattern $pin]} {
        return memory_data
      }
    }
    return memory_control
  }
  if {$kind eq "partition" || $from_partition} {
    return partition
  }
  if {$pin eq "SI"} {
    return scan
  }
  return other
}

proc class_of_ends {classes} {
  foreach class {memory_data memory_control partition} {
    if {$class in $classes} {
      return $class
    }
  }
  if {[llength $classes] && [lsort -unique $classes] eq "scan"} {
    return scan
  }
  return other
}

# Timing endpoints that an end pin of a chain leads to. A chain that ends at a buffer, an
# inverter or other logic serves the endpoints behind it, as {pin class} pairs.
proc chain_endpoints {iterm from_partition kinds} {
  set master [[$iterm getInst] getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return [list [pin_name $iterm] [end_class [$master getName] [[$iterm getMTerm] getName] $from_partition $kinds]]
  }
  set endpoints {}
  foreach endpoint [get_fanout -from [get_pins [pin_name $iterm]] -endpoints_only -flat] {
    if {[catch {get_property $endpoint lib_pin_name} lib_pin]} {
      lappend endpoints [get_full_name $endpoint] [expr {$from_partition ? "partition" : "other"}]
      continue
    }
    set cell [get_property [get_cells -of_objects $endpoint] ref_name]
    lappend endpoints [get_full_name $endpoint] [end_class $cell $lib_pin $from_partition $kinds]
  }
  return $endpoints
}

# Every hold cell with its chain: the first driver that is no hold cell, the hold cells from
# there down to the cell (its depth), and the pins that it leads to through hold cells. The
# result maps each cell to {class master root depth ends}, each end pin of a chain to {class
# root depth} and each timing endpoint behind the chains to its class.
proc hold_chains {} {
  set kinds [macro_kinds]
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_hold_cell $inst]} {
      dict set cells [$inst getName] $inst
    }
  }

  # roots and depths
  set roots [dict create]
  dict for {name inst} $cells {
    set depth 1
    set current $inst
    while {[set upper [hold_driver [[signal_input $current] getNet] $cells]] ne ""} {
      set current $upper
      incr depth
    }
    lassign [net_driver [[signal_input $current] getNet]] kind driver
    set root ""
    set from_partition 0
    if {$kind eq "pin"} {
      set root [pin_name $driver]
      set master [[[$driver getInst] getMaster] getName]
      set from_partition [expr {[dict exists $kinds $master] && [dict get $kinds $master] eq "partition"}]
    } elseif {$kind eq "port"} {
      set root $driver
    }
    dict set roots $name [list $root $depth $from_partition]
  }

  # ends, the leaves of the hold cell tree below each cell, and the endpoints behind them
  set result [dict create]
  set ends_of [dict create]
  set endpoints_of [dict create]
  set endpoint_classes [dict create]
  dict for {name inst} $cells {
    lassign [dict get $roots $name] root depth from_partition
    set ends {}
    set classes {}
    set front [list $inst]
    while {[llength $front]} {
      set next {}
      foreach current $front {
        set net [[signal_output $current] getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[dict exists $cells [$load getName]]} {
            lappend next $load
            continue
          }
          set end [pin_name $iterm]
          lappend ends $end
          if {![dict exists $endpoints_of $end]} {
            dict set endpoints_of $end [chain_endpoints $iterm $from_partition $kinds]
          }
          set end_classes [dict values [dict get $endpoints_of $end]]
          lappend classes {*}$end_classes
          if {![dict exists $ends_of $end]} {
            dict set ends_of $end [list [class_of_ends $end_classes] $root 0]
          }
          dict for {endpoint class} [dict get $endpoints_of $end] {
            if {![dict exists $endpoint_classes $endpoint]} {
              dict set endpoint_classes $endpoint $class
            }
          }
        }
        foreach bterm [$net getBTerms] {
          lappend ends [$bterm getName]
          lappend classes [expr {$from_partition ? "partition" : "other"}]
        }
      }
      set front $next
    }
    dict set result $name [list [class_of_ends $classes] [[$inst getMaster] getName] $root $depth $ends]
  }

  # hold cells in front of each end pin
  dict for {end values} $ends_of {
    lassign $values class root
    set depth 0
    set net [[[ord::get_db_block] findITerm $end] getNet]
    while {[set upper [hold_driver $net $cells]] ne ""} {
      incr depth
      set net [[signal_input $upper] getNet]
    }
    dict set ends_of $end [list $class $root $depth]
  }
  list $result $ends_of $endpoint_classes
}

# scenes of one corner: the flow's mode and every other mode's
proc corner_scenes {corner} {
  lmap scene $::scenes {
    expr {$scene eq $corner || [string match *_$corner $scene] ? $scene : [continue]}
  }
}

proc early_arrival {pin} {
  set arrival [get_property $pin arrival_min_rise]
  expr {[string is double -strict $arrival] && abs($arrival) < 1e6 ? $arrival : ""}
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  expr {[string is double -strict $arrival] && abs($arrival) < 1e6 ? $arrival : ""}
}

# Worst hold path of each given end pin over the scenes of a corner, as {slack launch capture
# start} in ps. The launch is the earliest arrival at the start's clock pin over the scenes, which
# is the fast corner's, and the capture the arrival that the check takes at the endpoint's clock.
proc hold_paths {pins corner {slack_max 1e30}} {
  set paths [dict create]
  set found [find_timing_paths -path_delay min -scenes [corner_scenes $corner] \
    -group_path_count 10000000 -endpoint_path_count 1 -slack_max $slack_max \
    {*}[expr {[llength $pins] ? [list -to [get_pins $pins]] : {}}]]
  foreach end $found {
    if {![$end is_check]} {
      continue
    }
    set pin [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {[dict exists $paths $pin] && [lindex [dict get $paths $pin] 0] <= $slack} {
      continue
    }
    set start [[$end path] start_path]
    set start_pins [$start pins]
    set launch ""
    if {[llength $start_pins] > 1} {
      set launch [early_arrival [lindex $start_pins 1]]
    }
    set capture [expr {[$end target_clk_arrival] * 1e12}]
    dict set paths $pin [list $slack $launch $capture [get_full_name [lindex $start_pins 0]]]
  }
  return $paths
}

proc average {values} {
  set values [lsearch -all -inline -not $values ""]
  if {![llength $values]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc ps_figure {value {format %.1f}} {
  expr {$value eq "" ? "-" : [format $format $value]}
}

# Per class of endpoints: count, count under zero and under the margin, worst and mean slack,
# earliest and mean launch, latest and mean capture
proc class_figures {paths classes margin} {
  set figures {}
  foreach {class label} $::hold_class_names {
    set slacks {}
    set launches {}
    set captures {}
    dict for {pin values} $paths {
      if {[dict get $classes $pin] ne $class} {
        continue
      }
      lassign $values slack launch capture
      lappend slacks $slack
      lappend launches $launch
      lappend captures $capture
    }
    set failing [llength [lmap slack $slacks { expr {$slack < 0 ? 1 : [continue]} }]]
    set short [llength [lmap slack $slacks { expr {$slack < $margin ? 1 : [continue]} }]]
    set known [lsearch -all -inline -not $launches ""]
    dict set figures $class [list [llength $slacks] $failing $short \
      [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}] \
      [average $slacks] \
      [expr {[llength $known] ? [tcl::mathfunc::min {*}$known] : ""}] [average $launches] \
      [expr {[llength $captures] ? [tcl::mathfunc::max {*}$captures] : ""}] [average $captures]]
  }
  return $figures
}

proc write_class_figures {report figures title} {
  puts $report $title
  puts $report [format "%-28s %9s %7s %9s %10s %10s %11s %10s %12s %10s" class endpoints "< 0" \
    "< margin" "worst (ps)" "mean (ps)" "launch min" "mean" "capture max" "mean"]
  foreach {class label} $::hold_class_names {
    lassign [dict get $figures $class] count failing short worst average earliest launch latest capture
    puts $report [format "%-28s %9d %7d %9d %10s %10s %11s %10s %12s %10s" $label $count $failing $short \
      [ps_figure $worst] [ps_figure $average] [ps_figure $earliest] [ps_figure $launch] [ps_figure $latest] [ps_figure $capture]]
  }
}

# Memory lead: each memory clock pin against the mean arrival of the registers that feed its
# inputs, late arrivals for the slow corner and early ones for the fast, and the term of the tree
# stage's target that is larger (the lead or the skew room against the latest register).
proc memory_leads {} {
  set registers {}
  foreach pin [all_registers -clock [get_clocks CORE_CLK] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
      lappend registers $pin
    }
  }
  set late [lsearch -all -inline -not [lmap pin $registers { late_arrival $pin }] ""]
  set early [lsearch -all -inline -not [lmap pin $registers { early_arrival $pin }] ""]
  set latest [tcl::mathfunc::max {*}$late]
  set register_figures [list [average $late] $latest [average $early] [tcl::mathfunc::max {*}$early]]

  set leads {}
  foreach cell [get_cells -hierarchical -filter "is_memory == 1"] {
    set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
    set starts [get_fanin -to $inputs -startpoints_only -flat]
    set feeders [get_pins -quiet -of_objects [get_cells -quiet -of_objects $starts] -filter "is_clock == 1"]
    set feeder_late [average [lmap pin $feeders { late_arrival $pin }]]
    set feeder_early [average [lmap pin $feeders { early_arrival $pin }]]
    foreach clock [get_pins -of_objects $cell -filter "is_clock == 1"] {
      set slow [late_arrival $clock]
      set fast [early_arrival $clock]
      set lead_term [expr {$feeder_late - $::memory_lead}]
      set room_term [expr {$latest - $::memory_skew_room}]
      lappend leads [list [get_full_name $clock] [llength $feeders] $feeder_late $slow \
        [expr {$feeder_late - $slow}] $feeder_early $fast [expr {$feeder_early - $fast}] \
        $lead_term $room_term [expr {$lead_term >= $room_term ? "lead" : "skew room"}]]
    }
  }
  list $register_figures $leads
}

proc write_memory_leads {report {cells_by_memory {}} {slack_by_memory {}}} {
  if {![llength [get_cells -quiet -hierarchical -filter "is_memory == 1"]]} {
    puts $report "memories: none"
    return
  }
  lassign [memory_leads] registers leads
  lassign $registers mean_late latest mean_early latest_early
  puts $report [format "registers: slow late mean %.1f ps, latest %.1f ps; fast early mean %.1f ps, latest %.1f ps" \
    $mean_late $latest $mean_early $latest_early]
  puts $report [format "tree targets: lead %s ps against the feeders' mean, skew room %s ps against the latest register" \
    $::memory_lead $::memory_skew_room]
  puts $report [format "%-62s %7s %9s %9s %7s %9s %9s %7s %9s %9s %-9s %7s %10s" "memory clock pin" feeders \
    "SS feed" "SS pin" "SS lead" "FF feed" "FF pin" "FF lead" "lead term" "room term" "sets" cells "worst (ps)"]
  foreach lead $leads {
    lassign $lead pin count feeder_late slow slow_lead feeder_early fast fast_lead lead_term room_term binding
    set memory [file dirname $pin]
    set cells [expr {[dict exists $cells_by_memory $memory] ? [dict get $cells_by_memory $memory] : 0}]
    set worst [expr {[dict exists $slack_by_memory $memory] ? [ps_figure [dict get $slack_by_memory $memory]] : "-"}]
    puts $report [format "%-62s %7d %9s %9s %7s %9s %9s %7s %9s %9s %-9s %7d %10s" $pin $count \
      [ps_figure $feeder_late] [ps_figure $slow] [ps_figure $slow_lead] [ps_figure $feeder_early] [ps_figure $fast] \
      [ps_figure $fast_lead] [ps_figure $lead_term] [ps_figure $room_term] $binding $cells $worst]
  }
}

# Endpoint class of a path before repair: the endpoint pin, and the start for the partitions
proc path_class {pin start kinds} {
  set iterm [[ord::get_db_block] findITerm $pin]
  if {$iterm eq "NULL"} {
    return other
  }
  set from_partition 0
  set start_iterm [[ord::get_db_block] findITerm $start]
  if {$start_iterm ne "NULL"} {
    set start_master [[[$start_iterm getInst] getMaster] getName]
    set from_partition [expr {[dict exists $kinds $start_master] && [dict get $kinds $start_master] eq "partition"}]
  }
  end_class [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] $from_partition $kinds
}

# Before hold repair: the endpoints under the margin at the fast corner by class, any hold cells
# already in place, and the memories' lead
proc report_hold_before_repair {file {margin 10}} {
  set kinds [macro_kinds]
  set cells [lindex [hold_chains] 0]
  set paths [hold_paths {} fast $margin]
  set classes [dict create]
  set slack_by_memory [dict create]
  dict for {pin values} $paths {
    set class [path_class $pin [lindex $values 3] $kinds]
    dict set classes $pin $class
    if {$class in {memory_data memory_control}} {
      set memory [file dirname $pin]
      set slack [lindex $values 0]
      if {![dict exists $slack_by_memory $memory] || [dict get $slack_by_memory $memory] > $slack} {
        dict set slack_by_memory $memory $slack
      }
    }
  }
  set report [open $file w]
  puts $report "hold cells in place: [dict size $cells]"
  puts $report ""
  write_class_figures $report [class_figures $paths $classes $margin] \
    "endpoints under the $margin ps margin at the fast corner, before repair"
  puts $report ""
  write_memory_leads $report {} $slack_by_memory
  close $report
  puts "hold classes: [dict size $paths] endpoints under $margin ps before repair, see $file"
}

# After hold repair, or on a finished layout: hold cells by class and master, their end pins'
# slack and clock arrivals at the fast corner, the cells in front of each end pin, and the
# memories' lead
proc report_hold_cells {file {margin 10}} {
  lassign [hold_chains] cells ends endpoint_classes
  if {![dict size $cells]} {
    error "hold classes: no hold cells in the design"
  }
  set counts [dict create]
  set masters [dict create]
  set cells_by_memory [dict create]
  dict for {name values} $cells {
    lassign $values class master root depth cell_ends
    dict incr counts $class
    dict incr masters [list $class [regsub {_ASAP7.*} $master {}]]
    if {$class in {memory_data memory_control}} {
      foreach memory [lsort -unique [lmap end $cell_ends { file dirname $end }]] {
        dict incr cells_by_memory $memory
      }
    }
  }

  set pins [dict keys $endpoint_classes]
  set paths [hold_paths [lmap pin $pins { expr {[llength [get_pins -quiet $pin]] ? $pin : [continue]} }] fast]
  set classes $endpoint_classes
  set slack_by_memory [dict create]
  set missing [llength [lmap pin $pins { expr {[dict exists $paths $pin] ? [continue] : $pin} }]]

  set report [open $file w]
  puts $report [format "hold cells %d, chain end pins %d, endpoints behind them %d, endpoints without a hold check %d" \
    [dict size $cells] [dict size $ends] [llength $pins] $missing]
  puts $report ""
  puts $report [format "%-28s %7s  %s" class cells "cells by master"]
  foreach {class label} $::hold_class_names {
    set mix {}
    foreach key [lsort [dict keys $masters]] {
      if {[lindex $key 0] eq $class} {
        lappend mix "[lindex $key 1] [dict get $masters $key]"
      }
    }
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    puts $report [format "%-28s %7d  %s" $label $count [join $mix {, }]]
  }

  # cells in front of each end pin, and the end pins that share a root
  puts $report ""
  puts $report [format "%-28s %9s %8s %8s %8s %8s %10s %10s" class "end pins" "1 cell" "2" "3" "4 up" \
    roots "pins/root"]
  foreach {class label} $::hold_class_names {
    set depths [dict create 1 0 2 0 3 0 4 0]
    set roots [dict create]
    set total 0
    dict for {pin values} $ends {
      lassign $values pin_class root depth
      if {$pin_class ne $class} {
        continue
      }
      incr total
      dict incr depths [expr {min($depth, 4)}]
      dict incr roots $root
    }
    puts $report [format "%-28s %9d %8d %8d %8d %8d %10d %10s" $label $total {*}[dict values $depths] \
      [dict size $roots] [expr {[dict size $roots] ? [format %.2f [expr {double($total) / [dict size $roots]}]] : "-"}]]
  }

  dict for {pin values} $paths {
    if {[dict get $classes $pin] in {memory_data memory_control}} {
      set memory [file dirname $pin]
      if {![dict exists $slack_by_memory $memory] || [dict get $slack_by_memory $memory] > [lindex $values 0]} {
        dict set slack_by_memory $memory [lindex $values 0]
      }
    }
  }
  puts $report ""
  write_class_figures $report [class_figures $paths $classes $margin] \
    "end pins of the hold cells at the fast corner"
  puts $report ""
  write_memory_leads $report $cells_by_memory $slack_by_memory
  close $report
  puts "hold classes: [dict size $cells] hold cells at [llength $pins] end pins, see $file"
}
