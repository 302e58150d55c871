# Arcus-DET functional patch synthesis

# Take the output folder, the top module, the target period and the patch sources
set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set period [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir
set_thread_count 4

# Read the slow corner of every Vt, as the design's synthesis does
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $cell_libs

# Bar the same cells as the design's synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the patch, with no port buffers: its ports are nets of the layout
read_rtl -top $top {*}$rtl_files
set_port_buffer -none

# Synthesize at the given period
synthesize -period $period
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist -noattr $out_dir/patch.v
