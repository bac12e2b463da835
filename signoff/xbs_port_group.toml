include = ["signoff/xbs_port_group.limits.toml", "signoff/xbs_port_group.$variant.toml"]
name = "xbs_port_group-$variant"
design = "designs/xbs_port_group.json"

[vars]
variant = "base"

[files]
synth = "build/xbs_port_group/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/xbs_port_group.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/xbs_port_group.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ingress pins 4 um from the block's, with the block's 380 ps plus the top's port buffer and the clock offset between the levels
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

# crossbar beats 47 um below the block's pins, with the block's 525 ps plus that wire, the top's port buffer and the clock offset
[[timing.port]]
name = ["xbar_beat_*"]
modes = ["func"]
output_ns = [0.0, 0.600]

# resolver, matcher, reset tree and slot timer in the band, up to 400 um away
[[timing.port]]
name = ["res_*", "mat_*", "slot_start", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]

# register file, up to 750 um away
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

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

# the top's repeaters drive each input, and each output sees 50 um of wire and a buffer
[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and chains are stitched by placement, while the RTL ties scan_out low"

[power]
workload = "test=workload"
