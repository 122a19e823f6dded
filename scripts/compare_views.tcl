# Timing model against flat timing

source flow/settings.tcl
source flow/corners.tcl

set script [file normalize [info script]]
set corner $::env(COMPARE_CORNER)
set corner_name [dict get {slow SS fast FF} $corner]
set view_dir $::env(VIEW_DIR)
set work_dir $::env(COMPARE_DIR)
set model [expr {[info exists ::env(COMPARE_MODEL)] ? $::env(COMPARE_MODEL) : "$view_dir/${top_module}_$corner_name.lib"}]
set sdc $view_dir/${top_module}_func_$corner_name.sdc
set wrapper $work_dir/${top_module}_chip.v
set test_load 5
set tolerance 2.0

# Port groups, compared by their worst port
set groups {
  "record inputs"  input  {rec_tvalid rec_tlast rec_tid* rec_tdata*}
  "rec_tready"     output {rec_tready}
  "result outputs" output {res_tvalid res_tlast res_tid* res_tdata*}
  "res_tready"     input  {res_tready}
  "ring inputs"    input  {ring_in_*}
  "ring outputs"   output {ring_out_*}
}
set clock_ports {clk ring_clk}

# Differences over the tolerance with a known cause, as {port metric cause}
# Each holds only where the model is the more pessimistic side. The flat
# session also finds such a gate on the worst path from each input, and the
# cause then holds for that input's check as well.
set tied_inputs "gates with two inputs on one net, which the model's timer switches together and the flat timer one by one"
set causes [list \
  ring_in_* setup $tied_inputs \
  ring_in_* hold $tied_inputs]

# Find a gate with two inputs on one net along a timed path
proc tied_gate_on {path} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inputs {}
    foreach cell_pin [get_pins -of_objects $cell] {
      set net [get_nets -quiet -of_objects $cell_pin]
      if {$net ne "" && [get_property $cell_pin direction] eq "input"} {
        lappend inputs [get_full_name $net]
      }
    }
    if {[llength $inputs] != [llength [lsort -unique $inputs]]} {
      return [get_full_name $cell]
    }
  }
  return ""
}

# Time one side, as a cell or flat, and write its figures
if {[info exists ::env(COMPARE_SIDE)]} {
  set side $::env(COMPARE_SIDE)
  # Link the model as one cell of a chip, and the netlist as the top design
  # A SPEF read with -path below a chip loses the RC of the block's port nets,
  # whose drivers lie outside it, so the flat side has no chip around it.
  if {$side eq "model"} {
    read_liberty $model
    read_verilog $wrapper
    link_design ${top_module}_chip
  } else {
    foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
      read_liberty $lib
    }
    read_verilog $view_dir/$top_module.v
    link_design $top_module
    read_spef $view_dir/$top_module.spef
  }
  read_sdc $sdc
  set_load $test_load [all_outputs]

  set out [open $work_dir/$side.tsv w]
  foreach {group direction patterns} $groups {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      foreach delay {max min} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -from $port -path_delay $delay]
          set point 0
        } else {
          set ends [find_timing_paths -to $port -path_delay $delay]
          set point end
        }
        if {[llength $ends] == 0} {
          puts $out "$name\t$delay\tnone\tnone"
          continue
        }
        set end [lindex $ends 0]
        foreach other $ends {
          if {[get_property $other slack] < [get_property $end slack]} {
            set end $other
          }
        }
        set arrival [get_property [lindex [get_property $end points] $point] arrival]
        puts $out [format "%s\t%s\t%.3f\t%.3f" $name $delay $arrival [get_property $end slack]]
        if {$side eq "flat" && $direction eq "input"} {
          set gate [tied_gate_on $end]
          if {$gate ne ""} {
            puts $out "$name\ttied_$delay\t$gate\t-"
          }
        }
      }
    }
  }

  # Take each clock's latency as the timer reports it, rising edge
  foreach clock $clock_ports {
    with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency]
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $text -> early late]} {
      error "no latency of $clock in:\n$text"
    }
    puts $out "$clock\tlatency\t$early\t$late"
  }
  close $out
  puts "compare: $side side written"
  exit 0
}

# Read the clocks and port clocks of the boundary constraints
set file [open $sdc]
set constraints [read $file]
close $file
foreach {match clock period} [regexp -all -inline -line {^create_clock -name (\S+) -period ([0-9.]+)} $constraints] {
  set periods($clock) $period
}
foreach {match check value clock} [regexp -all -inline -line {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$} $constraints] {
  set uncertainty($check,$clock) $value
}
foreach {match clock port} [regexp -all -inline -line \
    {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $constraints] {
  set port_clock($port) $clock
}

# Write the block as one instance in a chip
file mkdir $work_dir
set file [open $view_dir/$top_module.v]
set netlist [read $file]
close $file
set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $netlist]
set names {}
set file [open $wrapper w]
foreach {match direction range name} $declarations {
  lappend names $name
}
puts $file "module ${top_module}_chip ([join $names {, }]);"
foreach {match direction range name} $declarations {
  puts $file "  $direction $range$name;"
}
puts $file "  $top_module u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $file "endmodule"
close $file
puts "compare: [llength $names] ports of $top_module, model [file tail $model], constraints [file tail $sdc]"

# Time both sides, each in a session of its own
foreach side {model flat} {
  set ::env(COMPARE_SIDE) $side
  file delete -force $work_dir/$side.tsv
  if {[catch {exec [info nameofexecutable] -no_splash -exit $script > $work_dir/$side.log 2>@1}]} {
    puts "FAIL the $side session stopped, see $work_dir/$side.log"
    exit 1
  }
  set figures($side) [dict create]
  set file [open $work_dir/$side.tsv]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line "\t"] name kind first second
    dict set figures($side) $name,$kind [list $first $second]
  }
  close $file
}
unset ::env(COMPARE_SIDE)

# Turn slacks into the model's terms
# An input's setup and hold count from the clock pin, as the model's check
# arcs do, and an output's figures are its clock-to-output delays into the
# test load.
proc port_figures {side name direction} {
  set figures [dict create]
  set clock [expr {[info exists ::port_clock($name)] ? $::port_clock($name) : ""}]
  foreach delay {max min} {
    lassign [dict get $::figures($side) $name,$delay] arrival slack
    if {$arrival eq "none"} {
      continue
    }
    if {$direction eq "output"} {
      dict set figures [expr {$delay eq "max" ? "clock-to-output max" : "clock-to-output min"}] $arrival
    } elseif {$delay eq "max"} {
      dict set figures setup [expr {$::periods($clock) - $::uncertainty(setup,$clock) - $arrival - $slack}]
    } else {
      dict set figures hold [expr {$arrival - $slack - $::uncertainty(hold,$clock)}]
    }
  }
  return $figures
}

# Find the listed cause of a difference, if the model is pessimistic there
# A later setup or hold, a later latest output and an earlier earliest output
# are pessimistic for the design that reads the model.
proc listed_cause {name metric difference} {
  set pessimistic [expr {$metric eq "clock-to-output min" ? $difference < 0 : $difference > 0}]
  foreach {pattern kind cause} $::causes {
    if {$pessimistic && [string match $pattern $name] && $kind eq $metric} {
      return $cause
    }
  }
  set delay [expr {$metric eq "setup" ? "max" : "min"}]
  if {$pessimistic && $metric in {setup hold} && [dict exists $::figures(flat) $name,tied_$delay]} {
    return "$::tied_inputs ([lindex [dict get $::figures(flat) $name,tied_$delay] 0])"
  }
  return ""
}

# Compare port by port, and keep the worst of each group
set failures 0
set unread 0
set summary {}
set listed {}
foreach {group direction patterns} $groups {
  set ports {}
  foreach pattern $patterns {
    foreach key [dict keys $figures(flat) $pattern,max] {
      lappend ports [lindex [split $key ,] 0]
    }
  }
  foreach name [lsort -dictionary -unique $ports] {
    set model_figures [port_figures model $name $direction]
    set flat_figures [port_figures flat $name $direction]
    if {[dict size $model_figures] == 0 && [dict size $flat_figures] == 0} {
      incr unread
      continue
    }
    foreach metric [lsort -unique [concat [dict keys $model_figures] [dict keys $flat_figures]]] {
      if {![dict exists $model_figures $metric] || ![dict exists $flat_figures $metric]} {
        puts "FAIL $name $metric is timed on one side only"
        incr failures
        continue
      }
      set model_value [dict get $model_figures $metric]
      set flat_value [dict get $flat_figures $metric]
      set difference [expr {$model_value - $flat_value}]
      puts [format "port %-18s %-20s model %9.2f flat %9.2f difference %7.2f" $name $metric $model_value $flat_value $difference]
      set key [list $group $metric]
      if {![dict exists $summary $key] || abs($difference) > abs([lindex [dict get $summary $key] 3])} {
        dict set summary $key [list $name $model_value $flat_value $difference]
      }
      if {abs($difference) > $tolerance} {
        set cause [listed_cause $name $metric $difference]
        if {$cause eq ""} {
          puts [format "FAIL %s %s differs by %.2f ps with no listed cause on the pessimistic side" $name $metric $difference]
          incr failures
        } else {
          puts [format "listed %s %s differs by %.2f ps: %s" $name $metric $difference $cause]
          dict incr listed "$group $metric: $cause"
        }
      }
    }
  }
}

# Compare the clock latencies
# The timer reports a model's clock-tree arcs as the library gives them, while
# the flat latencies carry the derates, and the model's arcs are written
# without them. The model's latency is therefore also scaled by the derate,
# and that figure must meet the flat one.
if {![regexp -line {^set_timing_derate -early ([0-9.]+)$} $constraints -> early_derate]
    || ![regexp -line {^set_timing_derate -late ([0-9.]+)$} $constraints -> late_derate]} {
  puts "FAIL no global derates in [file tail $sdc]"
  exit 1
}
foreach clock $clock_ports {
  lassign [dict get $figures(model) $clock,latency] model_early model_late
  lassign [dict get $figures(flat) $clock,latency] flat_early flat_late
  foreach metric {"latency min" "latency max"} model_value [list $model_early $model_late] \
      flat_value [list $flat_early $flat_late] derate [list $early_derate $late_derate] {
    set difference [expr {$model_value - $flat_value}]
    set derated [expr {$model_value * $derate - $flat_value}]
    puts [format "port %-18s %-20s model %9.2f flat %9.2f difference %7.2f, derated %7.2f" \
      $clock $metric $model_value $flat_value $difference $derated]
    dict set summary [list "clock $clock" $metric] [list $clock $model_value $flat_value $difference]
    if {abs($derated) > $tolerance} {
      puts [format "FAIL %s %s differs by %.2f ps after the derate of %.2f" $clock $metric $derated $derate]
      incr failures
    } elseif {abs($difference) > $tolerance} {
      puts [format "  %s %s differs by %.2f ps: the model's clock-tree arcs carry no derate, and with %.2f they differ by %.2f ps" \
        $clock $metric $difference $derate $derated]
    }
  }
}

# Report the worst port of each group
puts [format "group %-16s %-20s %-18s %9s %9s %10s" "" figure "worst port" model flat difference]
dict for {key worst} $summary {
  lassign $key group metric
  lassign $worst name model_value flat_value difference
  puts [format "group %-16s %-20s %-18s %9.2f %9.2f %10.2f" $group $metric $name $model_value $flat_value $difference]
}
dict for {cause count} $listed {
  puts "compare: ports over $tolerance ps with a listed cause: $count in $cause"
}
puts "compare: $unread ports without a timed path on either side"
if {$failures > 0} {
  puts "compare FAIL at corner $corner_name ($failures)"
  exit 1
}
puts "compare PASS at corner $corner_name, every difference within $tolerance ps or listed"
