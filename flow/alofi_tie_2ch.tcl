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

# Clock tree: the edge banks' clock branches stay where the tree builder puts
# them, and the histogram SRAMs' branches are fed one level up, as in 1.0.
# Lifted by one level, the bank clocks came 80.0 ps ahead of the latest
# register at SS, the whole skew limit (trial run), so hold repair pads the
# bank inputs instead. The histogram pair lifted alone left 51.1 ps of skew at
# SS, and the hold buffers of this stage fell from 493 to 322 (trial).
if {$part_stage eq "8_cts"} {
  set sram_clock_lift {fakeram_256x64 0 fakeram7_128x64 1}
}

# Global route: repair only the ends that miss hold
# With any margin from 0 to 10 ps, hold repair here also padded about 500 ends
# that already met the margin, most by 12 to 30 ps at FF, and added 437
# buffers for 24 ends that missed it. The routed repair then padded again on
# extracted wires, so the margin was paid twice.
if {$part_stage eq "9_groute"} {
  set hold_missed_only 1
}

# Clock tree to final: the shift mode is timed beside the functional one, so
# that repair meets hold in both, because the layout constraints hold scan_en
# at 0 as sign-off's functional mode does.
set layout_modes {func constraints/layout_2ch.sdc shift constraints/shift_2ch.sdc}

# Views: the derivative's own view constraints
set view_sdc constraints/view_2ch.sdc

# Spare cells: clusters placed after global placement, before the scan stitch
# A cluster holds its cells in four rows, the scan flop behind its own clock
# gate and the tie cells at the bottom, in the low-drive LVT masters that the
# placed logic mostly uses. Clusters are placed until every row point lies
# within the aim of one, short of the 20 um limit that the floorplan check
# judges, and two of them stand on ring_clk beside the ring node.
set spare_flop SDFHx1_ASAP7_75t_L
set spare_gate ICGx2_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_rows [list \
  [list $spare_flop $spare_tie_low $spare_tie_high] \
  [list $spare_gate INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L] \
  {BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L} \
  {AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L}]
set spare_reach 20.0
set spare_aim 18.0
set spare_target_pitch 1.5
set spare_candidate_pitch 2.0
set spare_ring_clusters 2
set spare_ring_unit u_ring_node.*
set spare_port_groups {rec_* res_* ring_[io]*}
set spare_ring_strip ring_\[io\]*
set spare_strip_margin 1.0
