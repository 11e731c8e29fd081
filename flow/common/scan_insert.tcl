# scan flops: every plain flop of one clock domain becomes its scan twin
source flow/common/read.tcl
read_db $::env(BUILD)/floorplan/$::env(TOP).odb
source flow/common/constraints.tcl

set block [ord::get_db_block]

# The timer names instances without the database's escapes.
proc timer_name {inst} {
  string map {\\ {}} [$inst getName]
}

# clock domains of the registers, in the functional mode
set domains {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend domains [get_full_name $cell] [get_name $clock]
  }
}

# Memories and hardened partitions are clocked too, but they have no D pin and are never swapped.
foreach inst [$block getInsts] {
  if {[$inst findITerm D] eq "NULL"} {
    set domains [dict remove $domains [timer_name $inst]]
  }
}

# The register that drives an input through buffers and inverters alone, or nothing.
proc driving_register {iterm} {
  while {[set net [$iterm getNet]] ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Synchronizers stay off the chains: a first stage takes another domain's register, a second
# stage takes a first stage.
set first_stages {}
foreach inst [$block getInsts] {
  set name [timer_name $inst]
  if {![dict exists $domains $name]} continue
  set source [driving_register [$inst findITerm D]]
  if {$source eq "" || ![dict exists $domains [timer_name $source]]} continue
  if {[dict get $domains [timer_name $source]] ne [dict get $domains $name]} {
    dict set first_stages $name 1
  }
}
set synchronizers $first_stages
foreach inst [$block getInsts] {
  set name [timer_name $inst]
  if {![dict exists $domains $name] || [dict exists $first_stages $name]} continue
  set source [driving_register [$inst findITerm D]]
  if {$source ne "" && [dict exists $first_stages [timer_name $source]]} {
    dict set synchronizers $name 1
  }
}

# swap
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [timer_name $inst]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF} $master]} continue
  if {![regsub {^DFF([HL])QN(x[123]_)} $master {SDF\1\2} twin_name] || ![dict exists $domains $name]
      || [llength [dict get $domains $name]] != 1 || [dict exists $synchronizers $name]} {
    dict incr kept $master
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set database_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin_name] $database_name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable

  # Until stitching, each flop shifts its own output, which keeps its placement free of chain nets.
  [$scan findITerm SI] connect [dict get $connections QN]
  incr swapped
}
global_connect

puts "scan: $swapped flops swapped, [dict size $synchronizers] synchronizer stages kept plain"
dict for {master count} $kept {
  puts "scan: $count $master kept plain"
}

write_db $::env(BUILD)/floorplan/scan.odb
