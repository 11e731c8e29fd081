# detailed route, antenna check and fill
source flow/common/read_scenes.tcl
read_db $::env(BUILD)/route/global.odb
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $::env(BUILD)/route/drc.rpt -verbose 1

# ASAP7's technology LEF has no antenna rules, so this check can only find nothing.
check_antennas -report_file $::env(BUILD)/route/antenna.rpt

# fill in every gap of the rows, taps kept
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(BUILD)/route/$::env(TOP).odb
