# Builds the ordering tests in the simulator and runs them:
#   tclsh run_ordering.tcl [--strict | --misses | --release 1.4 | --release 1.5 | --drain-before | --defects-before
#     | --late-before | --lead-before | --alignment [RTL_ROOT]]
set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname [file dirname $here]]]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set tests {header_losses plane_outage egress_stall long_stall plane_skew kept_holes realign realign_stalled stall_drain
  stall_room stall_room_short_frames outage_seeds outage_drain realign_repeated outage_sources outage_late
  outage_lead}

# Listed misses of the current RTL, run on request alone (--misses) and by the release modes: losses
# of a lone source after long stalls at FRAME_CELLS 16, 18 and 64.
set misses {stall_drain_long stall_drain_longer stall_drain_bounds}

# A cell that crosses the pins just after its plane realigns, 21 to 27 cycles after its source's
# next cell reached its queue while the plane was down, is skipped at once and then discarded.
lappend misses outage_late_lag

# The same for a cell of the realigned plane whose position came up before the marker row crossed
# the pins, 10 to 200 cycles behind its source's next cell, and for a lane reset with
# plane 1 31 cycles behind the others.
lappend misses outage_lag_spread

# The tests of the three losses that 56cc482 shows must each fail there with their own rule's line
# in the given number of variants, and each must run to its end (--defects-before). The releases
# before it have the same faults, so their modes leave these tests out.
set defects_before 56cc482
set defect_rules {
  realign_repeated {{free slots of plane *, where * of its good cells never left} 9}
  stall_drain_bounds {{cells that arrived more than * cycles after eg_ready rose in cycle * never left} 12}
  outage_sources {{cells that arrived more than 1700 cycles after plane * realigned in cycle * never left} 6}
}

# The test of cells and holes still on their way at an alignment loss, and of cells sent after the
# realignment, must fail on the RTL of 693e2e1, whose outage flag still skips such a position at
# once after the realignment, with its own rule's line in each of its 14 variants of the marker and
# CRC-32 cases, and must run to its end (--late-before). Its ten lane-reset draws pass there. The
# release modes leave it and the marker cases of the listed miss out as well, since they were never
# run on those releases.
set late_before 693e2e1
set late_rules {
  outage_late {{cells that reached the core whole never left, though their plane had room} 14}
}
# The test of a realigned plane that leads its source's other planes across a frame end must fail
# on the RTL of 0af2e2e, which discards its first cell as a late one, in the eight variants of a lead
# whose source has passed its last position on the leading plane (--lead-before). Its three
# variants of a lagging plane pass there. Its three back-half variants fail with a line of their
# own, which the count leaves out.
set lead_before 0af2e2e
set lead_rules {
  outage_lead {{must leave in order with their own k} 8}
}
set release_tests [lmap test [concat $tests $misses] {
  if {[dict exists $defect_rules $test] || [dict exists $late_rules $test] || [dict exists $lead_rules $test]
      || $test in {outage_late_lag outage_lag_spread}} continue
  set test
}]

# Tests of cells sent on a plane just after it realigns, while the source's cells on the other
# planes lag or lead it, run on request alone (--alignment) on the current RTL or on the RTL folder
# given after the option, each printing every variant's figures and failures.
set alignment_tests {outage_lag_spread outage_lead}

# The drain tests of long stalls and of outages at FRAME_CELLS 20 must fail on the RTL of e3d1153,
# whose hole runs pass a frame every three cycles at best (--drain-before).
set drain_tests {stall_drain_long stall_drain_longer outage_seeds}
set drain_before e3d1153

set release ""
set strict 0
set run_misses 0
set before 0
set defects 0
set late 0
set lead 0
set alignment ""
if {$argc == 2 && [lindex $argv 0] eq "--release" && [lindex $argv 1] in {1.4 1.5}} {
  set release [lindex $argv 1]
} elseif {$argc == 1 && [lindex $argv 0] eq "--misses"} {
  set run_misses 1
} elseif {$argc == 1 && [lindex $argv 0] eq "--strict"} {
  set strict 1
} elseif {$argc == 1 && [lindex $argv 0] eq "--drain-before"} {
  set before 1
} elseif {$argc == 1 && [lindex $argv 0] eq "--defects-before"} {
  set defects 1
} elseif {$argc == 1 && [lindex $argv 0] eq "--late-before"} {
  set late 1
} elseif {$argc == 1 && [lindex $argv 0] eq "--lead-before"} {
  set lead 1
} elseif {$argc in {1 2} && [lindex $argv 0] eq "--alignment"} {
  set alignment [expr {$argc == 2 ? [file normalize [lindex $argv 1]] : "$root/rtl"}]
} elseif {$argc != 0} {
  puts "ORDERING FAIL: the only arguments are --strict, --misses, --release 1.4, --release 1.5, --drain-before,\
    --defects-before, --late-before, --lead-before and --alignment with an optional RTL folder"
  exit 1
}

# The clock gates are LVT kit cells. The PDK models only the RVT cells, so we model them with a
# run-time copy of those, renamed.
set work $root/build/ordering
file mkdir $work
set kit [open $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v]
set models [string map {_ASAP7_75t_R _ASAP7_75t_L} [read $kit]]
close $kit
set cells $work/cells_lvt.v
set copy [open $cells w]
puts -nonewline $copy $models
close $copy

# Builds the testbench on the RTL under rtl_root into build/ordering/NAME, and returns the build's
# status.
proc build {name rtl_root} {
  global root here cells threads work
  set build $work/$name
  file delete -force $build/obj
  file mkdir $build
  set rtl [list $rtl_root/rseq_pkg.sv]
  lappend rtl {*}[lsort [glob $rtl_root/common/*.sv]]
  foreach file [lsort [glob $rtl_root/top/*.sv]] {
    if {[file tail $file] ne "rseq_top.sv"} {
      lappend rtl $file
    }
  }
  lappend rtl {*}[lsort [glob $root/tb/macros/*.sv]] $cells $here/tb_ordering.sv
  set status [catch {exec verilator --binary --timing --assert -j $threads --timescale 1ns/1fs -O2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module tb_ordering \
    -Mdir $build/obj -o tb_ordering {*}$rtl > $build/build.log 2>@1}]
  if {$status || ![file executable $build/obj/tb_ordering]} {
    puts "ORDERING FAIL: the build of $name failed, see $build/build.log"
    return 1
  }
  return 0
}

# Runs one test and returns pass, the failure line that the test printed, or what ended it
# otherwise. Each test gets ten minutes.
proc run_test {name test} {
  global work
  set build $work/$name
  set log $build/$test.log
  set start [clock seconds]
  set status [catch {exec timeout 600 $build/obj/tb_ordering +test=$test > $log 2>@1} result options]
  set seconds [expr {[clock seconds] - $start}]
  set channel [open $log]
  set output [read $channel]
  close $channel
  puts "ORDERING $test: $seconds s, log $log"
  if {!$status && [string match "*ORDERING $test PASS*" $output]} {
    return pass
  }
  foreach line [split $output \n] {
    if {[string match "ORDERING FAIL:*" $line]} {
      return $line
    }
  }
  if {$status && [lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"
      && [lindex [dict get $options -errorcode] 2] == 124} {
    return "ORDERING $test TIME-OUT after $seconds s"
  }
  return "ORDERING $test CRASH, see $log"
}

# Two listed misses of the current RTL run on request alone, each printing every variant's figures
# and failures: the strict stall test allows no loss later than 64 cycles after eg_ready rises, and
# the short-frame test holds a lone source with FRAME_CELLS 16 after long stalls to the drain bound.
if {$strict} {
  if {[build rtl $root/rtl]} {
    exit 1
  }
  set failed 0
  foreach test {egress_stall_strict egress_stall_short_frames} {
    set verdict [run_test rtl $test]
    set channel [open $work/rtl/$test.log]
    set output [read $channel]
    close $channel
    foreach line [split $output \n] {
      if {[string match "$test (*, bound *" $line] || [string match "$test (*): lost*" $line] || [string match "ORDERING FAIL:*" $line]} {
        puts $line
      }
    }
    if {$verdict eq "pass"} {
      puts "ORDERING $test PASS"
    } else {
      if {![string match "ORDERING FAIL:*" $verdict]} {
        puts $verdict
      }
      set failed 1
    }
  }
  if {$failed} {
    puts "ORDERING FAIL"
    exit 1
  }
  exit 0
}

# The drain tests on the RTL of e3d1153, where each must fail with a failure line of its own. A
# crash, a time-out or a failed build does not count.
if {$before} {
  set tree $work/drain_before
  file delete -force $tree
  file mkdir $tree
  exec git -C $root archive $drain_before rtl | tar -x -C $tree
  if {[build drain_before $tree/rtl]} {
    exit 1
  }
  set escaped 0
  foreach test $drain_tests {
    set verdict [run_test drain_before $test]
    set channel [open $work/drain_before/$test.log]
    set lines [split [read $channel] \n]
    close $channel
    foreach line [lsearch -all -inline -glob $lines "ORDERING FAIL: $test (*"] {
      puts $line
    }
    if {![string match "ORDERING FAIL:*" $verdict]} {
      if {$verdict eq "pass"} {
        set verdict "ORDERING $test PASS"
      }
      puts "$verdict on $drain_before, where the test must fail"
      set escaped 1
    }
  }
  if {$escaped} {
    puts "ORDERING FAIL: not every drain test fails on $drain_before"
    exit 1
  }
  puts "ORDERING PASS: [join $drain_tests " and "] fail on $drain_before"
  exit 0
}

# The defect tests on the RTL of an earlier commit. A crash, a time-out, a failed build or a test
# stopped before its last variant does not count.
proc fail_before {name commit rules} {
  global root work
  set tree $work/$name
  file delete -force $tree
  file mkdir $tree
  exec git -C $root archive $commit rtl | tar -x -C $tree
  if {[build $name $tree/rtl]} {
    return 1
  }
  set escaped 0
  dict for {test expected} $rules {
    lassign $expected rule variants
    set verdict [run_test $name $test]
    set channel [open $work/$name/$test.log]
    set lines [split [read $channel] \n]
    close $channel
    set own [lsearch -all -inline -glob $lines "ORDERING FAIL: $test (*): cycle *: *$rule*"]
    foreach line $own {
      puts $line
    }
    set ended [lsearch -glob $lines "ORDERING FAIL: $test: cycle *: * of the variants failed"]
    if {![string match "ORDERING FAIL:*" $verdict] || $ended < 0} {
      if {$verdict eq "pass"} {
        set verdict "ORDERING $test PASS"
      }
      puts "$verdict on $commit, where the test must fail at its end"
      set escaped 1
    } elseif {[llength $own] != $variants} {
      puts "ORDERING FAIL: $test gives its rule's failure in [llength $own] variants on $commit, not $variants"
      set escaped 1
    }
  }
  if {$escaped} {
    puts "ORDERING FAIL: not every defect test fails on $commit"
    return 1
  }
  puts "ORDERING PASS: [join [dict keys $rules] ", "] fail on $commit"
  return 0
}

if {$defects} {
  exit [fail_before defects_before $defects_before $defect_rules]
}
if {$late} {
  exit [fail_before late_before $late_before $late_rules]
}
if {$lead} {
  exit [fail_before lead_before $lead_before $lead_rules]
}

# The alignment tests print each variant's figures and failures.
if {$alignment ne ""} {
  if {![file isfile $alignment/rseq_pkg.sv] || ![file isdirectory $alignment/top]} {
    puts "ORDERING FAIL: $alignment holds no RTL tree (rseq_pkg.sv and top/)"
    exit 1
  }
  if {[build alignment $alignment]} {
    exit 1
  }
  puts "ORDERING alignment tests on $alignment"
  set failed 0
  foreach test $alignment_tests {
    set verdict [run_test alignment $test]
    set channel [open $work/alignment/$test.log]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
      if {[string match "$test (*): *" $line] || [string match "ORDERING FAIL: *" $line]} {
        puts $line
      }
    }
    if {$verdict eq "pass"} {
      puts "ORDERING $test PASS"
    } else {
      if {![string match "ORDERING FAIL:*" $verdict]} {
        puts $verdict
      }
      set failed 1
    }
  }
  if {$failed} {
    puts "ORDERING FAIL"
    exit 1
  }
  puts "ORDERING PASS"
  exit 0
}

# current RTL
if {$release eq ""} {
  if {[build rtl $root/rtl]} {
    exit 1
  }
  set failed 0
  foreach test [expr {$run_misses ? $misses : $tests}] {
    set verdict [run_test rtl $test]
    if {$verdict eq "pass"} {
      puts "ORDERING $test PASS"
    } else {
      puts $verdict
      set failed 1
    }
  }
  if {$failed} {
    puts "ORDERING FAIL"
    exit 1
  }
  puts "ORDERING PASS"
  exit 0
}

# Release 1.5 is the RTL of 2559983. The earlier tests must pass there, and each test of its faults
# must fail there in each variant that holds one with its rule's own failure line. kept_holes holds
# one in its first variant, where release 1.5 keeps cells for their source's backlog and the test
# stops, and so do the two lone-source FRAME_CELLS 256 stalls of egress_stall, where release 1.5
# keeps cells behind 255 holes. A crash, a time-out or a failed build does not count.
if {$release eq "1.5"} {
  set tree $work/release_1_5
  file delete -force $tree
  file mkdir $tree
  exec git -C $root archive 2559983 rtl | tar -x -C $tree
  if {[build release_1_5 $tree/rtl]} {
    exit 1
  }

  # test, the failure line of its rule, and its variants
  set later {
    realign {{cells left after a cell of a later frame of their source} 2}
    realign_stalled {{cells left after a cell of a later frame of their source} 8}
    kept_holes {{were kept as holes while their plane had free slots} 1}
    egress_stall {{found room in their plane and never left} 2}
    stall_drain {{cells that arrived more than 1700 cycles after eg_ready rose in cycle * never left} 5}
    outage_drain {{cells that arrived more than 1700 cycles after plane * realigned in cycle * never left} 4}
    stall_room {{never left, though their plane stored at most 60 cells when they arrived} 3}
    stall_room_short_frames {{never left, though their plane stored at most 60 cells when they arrived} 6}
    outage_seeds {{cells that arrived more than 1700 cycles after plane * realigned in cycle * never left} 12}
    stall_drain_long {{cells that arrived more than 1700 cycles after eg_ready rose in cycle * never left} 12}
    stall_drain_longer {{cells that arrived more than * cycles after eg_ready rose in cycle * never left} 9}
  }
  set escaped 0
  foreach test $release_tests {
    set verdict [run_test release_1_5 $test]
    if {![dict exists $later $test]} {
      if {$verdict eq "pass"} {
        puts "ORDERING $test PASS"
      } else {
        puts "$verdict, on release 1.5, where the test must pass"
        set escaped 1
      }
      continue
    }
    if {$verdict eq "pass" || ![string match "ORDERING FAIL:*" $verdict]} {
      if {$verdict eq "pass"} {
        set verdict "ORDERING $test PASS"
      }
      puts "$verdict, not a failure of the test's own on release 1.5"
      set escaped 1
      continue
    }
    set channel [open $work/release_1_5/$test.log]
    set lines [split [read $channel] \n]
    close $channel
    lassign [dict get $later $test] rule variants
    set own [lsearch -all -inline -glob $lines "ORDERING FAIL: $test (*): cycle *: *$rule*"]
    foreach line $own {
      puts $line
    }
    if {[llength $own] != $variants} {
      puts "ORDERING FAIL: $test gives its rule's failure in [llength $own] of its $variants variants on release 1.5"
      set escaped 1
    }
  }
  if {$escaped} {
    puts "ORDERING FAIL: not every test gives its expected result on release 1.5"
    exit 1
  }
  puts "ORDERING PASS: the earlier tests pass on release 1.5, and every variant of\
    [join [dict keys $later] ", "] fails there"
  exit 0
}

# Release 1.4 is release 1.3's RTL at f231cd6 with ECO 2's patch. Every test but the exempt ones
# must fail there with a failure line of its own. A crash, a time-out or a failed build does not
# count, for an exempt test either.
set tree $work/release_1_4
file delete -force $tree
file mkdir $tree
exec git -C $root archive f231cd6 rtl eco/eco2/rtl.patch | tar -x -C $tree
exec patch -p1 -d $tree < $tree/eco/eco2/rtl.patch
if {[build release_1_4 $tree/rtl]} {
  exit 1
}

# plane_skew checks the frame numbering against plane skew, which release 1.4 already meets.
# stall_room and stall_room_short_frames check for cells kept as holes while their plane has room.
# Release 1.4 keeps no such holes, since it stores every cell that finds a free slot, and passes
# them.
set exempt {plane_skew stall_room stall_room_short_frames}
set escaped 0
foreach test $release_tests {
  set verdict [run_test release_1_4 $test]
  set own [string match "ORDERING FAIL:*" $verdict]
  if {$verdict eq "pass"} {
    set verdict "ORDERING $test PASS"
    set own [expr {$test in $exempt}]
  }
  if {$test in $exempt} {
    set verdict "$verdict, exempt on release 1.4"
  }
  set verdicts($test) $verdict
  if {$own} {
    puts $verdict
  } else {
    puts "$verdict, not a failure of the test's own"
    set escaped 1
  }
}

# The one-source stall variants fail on release 1.4 as well, so we also require the two stalls
# with many sources to fail egress_stall's bound for cells that find their plane full.
set channel [open $work/release_1_4/egress_stall.log]
set lines [split [read $channel] \n]
close $channel
foreach sources {9 26} {
  set line [lsearch -inline -glob $lines "ORDERING FAIL: egress_stall ($sources sources,*found their plane full more than*"]
  if {$line eq ""} {
    puts "ORDERING FAIL: egress_stall with $sources sources keeps within the full-plane bound on release 1.4"
    set escaped 1
  } elseif {$line ne $verdicts(egress_stall)} {
    puts $line
  }
}
if {$escaped} {
  puts "ORDERING FAIL: not every test gives its expected result on release 1.4"
  exit 1
}
puts "ORDERING PASS: every test but [join $exempt ", "] fails on release 1.4"
exit 0
