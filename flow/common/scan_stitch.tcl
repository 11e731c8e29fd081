# scan chains stitched by location, each in one clock domain
source flow/common/read.tcl
read_db $::env(BUILD)/place/global.odb
source flow/common/constraints.tcl

set block [ord::get_db_block]

# scan flops by functional clock
# Spare flops stay off the chains, with their scan inputs tied, so that an ECO can take one
# without cutting a chain.
set domains {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[regexp {^SDF} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      dict lappend domains $inst [get_name $clock]
    }
  }
}
set flops {}
dict for {inst clocks} $domains {
  if {[llength $clocks] != 1} {
    error "scan: [$inst getName] is clocked by $clocks"
  }
  dict lappend flops [lindex $clocks 0] $inst
}
if {[lsort [dict keys $flops]] ne [lsort [dict keys $scan_chains]]} {
  error "scan: flops in [dict keys $flops], chains planned for [dict keys $scan_chains]"
}

# chain ports
# The level's own chains start at scan_first_chain. Ports below it belong to the chains of
# hardened partitions, which the RTL wires port to port, so a port that already drives a pin, or
# an output that is not a tied buffer, stops the stitching instead of being rewired.
proc chain_ports {index} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan: the level has no scan_in\[$index\] or scan_out\[$index\]"
  }
  set loads [lmap iterm [[$input getNet] getITerms] { [$iterm getInst] getName }]
  if {[llength $loads]} {
    error "scan: scan_in\[$index\] already drives [lrange $loads 0 2]"
  }
  set driver [[$output getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    error "scan: scan_out\[$index\] is not driven through a port buffer"
  }
  list $input $output
}

# A point's place along an edge and its distance from that edge
set die [$block getDieArea]
proc edge_place {edge x y} {
  set die $::die
  switch $edge {
    south { list $x [expr {$y - [$die yMin]}] }
    north { list $x [expr {[$die yMax] - $y}] }
    west { list $y [expr {$x - [$die xMin]}] }
    east { list $y [expr {[$die xMax] - $x}] }
  }
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_edge {x y} {
  set distances {}
  foreach edge {south north west east} {
    lappend distances $edge [lindex [edge_place $edge $x $y] 1]
  }
  lindex [lsort -stride 2 -index 1 -integer $distances] 0
}

# chains by location
# Each domain is cut into strips of equal count along the edge of its scan pins. A chain runs
# away from the edge through one half of its strip and comes back through the other, so both
# ends lie near its pins, and the strips take the domain's chains in the order of their pins.
set chains {}
set index $scan_first_chain
dict for {clock count} $scan_chains {
  set edge [nearest_edge {*}[pin_centre [lindex [chain_ports $index] 0]]]
  set ports {}
  for {set chain $index} {$chain < $index + $count} {incr chain} {
    set input [lindex [chain_ports $chain] 0]
    lappend ports [list $chain [lindex [edge_place $edge {*}[pin_centre $input]] 0]]
  }
  set ports [lsort -integer -index 1 $ports]
  incr index $count

  set members [lsort -integer -index 1 [lmap inst [dict get $flops $clock] {
    list $inst {*}[edge_place $edge {*}[$inst getLocation]]
  }]]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  if {$size > $scan_chain_limit} {
    error "scan: $clock needs chains of $size flops in $count chains"
  }
  for {set strip 0} {$strip < $count} {incr strip} {
    set part [lrange $members [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set half [expr {[llength $part] / 2}]
    set out [lsort -integer -index 2 [lrange $part 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 2 [lrange $part $half end]]
    dict set chains [lindex $ports $strip 0] [list $clock [lmap member [concat $out $back] { lindex $member 0 }]]
  }
}

# stitch
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] clock members
  lassign [chain_ports $index] input output
  set previous [$input getNet]
  foreach inst $members {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties each scan output through a port buffer, which now takes the chain's end.
  set port_buffer [[[$output getNet] getFirstOutput] getInst]
  set tie_net [[$port_buffer findITerm A] getNet]
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $index on $clock, [llength $members] flops"
}

write_db $::env(BUILD)/place/stitched.odb
write_def $::env(BUILD)/place/stitched.def
write_verilog $::env(BUILD)/place/stitched.v
