# Slice placement check

source flow/settings.tcl
source flow/slice_slots.tcl

# Read the detail-placed layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $::env(SLICE_DEF)
set block [ord::get_db_block]
set units [$block getDefUnits]

# Work out the slots afresh from the register list
set failures 0
set slots [slice_slots $slice_list $datapath_span $macro_halo]
dict for {pattern count} $slice_counts {
  puts [format "%-32s %5d registers" $pattern $count]
  if {$count == 0} {
    puts "FAIL no register matches $pattern"
    incr failures
  }
}

# Find every register that the flow placed
set placed [dict create]
foreach name [dict keys $slots] {
  dict set placed [string map {\\ {}} $name] 1
}
set record [open $::env(SLICE_RECORD)]
gets $record
set recorded 0
while {[gets $record line] >= 0} {
  set name [string map {\\ {}} [lindex [split $line "\t"] 0]]
  incr recorded
  if {![dict exists $placed $name]} {
    puts "FAIL $name was placed in a slot but is not found now"
    incr failures
  }
}
close $record

# Measure each register against its slot
set within 0
set worst 0.0
dict for {name slot} $slots {
  lassign $slot x y pattern
  set location [[$block findInst $name] getLocation]
  set dx [expr {double([lindex $location 0]) / $units - $x}]
  set dy [expr {double([lindex $location 1]) / $units - $y}]
  set distance [expr {hypot($dx, $dy)}]
  set worst [expr {max($worst, $distance)}]
  if {$distance <= $slice_tolerance} {
    incr within
  } else {
    puts [format "FAIL %s lies %.3f um from its slot" $name $distance]
    incr failures
  }
}

puts [format "slice registers: %d listed, %d recorded, %d within %.1f um, worst %.3f um" \
  [dict size $slots] $recorded $within $slice_tolerance $worst]
if {$failures > 0 || [dict size $slots] == 0} {
  puts "slice check FAIL ($failures failures)"
  exit 1
}
puts "slice check PASS"
