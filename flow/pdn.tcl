# Power grid

source flow/load.tcl
load_checkpoint 2_scan_swap

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails and M9 straps, with supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset

# Stack vias from the M9 straps to the rails
# Two columns of cuts keep the stacks narrow, and the cut pitch keeps the
# V6 and V8 arrays at the kit's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_columns \
  -cut_pitch [list $cut_pitch $cut_pitch]

# Cross the M9 straps with M8 straps
# A separate grid is used because the grid builder wants rails to reach the
# lowest strap layer above them, and M8 runs parallel to the rails. Each M8
# strap lies over a rail of its own net, clear of the other net's stacks.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
# Its cuts take the same columns and row as the V8 cuts of the stacks below
# them, because two arrays that only overlap break the cut spacing.
add_pdn_connect -grid mesh -layers {M8 M9} -max_columns $stack_columns -max_rows 1 \
  -cut_pitch [list $cut_pitch $cut_pitch]

# Stack vias from the M9 straps to the SRAM pins on M4
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M9} -max_columns $stack_columns \
  -cut_pitch [list $cut_pitch $cut_pitch]

pdngen

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_checkpoint 3_pdn
