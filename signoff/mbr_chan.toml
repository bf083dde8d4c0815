include = "signoff/mbr_chan.limits.toml"
design = "designs/mbr_chan.json"

[files]
synth = "build/mbr_chan/1_synth.v"
def = "build/mbr_chan/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/mbr_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbr_chan.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, and scan_out is gated with scan_mode then"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "a lockup latch sits where a scan chain passes from one clock tree to another"

# port budgets of the partition, as the top's floorplan allots them
[[timing.port]]
name = ["rx_*"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["tx_*"]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["req_*", "ret_*", "evt_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
