# flat design of one mode and corner: every level's netlist and parasitics

set corner $::env(CORNER)
set mode $::env(MODE)

# libraries
# The memory macros have one typical view, which serves both corners.
switch $corner {
  slow { set libraries $::env(SLOW_LIBS) }
  fast { set libraries $::env(FAST_LIBS) }
  default { error "flat: no corner $corner" }
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# netlists
# A partition's own netlist is read beside the top's, so its copies link as modules and keep
# their hierarchy for the parasitics of each copy.
foreach netlist $::env(NETLISTS) {
  if {![file exists $netlist]} {
    error "flat: no netlist $netlist"
  }
  read_verilog $netlist
}
link_design -hier $::env(TOP)

# parasitics
proc corner_file {files} {
  lindex $files [expr {$::corner eq "slow" ? 0 : [llength $files] - 1}]
}

set top_spef [corner_file $::env(SPEFS)]
if {![file exists $top_spef]} {
  error "flat: no parasitics $top_spef"
}
read_spef $top_spef

set copies {}
foreach {partition spefs} $::env(PARTITIONS) {
  set spef [corner_file $spefs]
  if {![file exists $spef]} {
    error "flat: no parasitics $spef"
  }
  set found [get_cells -quiet -hierarchical -filter "ref_name == $partition"]
  if {![llength $found]} {
    error "flat: $::env(TOP) holds no copy of $partition"
  }
  foreach copy $found {
    read_spef -path [get_full_name $copy] $spef
    lappend copies [get_full_name $copy] $partition
  }
}

# Tie cells drive no wire that the extraction sees, so only their nets may lack parasitics.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  puts "flat: $name drives a net without parasitics"
  incr unannotated
}
if {$unannotated} {
  error "flat: $unannotated loaded nets without parasitics"
}

# constraints
# Clocks are propagated unless the layout has no tree yet (CLOCKS=ideal, for a placed design).
switch $::env(CLOCKS) {
  propagated { set ::clock_tree_built 1 }
  ideal { set ::clock_tree_built 0 }
  default { error "flat: clocks are propagated or ideal, not $::env(CLOCKS)" }
}
read_sdc sdc/$::env(TOP).$mode.sdc

# Each copy of a partition takes the partition's own exceptions, read in the copy's scope. Its
# clocks, drivers, port budgets and derates come from the top and are skipped, and so is an
# exception that names a partition port, which is an inner pin here. An exception whose query
# finds nothing in the copy stops the run, since the timer would apply it to every path.
set kept {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing}
set skipped {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_propagated_clock set_case_analysis set_timing_derate set_driving_cell set_load
  set_input_delay set_output_delay set_input_transition set_max_transition set_max_fanout
  set_max_capacitance source}
foreach {copy partition} $copies {
  foreach command [concat $kept $skipped get_ports] {
    rename ::$command ::flat_$command
  }
  foreach command $skipped {
    proc ::$command {args} {}
  }
  proc ::get_ports {args} { return partition_port }
  foreach command $kept {
    proc ::$command {args} [string map [list COMMAND $command] {
      if {[lsearch -glob $args *partition_port*] >= 0} {
        return
      }
      foreach flag [lrange $args 0 end-1] value [lrange $args 1 end] {
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $flag] && ![llength $value]} {
          error "flat: COMMAND $flag matches nothing in $::partition_copy"
        }
      }
      incr ::partition_exceptions
      ::flat_COMMAND {*}$args
    }]
  }

  set ::partition_exceptions 0
  set ::partition_copy $copy
  current_instance $copy
  ::flat_source sdc/$partition.$mode.sdc
  current_instance

  foreach command [concat $kept $skipped get_ports] {
    rename ::$command {}
    rename ::flat_$command ::$command
  }
  puts "flat: $copy takes $::partition_exceptions exceptions of $partition"
}
