# rseq_top back-end settings by stage

# clock tree
set clock_wire_layer M6
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cells {*.u_gate *.u_mux}

# The stage's skew takes the late derate against the early one, about 50 ps at the top's 500 ps
# of insertion, and counts the partitions' flops through their views. Its bound is the 100 ps
# allowed across the levels plus that spread.
set clock_skew_limit 150

# The register tree's own skew, which leaves room for the memories' lead inside the top's 80 ps
set register_tree_skew 20

# Every clock net above the registers and macros, the trunk from the south-west corner among
# them, runs on M6 and M7. Nets into clock pins keep the signal layers.
set clock_layers M6-M7

# trunk, partition H and memory taps: steps between buffers in um, a tap stage's estimated
# delay and the tolerance on every target in ps, and the tree nets tried for each memory
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 110
set tap_step 100
set tap_buffer BUFx8_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set tap_delay 70
set tap_tries 20
set hang_tolerance 8
set memory_lead 40

# The memories' lead counts in the top's skew. A memory is aimed no further than this ahead of the
# latest register on global-route estimates, in ps. Without the bound the earliest memory came
# 57 ps ahead of the registers' mean and the latest register 24 ps behind it (81 ps of skew).
# Extracted, the skew comes out about 6 ps over the bound (55 ps gave 60.7 ps).
set memory_skew_room 60

# The balance goes by global-route estimates, which price the register tree's leaf wires higher
# than extraction does. Extracted, the partitions' flops came 21 ps behind the top's registers
# against 9 ps at the balance, so the partitions are aimed this much ahead of them, in ps.
set partition_lead 12

# timing repair: the estimate that the trees were balanced on
set repair_estimate global_routing

# timing repair: margins in ps, SLVT share in percent
set setup_margin 20
set hold_margin 10
set slvt_limit 35.0

# The platform's dont-use list bars the HB delay cells with the thin cells, so they are freed for
# hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# routing: detailed routing starts only with setup and hold above this slack, in ps
set route_slack_floor -10

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO: hold margin on the extracted routes in ps, and global route edges over the adjusted
# capacity, with free tracks, left to the detailed router
set eco_hold_margin 5
set eco_reserve_edges 2
