# Arcus-DET flow settings

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64}
set macro_lefs {}
foreach macro $macro_masters {
  lappend macro_lefs $lef_dir/$macro.lef
}

# Slow corner of every Vt
# The SRAM macros have a typical view only, which serves every corner.
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  lappend slow_libs $lib_dir/$macro.lib
}
set func_sdc constraints/arcus_det_func.sdc
set thread_count 4

# Stage checkpoints
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set synth_netlist $flow_dir/synth/arcus_det.v
set floorplan_db $flow_dir/floorplan/arcus_det.odb
set pdn_db $flow_dir/pdn/arcus_det.odb
set scan_db $flow_dir/scan/arcus_det.odb
set place_db $flow_dir/place/arcus_det.odb

# Floorplan
set target_utilization 0.53
set growth_allowance 1.10
set core_aspect 1.5
set core_margin 2.16
set site_name asap7sc7p5t
set macro_halo 2.16
set row_buffer_channel 10.0
set weight_channel 15.0
set east_gap 2.16
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set mouth_depth 10.0
# The core height comes in steps of 8 rows (2.16 um), so that the macros flush with its top edge have their pins on M4 tracks.
set row_step 8
# Half the pins of a facing pair leave through the channel's mouth, and the rest climb to M6 and M7 over the macros.
set mouth_share 0.5

# Pins
set pin_hor_layer M4
set pin_ver_layer M5
set corner_ports {clk lite_clk rst_n lite_rst_n}
set corner_span 20.0
set west_patterns {pix_* axil_*}
set south_patterns {det_* scan_* test_mode}

# Power grid straps: width, spacing, pitch, offset
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set macro_m5_strap {0.12 0.072 2.7 1.0}
set m9_strap {1.6 1.0 10.8 2.0}
# M8 runs parallel to M6, so an M8 strap lies over every M6 strap of its own net and joins it by a via array.
set m8_strap {0.3 0.084 5.4 0.507}
set v6_cut_pitch {0.34 0.08}
set v8_cut_pitch 0.114
# The platform gives M8 and M9 no resistance, which the drop analysis needs: take the extraction rules' values.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set supply_voltage 0.63

# Routing
# Signals stay off M1, which holds the cell pins and the rails.
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.60
set place_seed 1
# Setup repair at placement aims 25 ps past the period, for what the clock tree and routing take later.
set setup_margin 25
set core_chains 16
set lite_chains 1
# The resets are bounded by set_max_delay instead of an input delay.
set unbudgeted_ports {rst_n lite_rst_n}
