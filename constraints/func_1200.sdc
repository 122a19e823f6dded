# Alofi-TIE functional mode of the 1.2 GHz speed grade

# The functional mode at a clk period of 833 ps, every other constraint as in
# the 1,125 MHz part
source [file join [file dirname [info script]] grade_1200.sdc]
source [file join [file dirname [info script]] func.sdc]
