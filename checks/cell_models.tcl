# Models for the LVT and SLVT cells. The kit's models are written for RVT, so every cell of the
# libraries gets a module that wraps its RVT twin.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

set models [open $::env(OUT).next w]
set count 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {![regexp {^(\w+_ASAP7_75t)_(L|SL)$} $name -> base]} continue
    set pins [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      list [$mterm getName] [string tolower [$mterm getIoType]]
    }]
    puts $models "module $name ([join [lmap pin $pins { lindex $pin 0 }] {, }]);"
    foreach pin $pins {
      puts $models "  [lindex $pin 1] [lindex $pin 0];"
    }
    puts $models "  ${base}_R u_model ([join [lmap pin $pins { string cat . [lindex $pin 0] ( [lindex $pin 0] ) }] {, }]);"
    puts $models "endmodule"
    incr count
  }
}
close $models
file rename -force $::env(OUT).next $::env(OUT)
puts "cells: $count models"
