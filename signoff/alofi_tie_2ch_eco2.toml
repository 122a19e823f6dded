# Release 1.6: revision 3 of the two-channel derivative with the command-handshake
# repair, a metal-only change on the 1.4 database
include = "signoff/alofi_tie_2ch_eco2.limits.toml"
design = "build/2ch_eco2/src/design.json"
patience = 3

# The synthesis of the repaired RTL, so that equivalence judges the changed
# layout against it
[files]
synth = "build/2ch_eco2/synth/alofi_tie_2ch.v"
def = "build/2ch_eco2/pnr/final.def"
gds = "build/2ch_eco2/pnr/final.gds"

[[macro]]
name = "fakeram_256x64"

# The kit ships no simulation model of the 128-word SRAM, only an empty stub
[[macro]]
name = "fakeram7_128x64"
model = "tests/models/fakeram7_128x64.v"

[[mode]]
name = "func"
sdc = ["constraints/func_2ch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_2ch.sdc"]

# Scan chains are stitched by location after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_out drivers are added by the layout flow; the RTL ties scan_out low"

[power]
workload = "test=workload"

# Resets and clock crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by its own domain's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_cfg_send.req_q", "u_ring_node.u_rb_send.req_q", "u_ring_node.alive_q",
        "u_clk_ctrl.u_cfg_answer.ack_q", "u_clk_ctrl.u_rb_answer.ack_q", "u_clk_ctrl.alive_q", "u_clk_ctrl.configured_q"]
modes = ["func"]
reason = "four-phase request and acknowledge, and each domain's out-of-reset and configured flags"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_q", "u_ring_node.sel_kind_q", "u_ring_node.sel_channel_q", "u_ring_node.sel_index_q",
        "u_clk_ctrl.answer_q"]
modes = ["func"]
reason = "configuration snapshot, readback selector and readback answer, held until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["spare_17_flop"]
to = ["spare_01_flop"]
modes = ["func"]
reason = "RISE in the configuration snapshot: the spare flop that holds its snapshot bit, loaded with the rest of the snapshot and held until the acknowledge returns, and the spare flop of its clk copy, loaded by the clock gate of the applied configuration"

# Record bits 63:49 are reserved and never read
[[allow]]
what = "unread_input"
names = ["rec_tdata[63]", "rec_tdata[62]", "rec_tdata[61]", "rec_tdata[60]", "rec_tdata[59]", "rec_tdata[58]",
         "rec_tdata[57]", "rec_tdata[56]", "rec_tdata[55]", "rec_tdata[54]", "rec_tdata[53]", "rec_tdata[52]",
         "rec_tdata[51]", "rec_tdata[50]", "rec_tdata[49]"]
reason = "the record format reserves these bits, and the block does not read them"

# The change keeps the 1.4 layout's base layers
[frozen]
start = "build/2ch_eco/pnr/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change: every cell of the 1.4 database, filler and tap cells included, stays of the same master in the same place, so that the base-layer masks of revisions 2 and 3 are reused"

# Size of the change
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

# Nets routed again, recorded beside the estimate from the change list: the
# 18 nets that the change script rewires (its line "eco route: 18 nets changed")
[[goal]]
figure = "nets_rerouted_estimate"
value = "18"
