# Netlist change of the layout tool

# Take on the changed netlist. Registers, SRAMs and ports get its signals, and
# every cell that still serves stays where it is. New cells are put near their
# loads, not yet on legal sites.
set ::eco_changed_nets [update_netlist $::eco_netlist]
puts "eco netlist: $::eco_changed_nets nets with other pins"
