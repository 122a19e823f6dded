# Alofi-TIE layout constraints of the 1.2 GHz speed grade

# The layout constraints at a clk period of 833 ps
source [file join [file dirname [info script]] grade_1200.sdc]
source [file join [file dirname [info script]] layout.sdc]
