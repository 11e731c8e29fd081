# rseq_plane back-end settings by stage

# clock tree: M5 wires, the cells of the clock gate and clock mux wrappers kept, skew in ps
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cells {*.u_gate *.u_mux}
set clock_skew_limit 80

# timing repair: margins in ps, SLVT share in percent
set setup_margin 20
set hold_margin 10
set slvt_limit 35.0

# The platform's dont-use list bars the HB delay cells with the thin cells, so they are freed for
# hold repair alone. Lane data and scan hops take about a fifth of the cells as hold buffers,
# which is over the repair's default cap.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# routing: detailed routing starts only with setup and hold above this slack, in ps
set route_slack_floor -10

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
