# hold cells by class on a finished layout, with the slack and clock arrivals behind each class

foreach name {DATABASE SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold cells: $name is not set"
  }
}
foreach file [list $::env(DATABASE) $::env(SPEF)] {
  if {![file exists $file]} {
    error "hold cells: no file $file"
  }
}

source flow/common/read_scenes.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_modes
foreach scene $::scenes {
  read_spef -corner $scene $::env(SPEF)
}

# Tie cells drive no wire that extraction sees, so only their nets may lack parasitics.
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
  incr unannotated
}
if {$unannotated} {
  error "hold cells: $unannotated loaded nets without parasitics in $::env(SPEF)"
}

# The report takes its name only once it is complete, so a run that stops leaves none.
source flow/common/hold_classes.tcl
report_hold_cells $::env(REPORT).next $hold_margin
file rename -force $::env(REPORT).next $::env(REPORT)
