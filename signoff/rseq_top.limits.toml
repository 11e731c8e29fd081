# Abeokuta-RSEQ top: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[[timing.clock]]
name = "CORE_CLK"
modes = ["func"]
period_ns = 1.054
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "RX_LCLK*"
modes = ["func"]
period_ns = 1.2422
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "SCAN_CLK"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.06, 0.5]
against = "pin"

[[timing.port]]
name = "eg_ready"
modes = ["func"]
input_ns = [0.0, 0.52]

[[timing.port]]
name = "eg_data*"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "eg_header*"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "eg_valid"
modes = ["func"]
output_ns = [0.0, 0.47]

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram7_64x21 = 0.6
fakeregfile_64x64 = 0.6
fakeram7_64x28 = 0.6

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_min_egress_cells_per_cycle"
min = 0.845
