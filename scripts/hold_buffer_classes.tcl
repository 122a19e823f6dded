# Hold buffers by class and unit

source flow/settings.tcl

# Read the layout
puts "reading $::env(HOLD_DEF)"
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

# Find the buffers that hold repair inserted
# Hold repair names its buffers hold<N>. Chains of them are walked from the
# head, whose input comes from anything but another hold buffer.
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set holds {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend holds $inst
  }
}
puts "hold buffers: [llength $holds]"

# Unit of an instance, from the first level of its hierarchical name
proc unit_of {name} {
  set name [string map {"\\" ""} $name]
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc is_sync_stage {name} {
  return [regexp {(sync|meta_q)} $name]
}

# Walk a chain from its head to the pins that it finally drives
proc chain_sinks {head} {
  set members {}
  set sinks {}
  set queue [list $head]
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend members $inst
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend queue $load
      } else {
        lappend sinks [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [list bterm $bterm]
    }
  }
  return [list $members $sinks]
}

# Source of a chain: the pin or port that drives the head's input
proc chain_source {head} {
  set net [input_net $head]
  if {$net eq "NULL"} {
    return {none {}}
  }
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin [$iterm getInst]]
    }
  }
  return {none {}}
}

# Class of one sink, given the chain's source
proc sink_class {sink source} {
  lassign $sink kind term
  lassign $source source_kind source_ref
  if {$kind eq "bterm"} {
    set port [$term getName]
    if {[string match scan_out* $port]} {
      return "scan output port"
    }
    return "output port"
  }
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  set pin [[$term getMTerm] getName]
  if {[string match fakeram* $master]} {
    return "SRAM input pin"
  }
  if {$source_kind eq "port"} {
    if {[string match scan_en $source_ref]} {
      return "scan enable"
    }
    if {[string match scan_in* $source_ref]} {
      return "scan input port"
    }
    return "input port to register"
  }
  if {[string match SDF* $master] && $pin eq "SI"} {
    return "scan link"
  }
  if {[is_sync_stage [$inst getName]] || ($source_kind eq "pin" && [is_sync_stage [$source_ref getName]])} {
    return "synchronizer"
  }
  if {[string match ICG* $master]} {
    return "clock gate enable"
  }
  return "register to register"
}

# Classify every chain
set classes {"SRAM input pin" "scan link" "scan input port" "scan output port" "scan enable"
             "input port to register" "output port" "synchronizer" "clock gate enable" "register to register"}
foreach class $classes {
  set buffers($class) 0
  set chains($class) 0
  set endpoints($class) 0
}
array set unit_buffers {}
set mixed 0
foreach inst $holds {
  set net [input_net $inst]
  set driver NULL
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "NULL" && [is_hold $driver]} {
    continue
  }

  # A chain that reaches several classes is counted under the first in the list
  lassign [chain_sinks $inst] members sinks
  set source [chain_source $inst]
  set found {}
  set sink_units {}
  foreach sink $sinks {
    lappend found [sink_class $sink $source]
    lassign $sink kind term
    if {$kind eq "iterm"} {
      lappend sink_units [unit_of [[$term getInst] getName]]
    } else {
      lappend sink_units top
    }
  }
  set class ""
  foreach candidate $classes {
    if {$candidate in $found} {
      set class $candidate
      break
    }
  }
  if {$class eq ""} {
    puts "FAIL chain at [$inst getName] reaches no classified pin"
    exit 1
  }
  if {[llength [lsort -unique $found]] > 1} {
    incr mixed
  }
  incr buffers($class) [llength $members]
  incr chains($class)
  incr endpoints($class) [llength $sinks]
  set unit [lindex [lsort -unique $sink_units] 0]
  if {![info exists unit_buffers($unit,$class)]} {
    set unit_buffers($unit,$class) 0
  }
  incr unit_buffers($unit,$class) [llength $members]
}

# Report the table by class
set total 0
puts [format "%-24s %8s %8s %10s" class buffers chains "end pins"]
foreach class $classes {
  puts [format "%-24s %8d %8d %10d" $class $buffers($class) $chains($class) $endpoints($class)]
  incr total $buffers($class)
}
puts [format "%-24s %8d" total $total]
puts "chains reaching more than one class: $mixed"

# Report the table by unit
set units [lsort -unique [lmap key [array names unit_buffers] {lindex [split $key ,] 0}]]
puts ""
puts "buffers by unit and class"
foreach unit $units {
  set parts {}
  set sum 0
  foreach class $classes {
    if {[info exists unit_buffers($unit,$class)]} {
      lappend parts "$class $unit_buffers($unit,$class)"
      incr sum $unit_buffers($unit,$class)
    }
  }
  puts [format "%-14s %6d  %s" $unit $sum [join $parts ", "]]
}

# Every buffer must be counted once
if {$total != [llength $holds]} {
  puts "FAIL counted $total of [llength $holds] hold buffers"
  exit 1
}
puts "hold buffer classes: $total buffers counted"
