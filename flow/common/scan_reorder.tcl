# scan chains ordered by the clock tree, once it is built
# The stitcher orders each chain by location before the trees exist, so its hops cross from one
# branch of the tree to another at random, and a hop into a flop clocked later than its driver
# needs delay cells for hold. Here each domain's flops are ordered down its tree, from the
# latest branch to the earliest, so that a hop is held by its driving flop's own clock-to-output.
# Every chain stays in its domain. The few hops between far branches that still miss hold by a
# few ps take a small delay cell, which is smaller than a lockup latch, so none is put in. The
# chain counts and ports stay as they are.

set block [ord::get_db_block]

# chains as stitched, from scan_in to scan_out
# Each chain is traced back from the port buffer of its scan_out through single-input cells.
# Repair can leave a chain running through a cell that also drives logic, so only the scan
# inputs and the port buffer are rewired. The cells on the old hops go once they drive nothing.
set chains {}
set passed {}
set chain_count [tcl::mathop::+ {*}[dict values $scan_chains]]
for {set index $scan_first_chain} {$index < $scan_first_chain + $chain_count} {incr index} {
  set head [[$block findBTerm "scan_in\[$index\]"] getNet]
  set driver [[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    error "scan order: scan_out\[$index\] is not driven through a port buffer"
  }
  set tail [[$driver getInst] findITerm A]
  set net [$tail getNet]
  set members {}
  while {$net ne $head} {
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      error "scan order: chain $index is broken after [llength $members] flops from its scan_out"
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      set members [linsert $members 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[$inst findITerm A] ne "NULL"} {
      dict set passed $inst 1
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan order: chain $index meets [[$inst getMaster] getName] [$inst getName]"
    }
  }
  if {![llength $members]} {
    error "scan order: chain $index has no flop"
  }
  dict set chains $index [list [[[lindex $members 0] findITerm SI] getNet] $tail $members]
}

# clock arrival of each scan flop, and its path down the tree
# A flop's path is the list of clock nets from the root of its domain, the first cell that is no
# buffer, inverter or clock gate, down to its own clock pin.
set arrival {}
set path {}
set domain {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]]} continue
    dict set arrival $inst [get_property $pin arrival_max_rise]
    dict set domain $inst [get_name $clock]
    set nets {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set nets [linsert $nets 0 [$net getName]]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set net [[$cell findITerm A] getNet]
      } elseif {[regexp {^ICG} $master]} {
        set net [[$cell findITerm CLK] getNet]
      } else {
        break
      }
    }
    dict set path $inst $nets
  }
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The flop of a list nearest a point
proc nearest {insts point} {
  set best ""
  set best_distance 1e18
  foreach inst $insts {
    set gap [distance [$inst getLocation] $point]
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  return $best
}

# order
# A hop between two flops of one leaf net, or of two leaf nets of one buffer, meets hold by
# itself. A hop between branches that part higher up loses 5 to 10 ps more to the derates on
# their separate paths, which the early and late arrivals differ by. So a domain's flops are
# taken branch by branch down the tree, every branch whole before the next, which leaves few
# hops between far branches. The branches under one net go from the latest to the earliest.
# Branches within the tolerance of the latest one left count as equal, and the nearest of them
# comes next, so the order keeps to one place where the tree allows. The flops of one net
# follow each other by distance, each to the nearest one left.
# The tolerance is in ps, well under the margin of about 10 ps by which a flop's clock-to-output
# at the fast corner exceeds the hold time, the hold uncertainty and the repair's margin.
set tolerance 3.0
proc take_branch {flops depth} {
  set branches {}
  foreach inst $flops {
    set nets [dict get $::path $inst]
    if {[llength $nets] == $depth + 1} {
      dict lappend branches "" $inst
    } else {
      dict lappend branches [lindex $nets $depth+1] $inst
    }
  }
  set latest {}
  dict for {name members} $branches {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [dict get $::arrival $inst]}]
    }
    dict set latest $name [expr {$sum / [llength $members]}]
  }

  while {[dict size $branches]} {
    set limit [expr {[tcl::mathfunc::max {*}[dict values $latest]] - $::tolerance}]
    set choice ""
    set choice_distance 1e18
    dict for {name members} $branches {
      if {[dict get $latest $name] < $limit} continue
      set gap [distance [[nearest $members $::position] getLocation] $::position]
      if {$gap < $choice_distance} {
        set choice $name
        set choice_distance $gap
      }
    }
    set members [dict get $branches $choice]
    if {$choice ne ""} {
      take_branch $members [expr {$depth + 1}]
    } else {
      while {[llength $members]} {
        set inst [nearest $members $::position]
        lappend ::order $inst
        set ::position [$inst getLocation]
        set members [lsearch -all -inline -not -exact $members $inst]
      }
    }
    set branches [dict remove $branches $choice]
    set latest [dict remove $latest $choice]
  }
}

# Each domain's order is cut into its chains, with lengths that differ by one flop at most.
# Synchronizer stages are no scan flops, so no chain ends on a first stage.
set first $scan_first_chain
dict for {clock count} $scan_chains {
  set indices {}
  set flops {}
  for {set index $first} {$index < $first + $count} {incr index} {
    lappend indices $index
    lappend flops {*}[lindex [dict get $chains $index] 2]
  }
  foreach inst $flops {
    if {![dict exists $domain $inst] || [dict get $domain $inst] ne $clock} {
      error "scan order: [$inst getName] on a $clock chain is not clocked by $clock"
    }
  }

  set box [[$block findBTerm "scan_in\[$first\]"] getBBox]
  set position [list [$box xMin] [$box yMin]]
  set order {}
  take_branch $flops -1

  set size [expr {[llength $order] / $count}]
  set longer [expr {[llength $order] % $count}]
  set start 0
  foreach index $indices {
    set length [expr {$size + ($index - $first < $longer)}]
    if {$length > $scan_chain_limit} {
      error "scan order: chain $index would have $length flops, over $scan_chain_limit"
    }
    lassign [dict get $chains $index] head tail
    dict set chains $index [list $head $tail [lrange $order $start [expr {$start + $length - 1}]]]
    incr start $length
  }
  incr first $count
}

# rewire
foreach index [dict keys $chains] {
  lassign [dict get $chains $index] head tail members
  foreach inst $members {
    [$inst findITerm SI] disconnect
  }
  $tail disconnect
}
foreach index [dict keys $chains] {
  lassign [dict get $chains $index] head tail members
  set previous $head
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail connect $previous
}

# cells between the old hops that now drive nothing
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [dict keys $passed] {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    set passed [dict remove $passed $inst]
    incr removed
    set changed 1
  }
}

set longest [tcl::mathfunc::max {*}[lmap index [dict keys $chains] { llength [lindex [dict get $chains $index] 2] }]]
puts "scan order: $chain_count chains reordered by clock arrival, longest $longest flops, $removed cells removed"
