# Scan flops of the start database

source flow/load.tcl
read_db $::env(ECO_START_DIR)/final.odb
set block [ord::get_db_block]

# List each scan flop with its master
set count 0
set record [open $pnr_dir/start_registers.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm CLK] eq "NULL"} {
    continue
  }
  puts $record "[$inst getName]\t[$master getName]"
  incr count
}
close $record
puts "start registers: $count scan flops"
if {$count == 0} {
  error "the start database holds no scan flop"
}
