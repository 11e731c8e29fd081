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
