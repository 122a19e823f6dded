# Floorplan and scan target check

source flow/settings.tcl

set failures 0
proc judge {name count detail} {
  if {$count == 0} {
    puts [format "PASS %-22s %s" $name $detail]
  } else {
    puts [format "FAIL %-22s %d: %s" $name $count $detail]
    incr ::failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

# Read the placed layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# Measure the starting utilization and aspect from the floorplan's components and rows
set file [open $::env(FLOORPLAN_DEF)]
set floorplan [read $file]
close $file
set def_units [lindex [regexp -inline {UNITS DISTANCE MICRONS ([0-9]+)} $floorplan] 1]
set start_area 0.0
set section [string range $floorplan [string first "\nCOMPONENTS " $floorplan] [string first "\nEND COMPONENTS" $floorplan]]
foreach {match master} [regexp -all -inline -line {^\s*- \S+ (\S+)} $section] {
  set lef_master [$db findMaster $master]
  if {$lef_master eq "NULL"} {
    error "floorplan component master $master is in no LEF"
  }
  if {[$lef_master getType] ne "CORE_WELLTAP"} {
    set start_area [expr {$start_area + [um [$lef_master getWidth]] * [um [$lef_master getHeight]]}]
  }
}
set row_box {}
foreach {match x y count_x count_y step_x step_y} [regexp -all -inline -line \
    {^ROW \S+ \S+ (-?[0-9]+) (-?[0-9]+) \S+ DO ([0-9]+) BY ([0-9]+) STEP ([0-9]+) ([0-9]+)} $floorplan] {
  set ux [expr {$x + $count_x * $step_x}]
  set uy [expr {$y + $count_y * round($row_height * $def_units)}]
  if {$row_box eq ""} {
    set row_box [list $x $y $ux $uy]
  } else {
    lassign $row_box lx ly hx hy
    set row_box [list [expr {min($lx, $x)}] [expr {min($ly, $y)}] [expr {max($hx, $ux)}] [expr {max($hy, $uy)}]]
  }
}
if {$start_area == 0.0 || $row_box eq ""} {
  error "floorplan DEF holds no components or rows"
}
lassign $row_box lx ly hx hy
set core_width [expr {double($hx - $lx) / $def_units}]
set core_height [expr {double($hy - $ly) / $def_units}]
set utilization [expr {$start_area / ($core_width * $core_height)}]
if {[info exists outline_kept] && $outline_kept} {
  # A speed grade keeps the outline that the 54% starting utilization fixed at
  # RTL freeze, so its core is judged against that outline, and its own
  # starting utilization on it is a figure.
  lassign $frozen_core frozen_width frozen_height
  judge "start outline" [expr {abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001}] \
    [format "%.3f x %.3f um core, fixed at RTL freeze at %.3f x %.3f um for %.0f %%; this netlist starts at %.2f %% on it" \
      $core_width $core_height $frozen_width $frozen_height [expr {100 * $core_utilization}] [expr {100 * $utilization}]]
} else {
  judge "start utilization" [expr {abs($utilization - $core_utilization) > 0.005}] \
    [format "%.2f %% of a %.2f x %.2f um core, target %.0f %%" \
      [expr {100 * $utilization}] $core_width $core_height [expr {100 * $core_utilization}]]
}
set aspect [expr {$core_width / $core_height}]
judge "aspect" [expr {abs($aspect - $core_aspect) > 0.005 * $core_aspect}] \
  [format "width over height %.4f, target %.1f" $aspect $core_aspect]

# Sort the SRAMs into rows
# Two banks serve each channel. Channels 0 and 1 take the south row and
# channels 2 and 3 the north row, so a part of two channels has one row.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend srams $inst
  }
}
set bad_orients 0
set bank_names [dict create]
set hist_names [dict create]
foreach inst $srams {
  set name [$inst getName]
  if {[regexp {u_replay\.(?:\S+\.)?u_bank(\d+)\.} $name -> bank]} {
    dict lappend bank_names $bank $name
  } elseif {[regexp {u_stats\.(?:\S+\.)?u_hist_([ab])\.} $name -> side]} {
    dict lappend hist_names $side $name
  }
}
set banks [dict size $bank_names]
set channels [expr {$banks / 2}]
set bank_rows [expr {($channels + 1) / 2}]
set missing 0
for {set bank 0} {$bank < $banks} {incr bank} {
  if {![dict exists $bank_names $bank] || [llength [dict get $bank_names $bank]] != 1} {
    puts "  bank $bank is not found exactly once"
    incr missing
  }
}
foreach side {a b} {
  if {![dict exists $hist_names $side] || [llength [dict get $hist_names $side]] != 1} {
    puts "  histogram SRAM $side is not found exactly once"
    incr missing
  }
}
if {$banks % 2 || $channels < 1 || $channels > 4} {
  puts "  $banks edge banks, planned two for each of one to four channels"
  incr missing
}
foreach inst $srams {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set south [expr {[um [$box yMin]] < ($core_ly + $core_uy) / 2}]
  if {[regexp {u_replay\.(?:\S+\.)?u_bank(\d+)\.} $name -> bank]} {
    set channel [expr {$bank / 2}]
    set side [expr {$bank % 2}]
    set expected [lindex [expr {$channel < 2 ? {R180 MX} : {MY R0}}] $side]
    if {$south != ($channel < 2)} {
      puts "  $name of channel $channel is in the wrong row"
      incr bad_orients
    }
  } elseif {[regexp {u_stats\.(?:\S+\.)?u_hist_([ab])\.} $name -> side]} {
    set expected [expr {$side eq "a" ? "R180" : "MX"}]
  } else {
    puts "  $name is not a planned SRAM"
    incr bad_orients
    continue
  }
  if {$orient ne $expected} {
    puts "  $name is $orient, planned $expected"
    incr bad_orients
  }

  # Check that the pins face the partner, and the read pins face north in the south row
  set pin [[$inst findITerm {rd_out[0]}] getBBox]
  set pin_x [um [$pin xMin]]
  set pin_y [um [$pin yMin]]
  set middle_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set middle_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set faces_east [expr {$pin_x > $middle_x}]
  set faces_up [expr {$pin_y > $middle_y}]
  set partner_east [expr {$expected in {R180 MY}}]
  if {$faces_east != $partner_east} {
    puts "  $name has its pins away from its partner"
    incr bad_orients
  }
  if {$faces_up != $south} {
    puts "  $name has its read pins turned away from the logic"
    incr bad_orients
  }
}
set rows_planned [expr {$bank_rows == 2 ? "south banks R180 and MX, north banks MY and R0" : "one south bank row, R180 and MX"}]
judge "macro orientation" [expr {$bad_orients + $missing + ([llength $srams] != $banks + 2)}] \
  "[llength $srams] SRAMs for $channels channels, $rows_planned, histogram pair R180 and MX"

# Measure the room between the bank rows, or above a single row
set south_top $core_ly
set north_bottom $core_uy
set bank_ux $core_lx
set off_edge 0
foreach inst $srams {
  if {[regexp {u_replay\.(?:\S+\.)?u_bank} [$inst getName]]} {
    set box [$inst getBBox]
    if {[um [$box yMin]] < ($core_ly + $core_uy) / 2} {
      set south_top [expr {max($south_top, [um [$box yMax]])}]
      incr off_edge [expr {abs([um [$box yMin]] - $core_ly) > 0.001}]
    } else {
      set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
    }
    set bank_ux [expr {max($bank_ux, [um [$box xMax]])}]
  }
}
set central [expr {$north_bottom - $south_top}]
if {$bank_rows == 2} {
  judge "central channel" [expr {$central < $central_channel_min || abs($central - ($core_uy - $core_ly - $bank_row_height)) > 0.1}] \
    [format "%.2f um between the bank rows, core height less %.0f um is %.2f um" \
      $central $bank_row_height [expr {$core_uy - $core_ly - $bank_row_height}]]
} else {
  judge "bank row" $off_edge [format "%d banks on the south edge, %.2f um above them to the north edge" $banks $central]
}

# Check the keep-outs round the macros
# Cells are judged only once they are legal, because global placement leaves
# a few of them over blocked areas.
set halo [expr {round($macro_halo * $units)}]
proc in_halo {box macro} {
  set keep [$macro getBBox]
  expr {[$box xMin] < [$keep xMax] + $::halo && [$keep xMin] - $::halo < [$box xMax] \
    && [$box yMin] < [$keep yMax] + $::halo && [$keep yMin] - $::halo < [$box yMax]}
}
set intruders 0
foreach row [$block getRows] {
  foreach macro $srams {
    if {[in_halo [$row getBBox] $macro]} {
      puts "  row [$row getName] runs into the halo of [$macro getName]"
      incr intruders
    }
  }
}
set judged rows
if {$::env(PLACED_STAGE) eq "detail"} {
  set judged "rows and cells"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    foreach macro $srams {
      if {[in_halo [$inst getBBox] $macro]} {
        if {$intruders < 10} {
          puts "  [$inst getName] lies within $macro_halo um of [$macro getName]"
        }
        incr intruders
      }
    }
  }
}
judge "macro keep-outs" $intruders "$judged clear of a $macro_halo um halo round each SRAM"

# Check pin sides by port group
set hist_uy $core_ly
foreach inst $srams {
  if {[regexp {u_stats\.(?:\S+\.)?u_hist} [$inst getName]]} {
    set hist_uy [expr {max($hist_uy, [um [[$inst getBBox] yMax]])}]
  }
}
set centre_x [expr {($core_lx + $core_ux) / 2}]
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set west [expr {[$box xMin] <= [$die xMin]}]
  set east [expr {[$box xMax] >= [$die xMax]}]
  set south [expr {[$box yMin] <= [$die yMin]}]
  set north [expr {[$box yMax] >= [$die yMax]}]
  switch -glob -- $name {
    rec_* {set legal [expr {$west && $y > $south_top && $y < $north_bottom}]}
    res_* {set legal [expr {$east && $y > $hist_uy}]}
    ring_* {set legal $north}
    clk - rst_n {set legal [expr {$south && abs($x - $centre_x) <= 0.05 * ($core_ux - $core_lx)}]}
    scan_* {set legal $south}
    default {set legal 0}
  }
  if {!$legal} {
    puts [format "  %s at (%.2f, %.2f) is off its side" $name $x $y]
    incr misplaced
  }
}
set record_place [expr {$bank_rows == 2 ? "in the central channel" : "above the bank row"}]
judge "pin sides" $misplaced "$pins pins: rec_* west $record_place, res_* east above the SRAM pair, ring_* north, clk and rst_n south centre, scan_* south"

# Find the clock port behind a pin, and count inversions on a buffer path
proc trace_back {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
      if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
        incr inversions
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list "" $inversions]
}

# Follow a net through buffers and inverters to the SI pins and ports it reaches
proc scan_loads {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend found $inst
        } elseif {$pin eq "A" && [regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Trace the chains from scan_in through SI and QN to scan_out
set in_chain [dict create]
set spare_on_chain [dict create clk 0 ring_clk 0]
set chain_faults 0
set lengths(clk) {}
set lengths(ring_clk) {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set expected_clock [expr {$chain == $scan_ring_chain ? "ring_clk" : "clk"}]
  set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set last ""
  while {[llength $loads] == 1 && [lindex $loads 0] ne "scan_out\[$chain\]"} {
    set next [lindex $loads 0]
    if {[string match scan_* $next] || [dict exists $in_chain [$next getName]]} {
      puts "  chain $chain runs into $next"
      incr chain_faults
      break
    }
    dict set in_chain [$next getName] $chain
    if {[string match spare_* [$next getName]]} {
      dict incr spare_on_chain $expected_clock
    }
    set clock [lindex [trace_back [$next findITerm CLK]] 0]
    if {$clock ne $expected_clock} {
      puts "  chain $chain holds [$next getName] on '$clock'"
      incr chain_faults
    }
    incr length
    set last $next
    set output [[$next findITerm QN] getNet]
    set loads [expr {$output eq "NULL" ? {} : [scan_loads $output]}]
  }
  if {$length == 0 || $loads ne [list "scan_out\[$chain\]"]} {
    puts "  chain $chain does not end at scan_out\[$chain\] alone, after [expr {$last eq "" ? "its input" : [$last getName]}] it reaches: [lmap load $loads {expr {[string match scan_out* $load] ? $load : [$load getName]}}]"
    incr chain_faults
  } elseif {[string match *meta_q* [$last getName]]} {
    puts "  chain $chain ends on a synchronizer first stage"
    incr chain_faults
  }
  lappend lengths($expected_clock) $length
}

# Check that every flop is a scan flop in a chain, with every SE pin behind scan_en
set stray 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  incr flops
  if {[$master findMTerm SI] eq "NULL"} {
    puts "  [$inst getName] is not a scan flop"
    incr stray
    continue
  }
  if {![dict exists $in_chain [$inst getName]]} {
    puts "  [$inst getName] is in no chain"
    incr stray
  }
  lassign [trace_back [$inst findITerm SE]] port inversions
  if {$port ne "scan_en" || $inversions % 2} {
    puts "  [$inst getName] has SE off scan_en"
    incr stray
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    lassign [trace_back [$inst findITerm SE]] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
      puts "  clock gate [$inst getName] has SE off scan_en"
      incr stray
    }
  }
}
set clk_shortest [tcl::mathfunc::min {*}$lengths(clk)]
set clk_longest [tcl::mathfunc::max {*}$lengths(clk)]
set spread [expr {$clk_longest > 0 ? double($clk_longest - $clk_shortest) / $clk_longest : 1.0}]
judge "scan chains" [expr {$chain_faults + $stray + ($spread > $scan_length_spread)}] \
  [format "%d chains, %d flops, clk chains %d to %d (%.1f %%), ring_clk chain %s, spare flops on chains %d on clk and %d on ring_clk" \
    $scan_chains $flops $clk_shortest $clk_longest [expr {100 * $spread}] $lengths(ring_clk) \
    [dict get $spare_on_chain clk] [dict get $spare_on_chain ring_clk]]

# Measure the scan_en buffer tree
set widest 0
set levels 0
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier] > 0 && $levels < 16} {
  incr levels
  set next {}
  foreach net $frontier {
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [$inst findITerm Y] ne "NULL"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend next $out
        }
      }
    }
  }
  set frontier $next
}
judge "scan_en tree" [expr {$levels < 2}] "$levels levels, widest net drives $widest pins"

# Check the spare cell clusters
# A part whose settings lay out spare clusters must hold them complete and
# wired as laid out, with every row point within the reach of a cluster's
# centre. The largest distance is found exactly along each row's centre line,
# at the row ends and where two clusters are equally near.
# After a change that takes spare cells, SPARE_TAKEN names its list of taken
# pins and their nets. Those pins must be on their listed nets, the reach is
# held for the clusters that still have free gates, and the free flops are
# only reported, because a change may take every flop of one clock.
if {[info exists spare_rows]} {
  set faults 0

  # Read the pins of the taken spare cells and their nets
  set taken [dict create]
  set taken_list ""
  if {[info exists ::env(SPARE_TAKEN)] && $::env(SPARE_TAKEN) ne ""} {
    set taken_list $::env(SPARE_TAKEN)
    set file [open $taken_list]
    set header ""
    set line_number 0
    while {[gets $file line] >= 0} {
      incr line_number
      if {[string match #* $line] || [string trim $line] eq ""} {
        continue
      }
      set fields [split $line \t]
      if {$header eq ""} {
        set header $fields
        if {$header ne {role cell master pin net}} {
          error "$taken_list: the header is '$line', not role, cell, master, pin and net"
        }
        continue
      }
      lassign $fields role cell master pin net
      if {[llength $fields] != 5 || $net eq "" || [dict exists $taken $cell pins $pin] \
          || ([dict exists $taken $cell master] && [dict get $taken $cell master] ne $master)} {
        error "$taken_list line $line_number is not a new pin of a cell with its net: $line"
      }
      dict set taken $cell master $master
      dict set taken $cell pins $pin $net
    }
    close $file
    if {$header eq ""} {
      error "$taken_list holds no header"
    }
    puts "floorplan: [dict size $taken] spare cells taken in $taken_list"
  }
  proc listed {inst pin} {
    set name [$inst getName]
    if {[dict exists $::taken $name pins $pin]} {
      return [dict get $::taken $name pins $pin]
    }
    return ""
  }

  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> number role]} {
      dict set clusters $number $role $inst
    }
  }
  set expected [lsort [concat {*}$spare_rows]]
  set by_clock [dict create clk 0 ring_clk 0]
  set centres {}
  set gate_centres {}
  dict for {number members} $clusters {
    set masters [lsort [lmap inst [dict values $members] {[$inst getMaster] getName}]]
    if {$masters ne $expected} {
      puts "  spare cluster $number holds $masters"
      incr faults
      continue
    }
    set flop [dict get $members flop]
    set gate [dict get $members gate]
    set low [[[dict get $members tielo] findITerm L] getNet]
    set high [[[dict get $members tiehi] findITerm H] getNet]
    set clock [lindex [trace_back [$gate findITerm CLK]] 0]
    set wiring {}
    if {$clock ni {clk ring_clk}} {
      lappend wiring "gate clocked from '$clock'"
    }
    if {[[$flop findITerm CLK] getNet] ne [[$gate findITerm GCLK] getNet]} {
      lappend wiring "flop not behind its gate"
    }

    # Hold each taken pin to its listed net
    dict for {role inst} $members {
      if {![dict exists $taken [$inst getName]]} {
        continue
      }
      dict for {pin joined} [dict get $taken [$inst getName] pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          lappend wiring "$role has no pin $pin"
        } elseif {[set net [$iterm getNet]] eq "NULL" || [$net getName] ne $joined} {
          lappend wiring "$role $pin not on $joined"
        } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
          lappend wiring "$role $pin drives nothing"
        }
      }
    }

    # Check the pins that no change took
    if {[listed $gate ENA] eq "" && [[$gate findITerm ENA] getNet] ne $high} {
      lappend wiring "gate enable not tied high"
    }
    if {[listed $flop D] eq "" && [[$flop findITerm D] getNet] ne $low} {
      lappend wiring "flop D not tied low"
    }
    foreach role [dict keys $members] {
      if {$role in {flop gate tielo tiehi}} {
        continue
      }
      set inst [dict get $members $role]
      foreach iterm [$inst getITerms] {
        if {[listed $inst [[$iterm getMTerm] getName]] ne ""} {
          continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne $low && $net ne $high} {
          lappend wiring "$role input [[$iterm getMTerm] getName] untied"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
          lappend wiring "$role output in use"
        }
      }
    }
    if {[llength $wiring] > 0} {
      puts "  spare cluster $number: [join $wiring {, }]"
      incr faults
    } else {
      dict incr by_clock $clock
    }
    set box {}
    foreach inst [dict values $members] {
      set cell [$inst getBBox]
      set edges [list [um [$cell xMin]] [um [$cell yMin]] [um [$cell xMax]] [um [$cell yMax]]]
      if {$box eq ""} {
        set box $edges
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
          [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
      }
    }
    lassign $box lx ly ux uy
    set centre [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
    lappend centres $centre

    # Count the cells still free, tie cells apart
    set free_gates 0
    dict for {role inst} $members {
      if {$role in {tielo tiehi} || [dict exists $taken [$inst getName]]} {
        continue
      }
      incr free($clock,[[$inst getMaster] getName])
      if {$role eq "flop"} {
        lappend flop_centres($clock) $centre
      } elseif {$role ne "gate"} {
        set free_gates 1
      }
    }
    if {$free_gates} {
      lappend gate_centres $centre
    }
  }
  if {[dict get $by_clock ring_clk] < $spare_ring_clusters || [dict get $by_clock clk] == 0} {
    puts "  spare clusters by clock: $by_clock, at least $spare_ring_clusters on ring_clk wanted"
    incr faults
  }

  # Find each taken cell in a cluster, of its listed master
  dict for {name entry} $taken {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_(\d+)_(\w+)$} $name -> number role] || ![dict exists $clusters $number $role]} {
      puts "  taken cell $name is not a spare cell of this layout"
      incr faults
    } elseif {[[$inst getMaster] getName] ne [dict get $entry master]} {
      puts "  taken cell $name is [[$inst getMaster] getName], listed as [dict get $entry master]"
      incr faults
    }
  }

  # Find the largest distance from a row site to the nearest of a set of cluster centres
  proc nearest {centres x y} {
    set best ""
    foreach point $centres {
      set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    return $best
  }
  proc farthest {centres} {
    set worst 0.0
    set worst_at {}
    if {[llength $centres] == 0} {
      return [list $worst $worst_at]
    }
    foreach row [$::block getRows] {
      set box [$row getBBox]
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      set low [expr {[um [$box xMin]] + $::site_width / 2}]
      set high [expr {[um [$box xMax]] - $::site_width / 2}]
      set points [list $low $high]
      foreach first $centres {
        lassign $first x1 y1
        set d1 [expr {($y - $y1) * ($y - $y1)}]
        foreach second $centres {
          lassign $second x2 y2
          if {$x2 <= $x1} {
            continue
          }
          set d2 [expr {($y - $y2) * ($y - $y2)}]
          set x [expr {($x2 * $x2 + $d2 - $x1 * $x1 - $d1) / (2 * ($x2 - $x1))}]
          if {$x > $low && $x < $high} {
            lappend points $x
          }
        }
      }
      foreach x $points {
        set distance [nearest $centres $x $y]
        if {$distance > $worst} {
          set worst $distance
          set worst_at [list $x $y]
        }
      }
    }
    return [list $worst $worst_at]
  }

  # Judge the reach of every cluster, or after a change of those with free gates
  set count [dict size $clusters]
  set cells [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^spare_\d+_}]]
  if {$taken_list eq ""} {
    lassign [farthest $centres] worst worst_at
    if {[llength $centres] == 0} {
      puts "  no spare cluster found"
      incr faults
    } elseif {$worst > $spare_reach} {
      puts [format "  row site at (%.2f, %.2f) lies %.2f um from the nearest cluster" {*}$worst_at $worst]
      incr faults
    }
    judge "spare clusters" $faults [format "%d clusters of %d cells (%d cells), %d on clk and %d on ring_clk, largest distance from a row site %.2f um at (%.1f, %.1f), limit %.1f um" \
      $count [llength $expected] $cells [dict get $by_clock clk] [dict get $by_clock ring_clk] $worst {*}[expr {$worst_at eq "" ? {0 0} : $worst_at}] $spare_reach]
  } else {
    lassign [farthest $gate_centres] worst worst_at
    if {[llength $gate_centres] == 0} {
      puts "  no spare cluster with free gates found"
      incr faults
    } elseif {$worst > $spare_reach} {
      puts [format "  row site at (%.2f, %.2f) lies %.2f um from the nearest cluster with free gates" {*}$worst_at $worst]
      incr faults
    }
    judge "spare clusters" $faults [format "%d clusters of %d cells (%d cells), %d on clk and %d on ring_clk, %d cells taken, %d clusters with free gates, largest distance from a row site to one %.2f um at (%.1f, %.1f), limit %.1f um" \
      $count [llength $expected] $cells [dict get $by_clock clk] [dict get $by_clock ring_clk] [dict size $taken] \
      [llength $gate_centres] $worst {*}[expr {$worst_at eq "" ? {0 0} : $worst_at}] $spare_reach]

    # Report the free cells by clock and master, and the reach of the free flops
    set free_masters {}
    foreach master [concat {*}$spare_rows] {
      if {$master ni [list $spare_tie_low $spare_tie_high] && $master ni $free_masters} {
        lappend free_masters $master
      }
    }
    puts [format "  %-26s %8s %8s" "free spare cells" clk ring_clk]
    set totals {0 0}
    foreach master $free_masters {
      set row {}
      foreach clock {clk ring_clk} {
        lappend row [expr {[info exists free($clock,$master)] ? $free($clock,$master) : 0}]
      }
      set totals [lmap total $totals number $row {expr {$total + $number}}]
      puts [format "  %-26s %8d %8d" $master {*}$row]
    }
    puts [format "  %-26s %8d %8d" total {*}$totals]
    foreach clock {clk ring_clk} {
      if {![info exists flop_centres($clock)]} {
        puts "  free flops on $clock: none left"
        continue
      }
      lassign [farthest $flop_centres($clock)] distance at
      puts [format "  free flops on %s: %d, largest distance from a row site to a cluster with a free flop %.2f um at (%.1f, %.1f), not judged" \
        $clock [llength $flop_centres($clock)] $distance {*}$at]
    }
  }
} else {
  if {[info exists ::env(SPARE_TAKEN)] && $::env(SPARE_TAKEN) ne ""} {
    judge "spare clusters" 1 "SPARE_TAKEN names $::env(SPARE_TAKEN), but this part's settings lay out no spare cells"
  } else {
    puts "floorplan: this part's settings lay out no spare cells"
  }
}

# Check the SRAM clock gates
# A part whose settings name an SRAM gate master must have one such gate in
# front of each SRAM's clock pin, driving that pin alone. Once cells are legal,
# each gate must stand at the row site nearest to its pin outside the halo,
# within the width of two taps and the gate beside it. Distances run from the
# gate's centre to the pin's centre, in x plus y.
if {[info exists sram_gate_master]} {
  set gate_faults 0
  set gate_distances {}
  set pin_slack [expr {2 * [um [[$db findMaster $tap_master] getWidth]] + 2 * [um [[$db findMaster $sram_gate_master] getWidth]]}]
  foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
    set pin [$sram findITerm clk]
    set net [$pin getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $sram_gate_master \
        || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      puts "  [$sram getName]: no $sram_gate_master gate drives its clock pin alone"
      incr gate_faults
      continue
    }
    set gate [$driver getInst]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gate_box [$gate getBBox]
    set width [expr {[$gate_box xMax] - [$gate_box xMin]}]
    set height [expr {[$gate_box yMax] - [$gate_box yMin]}]
    set distance [um [expr {abs(([$gate_box xMin] + [$gate_box xMax]) / 2 - $pin_x) \
      + abs(([$gate_box yMin] + [$gate_box yMax]) / 2 - $pin_y)}]]

    # Find the nearest row site, whatever stands on it
    set nearest ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      set x [expr {max([$box xMin], min([$box xMax] - $width, $pin_x - $width / 2))}]
      set row_distance [um [expr {abs($x + $width / 2 - $pin_x) + abs([$box yMin] + $height / 2 - $pin_y)}]]
      if {$nearest eq "" || $row_distance < $nearest} {
        set nearest $row_distance
      }
    }
    if {$::env(PLACED_STAGE) eq "detail"} {
      set limit [expr {$nearest + $pin_slack}]
      set fault [expr {$distance > $limit}]
      incr gate_faults $fault
      puts [format "  %s: %.2f um from the clock pin of %s, nearest row site %.2f um, limit %.2f um%s" \
        [$gate getName] $distance [$sram getName] $nearest $limit [expr {$fault ? ", too far" : ""}]]
    }
    lappend gate_distances $distance
  }
  if {$::env(PLACED_STAGE) eq "detail"} {
    set range [expr {[llength $gate_distances] ? [format "%.2f to %.2f um" [tcl::mathfunc::min {*}$gate_distances] \
      [tcl::mathfunc::max {*}$gate_distances]] : "none"}]
    judge "sram gates" $gate_faults [format "%d of %d SRAM clock pins driven alone by a %s gate, %s from the pin" \
      [llength $gate_distances] [llength $srams] $sram_gate_master $range]
  } else {
    judge "sram gates" $gate_faults [format "%d of %d SRAM clock pins driven alone by a %s gate, placed after legalization" \
      [llength $gate_distances] [llength $srams] $sram_gate_master]
  }
}

# Check the layers of routing, pins and supply wires
set bad_layers 0
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] lowest highest
  if {[[$tech findLayer $highest] getRoutingLevel] > $top_level || [[$tech findLayer $lowest] getRoutingLevel] < 1} {
    puts "  $kind layers are set to $range"
    incr bad_layers
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} {
          puts "  supply pin [$bterm getName] is on $layer"
          incr bad_layers
        }
      } elseif {$level > $top_level} {
        puts "  pin [$bterm getName] is on $layer"
        incr bad_layers
      }
    }
  }
}
set supply_layers [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        dict incr supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
foreach layer [dict keys $supply_layers] {
  if {$layer ni {M1 M2 M8 M9}} {
    puts "  supply wires on $layer"
    incr bad_layers
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    puts "  no supply straps on $layer"
    incr bad_layers
  }
}
judge "layers" $bad_layers "signals routed on $signal_layers, clocks on $clock_layers, supply wires on [lsort [dict keys $supply_layers]]"

if {$failures > 0} {
  puts "floorplan check FAIL ($failures)"
  exit 1
}
puts "floorplan check PASS"
