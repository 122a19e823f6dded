# Metal-only change on the routed derivative

source flow/load.tcl
source flow/corners.tcl
source flow/hooks.tcl
source $::env(ECO_SETTINGS)
set start_dir $::env(ECO_START_DIR)
read_corner_views
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_mode_constraints
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
set_extraction_rules_file $rcx_rules
set block [ord::get_db_block]

# Note every cell of the start database with its master and place
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "start cells: [dict size $start_cells] with fill and taps"

# Register instances by the name before the synthesis suffix
set register_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set base [lindex [split $name \$] 0]
  if {$base ne $name} {
    dict set register_of $base $inst
  }
}

# The database escapes the brackets of bus bits in cell names
proc find_inst {name} {
  set name [string map {[ \\[ ] \\]} $name]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" && [dict exists $::register_of $name]} {
    set inst [dict get $::register_of $name]
  }
  if {$inst eq "NULL"} {
    error "metal eco: no cell $name"
  }
  return $inst
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal eco: [$inst getName] has no output"
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "metal eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
  }
  return $net
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# Resolve a query of the change's settings to a net
proc resolve {query} {
  if {[llength $query] == 1 && [dict exists $::nets $query]} {
    return [dict get $::nets $query]
  }
  set args [lassign $query kind]
  switch -- $kind {
    output {
      return [net_of [output_iterm [find_inst [lindex $args 0]]]]
    }
    pin {
      lassign $args name pin
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "metal eco: $name has no pin $pin"
      }
      return [net_of $iterm]
    }
    input {
      lassign $args inner pin
      set driver [[resolve $inner] getFirstOutput]
      if {$driver eq "NULL"} {
        error "metal eco: $inner has no driving cell"
      }
      set iterm [[$driver getInst] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "metal eco: [[$driver getInst] getName] has no pin $pin"
      }
      return [net_of $iterm]
    }
    load {
      lassign $args inner pattern
      set found {}
      foreach iterm [[resolve $inner] getITerms] {
        if {[$iterm isInputSignal] && [string match ${pattern}_* [master_of $iterm]]} {
          lappend found [output_iterm [$iterm getInst]]
        }
      }
      if {[llength $found] != 1} {
        error "metal eco: $inner has [llength $found] loads of $pattern, not one"
      }
      return [net_of [lindex $found 0]]
    }
  }
  error "metal eco: unknown query $query"
}

# Hold a net to its guard
proc address_cone {net depth} {
  if {[llength [$net getBTerms]] > 0} {
    foreach bterm [$net getBTerms] {
      if {![string match {ring_in_addr*} [$bterm getName]]} {
        return 0
      }
    }
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $depth == 0} {
    return 0
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![address_cone [net_of $iterm] [expr {$depth - 1}]]} {
      return 0
    }
  }
  return 1
}

proc check_guard {name net guard} {
  if {$guard eq ""} {
    return
  }
  lassign $guard kind pattern
  if {$kind eq "driver"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match $pattern [master_of $driver]]} {
      error "metal eco: net $name ([$net getName]) is not driven by $pattern"
    }
  } elseif {$kind eq "address"} {
    if {![address_cone $net 8]} {
      error "metal eco: net $name ([$net getName]) depends on more than ring_in_addr"
    }
  }
}

# Find the nets that the change joins
set nets [dict create]
foreach {name query guard} $eco_nets {
  set net [resolve $query]
  check_guard $name $net $guard
  dict set nets $name $net
  puts "eco net $name: [$net getName]"
}

# Follow the drain through its repeaters, with each net's polarity
# Only a change whose settings sort registers by channel splits the drain.
proc is_repeater {inst} {
  return [regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]
}

set tree [dict create]
if {[info exists eco_channel_registers]} {
  dict set tree [dict get $nets drain] 1
}
set queue [dict keys $tree]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_repeater $inst]} {
      continue
    }
    set out [net_of [output_iterm $inst]]
    set sense [dict get $tree $net]
    if {[string match INV* [[$inst getMaster] getName]]} {
      set sense [expr {!$sense}]
    }
    dict set tree $out $sense
    lappend queue $out
  }
}

# Sort a net's reach by the registers of each channel
# Brackets in the patterns are literal, and * is the only wildcard
proc channel_of {inst} {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  foreach {channel patterns} $::eco_channel_registers {
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        return $channel
      }
    }
  }
  return other
}

set reach_memo [dict create]
proc reach {net} {
  set key [$net getName]
  if {[dict exists $::reach_memo $key]} {
    return [dict get $::reach_memo $key]
  }
  dict set ::reach_memo $key {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] ne "SI"} {
        lappend found [channel_of $inst]
      }
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[reach [$out getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::reach_memo $key $found
  return $found
}

set split [dict create]
set shared_gate ""
set intake_net ""
set intake_loads 0
dict for {net sense} $tree {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_repeater $inst]} {
      continue
    }
    set area {}
    if {[is_register $inst]} {
      set area [list [channel_of $inst]]
    } else {
      set area [reach [net_of [output_iterm $inst]]]
    }
    set channels [lsearch -all -inline -not -exact $area other]
    if {[llength $channels] == 2 && [llength $area] == 2} {
      if {$shared_gate ne ""} {
        error "metal eco: two gates of the drain reach both channels"
      }
      set shared_gate $iterm
      puts "eco drain: shared gate [$inst getName] ([[$inst getMaster] getName]) on [$net getName]"
    } elseif {[llength $area] == 1 && [lindex $area 0] ne "other"} {
      set which [expr {$sense ? "drain" : "intake"}]
      dict lappend split "$which [lindex $area 0]" $iterm
      incr count
      puts "eco drain: [$inst getName]/[[$iterm getMTerm] getName] on [$net getName] -> $which [lindex $area 0]"
    } elseif {[llength $channels] == 0} {
      puts "eco drain: [$inst getName]/[[$iterm getMTerm] getName] on [$net getName] keeps the shared drain ($area)"
    } else {
      error "metal eco: [$inst getName] on the drain reaches a channel and other registers ($area)"
    }
  }
  if {!$sense && $count > $intake_loads} {
    set intake_net $net
    set intake_loads $count
  }
}
if {[dict size $tree] > 0} {
  if {$shared_gate eq "" || $intake_net eq ""} {
    error "metal eco: the drain tree has no shared gate or no inverted net with channel loads"
  }
  dict set nets intake $intake_net
  puts "eco net intake: [$intake_net getName]"

  # Sort the shared gate's loads by channel
  set shared_out [net_of [output_iterm [$shared_gate getInst]]]
  foreach iterm [$shared_out getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      set area [list [channel_of $inst]]
    } else {
      set area [reach [net_of [output_iterm $inst]]]
    }
    if {[llength $area] != 1 || [lindex $area 0] eq "other"} {
      error "metal eco: load [$inst getName] of the shared gate reaches $area"
    }
    dict lappend split "shared [lindex $area 0]" $iterm
  }
}

# Time the paths that the change touches, before it
extract_parasitics -for_timing -ext_model_file $rcx_rules
proc probe_object {reference} {
  lassign $reference kind name pin
  switch -- $kind {
    net {
      return [get_nets [[dict get $::nets $name] getName]]
    }
    role {
      return [get_nets [[role_output $name] getName]]
    }
    register {
      return [get_pins [[find_inst $name] getName]/$pin]
    }
    cell {
      return [get_pins [[lindex [dict get $::chosen $name] 0] getName]/$pin]
    }
    gate {
      return [get_pins [[lindex [dict get $::chosen $name] 1] getName]/$pin]
    }
  }
  error "metal eco: unknown probe $reference"
}

proc report_touched {when probes} {
  foreach {label spec} $probes {
    set options {}
    foreach {option reference} $spec {
      lappend options $option [probe_object $reference]
    }
    foreach {corner delay} {slow max fast min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner {*}$options] 0]
      if {$path eq ""} {
        puts "touched path $when: $label, $corner $delay: none"
        continue
      }
      puts [format "touched path %s: %s, %s %s: slack %.1f ps to %s" $when $label $corner $delay \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}

report_touched before $eco_probes_before

# Spare clusters and their free cells
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(flop|gate|[a-z0-9]+?)(?:_(\d+))?$} [$inst getName] -> cluster kind index]} {
    if {$kind in {tielo tiehi}} {
      continue
    }
    dict lappend clusters $cluster [list $kind $inst]
  }
}
puts "spare clusters: [dict size $clusters]"

# Leave out the spares that the start database already uses
# A free spare has every input but its clock and scan pins on its own
# cluster's tie cells. A flop and its clock gate are taken together.
set ties [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tie(lo|hi)$} [$inst getName] -> cluster]} {
    dict lappend ties $cluster [net_of [output_iterm $inst]]
  }
}
set in_use [dict create]
dict for {cluster entries} $clusters {
  set used {}
  foreach entry $entries {
    lassign $entry kind inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}
          && [$iterm getNet] ni [dict get $ties $cluster]} {
        dict set in_use [$inst getName] $cluster
        lappend used $kind
      }
    }
  }
  foreach entry $entries {
    lassign $entry kind inst
    if {$kind in {flop gate} && ("flop" in $used || "gate" in $used)} {
      dict set in_use [$inst getName] $cluster
    }
  }
}
puts "spare cells in use in the start database: [dict size $in_use]"

proc cluster_clock {cluster} {
  foreach entry [dict get $::clusters $cluster] {
    lassign $entry kind inst
    if {$kind eq "gate"} {
      set net [[$inst findITerm CLK] getNet]
      if {[regexp {ring_clk} [$net getName]]} {
        return ring_clk
      }
      return clk
    }
  }
  return ""
}

proc cluster_centre {cluster} {
  set x 0
  set y 0
  set count 0
  foreach entry [dict get $::clusters $cluster] {
    set box [[lindex $entry 1] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Place of a net's driver, or of a cell pin
proc iterm_place {iterm} {
  return [inst_place [$iterm getInst]]
}

proc inst_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc net_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [iterm_place $driver]
  }
  return ""
}

# Choose each spare by its distance to the logic that it joins
set taken [dict create]
set chosen [dict create]
set rows {}
foreach {role kind inputs takeover clock} $eco_gates {
  set points {}
  set anchors [expr {[dict exists $eco_anchors $role] ? [dict get $eco_anchors $role] : {}}]
  if {[llength $anchors] > 0} {
    foreach name $anchors {
      lappend points [net_place [dict get $nets $name]]
    }
  } else {
    foreach {pin source} $inputs {
      set source_role [lindex [split $source .] 0]
      if {[dict exists $chosen $source_role]} {
        lappend points [inst_place [lindex [dict get $chosen $source_role] 0]]
      } elseif {$source ni {high low} && [dict exists $nets $source]} {
        lappend points [net_place [dict get $nets $source]]
      }
    }
  }
  set points [lsearch -all -inline -not -exact $points {}]
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]

  set best ""
  set best_gap 0
  dict for {cluster entries} $clusters {
    if {$clock ne "" && [cluster_clock $cluster] ne $clock} {
      continue
    }
    foreach entry $entries {
      lassign $entry entry_kind inst
      if {$entry_kind ne $kind || [dict exists $taken [$inst getName]] || [dict exists $in_use [$inst getName]]} {
        continue
      }
      lassign [cluster_centre $cluster] cx cy
      set gap [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $gap < $best_gap} {
        set best $inst
        set best_gap $gap
        set best_cluster $cluster
      }
      break
    }
  }
  if {$best eq ""} {
    error "metal eco: no free spare $kind for $role"
  }
  dict set taken [$best getName] $role
  set cells [list $best]
  if {$kind eq "flop"} {
    foreach entry [dict get $clusters $best_cluster] {
      if {[lindex $entry 0] eq "gate"} {
        lappend cells [lindex $entry 1]
        dict set taken [[lindex $entry 1] getName] "$role gate"
      }
    }
  }
  dict set chosen $role $cells
  puts [format "eco spare %s: %s, cluster %s, %.2f um from its logic" $role [$best getName] $best_cluster \
    [microns [expr {round($best_gap)}]]]
}

# Rewire the spares: inputs from their ties to the nets that they join
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc role_output {role} {
  set cell [lindex [dict get $::chosen $role] 0]
  set iterm [output_iterm $cell]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_$role"]
    $iterm connect $net
  }
  return $net
}

proc source_net {source} {
  if {$source in {high low}} {
    return ""
  }
  if {[dict exists $::chosen [lindex [split $source .] 0]]} {
    return [role_output [lindex [split $source .] 0]]
  }
  return [dict get $::nets $source]
}

# Spare cells and their ties are kept from repair as do-not-touch
proc move_pin {iterm net} {
  set old [$iterm getNet]
  [$iterm getInst] setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set changed {}
foreach {role kind inputs takeover clock} $eco_gates {
  lassign [dict get $chosen $role] cell gate
  foreach {pin source} $inputs {
    set net [source_net $source]
    if {$net eq ""} {
      set tie [[$cell findITerm $pin] getNet]
      if {![string match *_$source [$tie getName]]} {
        error "metal eco: $role pin $pin is not tied $source"
      }
      lappend changed [list $role [$cell getName] $pin [$tie getName]]
      continue
    }
    if {$pin eq "ENA"} {
      move_pin [$gate findITerm ENA] $net
    } else {
      move_pin [$cell findITerm $pin] $net
    }
    lappend changed [list $role [$cell getName] $pin [$net getName]]
  }
}

# Hand each takeover's pins to its role's output
set rewired 0
foreach {role kind inputs takeover clock} $eco_gates {
  if {$takeover eq ""} {
    continue
  }
  set out [role_output $role]
  set what [lindex $takeover 0]
  set pins {}
  switch -- $what {
    pin {
      lassign $takeover - query pin
      set driver [[resolve $query] getFirstOutput]
      set pins [list [[$driver getInst] findITerm $pin]]
    }
    loads {
      foreach iterm [[dict get $nets [lindex $takeover 1]] getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $taken [[$iterm getInst] getName]]} {
          lappend pins $iterm
        }
      }
    }
    drain - intake - shared {
      set key "$what [lindex $takeover 1]"
      if {[dict exists $split $key]} {
        set pins [dict get $split $key]
      }
      if {$what eq "intake" && [lindex $takeover 1] == 0} {
        lappend pins $shared_gate
      }
    }
  }
  if {[llength $pins] == 0} {
    error "metal eco: $role takes over no pin"
  }
  foreach iterm $pins {
    puts "eco rewire: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName] to [$out getName]"
    move_pin $iterm $out
    incr rewired
  }
}
puts "eco rewire: $rewired pins of start cells moved to new nets"

# Route the changed nets again, with every other wire kept
global_route -start_incremental
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco route: $rerouted nets changed and routed again"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $pnr_dir/metal_eco_drc.rpt -verbose 1 {*}$route_options

# Hold the base layers to the start database
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    puts "eco base layers: new cell $name"
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    incr moved
    puts "eco base layers: $name moved or resized"
  }
}
set removed [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]
puts "eco base layers: $added cells added, $removed removed, $moved moved or resized"
if {$added + $removed + $moved > 0} {
  error "metal eco: the change touched the base layers"
}

# Time the extracted layout at both corners
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_touched after $eco_probes_after
report_corner_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas

# Record the spares taken and the pins that they join
set record [open $pnr_dir/spares_taken.tsv w]
puts $record "# $eco_spare_title"
puts $record "role\tcell\tmaster\tpin\tnet"
foreach entry $changed {
  lassign $entry role cell pin net
  set inst [$block findInst $cell]
  if {$pin eq "ENA"} {
    set inst [lindex [dict get $chosen $role] 1]
  }
  puts $record "$role\t[$inst getName]\t[[$inst getMaster] getName]\t$pin\t$net"
}
foreach {role kind inputs takeover clock} $eco_gates {
  set cell [lindex [dict get $chosen $role] 0]
  set iterm [output_iterm $cell]
  puts $record "$role\t[$cell getName]\t[[$cell getMaster] getName]\t[[$iterm getMTerm] getName]\t[[$iterm getNet] getName]"
}
close $record

# Keep the chain record beside the database, since the chains are unchanged
file copy -force $start_dir/scan_chains_cts.txt $pnr_dir/scan_chains_cts.txt

# Write the final database, DEF, netlist and parasitics
save_checkpoint final 1
write_verilog $pnr_dir/final.v
write_spef $pnr_dir/final.spef
