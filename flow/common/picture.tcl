# picture of the placed layout, from its DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells and pins only: the grid and the cells' own metal would hide the placement.
set options {}
foreach layer {M1 M2 M3 V1 V2 V3 V4} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}

# At the top's scale a cell is under one pixel, and the viewer leaves such cells out unless the
# detailed view is on.
lappend options -display_option [list {Misc/Detailed view} true]

save_image {*}$options -width 480 $::env(IMAGE)
