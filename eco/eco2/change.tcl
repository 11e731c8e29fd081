# ECO 2 on release 1.3's top: each plane's buffer-full flag in status word 0, bits 19:16
#
#   flag_next = rst_n & (held | (flag & !capture))
#   word bit  = plane data | (capture & flag)
#
# held is the count's registered drop (full_drop_held[p]), capture the status cell's last stage
# (stage3_status), and plane data the word's bit before the change, which reads 0 in a status cell.
# The counts sit at the east end of the core and word 0 enters slice 0 of the egress at the west
# end, 350 um away, and the spares are single-strength cells. So each flag register stands half
# way, and chains of spare inverters carry held to it and the flag on to the egress, each within
# a cycle and under the slew limit.

# Anchors are the nets of pins in release 1.3's final netlist. A tree anchor is also found behind
# buffers, and an inverted tree behind an odd number of inverters.
set change_anchors {
  capture {inverted_tree u_core.stage3_status$_SDFF_PP0_ QN}
  capture_n {tree u_core.stage3_status$_SDFF_PP0_ QN}
  reset {tree _047392_ Y}
}

# The plane data of bit 16 + p is cut at the output of the gate that drives the slice's ring
# entries and its output register.
set change_cuts {
  data16 _059861_ Y
  data17 _059872_ Y
  data18 _059883_ Y
  data19 _059890_ Y
}

# The RTL register that each flag flop stands for, which the equivalence check's copy of the
# netlist names it after
set change_registers {}

# inverters of each chain, an odd number
set chain_stages 3

# gates: name, cluster, spare kind, and the signal on each pin
set change_gates {}
set change_paths [dict create]
proc chain {plane name source from to} {
  set signal $source
  for {set stage 0} {$stage < $::chain_stages} {incr stage} {
    set cluster plane${plane}_${name}$stage
    lappend ::change_gates [list $cluster $cluster inv [list A $signal Y $cluster]]
    dict set ::change_paths $cluster [list $from $to [expr {double($stage) / $::chain_stages}]]
    set signal $cluster
  }
  return $signal
}

for {set plane 0} {$plane < 4} {incr plane} {
  set bit [expr {16 + $plane}]
  lappend change_anchors held_n$plane [list pin "u_core.u_status.full_drop_held\[$plane\]\$_SDFF_PP0_" QN]
  dict set change_paths flag$plane [list held_n$plane word$bit 0.5]

  # flag register, half way
  set held [chain $plane held held_n$plane held_n$plane flag$plane]
  lappend change_registers flag$plane "u_core.u_status.full_drop_flag\[$plane\]\$_SDFF_PP0_"
  lappend change_gates \
    [list flag$plane flag$plane flop [list CLK "u_core.stage3_status\$_SDFF_PP0_" D flag_next$plane QN flag_n$plane]] \
    [list flag${plane}_value flag$plane inv [list A flag_n$plane Y flag$plane]] \
    [list flag${plane}_off flag$plane aoi22 [list A1 $held A2 $held B1 flag$plane B2 capture_n Y flag_off$plane]] \
    [list flag${plane}_next flag$plane nor2 [list A flag_off$plane B reset Y flag_next$plane]]

  # word bit, at the egress
  set flag [chain $plane flag flag_n$plane flag$plane word$bit]
  lappend change_gates \
    [list word${bit}_n word$bit aoi22 [list A1 before:data$bit A2 before:data$bit B1 capture B2 $flag Y word_n$bit]] \
    [list word$bit word$bit inv [list A word_n$bit Y data$bit]]
}
