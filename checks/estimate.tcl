# netlist and estimated parasitics of a placed level, for the checks before the layout is final
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(RC_TCL)

# No constraints are read here, since nets held constant by case analysis would get no estimate.
estimate_parasitics -placement -spef_file $::env(OUT).spef
write_verilog $::env(OUT).v
