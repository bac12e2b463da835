include = ["signoff/xbs_top.limits.toml", "signoff/xbs_top.$variant.toml", "signoff/xbs_top.$variant.bumps.toml"]
name = "xbs_top-$variant"
design = "designs/xbs_top.json"

# the port audit walks about 9,500 ports one at a time, at about 1.3 ports a
# second (4,690 in 60 minutes at patience 3, beside two other runs); 12 allows
# 240 minutes
patience = 12

[vars]
variant = "base"

[files]
synth = "build/xbs_top/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/xbs_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/xbs_top.sdc"]
vars = { MODE = "shift" }

# hardened partition, eight copies
[[macro]]
name = "xbs_port_group"
lef = "build/xbs_port_group/xbs_port_group.lef"
gds = "build/xbs_port_group/final.gds"
lib = { slow = "build/xbs_port_group/xbs_port_group_SS.lib", typical = "build/xbs_port_group/xbs_port_group_TT.lib", fast = "build/xbs_port_group/xbs_port_group_FF.lib" }

# memories inside the partition
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# scan chains, 40% of the period outside in both modes
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

# tester in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# neighbours: a mid-size buffer drives each input, and each output sees 50 um of wire and a buffer
[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop xbs_reset_sync of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses both synchronizers, and the tester drives the resets in step with clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and chains are stitched by placement, while the RTL ties scan_out low"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["axi_wdata", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every writable register is cleared by a write whatever its data, and accesses are aligned 32-bit words"
