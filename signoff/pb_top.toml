include = ["signoff/pb_top.limits.toml", "constraints/pb_top.ports.toml", "build/pb_top/power_sources.toml"]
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

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access completes with OKAY, as the register map states, so both responses are tied to 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[19]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]"]
reason = "registers are word aligned, and no register holds write data bits 19 and 22 to 30"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, asserted asynchronously and released through the clk-domain synchronizers of the core and the forced outputs"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "an outside pin, asserted asynchronously and released through the axi_clk synchronizer"

[[extra_bench]]
top = "pb_gate_tb"
files = ["tb/pb_ref_model.sv", "tests/bench/pb_macro_clock_check.sv", "tests/bench/pb_gate_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=banks +seed=1", "+test=buffers +seed=2", "+test=reset +seed=3", "+test=busy +seed=4"]

# The register block with 4-bit ECC counters, which a run can fill. The
# design and every netlist keep 32-bit counters, so the bench's own runs
# cannot reach a saturated counter.
[[extra_bench]]
top = "pb_saturation_tb"
files = ["tb/pb_ref_model.sv", "tests/bench/pb_saturation_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]
