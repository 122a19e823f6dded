# SRAM clock gate slack

source flow/settings.tcl
source flow/corners.tcl

# Read the routed layout at one corner, with its extracted wires
set corner $::env(GATE_CORNER)
if {$corner ni {slow fast}} {
  error "GATE_CORNER is '$corner', not slow or fast"
}
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $::env(GATE_DEF)
read_spef $::env(GATE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]

# Report the enable's setup and hold check at each SRAM gate
set ps [sta::time_sta_ui 1e-12]
set gates 0
foreach inst [get_cells -hierarchical *.u_clock_gate] {
  set name [get_full_name $inst]
  set enable [get_pins $name/ENA]
  set setup [get_property $enable slack_max]
  set hold [get_property $enable slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
    error "$name/ENA is not timed"
  }
  puts [format "gate %-32s corner %s setup %7.1f ps hold %7.1f ps" $name $corner [expr {$setup / $ps}] [expr {$hold / $ps}]]
  incr gates
}
if {$gates == 0} {
  error "no SRAM clock gate in $::env(GATE_DEF)"
}
