# Spare cell clusters

source flow/load.tcl
source flow/slice_slots.tcl
load_checkpoint 4_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# Check the masters against the placed logic
# The spare flop and clock gate must be the masters that the design's own scan
# flops and clock gates use most, so that a flop taken into use later scans
# and gates as every other one does.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    dict incr gate_use [$master getName]
  } elseif {[$master findMTerm SI] ne "NULL"} {
    dict incr flop_use [$master getName]
  }
}
foreach {kind use chosen} [list flop $flop_use $spare_flop "clock gate" $gate_use $spare_gate] {
  set most [lindex [lsort -stride 2 -index 1 -integer -decreasing $use] 0]
  if {$most ne $chosen} {
    error "the spare $kind is $chosen, and the design's own ${kind}s are mostly $most"
  }
}
set masters [dict create]
foreach row $spare_rows {
  foreach name $row {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare cell master $name is in no LEF"
    }
    dict set masters $name $master
  }
}
foreach name [list $spare_flop $spare_gate $spare_tie_low $spare_tie_high] {
  if {![dict exists $masters $name]} {
    error "the cluster layout holds no $name"
  }
}
set cluster_cells [llength [concat {*}$spare_rows]]

# Measure the utilization before the spare cells
proc utilization {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}
set area_before [utilization]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

# Collect the rows
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans [list [microns [$box yMin]] [microns [$box xMin]] [microns [$box xMax]] [$row getOrient]]
}
set row_spans [lsort -real -index 0 $row_spans]
foreach span $row_spans {
  lappend rows_at([format %.3f [lindex $span 0]]) $span
}

# Collect the keep-outs: macros with their halos, slice lanes and port-register strips
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list macro [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
      [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list halo [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Find the slice lanes from the register list, as the slice stage will place them
# Each lane is a register's bit column. Lanes closer than a lane apart are
# one column.
set slots [slice_slots $slice_list $datapath_span $macro_halo]
set lanes [dict create]
dict for {name slot} $slots {
  lassign $slot x y
  set key [format %.3f $x]
  if {[dict exists $lanes $key]} {
    lassign [dict get $lanes $key] low high
    dict set lanes $key [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
  } else {
    dict set lanes $key [list $y $y]
  }
}
set lane_edge 2.0
set column {}
foreach key [lsort -real [dict keys $lanes]] {
  lassign [dict get $lanes $key] low high
  if {$column ne "" && $key - [lindex $column 2] <= $lane_edge} {
    lassign $column column_lx column_ly column_ux column_uy
    set column [list $column_lx [expr {min($column_ly, $low)}] [expr {$key + $lane_edge}] \
      [expr {max($column_uy, $high + $row_height)}]]
    continue
  }
  if {$column ne ""} {
    lappend keep_outs [concat slice $column]
  }
  set column [list $key $low [expr {$key + $lane_edge}] [expr {$high + $row_height}]]
}
lappend keep_outs [concat slice $column]
set slice_columns [llength [lsearch -all -index 0 $keep_outs slice]]
puts "spare cells: [dict size $slots] slice slots in $slice_columns columns kept clear"

# Find the port registers by edge
# A register on a port has its D on an input port, or drives an output port
# through the inverter behind its QN. A group's strip runs along its pins'
# edge over all its registers, as deep as the edge's nearest nine tenths of
# them and one strip margin more. The rest stand inward with their logic.
proc port_registers {bterm} {
  set found {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[$iterm isOutputSignal] && [$inst findITerm A] ne "NULL"} {
      foreach source [[[$inst findITerm A] getNet] getITerms] {
        if {[[$source getMTerm] getName] eq "QN"} {
          lappend found [$source getInst]
        }
      }
    }
  }
  return $found
}
foreach group $spare_port_groups {
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  set registers {}
  foreach bterm [$block getBTerms] {
    if {![string match $group [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {$pin_x + [microns [$box xMin]]}]
    set pin_y [expr {$pin_y + [microns [$box yMin]]}]
    incr pins
    foreach inst [port_registers $bterm] {
      set box [$inst getBBox]
      lappend registers [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  if {[llength $registers] == 0} {
    error "no register found on the ports $group"
  }
  set pin_x [expr {$pin_x / $pins}]
  set pin_y [expr {$pin_y / $pins}]
  set edges [list west [expr {$pin_x - $core_lx}] east [expr {$core_ux - $pin_x}] \
    south [expr {$pin_y - $core_ly}] north [expr {$core_uy - $pin_y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  set depths {}
  foreach box $registers {
    lassign $box lx ly ux uy
    lappend depths [dict get [list west [expr {$ux - $core_lx}] east [expr {$core_ux - $lx}] \
      south [expr {$uy - $core_ly}] north [expr {$core_uy - $ly}]] $side]
  }
  set depths [lsort -real $depths]
  set depth [expr {[lindex $depths [expr {int(ceil(0.9 * [llength $depths])) - 1}]] + $spare_strip_margin}]
  if {$side in {west east}} {
    set low [expr {[tcl::mathfunc::min {*}[lmap box $registers {lindex $box 1}]] - $spare_strip_margin}]
    set high [expr {[tcl::mathfunc::max {*}[lmap box $registers {lindex $box 3}]] + $spare_strip_margin}]
    set strip($group) [expr {$side eq "west" ? [list $core_lx $low [expr {$core_lx + $depth}] $high] \
      : [list [expr {$core_ux - $depth}] $low $core_ux $high]}]
  } else {
    set low [expr {[tcl::mathfunc::min {*}[lmap box $registers {lindex $box 0}]] - $spare_strip_margin}]
    set high [expr {[tcl::mathfunc::max {*}[lmap box $registers {lindex $box 2}]] + $spare_strip_margin}]
    set strip($group) [expr {$side eq "south" ? [list $low $core_ly $high [expr {$core_ly + $depth}]] \
      : [list $low [expr {$core_uy - $depth}] $high $core_uy]}]
  }
  lappend keep_outs [concat strip $strip($group)]
  puts [format "spare cells: %s strip of %d registers on %s at (%.1f %.1f) to (%.1f %.1f) um" \
    $side [llength $registers] $group {*}$strip($group)]
}

# Size a cluster from its rows of cells
# A site is left between cells for pin access.
set gap $site_width
set cluster_width 0.0
foreach row $spare_rows {
  set width 0.0
  foreach name $row {
    set width [expr {$width + [microns [[dict get $masters $name] getWidth]] + $gap}]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {[llength $spare_rows] * $row_height}]

# Say whether a cluster whose lower-left corner is at (x, y) stands clear
proc overlaps {box1 box2} {
  lassign $box1 ax1 ay1 ax2 ay2
  lassign $box2 bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
proc clear_spot {x y} {
  set box [list $x $y [expr {$x + $::cluster_width}] [expr {$y + $::cluster_height}]]
  foreach keep $::keep_outs {
    if {[overlaps $box [lrange $keep 1 4]]} {
      return 0
    }
  }
  for {set level 0} {$level < [llength $::spare_rows]} {incr level} {
    set key [format %.3f [expr {$y + $level * $::row_height}]]
    if {![info exists ::rows_at($key)]} {
      return 0
    }
    set inside 0
    foreach span $::rows_at($key) {
      if {$x >= [lindex $span 1] + 1.0 && $x + $::cluster_width <= [lindex $span 2] - 1.0} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

# Lay out the targets: points on the rows' centre lines
# Every few rows are sampled, and every row where the row spans change, since
# the farthest points lie at the edges of the rows' regions.
set levels [lsort -real -unique [lmap span $row_spans {lindex $span 0}]]
set target_rows [expr {max(1, round($spare_target_pitch / $row_height))}]
set targets {}
set previous ""
for {set index 0} {$index < [llength $levels]} {incr index} {
  set key [format %.3f [lindex $levels $index]]
  set spans [lsort -real -index 1 $rows_at($key)]
  set shape [lmap span $spans {lrange $span 1 2}]
  set next_shape ""
  if {$index + 1 < [llength $levels]} {
    set next_shape [lmap span [lsort -real -index 1 $rows_at([format %.3f [lindex $levels $index+1]])] {lrange $span 1 2}]
  }
  if {$index % $target_rows && $shape eq $previous && $shape eq $next_shape} {
    set previous $shape
    continue
  }
  set previous $shape
  foreach span $spans {
    lassign $span y lx ux
    set centre [expr {$y + $row_height / 2.0}]
    for {set x [expr {$lx + $site_width / 2.0}]} {$x < $ux} {set x [expr {$x + $spare_target_pitch}]} {
      lappend targets [list $x $centre]
    }
    lappend targets [list [expr {$ux - $site_width / 2.0}] $centre]
  }
}

# Lay out the candidate spots on a grid of rows and sites
set candidates {}
set candidate_rows [expr {max(2, round($spare_candidate_pitch / $row_height))}]
set index 0
foreach span $row_spans {
  lassign $span y lx ux
  if {[incr index] % $candidate_rows} {
    continue
  }
  for {set x [expr {$lx + 1.0}]} {$x + $cluster_width < $ux} {set x [expr {$x + $spare_candidate_pitch}]} {
    set x [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
    if {[clear_spot $x $y]} {
      lappend candidates [list $x $y]
    }
  }
}
puts "spare cells: [llength $targets] row points to cover, [llength $candidates] clear spots"

# Bin the targets, and list the targets within aim of each spot
set bin 5.0
set target_index 0
foreach target $targets {
  lassign $target x y
  lappend bins([expr {int($x / $bin)}],[expr {int($y / $bin)}]) $target_index
  incr target_index
}
proc centre {spot} {
  lassign $spot x y
  list [expr {$x + $::cluster_width / 2.0}] [expr {$y + $::cluster_height / 2.0}]
}
proc reached {spot radius} {
  lassign [centre $spot] cx cy
  set found {}
  set reach [expr {int(ceil($radius / $::bin))}]
  set bx [expr {int($cx / $::bin)}]
  set by [expr {int($cy / $::bin)}]
  for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
    for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
      if {![info exists ::bins($i,$j)]} {
        continue
      }
      foreach target $::bins($i,$j) {
        lassign [lindex $::targets $target] x y
        if {hypot($x - $cx, $y - $cy) <= $radius} {
          lappend found $target
        }
      }
    }
  }
  return $found
}

# Put the ring_clk clusters beside the ring node's registers, south of the north strip
set ring_x {}
foreach inst [$block getInsts] {
  if {[string match $spare_ring_unit [$inst getName]] && [[$inst getMaster] findMTerm SI] ne "NULL"} {
    set box [$inst getBBox]
    lappend ring_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
if {[llength $ring_x] == 0} {
  error "no register of $spare_ring_unit found"
}
set ring_x [lsort -real $ring_x]
set ring_strip $strip($spare_ring_strip)
set ring_y [expr {[lindex $ring_strip 1] - $cluster_height - 1.0}]
set chosen {}
for {set cluster 0} {$cluster < $spare_ring_clusters} {incr cluster} {
  set quantile [expr {($cluster + 1.0) / ($spare_ring_clusters + 1)}]
  set want_x [lindex $ring_x [expr {int($quantile * [llength $ring_x])}]]
  set best ""
  foreach spot $candidates {
    lassign $spot x y
    if {$y > $ring_y} {
      continue
    }
    set distance [expr {hypot($x + $cluster_width / 2.0 - $want_x, $y - $ring_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spot
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clear spot for a ring_clk cluster south of the ring strip"
  }
  lappend chosen [list $best ring_clk]
}

# Cover the rest greedily, the spot that reaches most uncovered points first
set covered [dict create]
foreach pick $chosen {
  foreach target [reached [lindex $pick 0] $spare_aim] {
    dict set covered $target 1
  }
}
set reach_lists {}
foreach spot $candidates {
  lappend reach_lists [reached $spot $spare_aim]
}
while {[dict size $covered] < [llength $targets]} {
  set best -1
  set best_gain 0
  set index 0
  foreach list $reach_lists {
    if {[llength $list] > $best_gain} {
      set gain 0
      foreach target $list {
        if {![dict exists $covered $target]} {
          incr gain
        }
      }
      if {$gain > $best_gain} {
        set best $index
        set best_gain $gain
      }
    }
    incr index
  }
  if {$best < 0} {
    set left [expr {[llength $targets] - [dict size $covered]}]
    set index 0
    foreach target $targets {
      if {![dict exists $covered $index] && [incr shown] <= 20} {
        puts [format "spare cells: row point (%.1f, %.1f) um is beyond reach" {*}$target]
      }
      incr index
    }
    error "$left row points lie beyond $spare_aim um of every clear spot"
  }
  foreach target [lindex $reach_lists $best] {
    dict set covered $target 1
  }
  lappend chosen [list [lindex $candidates $best] clk]
  lset reach_lists $best {}
}

# Drop any clk cluster whose points the others reach
set kept {}
for {set index [expr {[llength $chosen] - 1}]} {$index >= 0} {incr index -1} {
  set pick [lindex $chosen $index]
  if {[lindex $pick 1] ne "clk"} {
    continue
  }
  set others [lreplace $chosen $index $index]
  set count [dict create]
  foreach other $others {
    foreach target [reached [lindex $other 0] $spare_aim] {
      dict set count $target 1
    }
  }
  if {[dict size $count] == [llength $targets]} {
    set chosen $others
  }
}
set chosen [lsort -real -index {0 0} [lsort -real -index {0 1} $chosen]]
puts "spare cells: [llength $chosen] clusters chosen"

# Index the fixed cells by row, so that a cluster steps over taps
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# Place a row of cells from x on, stepping over fixed cells
proc place_row {insts x y} {
  set y_dbu [dbu $y]
  set orient ""
  foreach span $::rows_at([format %.3f $y]) {
    if {$x >= [lindex $span 1] && $x < [lindex $span 2]} {
      set orient [lindex $span 3]
    }
  }
  set site [dbu $::site_width]
  set x_dbu [dbu $x]
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    for {set tries 0} {$tries < 200} {incr tries} {
      set clear 1
      if {[info exists ::taken($y_dbu)]} {
        foreach span $::taken($y_dbu) {
          if {$x_dbu < [lindex $span 1] && $x_dbu + $width > [lindex $span 0]} {
            set clear 0
            set x_dbu [expr {[lindex $span 1] + $site}]
            break
          }
        }
      }
      if {$clear} {
        break
      }
    }
    $inst setOrient $orient
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus FIRM
    lappend ::taken($y_dbu) [list $x_dbu [expr {$x_dbu + $width}]]
    set x_dbu [expr {$x_dbu + $width + $site}]
  }
}

# Build, tie and place each cluster
# Half of the gate inputs take the tie-high and half the tie-low, so that
# each tie net drives about a dozen pins. No later step may buffer a tie net,
# so the ties, the gates and their nets are marked do-not-touch. The flop and
# its gate stay free, because the tree builder rebuilds the nets at their
# clock pins.
set scan_enable [[$block findBTerm scan_en] getNet]
set count [dict create clk 0 ring_clk 0]
set number 0
foreach pick $chosen {
  lassign $pick spot clock
  lassign $spot x y
  set prefix [format "spare_%02d" $number]
  incr number
  dict incr count $clock

  # Make the cells row by row, each gate under its kind and number
  # The tie cells are named apart from the tie nets, because a netlist reader
  # refuses a cell and a net of the same name.
  set kinds [dict create]
  set placed_rows {}
  foreach row $spare_rows {
    set insts {}
    foreach name $row {
      if {$name eq $spare_flop} {
        set role flop
      } elseif {$name eq $spare_gate} {
        set role gate
      } elseif {$name eq $spare_tie_low} {
        set role tielo
      } elseif {$name eq $spare_tie_high} {
        set role tiehi
      } else {
        regexp {^([A-Z]+[0-9]*)} $name -> kind
        set kind [string tolower $kind]
        set role ${kind}_[expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        dict incr kinds $kind
      }
      set inst [odb::dbInst_create $block [dict get $masters $name] ${prefix}_$role]
      set member($role) $inst
      lappend insts $inst
    }
    lappend placed_rows $insts
  }

  # Tie the inputs, and clock the flop through its own gate
  set low_net [odb::dbNet_create $block ${prefix}_low]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  [$member(tielo) findITerm L] connect $low_net
  [$member(tiehi) findITerm H] connect $high_net
  set gated_net [odb::dbNet_create $block ${prefix}_gclk]
  [$member(gate) findITerm CLK] connect [[$block findBTerm $clock] getNet]
  [$member(gate) findITerm ENA] connect $high_net
  [$member(gate) findITerm SE] connect $scan_enable
  [$member(gate) findITerm GCLK] connect $gated_net
  [$member(flop) findITerm CLK] connect $gated_net
  [$member(flop) findITerm D] connect $low_net
  [$member(flop) findITerm SE] connect $scan_enable
  set pin_count 0
  foreach insts $placed_rows {
    foreach inst $insts {
      if {$inst eq $member(flop) || $inst eq $member(gate)} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [expr {[incr pin_count] % 2 ? $low_net : $high_net}]
        }
      }
      $inst setDoNotTouch 1
    }
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1

  # Place the rows upward from the spot
  set level 0
  foreach insts $placed_rows {
    place_row $insts $x [expr {$y + $level * $row_height}]
    incr level
  }
  array unset member
}
global_connect
puts "spare cells: [dict get $count clk] clusters on clk, [dict get $count ring_clk] on ring_clk, [expr {$cluster_cells * $number}] cells"

# Report the coverage: the largest distance from a row point to the nearest cluster
set worst 0.0
set worst_at {}
set centres [lmap pick $chosen {centre [lindex $pick 0]}]
foreach target $targets {
  lassign $target x y
  set nearest ""
  foreach point $centres {
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_at $target
  }
}
puts [format "spare cells: largest distance from a row point to a cluster %.2f um at (%.1f, %.1f), aim %.1f um" \
  $worst {*}$worst_at $spare_aim]
set area_after [utilization]
puts [format "spare cells: %.1f um2 of cells, utilization from %.2f %% to %.2f %% of the core" \
  [expr {$area_after - $area_before}] [expr {100 * $area_before / $core_area}] [expr {100 * $area_after / $core_area}]]
report_design_area

save_checkpoint 4_spare_cells
