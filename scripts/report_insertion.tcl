# Clock insertion of the hand-off views

source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# Read the corner's libraries, the written netlist, parasitics and constraints
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_verilog $views_dir/arcus_det.v
link_design arcus_det
read_spef $views_dir/arcus_det_$corner.spef
read_sdc $views_dir/arcus_det_func.sdc

# Report the arrival without the on-chip variation derate, as a chip's tree balances to it
unset_timing_derate

# Average the rising clock arrival over every sink, SRAM clock pins included
foreach clock {core_clk lite_clk} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && [string is double $time]} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "report_insertion: no arrival at the sinks of $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "report_insertion: %s at %s, %d sinks, mean %.1f ps, %.1f to %.1f ps" $clock $corner [llength $times] \
    $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
