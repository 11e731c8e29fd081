# scan chains stitched by location, each in one clock domain
source flow/common/read.tcl
read_db $::env(BUILD)/place/global.odb
source flow/common/constraints.tcl

set block [ord::get_db_block]

# scan flops by functional clock
set domains {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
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

# Each domain is cut into strips of equal count from west to east. A chain runs north up the
# west half of its strip and back south down the east half, so both ends lie near the south pins.
set chains {}
dict for {clock count} $scan_chains {
  set members [lsort -integer -index 1 [lmap inst [dict get $flops $clock] {
    list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
  }]]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  if {$size > $scan_chain_limit} {
    error "scan: $clock needs chains of $size flops in $count chains"
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $members [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains $clock [lmap member [concat $north $south] { lindex $member 0 }]
  }
}

# stitch
set index $scan_first_chain
foreach {clock members} $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $members {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties each scan output through a port buffer, which now takes the chain's end.
  set port_buffer [[[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput] getInst]
  set tie_net [[$port_buffer findITerm A] getNet]
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $index on $clock, [llength $members] flops"
  incr index
}

write_db $::env(BUILD)/place/stitched.odb
write_def $::env(BUILD)/place/stitched.def
write_verilog $::env(BUILD)/place/stitched.v
