# global placement, then the checks that stop the flow
source flow/common/read.tcl
read_db $::env(BUILD)/floorplan/scan.odb
source flow/common/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $placement_density
estimate_parasitics -placement

source flow/common/checks.tcl

write_db $::env(BUILD)/place/global.odb
