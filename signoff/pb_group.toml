include = ["signoff/pb_group.limits.toml", "constraints/pb_group.ports.toml"]
design = "designs/pb_group.json"

[[mode]]
name = "func"
sdc = ["constraints/pb_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pb_group.shift.sdc"]

[files]
synth = "build/pb_group/synth.v"
def = "build/pb_group/final.def"
gds = "build/pb_group/final.gds"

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

[[extra_bench]]
top = "pb_gate_tb"
files = [
  "rtl/common/pb_reset_sync.sv",
  "rtl/common/pb_rf_64x64.sv",
  "rtl/reorder/pb_reorder.sv",
  "rtl/reorder/pb_reorder_dispatch.sv",
  "rtl/reorder/pb_reorder_egress.sv",
  "rtl/reorder/pb_reorder_freed.sv",
  "rtl/reorder/pb_reorder_hash.sv",
  "rtl/reorder/pb_reorder_head_select.sv",
  "rtl/reorder/pb_reorder_intake.sv",
  "rtl/reorder/pb_reorder_levels.sv",
  "rtl/reorder/pb_reorder_return_buffer.sv",
  "rtl/reorder/pb_reorder_slots.sv",
  "rtl/reorder/pb_reorder_tracker.sv",
  "rtl/top/pb_axi_slave.sv",
  "rtl/top/pb_clock_divider.sv",
  "rtl/top/pb_commit_control.sv",
  "rtl/top/pb_credit_arbiter.sv",
  "rtl/top/pb_gauss_jordan.sv",
  "rtl/top/pb_hash.sv",
  "rtl/top/pb_ingress_lane.sv",
  "rtl/top/pb_register_block.sv",
  "rtl/top/pb_spine_register.sv",
  "rtl/top/pb_top.sv",
  "tb/pb_ref_model.sv",
  "tests/bench/pb_macro_clock_check.sv",
  "tests/bench/pb_gate_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+test=banks +seed=1", "+test=buffers +seed=2", "+test=reset +seed=3", "+test=busy +seed=4"]
