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
reason = "the flops are swapped for scan flops after synthesis and the chains are stitched after placement"

[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "the scan outputs stay tied low until the chains are stitched"

[[allow]]
what = "unread_input"
names = ["scan_in"]
reason = "the scan inputs are read only once the chains are stitched"
