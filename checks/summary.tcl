# One table from the result files of a check's runs: tclsh checks/summary.tcl NAME RESULT...
# A row ends in pass, FAIL or "-" (shown, not judged). A missing file, an empty one or an
# unreadable row fails, and the errors in the run's log beside the file are shown.

set name [lindex $argv 0]
set header {}
set rows {}
set faults 0
foreach file [lrange $argv 1 end] {
  set lines {}
  if {[file exists $file]} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
  }
  if {[llength $lines] < 2} {
    puts "$name: no result in $file"
    set log [file rootname $file].log
    if {[file exists $log]} {
      set channel [open $log]
      foreach line [split [read $channel] \n] {
        if {[regexp {^(Error|ERROR)} $line]} {
          puts "  $line"
        }
      }
      close $channel
    }
    incr faults
    continue
  }
  set header [split [lindex $lines 0] \t]
  foreach line [lrange $lines 1 end] {
    set row [split $line \t]
    if {[llength $row] != [llength $header] || [lindex $row end] ni {pass FAIL -}} {
      puts "$name: unreadable row in $file: $line"
      incr faults
      continue
    }
    lappend rows $row
  }
}

# table
set widths [lmap column $header { string length $column }]
foreach row $rows {
  set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
}
if {[llength $rows]} {
  foreach row [concat [list $header] $rows] {
    puts [join [lmap width $widths cell $row { format "%-*s" $width $cell }] "  "]
  }
}

set judged [expr {[llength $rows] - [llength [lsearch -all -exact -index end $rows -]]}]
set misses [llength [lsearch -all -exact -index end $rows FAIL]]
if {$faults || $misses || !$judged} {
  puts "$name: $judged rows judged, $misses misses, $faults runs without a result"
  exit 1
}
puts "$name: $judged rows judged, all within their limits"
