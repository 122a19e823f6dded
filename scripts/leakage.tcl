# Leakage by threshold voltage

source flow/settings.tcl

# Read the corner's views
set corner $::env(LEAKAGE_CORNER)
set groups {AO_*VT_@_nldm_211120.lib.gz INVBUF_*VT_@_nldm_220122.lib.gz \
            OA_*VT_@_nldm_211120.lib.gz SIMPLE_*VT_@_nldm_211120.lib.gz SEQ_*VT_@_nldm_220123.lib}
foreach vt {L R SL} {
  foreach group $groups {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list * $vt @ $corner] $group]
  }
}
foreach lib $sram_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $::env(LEAKAGE_DEF)
puts "leakage: $::env(LEAKAGE_DEF) at corner $corner"

# Count the standard cells by flavour
array set cells {L 0 R 0 SL 0}
foreach inst [get_cells *] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $inst ref_name] -> flavour]} {
    incr cells($flavour)
  }
}
puts [format "leakage: %d LVT, %d RVT and %d SLVT cells, fill and taps included" $cells(L) $cells(R) $cells(SL)]

# Report the leakage of the standard cells and the SRAMs, which needs no activity
with_output_to_variable report { report_power }
puts $report
array set leakage {}
foreach group {Sequential Combinational Macro} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> value] || ![string is double -strict $value]} {
    puts "leakage: FAIL, no $group line in the power report"
    exit 1
  }
  set leakage($group) [expr {$value * 1e6}]
}
puts [format "leakage standard cells %.1f uW, SRAMs %.1f uW at corner %s" \
  [expr {$leakage(Sequential) + $leakage(Combinational)}] $leakage(Macro) $corner]
