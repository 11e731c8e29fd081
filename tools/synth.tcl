# Synthesis of one level, run as: gatesyn tools/synth.tcl
set top $::env(TOP)
set out $::env(SYNTH_DIR)

# libraries
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)
read_lef $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)
flow_source $::env(RC_TCL)

# settings
set_thread_count $::env(THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Instantiated cells stay, clock gates and clock muxes among them.
read_rtl -top $top -include rtl {*}$::env(RTL)
read_sdc -read_dir /opt/signoff $::env(SDC)

# The top's cell count is bound by the size limit, so it is built at high effort, which gave 5%
# fewer cells than the default on release 1.6's RTL for about four times the run time.
set options {}
if {$top eq "rseq_top"} {
  set options {-effort high}
  set_layout_estimate -figures {derate 0.05}
}
synthesize {*}$options -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
