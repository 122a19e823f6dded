# Scan flop swap

source flow/load.tcl
load_checkpoint 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace one flop by its scan twin under the same name
proc replace_flop {inst scan_master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set inverted_output [$inst findITerm QN]
  $inst rename "$name.plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm SE] connect $::scan_enable

  # Keep a Q output by an inverter behind QN, because every scan flop has QN only
  if {$inverted_output eq "NULL"} {
    set output [[$inst findITerm Q] getNet]
    set inverter [odb::dbInst_create $block [$::db findMaster $::scan_inverter] "$name.output"]
    set inverted [odb::dbNet_create $block "$name.qn"]
    [$scan_inst findITerm QN] connect $inverted
    [$inverter findITerm A] connect $inverted
    [$inverter findITerm Y] connect $output
    incr ::inverters
  } else {
    set output [$inverted_output getNet]
    if {$output ne "NULL"} {
      [$scan_inst findITerm QN] connect $output
    }
  }
  odb::dbInst_destroy $inst
}

# Swap every plain flop
set inverters 0
set plain {}
array set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind flavor]} {
    continue
  }
  if {[dict exists $scan_map $kind]} {
    set scan_name [dict get $scan_map $kind]_$flavor
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "scan master $scan_name is not in the libraries"
    }
    lappend plain [list $inst $scan_master]
    incr swapped($master)
  } elseif {[regexp {^(DFF|DHL|DLL)} $kind]} {
    error "$master at [$inst getName] has no scan twin"
  }
}
foreach pair $plain {
  replace_flop {*}$pair
}

# Put the test enable of every clock gate on scan_en
# Gates that synthesis inferred come with SE tied low, which would stop
# their clocks during shift.
set gates 0
set moved_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    continue
  }
  incr gates
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr moved_gates
  }
}
puts "clock gates $gates, $moved_gates moved onto scan_en"

# Report the swap
foreach master [lsort [array names swapped]] {
  puts [format "%-26s %6d swapped" $master $swapped($master)]
}
puts "scan flops [llength $plain], inverters added $inverters"
if {[llength $plain] == 0} {
  error "no flop was swapped"
}

save_checkpoint 2_scan_swap
