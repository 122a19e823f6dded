# Threshold voltage share check

source flow/settings.tcl

set slvt_limit 28.0
set flavours {L R SL}
set groups {logic tap filler decap}

set failures 0
proc judge {name count detail} {
  if {$count == 0} {
    puts [format "PASS %-22s %s" $name $detail]
  } else {
    puts [format "FAIL %-22s %d: %s" $name $count $detail]
    incr ::failures
  }
}

# Read the layout
puts "reading $::env(VT_DEF)"
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $::env(VT_DEF)
set block [ord::get_db_block]

# Count the standard cells by group and flavour
# Taps, fillers and decaps carry no logic and stay out of the share, as they
# stay out of the placed cell count. Decaps have the spacer class of the
# fillers in the kit's LEF, so they are told apart by name.
foreach group $groups {
  foreach flavour $flavours {
    set count($group,$flavour) 0
  }
}
set macros 0
set unplaced 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set group tap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set group [expr {[string match DECAP* $name] ? "decap" : "filler"}]
  } else {
    set group logic
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend unknown "[$inst getName] ($name)"
    continue
  }
  incr count($group,$flavour)
}

# Report the counts
puts [format "%-8s %8s %8s %8s %8s" group LVT RVT SLVT total]
foreach group $groups {
  set total($group) 0
  foreach flavour $flavours {
    incr total($group) $count($group,$flavour)
  }
  puts [format "%-8s %8d %8d %8d %8d" $group $count($group,L) $count($group,R) $count($group,SL) $total($group)]
}
puts "$macros macros left out, $unplaced standard cells unplaced, [llength $unknown] of no known flavour"
foreach text [lrange $unknown 0 9] {
  puts "  $text has no _L, _R or _SL suffix"
}

# Judge the share of logic cells
if {$total(logic) == 0} {
  judge "slvt share" 1 "no logic cell found"
} else {
  set share [expr {100.0 * $count(logic,SL) / $total(logic)}]
  judge "slvt share" [expr {$share > $slvt_limit || [llength $unknown] > 0}] \
    [format "%.2f %% of %d logic cells are SLVT (%d), limit %.0f %%" $share $total(logic) $count(logic,SL) $slvt_limit]
}

if {$failures > 0} {
  puts "threshold voltage check FAIL ($failures)"
  exit 1
}
puts "threshold voltage check PASS"
