# rslv_bank sign-off configuration
include = "signoff/rslv_bank.limits.toml"
design = "designs/rslv_bank.json"

[files]
synth = "build/rslv_bank/1_synth.v"
def = "build/rslv_bank/6_final.def"
gds = "build/rslv_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rslv_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rslv_bank.shift.sdc"]

# Port budgets from the top's floorplan. Every port is registered inside the
# partition. Of the 909 ps that the 28 ps setup uncertainty leaves, the top
# takes 600 ps: clock-to-output (60 ps), up to 120 um of repeated M6 and M7
# wire from the central channel to the far partition (90 ps), the shared
# write data fan-out (40 ps) and the counters behind the credits (150 ps),
# about twice what it needs. The partition keeps 309 ps for its port buffer,
# the wire to or from the spine and one register, also about twice its need.
[[timing.port]]
name = ["wr_*", "rq_*", "sb_*", "cfg_*", "dbg_req_*", "rst_n"]   # north inputs and the credits
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["res_*", "dbg_rsp_*"]      # south outputs to the top's gather and ring node
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["clk", "scan_en", "scan_in*"]   # clk and the scan inputs
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["scan_out*"]               # from lockup latches that open on the falling edge, read only by a scan input
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]                       # every port in scan shift, as at the top
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"
lef = "build/views/fakeram_256x64.lef"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

[[allow]]
what = "unread_input"
names = ["rq_group"]
reason = "with the default of four lanes every read carries channel group 0, so the partition leaves the group unread; the port stays for the two-lane build"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain leaves the partition through a lockup latch on its last flop's clock, open while the clock is low, so that the next partition or the top captures it with half a cycle of hold margin"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches four chains, each ending on a lockup latch, after global placement"

# Outline at RTL freeze
[[goal]]
figure = "die_width_um"
max = 84.24

[[goal]]
figure = "die_height_um"
max = 149.85
