include = ["signoff/pb_top.limits.toml", "constraints/pb_top.ports.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/pb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pb_top.shift.sdc"]

[files]
synth = "build/pb_top/synth.v"
def = "build/pb_top/final.def"
gds = "build/pb_top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "pb_group"
lef = "build/pb_group/pb_group.lef"
gds = "build/pb_group/final.gds"
lib = { slow = "build/pb_group/pb_group_slow.lib", typical = "build/pb_group/pb_group_typical.lib", fast = "build/pb_group/pb_group_fast.lib" }

[[macro]]
name = "pb_reorder"
lef = "build/pb_reorder/pb_reorder.lef"
gds = "build/pb_reorder/final.gds"
lib = { slow = "build/pb_reorder/pb_reorder_slow.lib", typical = "build/pb_reorder/pb_reorder_typical.lib", fast = "build/pb_reorder/pb_reorder_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL ties scan_out to 0"
