# libraries of the corners in CORNERS and the level's settings, then the constraints of each mode
define_corners {*}$::env(CORNERS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach corner $::env(CORNERS) {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $::env(DONT_USE)

source $::env(LEVEL_DIR)/settings.tcl
source $::env(LEVEL_DIR)/backend.tcl
source tools/hooks/repair_options.tcl

# Every mode of SDC_MODES is timed at every corner, so repair sees the shift paths too. The
# flow's own mode, the first, keeps the corners' scenes, and each other mode gets a scene named
# MODE_CORNER. A mode's scenes exist before its constraints are read, since the port budgets
# measure the clock arrival in them.
proc read_modes {} {
  set ::scenes $::env(CORNERS)
  set modes {}
  foreach sdc $::env(SDC_MODES) {
    set mode [lindex [split [file tail $sdc] .] end-1]
    lappend modes $mode
    set_mode $mode
    if {[llength $modes] > 1} {
      foreach corner $::env(CORNERS) {
        define_scene ${mode}_$corner -mode $mode -liberty $::env(LIBS_$corner)
        lappend ::scenes ${mode}_$corner
      }
    }
    set ::env(SDC) $sdc
    source flow/common/constraints.tcl
  }
  set_mode [lindex $modes 0]
}
