# constraints of one mode, and the netlist, for chip integration
source flow/common/read_scenes.tcl
read_db $::env(BUILD)/final/$::env(TOP).odb

# The parasitics come before the constraints, since the port budgets take their reference
# register from the extracted clock arrival at every corner loaded.
read_spef $::env(BUILD)/final/$::env(TOP).spef
set ::clock_tree_built 1
source flow/common/constraints.tcl

# The mode's own file sources a helper of the sign-off installation, so the chip gets the
# constraints as the timer holds them, with every query and reference pin resolved.
write_sdc -digits 4 $::env(HANDOFF_SDC)

# netlist without the cells that have no signal pin (fill and taps), which no Liberty holds
if {[info exists ::env(HANDOFF_NETLIST)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap term [$master getMTerms] { expr {[$term getSigType] ni {POWER GROUND}} }]
      if {1 ni $signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
}
