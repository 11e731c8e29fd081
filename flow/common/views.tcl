# timing view of a level at one corner, and its abstract, for the level above
source flow/common/read_scenes.tcl
read_db $::env(BUILD)/$::env(VIEW_STAGE)/$::env(TOP).odb

# A placed level has no tree yet, so its view is timed with ideal clocks.
set ::clock_tree_built [expr {$::env(VIEW_STAGE) ne "place"}]
source flow/common/constraints.tcl
if {$::env(VIEW_STAGE) eq "final"} {
  read_spef $::env(BUILD)/final/$::env(TOP).spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(TOP)_$::env(CORNERS) $::env(LIBERTY)

if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
