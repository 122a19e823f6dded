# Slow and fast corner views

# Fast corner libraries (FF, 0.77 V, 0 C)
set fast_libs {}
foreach vt {L R SL} {
  foreach group {AO_*VT_FF_nldm_211120.lib.gz INVBUF_*VT_FF_nldm_220122.lib.gz \
                 OA_*VT_FF_nldm_211120.lib.gz SIMPLE_*VT_FF_nldm_211120.lib.gz \
                 SEQ_*VT_FF_nldm_220123.lib} {
    lappend fast_libs $lib_dir/asap7sc7p5t_[string map [list * $vt] $group]
  }
}

# Each SRAM has one typical view, which serves both corners under the
# constraints' 10% derate on its arcs.
lappend fast_libs {*}$sram_libs

proc read_corner_views {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# Read the constraints of every timed mode behind the clock tree
# A part's settings may list its modes in layout_modes, as pairs of name and
# SDC file with the main mode first, so that repair meets all of them at once.
# The main mode takes the corners' own scenes (slow, fast), and each further
# mode gets a scene at each corner, named after both (shift_slow).
proc read_mode_constraints {} {
  if {![info exists ::layout_modes]} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    return
  }
  set first [lindex $::layout_modes 0]
  foreach {mode sdc} $::layout_modes {
    set_mode $mode
    if {$mode ne $first} {
      define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
      define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    }
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
  }
  set_mode $first
}

proc load_corner_checkpoint {name} {
  read_corner_views
  read_db $::pnr_dir/$name.odb
  set ::clock_tree_built 1
  read_mode_constraints
  source $::rc_script
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc report_corner_timing {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  foreach scene [get_scenes *] {
    set corner [get_name $scene]
    if {[info exists ::layout_modes]} {
      puts [format "worst slack at %s: setup %.2f, hold %.2f" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    puts "worst paths at corner $corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 3
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
  }
}

proc report_clock_tree {} {
  foreach corner {slow fast} {
    puts "clock tree at corner $corner"
    report_clock_skew -clock clk -corner $corner
    report_clock_latency -clock clk -corner $corner
  }
}
