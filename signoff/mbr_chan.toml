include = "signoff/mbr_chan.limits.toml"
design = "designs/mbr_chan.json"

[files]
synth = "build/mbr_chan/1_synth.v"
def = "build/mbr_chan/final.def"
gds = "build/mbr_chan/final.gds"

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

# clock domain crossings; in shift every domain runs on scan_clk, so nothing crosses
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray", "u_tx_fifo.write_gray", "u_tx_fifo.read_gray"]
reason = "FIFO pointers cross in Gray code, one bit changing at a time, each into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_entry*", "u_tx_fifo.g_entry*"]
reason = "a FIFO word is written before the pointer that covers it moves, and is read only once that pointer has been synchronized"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "each reset reaches only two-flop reset synchronizers, which take both of its edges on their own clock"

# port budgets of the partition, as the top's floorplan allots them
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0
against = "pin"

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0
against = "pin"

[[timing.port]]
name = ["req_*", "ret_*", "evt_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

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

# The crossing check sees the structure of each crossing. Gray coding, pulse widths and the data's stability are
# the bench's, so each has a deliberate fault that the bench must catch.
[[fault]]
patch = "tests/faults/binary_pointer.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/late_fifo_word.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/short_frame_pulse.patch"
fails = "bench"

# The workload run's steady full-rate window, fixed once from the bench's timeline before any power change
# (make power-window: the core clock edges at which the bench's access-rate window opens and closes, cycles 255
# and 2255 of the workload run in the bench's build for sign-off), the same for release 1.3 and release 1.4.
[power]
from_ns = 256
to_ns = 2256

# Release 1.4's power target: 10% below release 1.3's 5.098 mW over the same window (record 047)
[[goal]]
figure = "power_mw"
max = 4.588
