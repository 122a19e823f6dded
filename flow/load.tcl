# Checkpoint loading and saving

source flow/settings.tcl

set pnr_dir $::env(PNR_DIR)

proc read_timing_views {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc load_checkpoint {name} {
  read_timing_views
  read_db $::pnr_dir/$name.odb
  read_sdc $::env(SDC)
  source $::rc_script
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_checkpoint {name {with_def 0}} {
  write_db $::pnr_dir/$name.odb
  if {$with_def} {
    write_def $::pnr_dir/$name.def
  }
  puts "saved checkpoint $name"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}
