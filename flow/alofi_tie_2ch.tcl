# Alofi-TIE two-channel derivative: layout settings by stage

# The derivative alofi_tie_2ch builds revision 2 at two channels, with four
# edge banks, two 128-word histogram SRAMs and an outline of its own.
# flow/settings.tcl reads this file after its own settings, so each line here
# names what the derivative changes, and at which stage.
set part_stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "final"}]

# Every session: the cell name and the histogram SRAM master
set top_module alofi_tie_2ch
lappend sram_masters fakeram7_128x64

# Floorplan: the outline that the synthesis at RTL freeze gave at 54%
# starting utilization and 2:1 (run 019), kept for every later netlist
set frozen_core {184.680 92.340}

# Slice placement: the derivative's register list, and a span that starts
# over the bank row, so that the interval and clock model columns stand above
# the banks and the accumulator columns east of them, short of the histogram
# pair.
set slice_list flow/slice_registers_2ch.tsv
set datapath_span {0.22 0.70}

# Clock tree: the SRAM clock branches stay where the tree builder puts them.
# Lifted by one level, the bank clocks came 80.0 ps ahead of the latest
# register at SS, the whole skew limit (trial run). Hold repair pads the SRAM
# inputs instead.
if {$part_stage eq "8_cts"} {
  set sram_clock_lift 0
}

# Clock tree to final: the shift mode is timed beside the functional one, so
# that repair meets hold in both, because the layout constraints hold scan_en
# at 0 as sign-off's functional mode does.
set layout_modes {func constraints/layout_2ch.sdc shift constraints/shift_2ch.sdc}

# Views: the derivative's own view constraints
set view_sdc constraints/view_2ch.sdc
