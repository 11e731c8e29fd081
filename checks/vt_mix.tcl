# Vt mix of a layout: SLVT share of the standard cells

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {![file exists $::env(DEF)]} {
  error "vt: no layout $::env(DEF)"
}
read_def $::env(DEF)

set block [ord::get_db_block]
set level [$block getName]
set limit $::env(SLVT_LIMIT_PCT)

# count by master suffix
# Fill, tap and decap cells carry no logic and are left out of the denominator. Macros have no
# threshold, and a hardened partition counts through its own cells.
set counts [dict create SLVT 0 LVT 0 RVT 0 SRAM 0]
set physical 0
set unknown {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr partitions $name
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    incr physical
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    {_ASAP7_75t_SRAM$} { dict incr counts SRAM }
    default { dict incr unknown $name }
  }
}

if {[dict size $unknown]} {
  dict for {name count} $unknown {
    puts "vt: $count cells of $name have no known threshold"
  }
  error "vt: [dict size $unknown] masters without a threshold suffix"
}

# own counts, for the level above
set record [open $::env(COUNTS) w]
puts $record [list $level $counts]
close $record

# partitions, by their own counts times their copies
set rows [list [list $level 1 $counts]]
set total $counts
foreach file $::env(PARTITION_COUNTS) {
  if {![file exists $file]} {
    error "vt: no partition counts $file"
  }
  set channel [open $file]
  lassign [read $channel] partition partition_counts
  close $channel
  if {![dict exists $partitions $partition]} {
    error "vt: $level holds no copy of $partition"
  }
  set copies [dict get $partitions $partition]
  lappend rows [list $partition $copies $partition_counts]
  dict for {vt count} $partition_counts {
    dict incr total $vt [expr {$copies * $count}]
  }
  dict unset partitions $partition
}
dict for {partition copies} $partitions {
  if {![regexp {^fake(ram|regfile)} $partition]} {
    error "vt: no counts for $copies copies of $partition"
  }
}
if {[llength $rows] > 1} {
  lappend rows [list total - $total]
}

# rows for the summary: the whole design is judged, each level alone only shown
set table [open $::env(RESULT).next w]
puts $table [join {level copies cells SLVT LVT RVT SRAM slvt_pct limit_pct result} \t]
foreach row $rows {
  lassign $row name copies vts
  set cells [tcl::mathop::+ {*}[dict values $vts]]
  if {$cells == 0} {
    error "vt: $name has no standard cells"
  }
  set share [expr {100.0 * [dict get $vts SLVT] / $cells}]
  set judged [expr {$row eq [lindex $rows end]}]
  set result [expr {!$judged ? "-" : $share <= $limit ? "pass" : "FAIL"}]
  puts $table [join [list $name $copies $cells [dict get $vts SLVT] [dict get $vts LVT] [dict get $vts RVT] \
    [dict get $vts SRAM] [format %.1f $share] $limit $result] \t]
}
close $table
file rename -force $::env(RESULT).next $::env(RESULT)
puts "vt: [tcl::mathop::+ {*}[dict values $total]] standard cells of every copy counted, $physical fill, tap and decap cells of $level left out"
