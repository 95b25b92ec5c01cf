include = "signoff/todorokite_trs.limits.toml"
design = "design.json"

[files]
synth = "build/synth/todorokite_trs.v"
odb = "build/final/todorokite_trs.odb"
gds = "build/final/todorokite_trs.gds"

[[mode]]
name = "func"
sdc = ["constraints/todorokite_trs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/todorokite_trs.shift.sdc"]

# The kit's Verilog for the register files has other ports than their LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by the flow after synthesis"

# Both resets are released synchronously and timed as inputs of their own clocks
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]

# Scan shift: every port has the tester's budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
