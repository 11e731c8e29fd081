# Abeokuta-RSEQ top: the specification's limits
kind = "block"
kit = "asap7"
# planned size: the first synthesis count, which the specification takes as the plan
cells = 43000

[limits]
# 3% per rail shared between the levels, whose drops add
ir_drop_pct = 2.5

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

# The specification gives 3.0 mW for a 64x256 memory and 0.6 mW for a smaller
# one. Sign-off adds this figure to the kit views' clock energy, 2.55 mW a clock
# pin at 948.66 MHz on an ungated clock, so a 64x256 memory gets the rest of its
# 3.0 mW here. The smaller memories' views already exceed 0.6 mW and get nothing.
[power.macro_mw]
fakeram7_64x256 = 0.45

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_min_egress_cells_per_cycle"
min = 0.845

# outline of the top, frozen with the RTL (440.046 x 219.780 um)
[[goal]]
figure = "die_area_um2"
max = 96714
