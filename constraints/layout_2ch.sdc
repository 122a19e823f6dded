# Alofi-TIE two-channel derivative layout constraints

# Functional constraints, scan_en held at 0
# scan_en stays held at 0, as in sign-off's functional mode, and the flow
# times the shift mode beside this one from the clock tree on, where hold is
# repaired. Left free, as the 1,125 MHz part's layout constraints leave it,
# scan_en is timed against the main clock, and in the 1.2 GHz grade repair
# spent its effort on 167 SE pins that no sign-off check times (run 016).
source [file join [file dirname [info script]] func_2ch.sdc]
