# rseq_plane back-end settings by stage

# clock tree: M5 wires, the cells of the clock gate and clock mux wrappers kept, skew in ps
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cells {*.u_gate *.u_mux}
set clock_skew_limit 80

# lane trees: cells of the root, of the buffer behind each gate and of the middle and leaf
# buffers, and the most loads of a leaf and of a middle buffer
set lane_root_buffer BUFx16f_ASAP7_75t_L
set gate_buffer BUFx16f_ASAP7_75t_L
set leaf_buffer BUFx12_ASAP7_75t_L
set leaf_size 30
set middle_size 4

# lane input registers: lead on the lane's mean arrival, tolerance behind it, in ps, and cells
# The stage reads skew with the 5% derates, which add about 30 ps to a lane's spread at the slow
# corner, so a lead of 35 ps keeps that skew under its 80 ps limit. Sign-off holds port
# registers within 62 ps of the mean.
set input_lead 35
set input_tolerance 5
set tap_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set delay_buffer BUFx2_ASAP7_75t_L

# timing repair: the estimate that the trees were balanced on
set repair_estimate placement

# timing repair: margins in ps, SLVT share in percent
set setup_margin 20
set hold_margin 10
set slvt_limit 35.0

# The platform's dont-use list bars the HB delay cells with the thin cells, so they are freed for
# hold repair alone. Lane data takes most of the hold buffers, about 6% of the cells.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 20

# a hold cell in front of every synchronizer input (crossing_hold.tcl), about 22 ps at the slow
# corner, and about 45 ps in front of the read pointers'
set crossing_hold_cell HB1xp67_ASAP7_75t_L
set read_pointer_hold_cell HB3xp67_ASAP7_75t_L

# routing: detailed routing starts only with setup and hold above this slack, in ps
set route_slack_floor -10

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO: hold margin on the extracted routes in ps, and global route edges over the adjusted
# capacity, with free tracks, left to the detailed router
set eco_hold_margin 5
set eco_reserve_edges 2
