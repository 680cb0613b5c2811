include = "signoff/ceq.limits.toml"
design = "design.json"

# the two clocks share the core clock's rising edges: s_axil_aclk is clk divided by two
related_clocks = [["clk", "s_axil_aclk"]]

# the flow's work folder, as make's FLOW_WORK: signoff run ... -D flow=build/other
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/ceq/base/1_2_yosys.v"
odb = "$flow/results/asap7/ceq/base/6_final.odb"
gds = "$flow/results/asap7/ceq/base/6_final.gds"

# hand-off views, written by make views from the final database
[[rebuilt]]
committed = "views/ceq.lef"
built = "build/views/ceq.lef"

[[rebuilt]]
committed = "views/ceq_*.lib"
built = "build/views/ceq_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "each reset clears a two-flop synchronizer of its own clock and is released on that clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift", "capture"]
reason = "the synchronizer flops have an asynchronous clear and no scan flop has one, so they stay off the chains and keep their structure in test modes"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flops are swapped for scan flops after synthesis and stitched into eight chains after global placement; in func mode scan_en is held at 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch of the scan chain that passes from the s_axil_aclk flops to the clk flops; transparent while s_axil_aclk is low, so the shift into clk gets half a cycle of hold margin"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register block answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0 (interface specification, AXI4-Lite port table)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32 bits wide at word-aligned byte addresses and address bits [1:0] are ignored (interface specification, AXI4-Lite port table)"
