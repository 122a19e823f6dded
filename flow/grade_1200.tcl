# Alofi-TIE 1.2 GHz speed grade: layout settings by stage

# The grade builds revision 2 at a clk period of 833 ps on the 1.0 floorplan.
# flow/settings.tcl reads this file after its own settings, so each line here
# names what the grade changes, and at which stage.
set grade_stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "final"}]

# Every session: the grade's clock period, which the shared constraints read
source constraints/grade_1200.sdc

# Timing repair after the clock tree, on global routes and on extracted wires:
# SLVT cells are allowed, so that repair can speed up the paths that need them.
# Placement and its buffering stay on LVT cells.
if {$grade_stage in {8_cts 9_groute 10_route final}} {
  set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells *_ASAP7_75t_SL]
}

# Floorplan: the grade keeps the 1.0 outline (frozen_core), which the 54%
# starting utilization fixed at RTL freeze, so that one LEF serves both grades.
# Its own netlist's starting utilization on that outline is a figure, and the
# floorplan check judges the outline in its place.
set outline_kept 1

# Floorplan: the pins of the 1.0 floorplan, shape for shape
set pins_from build/pnr/1_floorplan.def

# Clock tree: the SRAM clock branches stay where the tree builder puts them.
# Lifted by one level, four bank branches joined the tree at its second level
# and took their clock 82 ps ahead of the latest register (trial run).
if {$grade_stage eq "8_cts"} {
  set sram_clock_lift 0
}
