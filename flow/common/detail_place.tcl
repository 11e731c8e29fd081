# port buffers, electrical repair, detailed placement and setup repair
source flow/common/read.tcl
read_db $::env(BUILD)/place/stitched.odb
source flow/common/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# port buffers
buffer_ports

# buffer_ports passes over the inputs that case analysis holds, so they get theirs here. The
# fanout limit then gives the scan enable its own tree.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [llength [$net getITerms]] < 2} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name input_[$bterm getName] -net_name input_[$bterm getName]
}
set_max_fanout $max_fanout [current_design]
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# legalization
detailed_placement

# Setup is repaired on the legal placement. The repair sizes and buffers but swaps no pins and
# rebuilds no logic, so the placed netlist keeps the structure of the stitched one, which the
# equivalence check proves against the RTL.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(BUILD)/place/$::env(TOP).odb
write_def $::env(BUILD)/place/$::env(TOP).def

source flow/common/timing.tcl
