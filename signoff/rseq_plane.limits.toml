# Abeokuta-RSEQ plane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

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
