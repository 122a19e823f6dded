# Hold repair option of the layout tool at global route

# A part that sets hold_missed_only keeps nothing in hand at ends that already
# meet the hold margin, so that the routed repair alone pads them.
if {[info exists ::hold_missed_only] && $::hold_missed_only} {
  lappend ::hold_options -hold_missed_only
}
