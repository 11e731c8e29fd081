include = "signoff/rseq_plane.limits.toml"
design = "designs/rseq_plane.json"

[files]
synth = "build/rseq_plane/synth/rseq_plane.v"
def = "build/rseq_plane/final/rseq_plane.def"
gds = "build/rseq_plane/final/rseq_plane.gds"

[[mode]]
name = "func"
sdc = ["sdc/rseq_plane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rseq_plane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.06, 0.5]
against = "pin"

[[timing.port]]
name = "row_*"
modes = ["func"]
output_ns = [0.0, 0.527]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.527]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.527]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.527]

[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "row_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "stat_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
