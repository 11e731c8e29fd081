include = "signoff/rseq_plane.limits.toml"
design = "build/bench/rseq_plane.json"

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

# crossings between each lane clock and the core clock
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_buffer.write_gray", "g_lane[*].u_buffer.read_gray", "g_lane[*].u_buffer.drop_gray", "g_lane[*].u_receiver.locked"]
reason = "Gray-coded elastic-buffer pointers and drop count, and the lane's lock flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_buffer.g_entry[*].stored"]
reason = "elastic-buffer words, read by the core only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n*"]
reason = "each lane reset is released through a reset synchronizer in the lane domain and in the buffer's core side"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "the core reset is released through a reset synchronizer in the core domain and in each buffer's lane side"
