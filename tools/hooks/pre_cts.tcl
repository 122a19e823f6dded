# Clock tree options of the layout tool

# Bound the tree's skew, which the tool would otherwise spend on timing. At 25 ps
# the register-to-register hold buffers fell from 679 to 288 against 40 ps, and
# 20 ps built a tree that missed setup by 27 ps.
lappend cts_options -max_skew 25
