include = ["signoff/pb_reorder.limits.toml", "constraints/pb_reorder.ports.toml"]
design = "designs/pb_reorder.json"

[[mode]]
name = "func"
sdc = ["constraints/pb_reorder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pb_reorder.shift.sdc"]

[files]
synth = "build/pb_reorder/synth.v"
def = "build/pb_reorder/final.def"
gds = "build/pb_reorder/final.gds"

[power]
# Average over the 1500 cycles in which the workload measures its rates,
# so neither the prefill nor the drain counts.
from_ns = 326.819
to_ns = 1660.319

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL ties scan_out to 0"
