# Alofi-TIE synthesis

set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow-corner views
# RVT cells are barred and read only for the port driver that the constraints name.
# Flops without a scan twin (DFFHQx4, set and reset flops) and latches are
# barred, so that every flop can be swapped for SDFH after the floorplan.
set barred {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
read_liberty -dont_use $barred {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Price the leakier SLVT twins, which holds their share of the cells down
# Aim at 85% of the period, because the estimate spends any spare time on area
# and placement, scan flops and the clock tree then take more than it leaves.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE) aim $::env(SYNTH_AIM)]

# Keep every register under its RTL name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate the clock of wide enabled registers
set_clock_gating -min_bits $::env(SYNTH_GATE_MIN_BITS)

# Keep the units as groups for the cell count, optimised across their borders
set_keep_hierarchy -all -across -min_size $::env(SYNTH_UNIT_MIN_SIZE)

# Read the design, with the top's parameters where a target sets them
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesize
puts "synth: building $::env(SYNTH_TOP) at [get_property [get_clocks clk] period] ps"
# A late change is built as the last netlist was, operator by operator, so
# that the layout keeps most of its cells
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages {*}$like

# Report
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 5000 -format end > $out/timing_ends.txt
report_checks -path_count 8 > $out/timing_paths.txt
report_cell_usage -flat > $out/cell_usage.txt
report_check_types > $out/electrical.txt
report_choices > $out/choices.txt

# Count cells by unit and threshold flavour
set flavour_pattern {_ASAP7_75t_(SL|L|R|SRAM)$}
set total 0
set slvt 0
set macros 0
array set unit_cells {}
array set unit_slvt {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp $flavour_pattern $master -> flavour]} {
        incr macros
        continue
    }
    set name [get_full_name $cell]
    set unit [expr {[regexp {^(u_[^./]+)[./]} $name -> top_unit] ? $top_unit : "top"}]
    incr total
    incr unit_cells($unit)
    if {$flavour eq "SL"} {
        incr slvt
        incr unit_slvt($unit)
    }
}

# Write the unit table
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set table [open $out/cells_by_unit.txt w]
puts $table [format "%-18s %8s %8s" unit cells slvt]
foreach unit [lsort [array names unit_cells]] {
    set count_slvt [expr {[info exists unit_slvt($unit)] ? $unit_slvt($unit) : 0}]
    puts $table [format "%-18s %8d %8d" $unit $unit_cells($unit) $count_slvt]
}
puts $table [format "%-18s %8d %8d" total $total $slvt]
puts $table [format "macros %d, SLVT share %.1f%%" $macros $share]
close $table
puts "synth: $total standard cells, $macros macros, SLVT share [format %.1f $share]%"
if {$share > $::env(SYNTH_SLVT_MAX)} {
    puts "synth: FAIL, SLVT share above $::env(SYNTH_SLVT_MAX)%, raise SYNTH_LEAK_PRICE"
    exit 1
}

# Write the netlist
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
write_hints $out/hints
write_register_record -flat $out/registers.tsv
puts "synth: worst setup slack [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
