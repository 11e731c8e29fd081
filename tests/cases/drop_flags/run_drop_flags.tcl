# Runs the buffer-full flag tests: tclsh run_drop_flags.tcl [--fault NAME|all]
set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname [file dirname $here]]]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set tests {capture_edge back_to_back reset_between all_planes}
set source $root
set work $root/build/drop_flags

# hand-made faults of rseq_status.sv: the test that must catch each, the text and its
# replacement
set flag_line "      full_drop_flag <= full_drop_held | (full_drop_flag & {4{!capture}});"
set word_line "    words\[0\] = {12'd0, full_drop_flag, tag, 1'b0, CONFIG_SOURCE};"
set faults [dict create \
  clear_wins [list capture_edge $flag_line \
    "      full_drop_flag <= (full_drop_held | full_drop_flag) & {4{!capture}};"] \
  never_cleared [list capture_edge $flag_line \
    "      full_drop_flag <= full_drop_held | full_drop_flag;"] \
  reset_kept [list reset_between "      full_drop_flag <= '0;\n" ""] \
  swap_planes_1_2 [list capture_edge $word_line \
    "    words\[0\] = {12'd0, full_drop_flag\[3\], full_drop_flag\[1\], full_drop_flag\[2\], full_drop_flag\[0\], tag, 1'b0, CONFIG_SOURCE};"] \
  swap_planes_0_3 [list capture_edge $word_line \
    "    words\[0\] = {12'd0, full_drop_flag\[0\], full_drop_flag\[2\], full_drop_flag\[1\], full_drop_flag\[3\], tag, 1'b0, CONFIG_SOURCE};"] \
  held_reset [list reset_between "      full_drop_held <= '0;\n" ""]]

set fault_names {}
if {$argc == 2 && [lindex $argv 0] eq "--fault"} {
  set fault_names [lindex $argv 1]
  if {$fault_names eq "all"} {
    set fault_names [dict keys $faults]
  }
  foreach name $fault_names {
    if {![dict exists $faults $name]} {
      puts "DROP_FLAGS FAIL: no fault $name, only [join [dict keys $faults] {, }]"
      exit 1
    }
  }
} elseif {$argc != 0} {
  puts "DROP_FLAGS FAIL: arguments are --fault NAME or --fault all"
  exit 1
}

if {![file exists $source/rtl/top/rseq_status.sv]} {
  puts "DROP_FLAGS FAIL: no RTL in $source"
  exit 1
}

# The clock gates are LVT kit cells. The PDK models only the RVT cells, so we model them with a
# run-time copy of those, renamed.
file mkdir $work
set kit [open $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v]
set models [string map {_ASAP7_75t_R _ASAP7_75t_L} [read $kit]]
close $kit
set cells $work/cells_lvt.v
set copy [open $cells w]
puts -nonewline $copy $models
close $copy

# Builds the tests on the RTL under rtl_root into build/drop_flags/NAME, and returns the build's
# status.
proc build {name rtl_root} {
  global work here source cells threads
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
  lappend rtl {*}[lsort [glob $source/tb/macros/*.sv]] $cells $here/tb_drop_flags.sv
  set status [catch {exec verilator --binary --timing --assert -j $threads --timescale 1ns/1fs -O2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module tb_drop_flags -Mdir $build/obj -o tb_drop_flags {*}$rtl \
    > $build/build.log 2>@1}]
  if {$status || ![file executable $build/obj/tb_drop_flags]} {
    puts "DROP_FLAGS FAIL: the build of $name failed, see $build/build.log"
    return 1
  }
  return 0
}

# Runs one test and returns pass, or the failure line that the test printed, or crash.
proc run_test {name test} {
  global work
  set build $work/$name
  set status [catch {exec $build/obj/tb_drop_flags +test=$test 2>@1} output]
  set log [open $build/$test.log w]
  puts $log $output
  close $log
  if {!$status && [string match "*DROP_FLAGS $test PASS*" $output]} {
    return pass
  }
  foreach line [split $output \n] {
    if {[string match "DROP_FLAGS FAIL:*" $line]} {
      return $line
    }
  }
  return crash
}

# the RTL
if {$fault_names eq {}} {
  if {[build rtl $source/rtl]} {
    exit 1
  }
  set failed 0
  foreach test $tests {
    set verdict [run_test rtl $test]
    if {$verdict eq "pass"} {
      puts "DROP_FLAGS $test PASS"
    } else {
      puts "DROP_FLAGS $test: $verdict"
      set failed 1
    }
  }
  if {$failed} {
    puts "DROP_FLAGS FAIL"
    exit 1
  }
  puts "DROP_FLAGS PASS"
  exit 0
}

# Each fault goes into a copy of rtl/ under build/drop_flags, and every test runs on it.
# The fault counts as caught only when its own test fails with a message of its own, not a build
# failure or a crash.
set escaped 0
foreach name $fault_names {
  lassign [dict get $faults $name] target old new
  set copy $work/fault_$name
  file delete -force $copy/rtl
  file mkdir $copy
  file copy $source/rtl $copy/rtl
  set path $copy/rtl/top/rseq_status.sv
  set file [open $path]
  set text [read $file]
  close $file
  set first [string first $old $text]
  if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
    puts "DROP_FLAGS FAULT $name: the text to change is not in rseq_status.sv exactly once"
    set escaped 1
    continue
  }
  set changed [open $path w]
  puts -nonewline $changed [string replace $text $first [expr {$first + [string length $old] - 1}] $new]
  close $changed
  if {[build fault_$name $copy/rtl]} {
    set escaped 1
    continue
  }
  set caught 0
  foreach test $tests {
    set verdict [run_test fault_$name $test]
    puts "DROP_FLAGS FAULT $name $test: $verdict"
    if {$test eq $target && [string match "DROP_FLAGS FAIL:*" $verdict]} {
      set caught 1
    }
  }
  if {$caught} {
    puts "DROP_FLAGS FAULT $name CAUGHT by $target"
  } else {
    puts "DROP_FLAGS FAULT $name ESCAPED $target"
    set escaped 1
  }
}
exit $escaped
