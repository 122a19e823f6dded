# Clock tree target check

source flow/settings.tcl
source flow/corners.tcl

set insertion_limit 350.0
set skew_limit 80.0

set failures 0
proc judge {name count detail} {
  if {$count == 0} {
    puts [format "PASS %-22s %s" $name $detail]
  } else {
    puts [format "FAIL %-22s %d: %s" $name $count $detail]
    incr ::failures
  }
}

# Pick the corner and the source of parasitics
set corner $::env(CLOCK_CORNER)
if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
  set libs $fast_libs
} else {
  error "CLOCK_CORNER is '$corner', not slow or fast"
}
set parasitics extract
if {[info exists ::env(CLOCK_PARASITICS)]} {
  set parasitics $::env(CLOCK_PARASITICS)
}
if {$parasitics ni {extract placement}} {
  error "CLOCK_PARASITICS is '$parasitics', not extract or placement"
}
set_thread_count 4

# Read the layout with the corner's views
puts "reading $corner corner views and $::env(CLOCK_DEF)"
foreach lib $libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

# Lift the spare gates' enables off their tie nets, in this session only
# The timer passes no rising edge through a clock gate whose enable a tie cell
# holds at 1, and would show the spare flops unclocked. Nothing is written back.
# A gate that a change took has its enable on logic, which stays.
set lifted 0
foreach inst [$block getInsts] {
  if {[string match spare_*_gate [$inst getName]]} {
    set enable [$inst findITerm ENA]
    set net [$enable getNet]
    if {$net ne "NULL" && [set tie [$net getFirstOutput]] ne "NULL" \
        && [string match TIEHI* [[[$tie getInst] getMaster] getName]]} {
      $enable disconnect
      incr lifted
    }
  }
}
if {$lifted > 0} {
  puts "clock tree: $lifted spare gate enables lifted off their tie nets for timing"
}

# Count the SRAMs, whose clock pins the tree must reach
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    incr sram_count
  }
}

# Trace the clk network from its port
# Each entry of the frontier is a net, its driver, whether a clock gate lies
# above it, and whether the path to it inverts.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  judge "clk port" 1 "no clk port or net in $::env(CLOCK_DEF)"
  exit 1
}
set frontier [list [list [$port getNet] clk 0 0]]
set clock_nets {}
set drivers {}
set sinks {}
set gates 0
set buffers 0
set inverters 0
set strays {}
set spare_gates {}
for {set level 0} {$level < 64 && [llength $frontier] > 0} {incr level} {
  set next {}
  foreach entry $frontier {
    lassign $entry net driver gated inverted
    lappend clock_nets $net
    lappend drivers $driver
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name "[$inst getName]/[$mterm getName]"
      if {[$master isBlock] && [$mterm getSigType] eq "CLOCK"} {
        lappend sinks [list sram $pin_name $inverted]
      } elseif {[$master findMTerm GCLK] ne "NULL" && [$mterm getName] eq "CLK"} {
        incr gates
        if {[string match spare_* [$inst getName]]} {
          lappend spare_gates [$inst getName]
        }
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend next [list $output "[$inst getName]/GCLK" 1 $inverted]
        }
      } elseif {[$mterm getSigType] eq "CLOCK"} {
        lappend sinks [list [expr {$gated ? "gated" : "register"}] $pin_name $inverted]
      } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} [$master getName]] && [$mterm getName] eq "A"} {
        set flip [regexp {^(INV|CKINV)} [$master getName]]
        incr [expr {$flip ? "inverters" : "buffers"}]
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next [list $output "[$inst getName]/Y" $gated [expr {$inverted ^ $flip}]]
        }
      } else {
        lappend strays $pin_name
      }
    }
  }
  set frontier $next
}
foreach kind {register gated sram} {
  set count($kind) 0
}
foreach sink $sinks {
  incr count([lindex $sink 0])
}
puts "clk reaches $count(register) registers on the tree, $count(gated) registers behind $gates clock gates\
  and $count(sram) SRAM clock pins, through $buffers buffers and $inverters inverters"
foreach pin [lrange $strays 0 9] {
  puts "  clk also reaches $pin, which is not followed"
}

# Check that the wires are routed
set unrouted 0
foreach net $clock_nets {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}

# Extract parasitics from the routed wires, or estimate them from placement
# The extraction rules hold no via resistance, so the kit's values are set on
# the cut layers first. The timer does not see the extracted parasitics until
# they are written to SPEF and read back.
if {$parasitics eq "extract"} {
  puts "extracting parasitics"
  source $rc_script
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  close [file tempfile spef .spef]
  write_spef $spef
  set spef_error [catch {read_spef $spef} spef_message]
  file delete $spef
  if {$spef_error} {
    judge "clock parasitics" 1 "the extracted SPEF does not read back: $spef_message"
    exit 1
  }
} else {
  puts "estimating parasitics from placement"
  source $rc_script
  estimate_parasitics -placement
}

# Check that every clock net has parasitics
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach driver $drivers {
  set pin [sta::find_pin $driver]
  if {$pin eq "NULL" || [lsearch -exact [split $annotation \n] " [get_full_name $pin]"] >= 0} {
    incr unannotated
  }
}

# Read the constraints with the tree in place
puts "reading $::env(CLOCK_SDC)"
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Remove the OCV derates
# The targets are nominal, so the constraints' derates are taken out. Early and
# late arrivals still differ by the Liberty pin capacitance ranges, so both
# limits are judged on late arrivals and the early spread is only reported.
unset_timing_derate

# Read the arrival of the rising clk edge at every sink
# Arrivals count from the edge at the port, so the delay of the constraints'
# driving cell at clk is part of the insertion delay, as in the timing reports.
set ps [sta::time_sta_ui 1e-12]
set missing {}
set arrivals {}
foreach sink $sinks {
  lassign $sink kind pin_name inverted
  set pin [sta::find_pin $pin_name]
  set edge [expr {$inverted ? "fall" : "rise"}]
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    lappend missing $pin_name
    continue
  }
  lappend arrivals [list $kind [get_full_name $pin] [expr {$early / $ps}] [expr {$late / $ps}]]
}

# Report the extremes of each kind of sink
foreach kind {register gated sram all} {
  set group [expr {$kind eq "all" ? $arrivals : [lsearch -all -inline -index 0 $arrivals $kind]}]
  if {[llength $group] == 0} {
    puts [format "%-8s %6d sinks" $kind 0]
    continue
  }
  set by_late [lsort -real -index 3 $group]
  set first [lindex $by_late 0]
  set last [lindex $by_late end]
  set early_min [lindex [lsort -real -index 2 $group] 0 2]
  puts [format "%-8s %6d sinks, late arrival %.1f to %.1f ps, early arrival from %.1f ps" \
    $kind [llength $group] [lindex $first 3] [lindex $last 3] $early_min]
  puts "  earliest [lindex $first 1]"
  puts "  latest   [lindex $last 1]"
  set extremes($kind) [list $first $last $early_min]
}

# List each SRAM clock pin's arrival
foreach entry [lsort -index 1 [lsearch -all -inline -index 0 $arrivals sram]] {
  puts [format "sram pin %-30s late arrival %.1f ps, early arrival %.1f ps" [lindex $entry 1] [lindex $entry 3] [lindex $entry 2]]
}

# Compare the sinks with the registers that the timer clocks on clk
set timed {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict set timed [get_full_name $pin] 1
}
set traced {}
foreach entry $arrivals {
  dict set traced [lindex $entry 1] 1
}
set uncovered 0
foreach name [dict keys $timed] {
  if {![dict exists $traced $name]} {
    if {$uncovered < 10} {
      puts "  $name is clocked by clk but not found on the traced network"
    }
    incr uncovered
  }
}
set extra 0
foreach name [dict keys $traced] {
  if {![dict exists $timed $name]} {
    if {$extra < 10} {
      puts "  $name is on the traced network but not a register of clk"
    }
    incr extra
  }
}
foreach name [lrange $missing 0 9] {
  puts "  $name has no clk arrival"
}

# Find the spare clusters' gates and flops among the sinks
# Every spare clock gate whose clock comes from clk must be on the traced
# tree, and its flop a timed sink behind it. The ring_clk clusters are on the
# ring clock's tree, which this check does not trace.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set spare_expected 0
set spare_ring 0
foreach inst [$block getInsts] {
  if {[string match spare_*_gate [$inst getName]]} {
    switch -- [clock_port [$inst findITerm CLK]] {
      clk {incr spare_expected}
      ring_clk {incr spare_ring}
    }
  }
}
set spare_flops [lsearch -all -inline -glob -index 1 $arrivals spare_*_flop/CLK]
set spare_faults [expr {abs([llength $spare_gates] - $spare_expected) + abs([llength $spare_flops] - $spare_expected)}]
foreach gate $spare_gates {
  set flop [string map {_gate _flop} $gate]
  if {[lsearch -exact -index 1 $spare_flops $flop/CLK] < 0} {
    puts "  spare flop $flop is not a timed sink behind $gate"
    incr spare_faults
  }
}
if {[llength $spare_flops] > 0} {
  set spare_late [lsort -real [lmap sink $spare_flops {lindex $sink 3}]]
  set spare_detail [format "%d spare clock gates and %d spare flops among the clk sinks, late arrival %.1f to %.1f ps, %d spare gates on ring_clk" \
    [llength $spare_gates] [llength $spare_flops] [lindex $spare_late 0] [lindex $spare_late end] $spare_ring]
} else {
  set spare_detail "[llength $spare_gates] spare clock gates and no spare flop among the clk sinks, $spare_ring spare gates on ring_clk"
}

# Find the spare flops that a change took, each with its gate, among the sinks
# of its clock. A clk flop must be a timed sink behind a gate on the traced
# tree. A ring_clk gate must lead back to ring_clk through buffers, with its
# flop behind it and clocked by ring_clk in the timer.
set taken_flops {}
if {[info exists ::env(SPARE_TAKEN)] && $::env(SPARE_TAKEN) ne ""} {
  set file [open $::env(SPARE_TAKEN)]
  set header ""
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    if {$header eq ""} {
      set header $fields
      if {$header ne {role cell master pin net}} {
        error "$::env(SPARE_TAKEN): the header is '$line', not role, cell, master, pin and net"
      }
    } elseif {[llength $fields] != 5} {
      error "$::env(SPARE_TAKEN): cannot read '$line'"
    } elseif {[regexp {^(spare_\d+)_(flop|gate)$} [lindex $fields 1] -> cluster]} {
      if {[lsearch -exact -index 0 $taken_flops ${cluster}_flop] < 0} {
        lappend taken_flops [list ${cluster}_flop [lindex $fields 0]]
      }
    }
  }
  close $file
  if {$header eq ""} {
    error "$::env(SPARE_TAKEN) holds no header"
  }
  set ring_registers {}
  foreach pin [all_registers -clock ring_clk -clock_pins] {
    dict set ring_registers [get_full_name $pin] 1
  }
  set taken_faults 0
  set taken_clocks [dict create clk 0 ring_clk 0]
  foreach entry $taken_flops {
    lassign $entry flop role
    set gate [string map {_flop _gate} $flop]
    set flop_inst [$block findInst $flop]
    set gate_inst [$block findInst $gate]
    if {$flop_inst eq "NULL" || $gate_inst eq "NULL"} {
      puts "clock tree: taken spare flop $flop ($role) or its gate is not in the layout"
      incr taken_faults
      continue
    }
    set clock [clock_port [$gate_inst findITerm CLK]]
    set behind [expr {[[$flop_inst findITerm CLK] getNet] eq [[$gate_inst findITerm GCLK] getNet]}]
    set sink [lsearch -exact -inline -index 1 $arrivals $flop/CLK]
    if {$clock eq "clk" && $behind && $gate in $spare_gates && $sink ne ""} {
      puts [format "clock tree: taken spare flop %s (%s) behind %s, a clk sink on the tree, late arrival %.1f ps" \
        $flop $role $gate [lindex $sink 3]]
      dict incr taken_clocks clk
    } elseif {$clock eq "ring_clk" && $behind && [dict exists $ring_registers $flop/CLK]} {
      set pin [sta::find_pin $flop/CLK]
      set late [expr {[get_property $pin arrival_max_rise] / $ps}]
      puts [format "clock tree: taken spare flop %s (%s) behind %s, a ring_clk sink in the timer, late arrival %.1f ps" \
        $flop $role $gate $late]
      dict incr taken_clocks ring_clk
    } else {
      puts "clock tree: taken spare flop $flop ($role) with $gate is no sink of its clock\
        (gate from '$clock', flop [expr {$behind ? "behind" : "not behind"}] the gate)"
      incr taken_faults
    }
  }
}

# Judge the targets
if {$parasitics eq "extract"} {
  judge "clock routing" [expr {$unrouted + $unannotated}] \
    "[llength $clock_nets] clk nets, $unrouted without wires, $unannotated without extracted parasitics"
} else {
  puts "  parasitics are estimated from placement, not extracted from wires"
  judge "clock parasitics" $unannotated "[llength $clock_nets] clk nets, $unannotated without estimated parasitics"
}
set srams [lsearch -all -inline -index 0 $arrivals sram]
set misnamed [llength [lsearch -all -inline -not -regexp -index 1 $srams {^u_[^/]*\.u_ram/clk$}]]
judge "sram clock pins" [expr {abs([llength $srams] - $sram_count) + $misnamed + ($sram_count == 0)}] \
  "[llength $srams] found on the tree, $sram_count expected as u_*.u_ram/clk"
if {$spare_expected + $spare_ring + [llength $spare_gates] > 0} {
  judge "spare sinks" $spare_faults $spare_detail
} else {
  puts "clock tree: no spare clock gate in this layout"
}
if {[info exists ::env(SPARE_TAKEN)] && $::env(SPARE_TAKEN) ne ""} {
  judge "taken spare sinks" $taken_faults \
    [format "%d taken spare flops with their gates among their clocks' sinks, %d on clk and %d on ring_clk, listed in %s" \
      [expr {[dict get $taken_clocks clk] + [dict get $taken_clocks ring_clk]}] [dict get $taken_clocks clk] \
      [dict get $taken_clocks ring_clk] $::env(SPARE_TAKEN)]
}
judge "sink coverage" [expr {$uncovered + $extra + [llength $missing] + [llength $strays] + ($count(register) == 0)}] \
  "[llength $arrivals] sinks timed, [dict size $timed] clk registers in the timer, [llength $strays] other loads of the network"
if {![info exists extremes(all)]} {
  judge "insertion delay" 1 "no clk sink found"
  judge "skew" 1 "no clk sink found"
} else {
  lassign $extremes(all) first last early_min
  set insertion [lindex $last 3]
  set skew [expr {[lindex $last 3] - [lindex $first 3]}]
  judge "insertion delay" [expr {$insertion > $insertion_limit}] \
    [format "%.1f ps at %s, corner %s, limit %.0f ps" $insertion [lindex $last 1] $corner $insertion_limit]
  judge "skew" [expr {$skew > $skew_limit}] \
    [format "%.1f ps from %s to %s, corner %s, limit %.0f ps (%.1f ps against the earliest early arrival)" \
      $skew [lindex $first 1] [lindex $last 1] $corner $skew_limit [expr {$insertion - $early_min}]]
}

if {$failures > 0} {
  puts "clock tree check FAIL ($failures) at corner $corner"
  exit 1
}
puts "clock tree check PASS at corner $corner"
