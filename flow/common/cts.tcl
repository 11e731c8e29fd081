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

# Repairs on the tree's own estimate
# A level whose tree is balanced on global routes repairs on them too. At the top, placement
# estimates price the last wire into each memory clock pin at about twice its extracted delay,
# and a hold repair on them saw the memories' clocks some 20 ps late and padded almost every
# write-data pin.
if {$repair_estimate eq "global_routing"} {
  global_route
  global_route -start_incremental
}
estimate_parasitics -$repair_estimate

# setup, then hold in every scene
# The setup repair mends hold on the paths that it changes, so the delay cells are freed before
# it. With them barred it strung buffers where one delay cell serves.
source flow/common/hold_classes.tcl
unset_dont_use $hold_cells
report_hold_before_repair $::env(BUILD)/cts/hold_before_setup.rpt $hold_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap {*}$setup_repair_options
report_hold_before_repair $::env(BUILD)/cts/hold_before.rpt $hold_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
report_hold_cells $::env(BUILD)/cts/hold_cells.rpt $hold_margin

# A level whose crossings need hold beyond the repair's margin adds it here.
set level_crossings $::env(LEVEL_DIR)/crossing_hold.tcl
if {[file exists $level_crossings]} {
  source $level_crossings
}

detailed_placement
if {$repair_estimate eq "global_routing"} {
  global_route -end_incremental
}
check_placement -verbose

set share [dict get [cell_figures] slvt]
if {$share > $slvt_limit} {
  error "cts: SLVT is $share% of the cells, over $slvt_limit%"
}

write_db $::env(BUILD)/cts/$::env(TOP).odb
estimate_parasitics -placement
write_stage_report $::env(BUILD)/cts/timing.rpt
