include = "signoff/rseq_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rseq_top/synth/rseq_top.v"
def = "build/rseq_top/final/rseq_top.def"
gds = "build/rseq_top/final/rseq_top.gds"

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
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.sv"]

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
