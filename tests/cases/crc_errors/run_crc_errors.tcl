# Builds the CRC-32 error-run test of the partition in the simulator and runs it
set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname [file dirname $here]]]
set build $root/build/crc_errors
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# The clock muxes and gates are LVT kit cells. The PDK models only the RVT cells, so we model them
# with a run-time copy of those, renamed.
file mkdir $build
set cells {}
foreach group {SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020} {
  set kit [open $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$group.v]
  set models [string map {_ASAP7_75t_R _ASAP7_75t_L} [read $kit]]
  close $kit
  set copy [open $build/lvt_$group.v w]
  puts -nonewline $copy $models
  close $copy
  lappend cells $build/lvt_$group.v
}

set rtl [list $root/rtl/rseq_pkg.sv]
lappend rtl {*}[lsort [glob $root/rtl/common/*.sv]]
lappend rtl {*}[lsort [glob $root/rtl/plane/*.sv]]
lappend rtl {*}[lsort [glob $root/tb/macros/*.sv]] {*}$cells
lappend rtl $root/model/rseq_ref_pkg.sv $root/tb/rseq_tb_pkg.sv $here/tb_crc_errors.sv

exec verilator --binary --timing --assert -j $threads --timescale 1ns/1fs -O2 -Wno-fatal -Wno-lint \
  -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module tb_crc_errors -Mdir $build/obj \
  -o tb_crc_errors {*}$rtl > $build/build.log 2>@1
set status [catch {exec $build/obj/tb_crc_errors 2>@1} output]
puts $output
if {![string match "*CRC_ERRORS PASS*" $output]} {
  exit 1
}
exit $status
