# Arcus-DET static drop estimate

source flow/settings.tcl
set_thread_count $thread_count
set layout_db $final_db
if {[info exists ::env(DROP_DB)]} {
  set layout_db $::env(DROP_DB)
}
set report_dir $flow_dir/drop
if {[info exists ::env(DROP_DIR)]} {
  set report_dir $::env(DROP_DIR)
}
file mkdir $report_dir

# Read the layout at the typical corner, where the specification's drop is measured
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map {_SS_ _TT_} $lib]
}
read_db $layout_db
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Rebuild the grid from the present settings, to judge a grid on a placed layout
if {[info exists ::env(DROP_REGRID)]} {
  pdngen -ripup
  source flow/grid.tcl
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Scale the logic's default activity to the workload's power
set_power_activity -global -activity $workload_activity
set_power_activity -input -activity $workload_activity

# Give each SRAM its Liberty power plus the specification's array power
set macro_total 0.0
set array_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  with_output_to_variable text {report_power -instances [get_cells [$inst getName]] -digits 6}
  set liberty_w ""
  foreach line [split $text "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] >= 5 && [lindex $fields end] eq [$inst getName]} {
      set liberty_w [lindex $fields end-1]
    }
  }
  if {$liberty_w eq "" || ![string is double $liberty_w]} {
    error "drop: no power for [$inst getName] in the power report"
  }
  set array_w [expr {1e-3 * [dict get $macro_array_mw [$master getName]]}]
  set watts [expr {$liberty_w + $array_w}]
  set array_total [expr {$array_total + $array_w}]
  set macro_total [expr {$macro_total + $watts}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
with_output_to_variable text {report_power -digits 6}
if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> liberty_total]} {
  error "drop: no total in the power report"
}
puts [format "drop: power %.2f mW in all, SRAMs %.2f mW with their array power, activity %.3f" \
  [expr {1e3 * ($liberty_total + $array_total)}] [expr {1e3 * $macro_total}] $workload_activity]

# Solve each rail, fed over its block pins on M9
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_pdnsim_net_voltage -net VDD -voltage $typical_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  with_output_to_variable text {analyze_power_grid -net $net -voltage_file $report_dir/$net.voltage.csv}
  if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> drop]} {
    error "drop: no drop reported for $net"
  }
  regexp {Worstcase voltage\s*:\s*([0-9.e+-]+)} $text -> worst
  puts [format "drop: %s %.2f%% at the typical corner, worst voltage %s V" $net $drop $worst]
}
puts "drop: done"
