# ECO on the routed database: sizing and buffering against the last timing and electrical misses
source flow/common/read_scenes.tcl
source flow/common/stage_report.tcl
read_db $::env(BUILD)/route/$::env(TOP).odb
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# A level's own ECO settings, where it has any
if {[file exists $::env(LEVEL_DIR)/eco.tcl]} {
  source $::env(LEVEL_DIR)/eco.tcl
}

# A level's slew limit for the ECO, under the cells' own, in every mode
if {[info exists eco_slew_limit]} {
  set modes [lmap sdc $::env(SDC_MODES) { lindex [split [file tail $sdc] .] end-1 }]
  foreach mode $modes {
    set_mode $mode
    set_max_transition $eco_slew_limit [current_design]
  }
  set_mode [lindex $modes 0]
}

proc read_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}

# Setup and hold count the endpoints under zero slack, and slew and capacitance the pins over
# their limits, in each scene, as sign-off does. The level's margins only set how far a repair
# goes once it runs.
proc limit_violations {check scene} {
  with_output_to_variable text {
    report_check_types -$check -violators -scenes $scene
  }
  regexp -all {\(VIOLATED\)} $text
}

# Memory lead on the extracted routes
# The clock tree stage aims each memory's clock pin at most a skew room ahead of the level's
# latest register, but judges it on global-route estimates, and a pin can land further ahead.
# A level that sets memory_skew_room bounds the lead again on the extracted routes: each memory
# clock pin of memory_skew_clock that lies further ahead of the latest register takes a delay
# buffer in front of it, one a round. A later clock at a memory costs hold on the inputs that it
# captures, one for one, so a round that delays a memory repairs hold as well, to the level's
# margin on the extracted routes.
proc memory_lead_misses {} {
  if {![info exists ::memory_skew_room]} {
    return {}
  }
  set clock [get_clocks $::memory_skew_clock]
  set latest -1e9
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  set ::latest_register $latest
  set misses {}
  foreach macro [get_cells -hierarchical -filter "is_memory == 1"] {
    foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
      if {[get_name $clock] ni [lmap each [get_property $pin clocks] { get_name $each }]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$latest - $arrival > $::memory_skew_room} {
        puts [format "eco: %s at %.1f ps, %.1f ps ahead of the latest register at %.1f ps" \
          [get_full_name $pin] $arrival [expr {$latest - $arrival}] $latest]
        lappend misses [get_full_name $pin]
      }
    }
  }
  return $misses
}

# A pin is brought back within the room by the smallest delay that does it. Its driver, the last
# cell of its own tap, is made weaker one size at a time, which adds a few ps a step. A delay
# buffer in front of the pin added some 65 ps where 1 to 8 were missing, and the memory's inputs
# then took hundreds of hold cells, so it is the last resort. The driver is a kept tree cell,
# which is released while it changes, and every new cell is kept too.
proc delay_memory_clock {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  unset_dont_touch $driver
  set master [get_property $driver ref_name]
  set weaker [lrange $::memory_skew_sizes [expr {[lsearch -exact $::memory_skew_sizes $master] + 1}] end]
  if {[llength $loads] == 1 && [lsearch -exact $::memory_skew_sizes $master] >= 0} {
    foreach size $weaker {
      replace_cell $driver $size
      set lead [expr {$::latest_register - [get_property [get_pins $pin] arrival_max_rise]}]
      if {$lead <= $::memory_skew_room} {
        set_dont_touch $driver
        puts [format "eco: %s from %s to %s, %s %.1f ps ahead of the latest register" \
          [get_full_name $driver] $master $size $pin $lead]
        return
      }
    }
  }

  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
  set box [[$inst findITerm [get_property [get_pins $pin] lib_pin_name]] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set buffer [insert_buffer -buffer_cell $::memory_skew_buffer -load_pins [get_pins $pin] \
    -location $location -buffer_name memory_skew -net_name memory_skew]
  set_dont_touch [get_cells [list [get_full_name $driver] [get_full_name $buffer]]]
  puts "eco: [get_full_name $buffer] in front of $pin"
}

# Hold ends of a clock under the stage's own margin. On the extracted routes, which sign-off's
# extraction follows within a few ps, the ECO holds hold to a margin smaller than the earlier
# stages' margin on estimates, and repairs only the ends under it.
proc hold_under {scene clock margin} {
  set count 0
  foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $margin] {
    set target [$end target_clk]
    if {$target ne "NULL" && [get_name $target] eq $clock} {
      incr count
    }
  }
  return $count
}

# Drivers in the scan enable's buffer tree whose nets run longer than the level's length. The
# enable is constant in both modes, so no path times it, but sign-off's timer reads the slew of
# its long nets from a weak driver at twice the router's figure (364 against 172 ps at SS on a
# BUFx2 with 148 um of wire). Such drivers take the level's strong buffer or inverter, but for
# the kept repeaters that the clock tree stage put on the clock gates' test enables.
proc weak_scan_enable_drivers {} {
  if {![info exists ::scan_enable_port]} {
    return {}
  }
  set weak {}
  set front [get_nets -of_objects [get_ports $::scan_enable_port]]
  while {[llength $front]} {
    set next {}
    foreach load [get_pins -quiet -of_objects $front -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_lib_cells -of_objects $cell]
      if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
        continue
      }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      lappend next $net
      set wire [[[ord::get_db_block] findNet [get_full_name $net]] getWire]
      set strong [expr {[get_property $master is_buffer] ? $::scan_enable_buffer : $::scan_enable_inverter}]
      set kept [[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]
      if {$wire ne "NULL" && [$wire getLength] > $::scan_enable_length * [[ord::get_db_tech] getDbUnitsPerMicron]
          && [get_property $cell ref_name] ne $strong && !$kept} {
        lappend weak [list [get_full_name $cell] $strong]
      }
    }
    set front $next
  }
  return $weak
}

proc count_violations {} {
  set counts [dict create setup 0 hold 0 slew 0 capacitance 0 skew 0]
  set names {max setup min hold}
  foreach scene $::scenes {
    dict for {key values} [slack_figures $scene] {
      lassign $key clock delay
      lassign $values worst total failing
      if {$delay eq "min"} {
        set failing [hold_under $scene $clock $::eco_hold_margin]
      }
      if {$failing} {
        dict incr counts [dict get $names $delay] $failing
        puts [format "eco: %s %s misses at %d endpoints in %s, worst %.1f ps" \
          $clock [dict get $names $delay] $failing $scene $worst]
      }
    }
    foreach {kind check} {slew max_slew capacitance max_capacitance} {
      set pins [limit_violations $check $scene]
      if {$pins} {
        dict incr counts $kind $pins
        puts "eco: $kind over the limit at $pins pins in $scene"
      }
    }
  }
  set ::memory_lead_pins [memory_lead_misses]
  dict set counts skew [llength $::memory_lead_pins]
  set ::weak_enable_drivers [weak_scan_enable_drivers]
  if {[llength $::weak_enable_drivers]} {
    puts "eco: [llength $::weak_enable_drivers] weak drivers of long scan enable nets"
    dict incr counts slew [llength $::weak_enable_drivers]
  }
  puts "eco: [join [lmap {kind count} $counts {format {%s %d} $kind $count}] {, }]"
  return $counts
}

proc total {counts} {
  tcl::mathop::+ {*}[dict values $counts]
}

proc append_report {file lines} {
  set report [open $file a]
  puts $report ""
  puts $report [join $lines \n]
  close $report
}

# pins of a net, by cell and pin name
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# misses on the routes
read_parasitics $::env(BUILD)/eco/before.spef
set before [count_violations]
write_stage_report $::env(BUILD)/eco/before.rpt
append_report $::env(BUILD)/eco/before.rpt \
  [lmap {kind count} $before {format "violations, %s: %d" $kind $count}]

if {![total $before]} {
  puts "eco: no violations, database unchanged"
  file copy -force $::env(BUILD)/eco/before.rpt $::env(BUILD)/eco/timing.rpt
  append_report $::env(BUILD)/eco/timing.rpt \
    {"no violations: the routed database is written unchanged"}

  # The routed database is copied byte for byte. The copy keeps its source's date, which would
  # leave it older than the stage key, so it gets the present one.
  set database $::env(BUILD)/eco/$::env(TOP).odb
  file copy -force $::env(BUILD)/route/$::env(TOP).odb $database
  file mtime $database [clock seconds]
} else {
  # A round can leave a few misses that only the extracted routes show, for example slew behind
  # a buffer that hold repair turned into a delay cell. Rounds go on while misses remain and the
  # last round changed a cell, up to this count.
  set last_round 3
  set round 0
  set changed 1
  set violations $before
  set rounds {}
  while {[total $violations] && $changed && $round < $last_round} {
    incr round
    remove_fillers

    # cells and net pins ahead of the repair
    set cells [dict create]
    foreach inst [$block getInsts] {
      dict set cells [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set pins [dict create]
    foreach net [$block getNets] {
      dict set pins [$net getName] [net_pins $net]
    }

    # repair: electrical, setup, then hold in every scene
    # Timing repair runs only for the kind of miss that is left. Hold repair pads endpoints that
    # already meet the margin as well, so a round for slew alone would otherwise add hundreds of
    # buffers.
    global_route -start_incremental
    foreach pin $::memory_lead_pins {
      delay_memory_clock $pin
    }
    foreach driver $::weak_enable_drivers {
      lassign $driver cell strong
      replace_cell $cell $strong
      puts "eco: $cell to $strong"
    }
    repair_design
    if {[dict get $violations setup]} {
      repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    }
    if {[dict get $violations hold] || [llength $::memory_lead_pins]} {
      unset_dont_use $hold_cells
      repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
    }

    # Every cell that the repair left as it was is locked, so legalizing moves only new and resized
    # cells around them.
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED"
          && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }

    # changed cells and nets
    set added 0
    set resized 0
    set moved 0
    set touched [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $cells $name]} {
        incr added
      } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
      } elseif {[lrange [dict get $cells $name] 1 2]
                ne [list [$inst getLocation] [$inst getOrient]]} {
        incr moved
      } else {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
    set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
    set changed [expr {$added + $resized + $moved + $removed}]
    foreach net [$block getNets] {
      set name [$net getName]
      if {[$net isSpecial]} {
        continue
      }
      if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
        dict set touched $name 1
      }
    }
    puts "eco: round $round, $added cells added, $resized resized, $moved moved, $removed removed,\
      [dict size $touched] nets rerouted"

    # wires of the changed nets
    foreach name [dict keys $touched] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }

    # The router writes the congestion report for every edge over its adjusted capacity. Edges that
    # still have free tracks, up to eco_reserve_edges of them, are left to the detailed router.
    set congestion $::env(BUILD)/eco/congestion.rpt
    file delete -force $congestion
    global_route -end_incremental -congestion_report_file $congestion
    if {[file exists $congestion] && [file size $congestion]} {
      set file [open $congestion]
      set edges [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $file]]
      close $file
      set full [llength [lmap {match capacity usage} $edges { expr {$usage > $capacity ? 1 : [continue]} }]]
      set count [expr {[llength $edges] / 3}]
      if {$full || !$count || $count > $eco_reserve_edges} {
        error "eco: global route overflow, see $congestion"
      }
      puts "eco: $count edges over the adjusted capacity with free tracks, left to the detailed router"
    }

    # The router can stop on a pin without an access point (DRT-1231) on a net that the repair did
    # not touch. That net loses its wires too, and the route runs again.
    set drc $::env(BUILD)/eco/drc.rpt
    set tries 1
    while {[catch {detailed_route -output_drc $drc -verbose 1} message]} {
      set access {DRT-1231.*Pin (\S+)/[^/\s]+ does not have access point}
      if {![regexp $access $message -> cell] || $tries >= 3} {
        error $message
      }
      incr tries
      puts "eco: no access to a pin of $cell, its nets are routed again"
      foreach iterm [[$block findInst $cell] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    set file [open $drc]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
    puts "eco: $markers router violations after $tries detailed routes"

    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    set share [dict get [cell_figures] slvt]
    if {$share > $slvt_limit} {
      error "eco: SLVT is $share% of the cells, over $slvt_limit%"
    }

    # Extraction comes after the database is written, as in the final stage. The database takes
    # its name only once the report is written, so a stage that stops leaves none behind for make
    # to take as built.
    write_db $::env(BUILD)/eco/next.odb

    # misses after the round
    read_parasitics $::env(BUILD)/eco/after.spef
    set violations [count_violations]
    lappend rounds [format "round %d: %d cells added, %d resized, %d moved, %d removed,\
      %d nets rerouted, %d router violations, then %s" \
      $round $added $resized $moved $removed [dict size $touched] $markers \
      [join [lmap {kind count} $violations {format {%s %d} $kind $count}] {, }]]
  }

  write_stage_report $::env(BUILD)/eco/timing.rpt
  append_report $::env(BUILD)/eco/timing.rpt [concat \
    [lmap {kind count} $before {format "violations before, %s: %d" $kind $count}] $rounds]
  if {[total $violations]} {
    puts "eco: [total $violations] violations remain after $round rounds"
  }
  file rename -force $::env(BUILD)/eco/next.odb $::env(BUILD)/eco/$::env(TOP).odb
}
