# final database, DEF, netlist and parasitics of the routed level after its ECO
source flow/common/read_scenes.tcl
source flow/common/stage_report.tcl
read_db $::env(BUILD)/eco/$::env(TOP).odb
set ::clock_tree_built 1
read_modes

# Extraction drops the router's patches, so the database and the DEF are written ahead of it.
write_db $::env(BUILD)/final/$::env(TOP).odb
write_def $::env(BUILD)/final/$::env(TOP).def
write_verilog $::env(BUILD)/final/$::env(TOP).v

# parasitics, read for each scene
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/final/$::env(TOP).spef
foreach scene $::scenes {
  read_spef -corner $scene $::env(BUILD)/final/$::env(TOP).spef
}

write_stage_report $::env(BUILD)/final/timing.rpt
