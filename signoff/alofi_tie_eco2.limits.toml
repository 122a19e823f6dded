# Alofi-TIE 1.125 GHz part with the command-handshake repair as an ECO: sign-off limits, from the specification
kind = "block"
kit = "asap7"

# ceiling on the synthesized size: twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed power of each SRAM for the drop analysis
[power]
macro_mw = { fakeram_256x64 = 1.5 }

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets by interface and mode
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["rec_*", "res_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput of the workload run, per channel
[[goal]]
figure = "bench_edges_per_kcycle_per_channel"
min = 245

# outline fixed at RTL freeze: a 230.04 x 116.10 um die around a 227.88 x 113.94 um core, 2:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 26707
max = 26708
