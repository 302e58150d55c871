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

# Fast corner of every Vt, from the files beside the slow ones
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set func_sdc constraints/arcus_det_func.sdc
set thread_count 4

# Run the layout tool's own additions to a step, where the tool set has them
proc run_hook {name} {
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    set file [file join $::env(LAYOUT_HOOKS) $name.tcl]
    if {[file exists $file]} {
      uplevel #0 [list source $file]
    }
  }
}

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
set cts_db $flow_dir/cts/arcus_det.odb
set route_db $flow_dir/route/arcus_det.odb
set final_db $flow_dir/final/arcus_det.odb

# Floorplan
# The outline is frozen with the RTL. The specification's floorplan section derives it.
set core_width 268.92
set core_height 179.28
set core_margin 2.16
# The netlist's cell area with scan twins, grown for the clock tree and repair, plus the macros, must fill this share of the core.
set growth_allowance 1.10
set utilization_band {0.50 0.56}
# Own checks' bands for the placed and the routed layout
set placed_utilization_band {0.49 0.57}
set routed_utilization_band {0.51 0.55}
set site_name asap7sc7p5t
set macro_halo 2.16
# Macros that stand back to back keep their obstructions apart by the wide-metal spacing of M1 to M4 (0.072 um).
set macro_gap 0.1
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
set channel_layers {M5 M7}
# The store banks stand in a stack on the east edge under the table, not side by side.
set store_channel 0

# Pins
set clock_port_names {clk lite_clk}
set port_buffer_cell BUFx2_ASAP7_75t_R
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
# M8 runs parallel to M6. Its straps lie midway between the M6 pairs and join the crossing M5 straps, because
# a via stack over a whole M6 and M8 overlap leaves an M7 strip wider than M7.W.2 allows.
set m8_strap {0.3 0.084 5.4 3.207}
set v6_cut_pitch {0.34 0.08}
# M7 straps over the SRAMs take a width from M7's width table, far under the 0.64 um that M7.W.2 allows across M7,
# and their cuts to M6 and M8 stand 46 nm apart, over the 45 nm that V6 and V7 spacing ask for.
set macro_m7_strap {0.16 0.072 10.8 1.35}
set v6_strap_cut_pitch {0.078 0.078}
set v7_strap_cut_pitch {0.078 0.078}
set v8_cut_pitch 0.114
# The platform gives M8 and M9 no resistance, which the drop analysis needs: take the extraction rules' values.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set supply_voltage 0.63
set typical_voltage 0.70
# The flow's own drop estimate adds the specification's array power to each SRAM's Liberty power, in mW,
# and scales the default activity of the logic to the workload's power.
set macro_array_mw {fakeram7_256x256 4.0 fakeram_256x128 2.5 fakeram7_256x32 1.0 fakeram7_128x64 1.0}
set workload_activity 0.1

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

# Clock tree
# The trunk from the clock pin to the root buffer runs on M6 and M7, wide and spaced. Twice the width is not in the
# width table of either layer, so the trunk takes the next width there (0.16 um) and that width's spacing (0.072 um).
set trunk_layers M6-M7
set trunk_width {M6:M7 0.16}
set trunk_spacing {M6:M7 0.072}
set root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set clock_vt SL
set clock_wire_layer M5
set tree_max_skew 50
set tree_max_slew 60
set sram_clock_buffer BUFx6f_ASAP7_75t_SL
set lite_delay_buffer BUFx2_ASAP7_75t_SL
# Hold repair aims past zero for the difference between estimated and extracted wires.
set hold_margin 15
set tree_setup_margin 15
# The shift mode's hold checks are held by freeing the test controls in the flow's timing.
set test_controls {scan_en test_mode}

# Routing
# M6 is the one horizontal layer over the SRAMs, where half their pins leave, so it keeps all its tracks. Beside the
# supply straps in the logic band a reserve of 5% left edges over the adjusted capacity with tracks still free.
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.0 M7 0.1}
set route_setup_margin 5
# After detailed routing, hold is repaired again on extracted wires wherever it has less than this in hand.
set routed_hold_margin 10
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Settings of another level of the same design, read over these
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
