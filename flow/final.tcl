# Arcus-DET final layout

source flow/settings.tcl
source flow/timing.tcl
set_thread_count $thread_count
set report_dir [file dirname $final_db]
file mkdir $report_dir

# Read the routed layout at the slow and fast corners
read_two_corners $route_db

# Write the layout and netlist before extraction, which drops the router's patches
write_db $final_db
write_def [file rootname $final_db].def
write_verilog [file rootname $final_db].v

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check the placement and the routes
set faults {}
if {[catch {check_placement -verbose -report_file_name $report_dir/placement.rpt} message]} {
  lappend faults "check_placement: $message"
}
drt::check_drc -output_file $report_dir/drc.rpt
set violations 0
set report [open $report_dir/drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
puts "final: $violations router violations"
if {$violations > 0} {
  lappend faults "$violations router violations"
}

# Count utilization: cells and taps without fill or decap, and macros, over the core
set cell_area 0.0
set macro_area 0.0
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![string match TAPCELL* $name] && [regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "final: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "final: %d logic cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total \
  [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts SL] / $total}]]

# Extract the routed wires for timing
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/arcus_det.spef
read_spef $report_dir/arcus_det.spef

report_slack final func
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt

# Report hold with the test controls free, which covers the shift paths
unset_case_analysis [get_ports $test_controls]
report_slack final "test controls free"

# Report insertion and skew of each clock over every sink, SRAMs included
foreach clock {core_clk lite_clk} {
  foreach corner {slow fast} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set time [arrival_at $pin $clock $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    puts [format "final: %s at the %s corner, %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" \
      $clock $corner [llength $times] $least $most [expr {$most - $least}]]
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "final: FAIL $fault"
  }
  error "final: [llength $faults] checks failed"
}
puts "final: done"
