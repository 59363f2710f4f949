# rslv_top sign-off configuration
include = "signoff/rslv_top.limits.toml"
design = "designs/rslv_top.json"

# Build folder and layout stage, so that a run can judge another build
# (signoff run ... -D build=FOLDER -D stage=5_clock)
[vars]
build = "build"
stage = "6_final"

[files]
synth = "$build/rslv_top/1_synth.v"
def = "$build/rslv_top/$stage.def"
gds = "$build/rslv_top/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/rslv_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rslv_top.shift.sdc"]

# The routed partition's hand-off views, with the GDS that its own sign-off passed
[[macro]]
name = "rslv_bank"
lef = "$build/rslv_bank/handoff/rslv_bank.lef"
gds = "$build/rslv_bank/handoff/rslv_bank.gds"
lib = { slow = "$build/rslv_bank/handoff/rslv_bank_slow.lib", typical = "$build/rslv_bank/handoff/rslv_bank_typical.lib", fast = "$build/rslv_bank/handoff/rslv_bank_fast.lib" }

[[macro]]
name = "fakeram_256x64"
lef = "$build/views/fakeram_256x64.lef"
lib = { typical = "$build/views/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$build/views/fakeregfile_128x64.lef"
lib = { typical = "$build/views/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches four core chains and one ring_clk chain after global placement"

[[crossing]]
scheme = "reset"
from = ["por_n", "rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through rslv_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["por_n", "rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the resets are held inactive by the tester while the chains shift, and the reset synchronisers stay out of the chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_registers.ring_acknowledge", "u_reset.core_running", "u_ring_node.core_reset_seen"]
reason = "four-phase request and acknowledge, and the core reset and its report back, each through a two-stage rslv_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write", "u_registers.ring_read_data"]
reason = "held while the request is up, and copied only on the synchronised request or acknowledge"

[[allow]]
what = "unread_input"
names = ["cmd_base[0]", "cmd_base[1]", "cmd_base[2]", "cmd_base[3]", "cmd_base[4]", "cmd_base[5]", "cmd_base[6]",
         "cmd_pitch[0]", "cmd_pitch[1]", "cmd_pitch[2]", "cmd_pitch[3]", "cmd_pitch[4]", "cmd_pitch[5]", "cmd_pitch[6]"]
reason = "base and pitch are multiples of 128 bytes, so their low seven bits are ignored"

[[allow]]
what = "constant_output"
names = ["m_axi_awburst", "m_axi_awlen", "m_axi_awsize"]
reason = "every burst is an 8-beat INCR burst of 16-byte beats, so AWBURST, AWLEN and AWSIZE are tied"

# Outline as built, at 52% starting utilization, 2:1 with the partitions in a row
[[goal]]
figure = "die_width_um"
max = 363.312

[[goal]]
figure = "die_height_um"
max = 181.71

# Setup margin at SS and hold margin at FF, in both modes
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

# Clock skew, no more than that of release 1.0
[[goal]]
figure = "clock_skew_ns"
max = 0.0505

# Power in the workload
[[goal]]
figure = "power_mw"
max = 198.60
