# Floorplan

source flow/load.tcl

# Read the synthesized netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_timing_views
read_verilog $::env(NETLIST)
link_design $top_module
read_sdc $::env(SDC)

# Sum cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] in $sram_masters} {
      lappend srams $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Find the SRAMs by path
# A generate scope may stand between the unit and the memory's wrapper.
foreach inst $srams {
  set name [$inst getName]
  if {[regexp {(^|\.)u_replay\.(?:\S+\.)?u_bank(\d+)\.} $name -> _ bank]} {
    set key bank$bank
  } elseif {[regexp {(^|\.)u_stats\.(?:\S+\.)?u_hist_([ab])\.} $name -> _ side]} {
    set key hist_$side
  } else {
    error "SRAM $name is neither an edge bank nor a histogram memory"
  }
  if {[info exists sram($key)]} {
    error "SRAMs $sram($key) and $name are both $key"
  }
  set sram($key) $name
}
set banks [llength [array names sram bank*]]
set channels [expr {$banks / 2}]
if {$banks % 2 || $channels < 1 || $channels > 4} {
  error "$banks edge banks found, two for each of one to four channels"
}
for {set bank 0} {$bank < $banks} {incr bank} {
  lappend sram_keys bank$bank
}
lappend sram_keys hist_a hist_b
foreach key $sram_keys {
  if {![info exists sram($key)]} {
    error "no SRAM found for $key"
  }
  puts "sram $key: $sram($key) ([[[$block findInst $sram($key)] getMaster] getName])"
}
set bank_master [[$block findInst $sram(bank0)] getMaster]
set hist_master [[$block findInst $sram(hist_a)] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set hist_width [microns [$hist_master getWidth]]
set hist_height [microns [$hist_master getHeight]]

# Size the core from the starting utilization
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set core_rows [expr {2 * round($core_height / $row_height / 2.0)}]
set core_height [expr {$core_rows * $row_height}]
set core_sites [expr {round($core_height * $core_aspect / $site_width)}]
set core_width [expr {$core_sites * $site_width}]

# Keep the outline that was fixed at RTL freeze
# A later netlist then shows as a change of starting utilization, which the
# floorplan check judges, and not as a new outline.
if {[info exists frozen_core]} {
  puts [format "core from the netlist would be %.3f x %.3f um" $core_width $core_height]
  lassign $frozen_core core_width core_height
  set core_rows [expr {round($core_height / $row_height)}]
}

# Check the room between the bank rows, or above a single row
# Channels 0 and 1 take the south row and channels 2 and 3 the north row.
set bank_rows [expr {($channels + 1) / 2}]
if {$bank_rows == 2} {
  set central_channel [expr {$core_height - $bank_row_height}]
  puts [format "core %.3f x %.3f um, %d rows, central channel %.2f um" \
    $core_width $core_height $core_rows $central_channel]
  if {$central_channel < $central_channel_min} {
    error "core height [format %.2f $core_height] um leaves a central channel under $central_channel_min um"
  }
} else {
  puts [format "core %.3f x %.3f um, %d rows, %d channels in one bank row with %.2f um above it" \
    $core_width $core_height $core_rows $channels [expr {$core_height - $bank_height}]]
}

# Build the die and rows
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $tracks_script

# Place the edge banks west, two channels to a row
# Each channel's pair faces across its pin channel. The orientations turn the
# read pins of the south row north and those of the north row south.
set pair_width [expr {2 * $bank_width + $bank_pin_channel}]
set pair_gap $macro_halo
set pin_pitch [microns [[[ord::get_db_tech] findLayer $pin_hor_layer] getPitch]]
set north_y [expr {floor(($core_uy - $bank_height) / $pin_pitch) * $pin_pitch}]
for {set channel 0} {$channel < $channels} {incr channel} {
  set column [expr {$channel % 2}]
  set pair_x [expr {$core_lx + $column * ($pair_width + $pair_gap)}]
  set right_x [expr {$pair_x + $bank_width + $bank_pin_channel}]
  if {$channel < 2} {
    set y $core_ly
    set orients {R180 MX}
  } else {
    set y $north_y
    set orients {MY R0}
  }
  place_macro -macro_name $sram(bank[expr {2 * $channel}]) \
    -location [list $pair_x $y] -orientation [lindex $orients 0]
  place_macro -macro_name $sram(bank[expr {2 * $channel + 1}]) \
    -location [list $right_x $y] -orientation [lindex $orients 1]
}
set pair_columns [expr {min($channels, 2)}]
set bank_block_ux [expr {$core_lx + $pair_columns * $pair_width + ($pair_columns - 1) * $pair_gap}]

# Place the histogram pair south-east, facing across its pin channel
# Their read pins face north, beside the result strip.
set hist_lx [expr {$core_ux - 2 * $hist_width - $hist_pin_channel}]
place_macro -macro_name $sram(hist_a) -location [list $hist_lx $core_ly] -orientation R180
place_macro -macro_name $sram(hist_b) \
  -location [list [expr {$core_ux - $hist_width}] $core_ly] -orientation MX

# Keep cells out of the halo round each macro
foreach inst $srams {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_lx, [microns [$box xMin]] - $macro_halo)}] \
    [expr {max($core_ly, [microns [$box yMin]] - $macro_halo)}] \
    [expr {min($core_ux, [microns [$box xMax]] + $macro_halo)}] \
    [expr {min($core_uy, [microns [$box yMax]] + $macro_halo)}]]
}

# Cut rows round the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Constrain pins by side
# The record pins lie between the bank rows, or above a single row.
set channel_ly [expr {$core_ly + $bank_height + $macro_halo}]
set channel_uy [expr {$bank_rows == 2 ? $north_y - $macro_halo : $core_uy}]
set hist_uy [expr {$core_ly + $hist_height + $macro_halo}]
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set free_lx [expr {$bank_block_ux + $macro_halo}]
set free_ux [expr {$hist_lx - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports rec_*] -region left:$channel_ly-$channel_uy
set_io_pin_constraint -pin_names [get_ports res_*] -region right:$hist_uy-$core_uy
set_io_pin_constraint -pin_names [get_ports ring_*] -region top:$free_lx-$core_ux
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region bottom:[expr {$centre_x - 2.0}]-[expr {$centre_x + 2.0}]
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:$free_lx-$free_ux

# Keep each chain's input and output together, in chain order
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set_io_pin_constraint -group -order \
    -pin_names [get_ports [list scan_in\[$chain\] scan_out\[$chain\]]]
}

# Place the pins, or take them shape for shape from an earlier floorplan
# A grade that shares the footprint of another takes its pins from that
# layout's DEF, because the pin placer follows the netlist and would move them.
if {[info exists pins_from]} {
  set file [open $pins_from]
  set text [read $file]
  close $file
  set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set tech [ord::get_db_tech]
  set scale [expr {[$block getDbUnitsPerMicron] / [lindex [regexp -inline {UNITS DISTANCE MICRONS (\d+)} $text] 1]}]
  set copied 0
  foreach {match name layer x1 y1 x2 y2 x y orient} [regexp -all -inline \
      {\n\s*- (\S+) \+ NET [^\n]*\n\s*\+ PORT\s*\n\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\n\s*\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;} $section] {
    if {$orient ne "N"} {
      error "pin $name of $pins_from is placed $orient, and only N is taken"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $pins_from is no port of this netlist"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {($x + $x1) * $scale}] [expr {($y + $y1) * $scale}] \
      [expr {($x + $x2) * $scale}] [expr {($y + $y2) * $scale}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
      if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin in $pins_from"
      }
    }
  }
  if {$copied != $ports} {
    error "$copied pins copied from $pins_from for $ports ports"
  }
  puts "pins: $copied taken from $pins_from"
} else {
  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
}

# Report the floorplan figures
puts [format "core utilization at start %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
report_design_area

save_checkpoint 1_floorplan 1
