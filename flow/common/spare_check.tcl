# spare cells: their list, its check against the database, and their count

proc spare_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc write_spares {file} {
  set list [open $file w]
  puts $list "# name master x y orientation (database units)"
  foreach inst [spare_insts] {
    puts $list [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] " "]
  }
  close $list
}

# The database against the floorplan's list of spares
# Every spare keeps its master, place, orientation and fixed status, and no spare comes or
# goes. Every input stays on its group's tie, a flop's clock pin aside, and every output stays
# open. Gates and ties are kept throughout, and the flops from the clock tree on. A metal-only
# ECO names its list in SPARE_LIST and the spares that it used in SPARES_USED, and the used ones
# are held to their places alone.
proc check_spares {} {
  set file $::env(BUILD)/floorplan/spares.txt
  if {[info exists ::env(SPARE_LIST)]} {
    set file $::env(SPARE_LIST)
  }
  if {![file exists $file]} {
    error "spares: no list $file"
  }
  set used {}
  if {[info exists ::env(SPARES_USED)]} {
    set list [open $::env(SPARES_USED)]
    foreach line [split [read $list] \n] {
      if {$line ne "" && [string index $line 0] ne "#"} {
        dict set used [lindex $line 0] 1
      }
    }
    close $list
  }
  set list [open $file]
  set listed {}
  foreach line [split [read $list] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    dict set listed [lindex $line 0] [lrange $line 1 end]
  }
  close $list
  if {![dict size $listed]} {
    error "spares: the list $file holds no spare"
  }

  set faults {}
  set block [ord::get_db_block]
  set present {}
  foreach inst [spare_insts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $listed $name]} {
      lappend faults "$name is not in the list"
      continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [dict get $listed $name]} {
      lappend faults "$name is $now, listed [dict get $listed $name]"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {![$inst isDoNotTouch]} {
      lappend faults "$name is not dont_touch"
    }
    if {[dict exists $used $name]} continue
    regexp {^(spare_g\d+)_} $name -> prefix
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        set tie [string match *_tie_* $name]
        if {$tie != ($net ne "NULL") || ($tie && [$net getName] ne "${name}_net")} {
          lappend faults "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ![string match ${prefix}_tie_* [$net getName]]
                  || ![string match TIELO* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
          lappend faults "$name/$pin is not tied low in its group"
        }
      }
    }
  }
  dict for {name values} $listed {
    if {![dict exists $present $name]} {
      lappend faults "$name is gone"
    }
  }
  dict for {name values} $used {
    if {![dict exists $listed $name]} {
      lappend faults "$name is used but not listed"
    }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "spares: $fault"
    }
    error "spares: [llength $faults] differences from $file"
  }
  return [dict size $listed]
}

# groups, cells and their share of the standard cells, ties included and taps and fill left out
proc spare_figures {} {
  set groups {}
  set spares 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    incr cells
    if {[regexp {^(spare_g\d+)_} [$inst getName] -> prefix]} {
      dict set groups $prefix 1
      incr spares
    }
  }
  format "spares: %d groups, %d cells, %.2f%% of %d cells" [dict size $groups] $spares [expr {100.0 * $spares / $cells}] $cells
}
