# Tool hooks

# A stage runs the hook files that tools/ keeps for the layout tool, so that
# options which only that tool knows stay out of these scripts.
set cts_options {}
set repair_options {}
set hold_options {}
set route_options {}

proc run_hook {name} {
  if {![info exists ::env(PNR_HOOKS)]} {
    return
  }
  set file [file join $::env(PNR_HOOKS) $name.tcl]
  if {[file exists $file]} {
    puts "hook $name"
    uplevel #0 [list source $file]
  }
}
