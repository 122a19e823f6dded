# Setup paths by class

source flow/settings.tcl

# Read the layout at the slow corner
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $::env(PATHS_DEF)
set ::clock_tree_built [expr {$::env(PATHS_CLOCKS) eq "propagated"}]
read_sdc $::env(PATHS_SDC)
source $rc_script
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
  set parasitics "extracted wires from $::env(PATHS_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "paths: $::env(PATHS_DEF), $::env(PATHS_CLOCKS) clocks, $parasitics"

# Name the class of a path from its start and end pins
# Order matters: a port path or an SRAM pin path is that class wherever it runs.
proc path_class {start end} {
  set sram {u_(replay\.u_bank[0-7]|stats\.([a-z0-9_]+\.)?u_hist_[ab])\.u_ram/}
  if {![string match */* $start] || ![string match */* $end]} {
    return ports
  }
  if {[regexp "^$sram" $end]} {
    return sram_pins
  }
  if {[regexp {^u_replay\.u_bank[0-7]\.u_ram/} $start]} {
    return read_mux
  }
  if {[regexp {^u_stats\.} $end] && ![regexp {ddj_} $end]} {
    return histogram
  }
  if {[regexp {^u_lsq\.g_channel.*\.sum_[a-z_]+_q} $end]} {
    return accumulators
  }
  if {[regexp {^u_lsq\.} $end]} {
    return lsq_products
  }
  if {[regexp {^u_clock_model\.} $end]} {
    return clock_model
  }
  regexp {^(u_[a-z_]+)} $end -> unit
  return "other_$unit"
}

# Gather the worst path to each endpoint
set limit $::env(PATHS_SLACK_MAX)
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
puts "paths: [llength $paths] endpoints with setup slack under $limit ps"
array set count {}
array set failing {}
array set tns {}
array set worst {}
array set example {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set class [path_class $start $end]
  if {![info exists count($class)]} {
    set count($class) 0
    set failing($class) 0
    set tns($class) 0.0
    set worst($class) $slack
    set example($class) "$start -> $end"
  }
  incr count($class)
  if {$slack < 0} {
    incr failing($class)
    set tns($class) [expr {$tns($class) + $slack}]
  }
}

# Write the table, worst class first, then the named classes without such paths
set order [lsort -real -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names worst]]
foreach class {lsq_products clock_model read_mux accumulators histogram ports sram_pins} {
  if {$class ni $order} {
    lappend order $class
    set count($class) 0
    set failing($class) 0
    set tns($class) 0.0
    set worst($class) nan
    set example($class) "none under $limit ps"
  }
}
puts [format "%-22s %9s %9s %9s %10s  %s" class endpoints failing "WNS ps" "TNS ps" "worst path"]
foreach class $order {
  set worst_text [expr {$worst($class) eq "nan" ? "-" : [format %.1f $worst($class)]}]
  puts [format "%-22s %9d %9d %9s %10.1f  %s" $class $count($class) $failing($class) \
    $worst_text $tns($class) $example($class)]
}
report_worst_slack -max
report_tns
