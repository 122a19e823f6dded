# Alofi-TIE layout settings

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_masters {fakeram_256x64}
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Slow corner libraries (SS, 0.63 V, 100 C)
set slow_libs {}
foreach vt {L R SL} {
  foreach group {AO_*VT_SS_nldm_211120.lib.gz INVBUF_*VT_SS_nldm_220122.lib.gz \
                 OA_*VT_SS_nldm_211120.lib.gz SIMPLE_*VT_SS_nldm_211120.lib.gz \
                 SEQ_*VT_SS_nldm_220123.lib} {
    lappend slow_libs $lib_dir/asap7sc7p5t_[string map [list * $vt] $group]
  }
}

# Design
set top_module alofi_tie
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Floorplan
set core_utilization 0.54
set core_aspect 2.0
set frozen_core {227.880 113.940}
set core_margin 1.08
set macro_halo 2.0
set bank_pin_channel 8.0
set bank_row_height 84.0
set central_channel_min 20.0
set hist_pin_channel 20.0
set min_row_width 6.0
set pin_hor_layer M4
set pin_ver_layer M5
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_width 0.018
set mesh_width 0.144
set mesh_pitch 12.42
set mesh_offset 2.70
set mesh_spacing [expr {5 * $row_height - $mesh_width}]
set strap_width 0.8
set strap_spacing 4.6
set strap_pitch 10.8
set strap_offset 2.0
set cut_pitch 0.114
set stack_columns 2

# Signal routing
# The router starts at M2 and leaves M1 to the cells' own pins, as the kit's
# flow does, so that signals stay on M1 to M7.
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4}
set scan_inverter INVx2_ASAP7_75t_L
set scan_chains 16
set scan_ring_chain 15
set scan_length_spread 0.10

# Placement
set place_threads 8
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL}
set datapath_span {0.40 0.80}
set slice_list flow/slice_registers.tsv
set slice_tolerance 1.0

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
set clock_cluster_size 24
set clock_cluster_diameter 30
set sram_clock_lift 1
set setup_margin 15
set hold_margin 10
# Hold repair may use the kit's delay cells, which the placement list bars
# with the other weak cells, so that one cell stands in for a string of buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set route_threads 8

# Routing
# M2 carries the rails' stripes and most pin access, so it keeps the least
# capacity for signals.
set route_adjustments {M2 0.30 M3 0.25 M4 0.20 M5 0.20 M6 0.15 M7 0.15}
# Each flavour fills next to its own implant.
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set rcx_rules $platform_dir/rcx_patterns.rules

# Derivative or speed grade
# A derivative's or speed grade's own settings file, named by GRADE_SETTINGS,
# changes the settings above for its stages. FLOW_STAGE names the layout stage
# that runs, and is unset in the sessions that read a finished layout.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

# SRAM views
# They follow the settings file above, because a derivative names its own
# SRAM masters. The SRAM Liberty comes last among the slow corner libraries.
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $platform_dir/lef/$master.lef
  lappend sram_libs $lib_dir/$master.lib
}
lappend slow_libs {*}$sram_libs
