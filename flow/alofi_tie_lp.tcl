# Alofi-TIE low-power build of the 1.125 GHz part: layout settings by stage

# The low-power build is revision 2 with a clock gate in front of each SRAM's
# clock pin, laid out anew at the 1.125 GHz part's period on the 1.0
# floorplan. flow/settings.tcl reads this file after its own settings, so each
# line here names what the build changes, and at which stage.
set lp_stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "final"}]

# Floorplan: the 1.0 outline and the pins of the 1.0 floorplan, shape for
# shape, so that one LEF serves 1.1 and this build
set outline_kept 1
set pins_from build/pnr/1_floorplan.def

# Placement: each SRAM clock gate is fixed at the row sites nearest to its
# macro's clock pin outside the halo (flow/sram_gates.tcl)
set sram_gate_master ICGx5_ASAP7_75t_L

# Clock tree: each gate stands where an SRAM's leaf buffer stands in 1.1 and
# drives its pin alone. The clock tree stage takes out the buffer that the
# tree builder puts behind a gate and the leaf buffer that it gives a gate
# alone, and feeds each gate from the net that feeds the leaf buffers
# (flow/cts.tcl), so the shared lift setting does not apply to the gates.
