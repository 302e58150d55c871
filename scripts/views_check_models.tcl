# Flat clock-to-output times of the hand-off netlist at one corner, which that corner's timing model must give
#
# The timing models are written one corner to a session (flow/views_liberty.tcl). With several corners loaded,
# the fast model could carry the slow corner's times and hide misses at the top. This session loads one corner,
# times the written netlist with its parasitics and the models' constraints, and prints each clock's shortest
# period (with the constraints' derating, as the model writer gives it) and every output port's latest and
# earliest arrival, rising and falling, as the model writer gives them (no derating, no port load beyond the
# net, no clock transition); scripts/views_check_models.py holds the model's tables to them.

source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set netlist $::env(VIEWS_CHECK_NETLIST)
set spef $views_dir/arcus_det_$corner.spef
set sdc $views_dir/arcus_det_models.sdc

proc cannot_measure {message} {
  puts "views_check_models: FAIL cannot measure: $message"
  exit 2
}

foreach file [list $netlist $spef $sdc] {
  if {![file isfile $file]} {
    cannot_measure "$file does not exist"
  }
}

foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_verilog $netlist
link_design arcus_det
if {[catch {read_spef $spef} message]} {
  cannot_measure "read_spef: $message"
}
if {[catch {read_sdc $sdc} message]} {
  cannot_measure "read_sdc: $message"
}

# The model's first table entry: no clock transition and only the port net's own capacitance
unset_timing_derate
set_load -pin_load 0 [all_outputs]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clock_ports [lsort -unique $clock_ports]
if {![llength $clock_ports]} {
  cannot_measure "the constraints define no clock on a port"
}
set_input_transition 0 [get_ports $clock_ports]
puts "views_check_models: $corner, clocks on [join $clock_ports {, }], read $spef and $sdc"

# Every output port's arrivals with its clock's port, or none where no clocked path ends there
set count 0
set ports {}
foreach port [all_outputs] {
  dict set ports [get_full_name $port] $port
}
foreach name [lsort [dict keys $ports]] {
  set port [dict get $ports $name]
  foreach edge {rise fall} {
    foreach side {max min} {
      set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1]
      if {![llength $ends]} {
        puts "views_check_models: arrival $name $edge $side none"
        continue
      }
      set points [get_property [lindex $ends 0] points]
      set arrival [get_property [lindex $points end] arrival]
      # The clock's port, which the model's arc names
      set clock [get_property [lindex $ends 0] endpoint_clock]
      set source [get_full_name [lindex [get_property $clock sources] 0]]
      puts [format "views_check_models: arrival %s %s %s %.3f %s" $name $edge $side $arrival $source]
      incr count
    }
  }
}
puts "views_check_models: $count arrivals at [dict size $ports] output ports"

# Each clock's shortest period, with the constraints' derating again, as the model writer gives it
# The arrivals come first: a port load changed after timing was once computed was seen not to take effect.
set channel [open $sdc]
set derates [lsearch -all -inline -regexp [split [read $channel] "\n"] {^set_timing_derate }]
close $channel
if {![llength $derates]} {
  cannot_measure "$sdc holds no set_timing_derate"
}
foreach line $derates {
  eval $line
}
with_output_to_variable periods {report_clock_min_period}
set found 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  if {[regexp -line "^$name period_min = (\\S+) " $periods -> period]} {
    puts [format "views_check_models: period %s %.3f %s" $source $period $name]
    incr found
  }
}
if {$found != [llength [all_clocks]]} {
  cannot_measure "the shortest period of $found of [llength [all_clocks]] clocks in: $periods"
}
