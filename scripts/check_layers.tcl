# Routing and supply layer check

source flow/settings.tcl

set top_signal_layer M7
set top_supply_layer M9
set rail_layers {M1 M2}
set strap_layers {M8 M9}

# Patches that the grid builder adds round a via stack for minimum area are
# allowed on any layer when they touch a via of their own net and are under
# 1 um long. Every stripe of the grid is far longer.
set patch_limit 1.0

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

proc show_box {box} {
  format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Read the routed layout
puts "reading $::env(LAYERS_DEF)"
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $::env(LAYERS_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
set top_signal_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set top_supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend layers [$layer getName]
  }
}
foreach name $layers {
  foreach kind {signal rail strap patch supply_via signal_via} {
    set shapes($kind,$name) 0
  }
}

# Walk the wires of the signal nets
puts "walking signal wires"
set decoder [odb::dbWireDecoder]
set routed 0
set unrouted 0
set signal_faults 0
proc signal_fault {net text} {
  if {$::signal_faults < 10} {
    puts "  signal net [$net getName] has $text"
  }
  incr ::signal_faults
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
    continue
  }
  incr routed
  $decoder begin $wire
  set started 0
  while {1} {
    set code [$decoder next]
    if {$code == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set started 0
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set layer [$decoder getLayer]
      if {$started} {
        incr shapes(signal,[$layer getName])
        if {[$layer getRoutingLevel] > $top_signal_level} {
          signal_fault $net "a wire on [$layer getName]"
        }
      }
      set started 1
    } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$code == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set top [$via getTopLayer]
      incr shapes(signal_via,[[[$via getBottomLayer] getUpperLayer] getName])
      if {[$top getRoutingLevel] > $top_signal_level} {
        signal_fault $net "a via up to [$top getName]"
      }
      set started 1
    } elseif {$code == $odb::dbWireDecoder_RECT} {
      set layer [$decoder getLayer]
      incr shapes(signal,[$layer getName])
      if {[$layer getRoutingLevel] > $top_signal_level} {
        signal_fault $net "a patch on [$layer getName]"
      }
    }
  }

  # Count any special wiring of a signal net with its wires
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      incr shapes(signal,[$layer getName])
      if {[$layer getRoutingLevel] > $top_signal_level} {
        signal_fault $net "special wiring on [$layer getName] at [show_box $box]"
      }
    }
  }
}

# Sort the supply wiring into rails, straps, vias and patches
puts "walking supply wires"
set supply_nets {}
set supply_faults 0
set patches {}
set bucket [expr {2 * $units}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  lappend supply_nets [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set top [$via getTopLayer]
        incr shapes(supply_via,[[[$via getBottomLayer] getUpperLayer] getName])
        if {[$top getRoutingLevel] > $top_supply_level} {
          if {$supply_faults < 10} {
            puts "  [$net getName] has a via up to [$top getName] at [show_box $box]"
          }
          incr supply_faults
        }
        for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
          for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
            dict lappend vias([$net getName]) $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      set type [$box getWireShapeType]
      if {$type eq "FOLLOWPIN" && $layer in $rail_layers} {
        incr shapes(rail,$layer)
      } elseif {$type eq "STRIPE" && $layer in $strap_layers} {
        incr shapes(strap,$layer)
      } elseif {$type eq "DRCFILL"} {
        lappend patches [list [$net getName] $layer $box]
      } else {
        if {$supply_faults < 10} {
          puts "  [$net getName] has a $type shape on $layer at [show_box $box]"
        }
        incr supply_faults
      }
    }
  }
}

# Check that each patch sits on a via stack of its own net
foreach patch $patches {
  lassign $patch name layer box
  set on_stack 0
  if {max([$box getDX], [$box getDY]) <= $patch_limit * $units && [info exists vias($name)]} {
    for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket && !$on_stack} {incr x} {
      for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket && !$on_stack} {incr y} {
        if {![dict exists $vias($name) $x,$y]} {
          continue
        }
        foreach via [dict get $vias($name) $x,$y] {
          lassign $via lx ly ux uy
          if {[$box xMin] <= $ux && $lx <= [$box xMax] && [$box yMin] <= $uy && $ly <= [$box yMax]} {
            set on_stack 1
            break
          }
        }
      }
    }
  }
  if {$on_stack} {
    incr shapes(patch,$layer)
  } else {
    if {$supply_faults < 10} {
      puts "  $name has a patch on $layer at [show_box $box] away from its via stacks"
    }
    incr supply_faults
  }
}

# Report the shapes of each layer
puts [format "%-6s %12s %10s %10s %10s %12s" layer "signal" rails straps patches "supply vias"]
foreach name $layers {
  set total 0
  foreach kind {signal rail strap patch supply_via signal_via} {
    incr total $shapes($kind,$name)
  }
  set layer [$tech findLayer $name]
  if {[$layer getType] eq "CUT"} {
    set level [[$layer getLowerLayer] getRoutingLevel]
  } else {
    set level [$layer getRoutingLevel]
  }
  if {$total == 0 && ($level < 1 || $level > $top_supply_level || ($level == $top_supply_level && [$layer getType] eq "CUT"))} {
    continue
  }
  if {[$layer getType] eq "CUT"} {
    puts [format "%-6s %12d %10s %10s %10s %12d" $name $shapes(signal_via,$name) "" "" "" $shapes(supply_via,$name)]
  } else {
    puts [format "%-6s %12d %10d %10d %10d %12s" $name $shapes(signal,$name) \
      $shapes(rail,$name) $shapes(strap,$name) $shapes(patch,$name) ""]
  }
}
puts "$routed signal nets routed, $unrouted nets of two or more pins without wires"

# Judge the layers
if {$routed == 0} {
  puts "  no signal net has wires, so the layout is not routed"
}
judge "signal layers" [expr {$signal_faults + ($routed == 0)}] \
  "$routed routed signal nets, wires and vias on M1 to $top_signal_layer only"
set missing {}
foreach layer $rail_layers {
  if {$shapes(rail,$layer) == 0} {
    lappend missing "no rails on $layer"
  }
}
foreach layer $strap_layers {
  if {$shapes(strap,$layer) == 0} {
    lappend missing "no straps on $layer"
  }
}
foreach name {VDD VSS} {
  if {$name ni $supply_nets} {
    lappend missing "no $name net"
  }
}
foreach text $missing {
  puts "  $text"
}
judge "supply layers" [expr {$supply_faults + [llength $missing]}] \
  "[join $supply_nets { and }]: rails on [join $rail_layers { and }], straps on [join $strap_layers { and }],\
  via stacks and their patches between"

if {$failures > 0} {
  puts "layer check FAIL ($failures)"
  exit 1
}
puts "layer check PASS"
