include = "signoff/mbr_top.limits.toml"
design = "designs/mbr_top.json"

[files]
synth = "build/mbr_top/1_synth.v"
def = "build/mbr_top/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/mbr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbr_top.shift.sdc"]

# the forwarded register-file clock at the north edge
[[timing.clock]]
name = "ctl_clk_out"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "mbr_chan"
lef = "build/mbr_chan_views/mbr_chan.lef"
lib = { slow = "build/mbr_chan_views/mbr_chan_SS.lib", typical = "build/mbr_chan_views/mbr_chan_TT.lib", fast = "build/mbr_chan_views/mbr_chan_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by location after global placement, and scan_out is gated with scan_mode then"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "a lockup latch sits where a scan chain passes from one clock tree to another"
