# clock trees, then setup and hold repair on the propagated clocks
source flow/common/read_scenes.tcl
source flow/common/stage_report.tcl
read_db $::env(BUILD)/place/$::env(TOP).odb
source flow/common/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, a thin wire's value, which overstates the
# insertion delay that the tree builder plans for. The trees run on M4 and M5, so they get M5's.
set_wire_rc -clock -layer $clock_wire_layer

# trees
# The tree builder copies clock gates and muxes where that saves delay, so the cells of the
# wrappers are kept as they are.
set_dont_touch [get_cells $clock_cells]
# A level with hardened blocks or memories builds its trees in a script of its own.
set level_trees $::env(LEVEL_DIR)/clock_tree.tcl
if {[file exists $level_trees]} {
  source $level_trees
} else {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
}

# A clock of ten registers or fewer can be left without a tree, which sign-off fails at the port.
set block [ord::get_db_block]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers} {
      insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] \
        -buffer_name tree_[$net getName] -net_name tree_[$net getName]
    }
  }
}

# Port budgets count from the mean clock arrival, so the constraints are read again on the tree,
# and the shift mode joins the functional one from here on.
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# A level whose clocks must agree with its blocks' in the shift mode too balances them here.
set level_scan_clock $::env(LEVEL_DIR)/scan_clock.tcl
if {[file exists $level_scan_clock]} {
  source $level_scan_clock
  estimate_parasitics -placement
}

# skew bound
# The tree builder trades skew for slack unless it is given a limit, which OpenROAD's command
# can't take, so the stage stops on a tree over the limit.
dict for {clock corners} [clock_tree_figures] {
  dict for {corner values} $corners {
    if {[lindex $values 2] > $clock_skew_limit} {
      error "cts: $clock has [lindex $values 2] ps of skew at $corner, over $clock_skew_limit ps"
    }
  }
}

# scan chains in the order of the clock arrivals
source flow/common/scan_reorder.tcl
estimate_parasitics -placement

# setup, then hold in every scene
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# A level whose crossings need hold beyond the repair's margin adds it here.
set level_crossings $::env(LEVEL_DIR)/crossing_hold.tcl
if {[file exists $level_crossings]} {
  source $level_crossings
}

detailed_placement
check_placement -verbose

set share [dict get [cell_figures] slvt]
if {$share > $slvt_limit} {
  error "cts: SLVT is $share% of the cells, over $slvt_limit%"
}

write_db $::env(BUILD)/cts/$::env(TOP).odb
estimate_parasitics -placement
write_stage_report $::env(BUILD)/cts/timing.rpt
