# Alofi-TIE 1.2 GHz speed grade: the main clock's period

# The speed grade's mode and layout constraints read this file ahead of the
# constraints that both grades share, and so do the layout flow's sessions of
# the grade. Only the period of clk differs from the 1,125 MHz part.
set ::grade_period 833
