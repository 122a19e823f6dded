# Alofi-TIE two-channel derivative view constraints

# Read the derivative's mode constraints without their port drive and load
# The caller sets view_mode to func or shift, and func is the default.
if {![info exists ::view_mode]} {
  set ::view_mode func
}
set ::view_boundary 1
source [file join [file dirname [info script]] ${::view_mode}_2ch.sdc]
unset ::view_boundary

# Port slew
set_input_transition 20 [all_inputs]
