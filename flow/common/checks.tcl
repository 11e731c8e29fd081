# checks that stop the flow: endpoints, macros and supplies
set failures {}

# unconstrained endpoints
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  lappend failures "the constraints leave paths open"
}

# unclocked registers
# The spare flops' clock pins are tied low until a fix uses them, so they are the only register
# pins that may go without a clock.
with_output_to_variable clock_report {
  check_setup -verbose -no_clock
}
set unclocked {}
foreach line [split $clock_report \n] {
  set text [string trim $line]
  if {$text eq "" || [regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $text]
      || [regexp {^spare_g\d+_flop_\d+/CLK$} $text]} {
    continue
  }
  lappend unclocked $text
}
if {[llength $unclocked]} {
  puts $clock_report
  lappend failures "registers without a clock: [lrange $unclocked 0 4]"
}

# Each macro lies inside the core, on the manufacturing grid, fixed and upright or mirrored, and overlaps no other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$macro getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned [$macro getOrient]"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supplies: every cell's supply pins on a net, and each net one connected grid. Cells are
# checked against the rails once they are legal, at detailed placement.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lsort -unique $failures] {
    puts "check failed: $failure"
  }
  error "[llength [lsort -unique $failures]] checks failed"
}
puts "checks passed: constraints, [llength $macros] macros, supplies"
