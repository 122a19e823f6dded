# Spare gate taking for the floorplan check's fault test

source flow/settings.tcl

# Read the placed layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

# Copy the taken list
set source [open $::env(SPARE_TAKEN)]
set list [read $source]
close $source
set output [open $::env(FAULT_TAKEN) w]
puts -nonewline $output $list

# List every input of every logic gate of one cluster on the net that it has
# The pins stay on their ties, so only the reach of the clusters with free
# gates can fail.
set cluster $::env(SPARE_CLUSTER)
set taken 0
foreach inst [$block getInsts] {
  if {![regexp "^spare_${cluster}_(\\w+)\$" [$inst getName]] || [regexp {_(flop|gate|tielo|tiehi)$} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      puts $output "fault\t[$inst getName]\t[[$inst getMaster] getName]\t[[$iterm getMTerm] getName]\t[[$iterm getNet] getName]"
    }
  }
  incr taken
}
close $output
if {$taken == 0} {
  error "no spare gate of cluster $cluster found"
}
puts "spare fault: $taken gates of cluster $cluster added to the taken list in $::env(FAULT_TAKEN)"
