# Release 1.6: the low-power build with the command-handshake repair, a
# functional ECO on the routed 1.5 database
include = "signoff/alofi_tie_lp_eco.limits.toml"
design = "build/lp_eco/src/design.json"
patience = 3

# The build's netlist of its repaired RTL, synthesized at 889 ps
[files]
synth = "build/lp_eco/synth/alofi_tie.v"
def = "build/lp_eco/pnr/final.def"
gds = "build/lp_eco/pnr/final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# Record bits 63:49 are reserved and never read
[[allow]]
what = "unread_input"
names = ["rec_tdata[63]", "rec_tdata[62]", "rec_tdata[61]", "rec_tdata[60]", "rec_tdata[59]", "rec_tdata[58]",
         "rec_tdata[57]", "rec_tdata[56]", "rec_tdata[55]", "rec_tdata[54]", "rec_tdata[53]", "rec_tdata[52]",
         "rec_tdata[51]", "rec_tdata[50]", "rec_tdata[49]"]
reason = "the record format reserves these bits, and the block does not read them"

# The ECO keeps the 1.5 layout
[frozen]
start = "build/lp/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ring_node._0912_", "u_ring_node._1502_", "u_ring_node._1503_"]
reason = "a functional ECO on the signed-off 1.5 database that adds no register: the excepted cells are the next-state gates of the two pending-command flags and an inverter, which the repair's gates replace"

# Size of the change against the estimate from the netlist difference
# (7 cells added and 3 removed, written by flow/eco_netlist.tcl)
[[goal]]
figure = "cells_added"
max = 14

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

# Power by group beside the locked goal on power_mw: the clock network, with
# the gates, and the SRAMs, with the 1.5 mW that the limits add for each
[[goal]]
figure = "clock_power_mw"

[[goal]]
figure = "macro_power_mw"
