# rslv_top release 1.2 sign-off configuration: the reserved-filter change
# made in metal alone on the release 1.1 layout
include = "signoff/rslv_top.limits.toml"
name = "rslv_top-eco"
design = "designs/rslv_top_eco.json"

[vars]
build = "build"

# The changed layout against the resynthesized patched RTL
[files]
synth = "$build/rslv_top_eco/1_synth.v"
def = "$build/rslv_top_eco/6_final.def"
gds = "$build/rslv_top_eco/6_final.gds"

# Everything that chip integration holds from release 1.1 stays: the cells
# and fill in their places, the clock tree, the ports and pins, the outline,
# and every wire and via of the supply grid above M7
[frozen]
start = "$build/rslv_top/6_final.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.2 is a metal-only change of the release 1.1 top on its spare cells"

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

# The change's own targets: no cell added, removed, moved or resized, and
# no net routed again but the 46 whose pins the change moves (21 new nets,
# 15 nets that gain or lose a pin and the tie nets of 10 spare groups)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 46

# Outline as built, at 52% starting utilization, 2:1 with the partitions in a row
[[goal]]
figure = "die_width_um"
max = 363.312

[[goal]]
figure = "die_height_um"
max = 181.71
