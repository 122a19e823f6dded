# Alofi-TIE scan shift mode

# Main clock
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own arcs are derated by 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Shift holds scan_en at 1, which selects the scan data pins and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
# The hand-off views are written without them, so that a design that reads a
# view counts its own drivers and loads once.
if {![info exists ::view_boundary]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]
}

# Reference edges for the port budgets
source /opt/signoff/sdc.tcl
set main_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Main clock ports
set main_inputs [get_ports {rec_tvalid rec_tlast rec_tid* rec_tdata* res_tready scan_en}]
set main_outputs [get_ports {rec_tready res_tvalid res_tlast res_tid* res_tdata*}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend main_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend main_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$main_edge -max 4000 $main_inputs
set_input_delay {*}$main_edge -min 0 $main_inputs
set_output_delay {*}$main_edge -max 4000 $main_outputs
set_output_delay {*}$main_edge -min 0 $main_outputs

# Ring clock ports, chain 15 included
set ring_inputs [get_ports {ring_in_* scan_in[15]}]
set ring_outputs [get_ports {ring_out_* scan_out[15]}]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Resets
# rst_n and ring_rst_n are asynchronous and reach only the first stage of their
# synchronizers. Each is bounded to one shift period in place of a port budget.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Hold is meaningless for an asynchronous pin, and the bound above stands in for it.
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Clock crossings
# The two clocks stay asynchronous in shift. No chain crosses between them, and
# the functional crossings are bounded to one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between asynchronous clocks has no fixed edge to check against, so only the bound above applies.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
