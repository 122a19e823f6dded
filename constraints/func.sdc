# Alofi-TIE functional mode

# Main clock
# 1,125 MHz. A speed grade's own constraints set ::grade_period to its period
# before they read this file, and every other line stands for both grades.
set main_period 889
if {[info exists ::grade_period]} {
  set main_period $::grade_period
}
create_clock -name clk -period $main_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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

# Scan shift is off in this mode, which holds the scan mux and clock gate SE pins at 0.
set_case_analysis 0 [get_ports scan_en]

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

# Record input, west edge
set record_inputs [get_ports {rec_tvalid rec_tlast rec_tid* rec_tdata*}]
set_input_delay {*}$main_edge -max 400 $record_inputs
set_input_delay {*}$main_edge -min 0 $record_inputs
set_output_delay {*}$main_edge -max 355 [get_ports rec_tready]
set_output_delay {*}$main_edge -min 0 [get_ports rec_tready]

# Result output, east edge
set result_outputs [get_ports {res_tvalid res_tlast res_tid* res_tdata*}]
set_output_delay {*}$main_edge -max 355 $result_outputs
set_output_delay {*}$main_edge -min 0 $result_outputs
set_input_delay {*}$main_edge -max 400 [get_ports res_tready]
set_input_delay {*}$main_edge -min 0 [get_ports res_tready]

# Register ring, north edge
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Scan ports, south edge
set main_scan_inputs [get_ports scan_en]
set main_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend main_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend main_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$main_edge -max 400 $main_scan_inputs
set_input_delay {*}$main_edge -min 0 $main_scan_inputs
set_output_delay {*}$main_edge -max 355 $main_scan_outputs
set_output_delay {*}$main_edge -min 0 $main_scan_outputs

# Chain 15 holds the ring_clk flops, so its ports are timed against ring_clk.
set_input_delay {*}$ring_edge -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max 355 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n and ring_rst_n are asynchronous and reach only the first stage of their
# synchronizers. Each is bounded to one clk period in place of a port budget.
set_max_delay $main_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $main_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Hold is meaningless for an asynchronous pin, and the bound above stands in for it.
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Clock crossings
# clk and ring_clk are asynchronous. Every crossing is a synchronizer input or a
# bus held until its acknowledge returns, so each path is bounded to one clk
# period, the shorter one, to keep bus skew well inside two receiving cycles.
set_max_delay $main_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $main_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between asynchronous clocks has no fixed edge to check against, so only the bound above applies.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
