# flat setup and hold slack by capturing clock, in one mode and corner
source checks/read_flat.tcl

# worst path of every endpoint
# Recovery checks count with setup and removal checks with hold. Paths from or to a port are
# counted apart and shown without a verdict: their budgets count from the mean clock arrival,
# which the flat netlist takes over the partitions' registers too, while sign-off judges each
# level's ports against its own mean, as chip integration uses them.
set rows {}
source checks/spares_used.tcl
set spare_ends 0
foreach {delay check} {max setup min hold} {
  set worst {}
  set total {}
  set count {}
  set failing {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 -slack_max 1e30] {
    if {[regexp {(^|/)spare_g\d+_} [get_full_name [$end pin]]] && ![used_spare [get_full_name [$end pin]]]} {
      incr spare_ends
    }
    set clock [$end target_clk]
    set clock [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set start [[[$end path] start_path] pin]
    set paths [expr {[sta::Pin_is_top_level_port [$end pin]] || [sta::Pin_is_top_level_port $start] ? "ports" : "registers"}]
    set clock [list $clock $paths]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $worst $clock]} {
      dict set worst $clock $slack
      dict set total $clock 0.0
      dict set failing $clock 0
    }
    dict incr count $clock
    dict set worst $clock [expr {min($slack, [dict get $worst $clock])}]
    if {$slack < 0} {
      dict set total $clock [expr {[dict get $total $clock] + $slack}]
      dict incr failing $clock
    }
  }
  if {![dict size $count]} {
    error "flat: no $check endpoints in mode $mode at the $corner corner"
  }
  foreach clock [lsort [dict keys $count]] {
    set wns [dict get $worst $clock]
    set result [expr {[lindex $clock 1] eq "ports" ? "-" : $wns < 0 ? "FAIL" : "pass"}]
    lappend rows [list $mode $corner {*}$clock $check [dict get $count $clock] [dict get $failing $clock] \
      [format %.1f $wns] [format %.1f [dict get $total $clock]] $result]
  }
}

# The spares' inputs are tied, so the timer holds them constant and no path may end there, except
# at the spares that a metal-only change uses.
puts "flat: $spare_ends timed paths end at unused spare cells"
if {$spare_ends} {
  error "flat: $spare_ends timed paths end at spare cells, whose inputs are tied"
}

# rows for the summary
set table [open $::env(RESULT).next w]
puts $table [join {mode corner clock paths check endpoints failing wns_ps tns_ps result} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table
file rename -force $::env(RESULT).next $::env(RESULT)
