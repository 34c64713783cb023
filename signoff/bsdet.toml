include = "signoff/bsdet.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bsdet.v"
def = "build/layout/final.def"
gds = "build/layout/bsdet.gds"

[[mode]]
name = "func"
sdc = ["constraints/bsdet_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsdet_shift.sdc"]

# the kit ships no usable model of these macros
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement, after synthesis"

# the workload run's window across the slot boundary gives the activity
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
