# floorplan: outline, then the level's macros, pins, taps and grid
source flow/common/read.tcl
read_verilog $::env(BUILD)/synth/$::env(TOP).v
link_design $::env(TOP)
source flow/common/constraints.tcl

# outline
# A level whose outline follows from its macros draws it in its own outline.tcl. Any other
# level gets one sized from its netlist's area, with each plain flop counted at its scan
# twin's size.
if {[file exists $::env(LEVEL_DIR)/outline.tcl]} {
  source $::env(LEVEL_DIR)/outline.tcl
} else {
  set block [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    regsub {^DFF([HL])QN} [$master getName] {SDF\1} twin_name
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL"} {
      set master $twin
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }

  set site_width 0.054
  set row_height 0.27
  set core_area [expr {$cell_area * $placement_growth / $utilization}]
  set core_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
}
source $::env(TRACKS_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers

# level's macros and pins
source $::env(LEVEL_DIR)/floorplan.tcl

# taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# grid
source $::env(LEVEL_DIR)/grid.tcl

# spare cells
source flow/common/spares.tcl

write_db $::env(BUILD)/floorplan/$::env(TOP).odb
