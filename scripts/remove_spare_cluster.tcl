# Spare cluster removal for the floorplan check's fault test

source flow/settings.tcl

# Read the placed layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

# Remove every cell of one cluster, and the nets that only it used
set cluster $::env(SPARE_CLUSTER)
set removed 0
foreach inst [$block getInsts] {
  if {[string match "spare_${cluster}_*" [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match "spare_${cluster}_*" [$net getName]] && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
if {$removed == 0} {
  error "no cell of spare cluster $cluster found"
}
puts "spare fault: removed $removed cells of cluster $cluster"
write_def $::env(FAULT_DEF)
