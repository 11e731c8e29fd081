# rseq_top ECO settings

# The memories' lead on the extracted routes, in ps, with the delay buffer that brings a memory up
# (flow/common/eco.tcl). The top's own CORE_CLK skew has an aim of 70 ps and its registers spread
# by about 20 ps. On the closure layout one queue table's write clock lay 70.4 ps ahead of the
# latest register and set that skew alone, with the next memory 62.2 ps ahead. Sign-off's
# extraction reads a few ps apart from the router's, so the room leaves 6 ps below the aim.
set memory_skew_clock CORE_CLK
set memory_skew_room 64
set memory_skew_buffer BUFx2_ASAP7_75t_L
