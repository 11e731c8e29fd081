# Abeokuta-RSEQ plane partition: the specification's limits
kind = "block"
kit = "asap7"
# planned size: the first synthesis count, which the specification takes as the plan
cells = 14000

[limits]
# 3% per rail shared between the levels, whose drops add
ir_drop_pct = 0.5

[timing]
max_delay_ns = 0.9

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

[routing]
top_layer = "M5"

# outline at the specification's 58% utilization, frozen with the RTL (88.614 x 59.940 um)
[[goal]]
figure = "die_area_um2"
max = 5312
