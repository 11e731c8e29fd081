# scan chains traced in a netlist, for the shift simulation

# libraries and netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  if {![file exists $netlist]} {
    error "scan: no netlist $netlist"
  }
  read_verilog $netlist
}
link_design $::env(TOP)

# The shift mode's clock ports get the scan clock in the simulation.
read_sdc $::env(SHIFT_SDC)
set clock_ports [lmap port [get_property [get_clocks SCAN_CLK] sources] { get_full_name $port }]

set block [ord::get_db_block]

# chain ends
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    set chain_count [expr {max($chain_count, $index + 1)}]
  }
}
if {$chain_count == 0} {
  error "scan: the netlist has no scan_out port"
}

# trace
# Each chain is followed from its scan_out back to its scan_in. Buffers and delay cells pass,
# inverters and the scan flops' QN outputs invert, and anything else ends the trace.
# Spare flops (spare_ in any level) are counted apart, since no chain may reach them.
set scan_flops 0
set spare_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  if {[regexp {(^|/)spare_g\d+_} [$inst getName]]} {
    lappend spare_flops $inst
  } else {
    incr scan_flops
  }
}

set visited {}
set lengths {}
set inversions {}
set faults 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set inverted 0
  set end ""
  while {$end eq ""} {
    if {$net eq "NULL"} {
      set end "an unconnected pin"
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set end "net [$net getName], driven by no cell"
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          set end [$port getName]
        }
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[$inst findITerm SI] ne "NULL"} {
      if {[dict exists $visited [$inst getName]]} {
        set end "[$inst getName] a second time"
        break
      }
      dict set visited [$inst getName] $chain
      incr length
      if {$pin eq "QN"} {
        incr inverted
      }
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inverted
      set net [[$inst findITerm A] getNet]
    } else {
      set end "[$inst getName] ($master)"
    }
  }
  if {$end ne "scan_in\[$chain\]"} {
    puts "scan: chain $chain from scan_out\[$chain\] ends at $end after $length flops"
    incr faults
  }
  lappend lengths $length
  lappend inversions [expr {$inverted % 2}]
}

# Each spare flop lies on no chain, its D, SI, SE and clock on a tie-low cell and its QN open. A
# flop that a metal-only change uses keeps SI and SE tied alone.
source checks/spares_used.tcl
set used_flops 0
foreach inst $spare_flops {
  set name [$inst getName]
  set used [used_spare $name]
  incr used_flops $used
  if {[dict exists $visited $name]} {
    puts "scan: spare $name lies on chain [dict get $visited $name]"
    set visited [dict remove $visited $name]
    incr faults
  }
  foreach pin [expr {$used ? {SI SE} : {D SI SE CLK}}] {
    set net [[$inst findITerm $pin] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      puts "scan: spare $name/$pin is not tied low"
      incr faults
    }
  }
  set output [[$inst findITerm QN] getNet]
  if {!$used && $output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
    puts "scan: spare $name/QN drives [$output getName]"
    incr faults
  }
}

set traced [dict size $visited]
if {$traced != $scan_flops} {
  puts "scan: $traced of $scan_flops scan flops lie on a chain"
  incr faults
}

# table
puts [format "%-6s %8s %9s" chain flops inverts]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts [format "%-6d %8d %9s" $chain [lindex $lengths $chain] [expr {[lindex $inversions $chain] ? "yes" : "no"}]]
}
puts "scan: $chain_count chains, $traced flops traced, $scan_flops scan flops in the netlist, [llength $spare_flops] spare flops counted apart ($used_flops used by a change)"
if {$faults} {
  error "scan: $faults faults in the chains"
}

# chain table for the testbench
file mkdir $::env(OUT)
set table [open $::env(OUT)/chains.svh w]
puts $table "localparam int CHAINS = $chain_count;"
puts $table "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $table "localparam bit INVERTS \[CHAINS\] = '{[join $inversions {, }]};"
close $table

# Every input but the scan clock's ports, scan_mode and scan_en is held low, and resets high.
set instance [open $::env(OUT)/dut.svh w]
set connections {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
    set name $bus
  }
  if {[dict exists $connections $name] || [$bterm getSigType] in {POWER GROUND}} continue
  if {$name in $clock_ports} {
    dict set connections $name scan_clk
  } elseif {$name in {scan_in scan_out}} {
    dict set connections $name $name
  } elseif {[$bterm getIoType] ne "INPUT"} {
    dict set connections $name ""
  } elseif {$name in {scan_mode scan_en} || [string match *rst_n* $name]} {
    dict set connections $name "'1"
  } else {
    dict set connections $name "'0"
  }
}
puts $instance "$::env(TOP) dut ("
puts $instance [join [lmap {port signal} $connections { string cat "  ." $port "(" $signal ")" }] ",\n"]
puts $instance ");"
close $instance
