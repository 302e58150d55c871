# Arcus-DET routing

source flow/settings.tcl
source flow/timing.tcl
set_thread_count $thread_count
set report_dir [file dirname $route_db]
file mkdir $report_dir

# Read the clock tree stage at the slow and fast corners
read_two_corners $cts_db
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports $test_controls]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
run_hook route_layers


# Leave room on each layer for what the router needs beyond the global plan
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route globally, and read the overflow off the final congestion table
proc routed_overflow {text} {
  set overflow ""
  foreach line [split $text "\n"] {
    if {[regexp {^Total\s.*\s([0-9]+)\s*$} $line -> count]} {
      set overflow $count
    }
  }
  if {$overflow eq ""} {
    error "route: no congestion table in the global route's report"
  }
  return $overflow
}
with_output_to_variable text {global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose}
puts $text
set overflow [routed_overflow $text]
puts "route: global route overflow $overflow"

# Repair what the global routes took from setup and hold
estimate_parasitics -global_routing
report_slack route "global route"
if {[worst_slack max slow] < 0 || [worst_slack min fast] < 0 || [worst_slack min slow] < 0} {
  repair_design
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  with_output_to_variable text {global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose}
  puts $text
  set overflow [routed_overflow $text]
  estimate_parasitics -global_routing
  report_slack route "repair"
  puts "route: global route overflow $overflow after repair"
}

# Recover power on paths with slack to spare, where the level's settings ask for it
if {[info exists power_recovery_slack]} {
  source flow/recover.tcl
  with_output_to_variable text {global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose}
  puts $text
  set overflow [routed_overflow $text]
  estimate_parasitics -global_routing
  report_slack route "recovery"
  puts "route: global route overflow $overflow after recovery"
}
if {$overflow > 0} {
  write_db $report_dir/global_route.odb
  error "route: $overflow global route overflow left, so detailed routing is not started"
}

# Stop a trial here when asked, to judge it before detailed routing
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY)} {
  write_db $report_dir/global_route.odb
  puts "route: stopped after global routing, as GLOBAL_ROUTE_ONLY asks"
  exit
}

# Route in detail
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
run_hook route_repair
set violations [detailed_route_num_drvs]
puts "route: $violations router violations"

# Fill the rows and join the new cells to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $report_dir/placement.rpt

# Save the routed layout
write_db $route_db
write_def [file rootname $route_db].def
if {$violations > 0} {
  error "route: $violations router violations left"
}
puts "route: done"
