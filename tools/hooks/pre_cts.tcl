# Clock tree options of the layout tool

# Bound the tree's skew, which the tool would otherwise spend on timing, well
# inside the specification's 80 ps with room for routing.
lappend cts_options -max_skew 40
