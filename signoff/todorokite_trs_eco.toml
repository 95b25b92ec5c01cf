# Release 1.1: release 1.0 with the AHB subordinate's ERROR response, as an ECO on its final database
include = "signoff/todorokite_trs.limits.toml"
design = "build/release_1_1/design.json"

# The patched RTL's synthesis, with release 1.0's settings, is the reference for equiv
[files]
synth = "build/release_1_1/synth/todorokite_trs.reference.v"
odb = "build/release_1_1/final/todorokite_trs.odb"
gds = "build/release_1_1/final/todorokite_trs.gds"

# Everything but the new logic, its hold buffers and their wires stays as release 1.0 left it
[frozen]
start = "build/final/todorokite_trs.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_82124__5900"]
reason = "_82124__5900 is the tie cell that held ahb_hresp at OKAY in release 1.0, replaced by the ERROR response logic"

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

# Scan ports in functional mode: at least the tester's half period of clk (the hclk chain has more)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# Scan shift: every port has the tester's budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Crossings between clk and hclk: two request and acknowledge handshakes, whose data registers hold
# still from the request until the acknowledge returns
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.req_reg", "u_cdc_config.ack_reg", "u_cdc_config.reload_request_reg", "u_cdc_counter.req_reg", "u_cdc_counter.ack_reg"]
reason = "request, acknowledge and the core's reload request, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.hold_enable_reg", "u_cdc_config.hold_age_limit[*]_reg", "u_cdc_config.hold_out_limit[*]_reg", "u_cdc_config.hold_reload_reg"]
to = ["u_cdc_config.cfg_enable_reg", "u_cdc_config.cfg_age_limit[*]_reg", "u_cdc_config.cfg_out_limit[*]_reg", "u_cdc_config.reload_request_reg"]
reason = "settings held on hclk from the request until its acknowledge; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_counter.hold_select[*]_reg"]
to = ["u_cdc_counter.snapshot[*]_reg"]
reason = "counter select held on hclk during the snapshot request; the core takes the snapshot on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_counter.snapshot[*]_reg"]
to = ["u_ahb_regs.ahb_hrdata[*]_reg"]
reason = "snapshot held on clk until the request falls; the read data is loaded on the synchronized acknowledge"

# Port bits that the interface specification leaves unused
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[*]", "ahb_htrans[0]",
  "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is a 32-bit word access at a word address, NONSEQ and SEQ are taken alike, and the registers hold at most 8 bits, so write data bits 31 to 8 are unused"

[[allow]]
what = "unread_input"
names = ["hit_data[167]", "hit_data[367]"]
reason = "sign bit of |n.d| in each lane, which the gradient ignores"


# Hand-off views of release 1.1, made again by make from the ECO's final database
[[rebuilt]]
committed = "views/release_1_1/todorokite_trs.lef"
built = "build/release_1_1/views/todorokite_trs.lef"

[[rebuilt]]
committed = "views/release_1_1/todorokite_trs_ss.lib"
built = "build/release_1_1/views/todorokite_trs_ss.lib"

[[rebuilt]]
committed = "views/release_1_1/todorokite_trs_ff.lib"
built = "build/release_1_1/views/todorokite_trs_ff.lib"

# Goals of the ECO. Hold at FF keeps 5 ps for a parent that times the block flat, which read hold
# inside a block 4 to 6 ps worse than the block alone. Setup may not fall below release 1.0's
# figure (P19).
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.018969

# Size of the ECO, as frozen counts it. Nine cells carry the function and one tie goes. Release
# 1.0 sits at 56.07%, so 72.7 um2 of cells, about 830 of a BUFx2's 0.0875 um2, would take
# utilization to the own check's 56.5%. The ECO keeps to about half of that.
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The route clears the wires of the 845 nets that the functional and timing steps change and of the
# two that stopped the router on DRT-1231 in P21, and keeps every other wire. The router may also
# rip up neighbours of those nets in its repair iterations. The bound allows twice the cleared nets.
[[goal]]
figure = "nets_rerouted"
max = 1700
