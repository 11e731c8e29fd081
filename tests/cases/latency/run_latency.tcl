# Builds the latency testbench in the simulator and runs it: tclsh run_latency.tcl [LIMIT]
set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname [file dirname $here]]]
set limit [expr {$argc > 0 ? [lindex $argv 0] : 10}]
set build $root/build/latency

# The clock gates are LVT kit cells. The PDK models only the RVT cells, so we model them with a
# run-time copy of those, renamed.
file mkdir $build
set kit [open $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v]
set models [string map {_ASAP7_75t_R _ASAP7_75t_L} [read $kit]]
close $kit
set cells $build/cells_lvt.v
set copy [open $cells w]
puts -nonewline $copy $models
close $copy

set rtl [list $root/rtl/rseq_pkg.sv]
lappend rtl {*}[lsort [glob $root/rtl/common/*.sv]]
foreach file [lsort [glob $root/rtl/top/*.sv]] {
  if {[file tail $file] ne "rseq_top.sv"} {
    lappend rtl $file
  }
}
lappend rtl {*}[lsort [glob $root/tb/macros/*.sv]] $cells $here/tb_latency.sv

exec verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module tb_latency -Mdir $build/obj -o tb_latency {*}$rtl > $build/build.log 2>@1
set status [catch {exec $build/obj/tb_latency +limit=$limit 2>@1} output]
puts $output
exit $status
