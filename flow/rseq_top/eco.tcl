# rseq_top ECO settings

# The memories' lead on the extracted routes, in ps, with the delay buffer that brings a memory up
# (flow/common/eco.tcl). The top's own CORE_CLK skew has an aim of 70 ps and its registers spread
# by about 20 ps. On the closure layout one queue table's write clock lay 70.4 ps ahead of the
# latest register and set that skew alone, with the next memory 62.2 ps ahead. Sign-off's
# extraction reads a few ps apart from the router's, so the room leaves 6 ps below the aim.
set memory_skew_clock CORE_CLK
set memory_skew_room 64
set memory_skew_buffer BUFx2_ASAP7_75t_L

# driver sizes of a memory's last tap cell, strongest first, which the stage steps down through
# before it adds a delay buffer
set memory_skew_sizes {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# Sign-off read 7 ps less hold at a memory's write data than the router's own extraction, and
# slew on the scan enable's nets up to twice the router's figure. The stage therefore repairs
# hold to 10 ps and slew to 85% of the cells' 320 ps limit, in ps, and gives every scan enable
# net longer than the length in um a strong driver.
set eco_slew_limit 272
set eco_hold_margin 10
set scan_enable_port scan_en
set scan_enable_length 100
set scan_enable_buffer BUFx6f_ASAP7_75t_L
set scan_enable_inverter INVx4_ASAP7_75t_L
