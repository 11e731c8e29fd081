include = "signoff/rseq_top.limits.toml"
design = "build/bench/design.json"
patience = 8

[vars]
final = "build/rseq_top/final"

[files]
synth = "build/rseq_top/synth/rseq_top.v"
def = "$final/rseq_top.def"
gds = "$final/rseq_top.gds"

[[mode]]
name = "func"
sdc = ["sdc/rseq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rseq_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "rseq_plane"
lef = "build/rseq_plane/views/rseq_plane.lef"
gds = "build/rseq_plane/final/rseq_plane.gds"
lib = { slow = "build/rseq_plane/views/rseq_plane_slow.lib", fast = "build/rseq_plane/views/rseq_plane_fast.lib", typical = "build/rseq_plane/views/rseq_plane_typical.lib" }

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
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Each rail's bumps stand 50 um apart on M9, offset by 25 um from the other rail's.
[power]
mode = "func"
sources.VDD = [["M9", 25.0, 25.0], ["M9", 75.0, 25.0], ["M9", 125.0, 25.0], ["M9", 175.0, 25.0], ["M9", 225.0, 25.0], ["M9", 275.0, 25.0], ["M9", 325.0, 25.0], ["M9", 375.0, 25.0], ["M9", 425.0, 25.0], ["M9", 25.0, 75.0], ["M9", 75.0, 75.0], ["M9", 125.0, 75.0], ["M9", 175.0, 75.0], ["M9", 225.0, 75.0], ["M9", 275.0, 75.0], ["M9", 325.0, 75.0], ["M9", 375.0, 75.0], ["M9", 425.0, 75.0], ["M9", 25.0, 125.0], ["M9", 75.0, 125.0], ["M9", 125.0, 125.0], ["M9", 175.0, 125.0], ["M9", 225.0, 125.0], ["M9", 275.0, 125.0], ["M9", 325.0, 125.0], ["M9", 375.0, 125.0], ["M9", 425.0, 125.0], ["M9", 25.0, 175.0], ["M9", 75.0, 175.0], ["M9", 125.0, 175.0], ["M9", 175.0, 175.0], ["M9", 225.0, 175.0], ["M9", 275.0, 175.0], ["M9", 325.0, 175.0], ["M9", 375.0, 175.0], ["M9", 425.0, 175.0]]
sources.VSS = [["M9", 50.0, 30.0], ["M9", 100.0, 30.0], ["M9", 150.0, 30.0], ["M9", 200.0, 30.0], ["M9", 250.0, 30.0], ["M9", 300.0, 30.0], ["M9", 350.0, 30.0], ["M9", 400.0, 30.0], ["M9", 50.0, 80.0], ["M9", 100.0, 80.0], ["M9", 150.0, 80.0], ["M9", 200.0, 80.0], ["M9", 250.0, 80.0], ["M9", 300.0, 80.0], ["M9", 350.0, 80.0], ["M9", 400.0, 80.0], ["M9", 50.0, 130.0], ["M9", 100.0, 130.0], ["M9", 150.0, 130.0], ["M9", 200.0, 130.0], ["M9", 250.0, 130.0], ["M9", 300.0, 130.0], ["M9", 350.0, 130.0], ["M9", 400.0, 130.0], ["M9", 50.0, 180.0], ["M9", 100.0, 180.0], ["M9", 150.0, 180.0], ["M9", 200.0, 180.0], ["M9", 250.0, 180.0], ["M9", 300.0, 180.0], ["M9", 350.0, 180.0], ["M9", 400.0, 180.0]]

# crossings at the top: the partitions hold every lane-to-core crossing
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "rx_rst_n*"]
to = ["u_plane*.core_rst_n", "u_plane*.rx_rst_n*"]
reason = "each partition releases its resets through its own synchronizers, which its own sign-off checks"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "the core reset is released through the top's reset synchronizer; the partitions synchronize their own copies"

[[allow]]
what = "constant_output"
names = ["eg_header[23]", "eg_header[24]", "eg_header[25]", "eg_header[26]", "eg_header[27]", "eg_header[28]", "eg_header[29]", "eg_header[30]", "eg_header[31]"]
reason = "eg_header bits 31:23 are zero by the interface"
