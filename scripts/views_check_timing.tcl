# Read-back of the hand-off netlist, parasitics and constraints

source flow/settings.tcl
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set netlist $::env(VIEWS_CHECK_NETLIST)
set spef $::env(VIEWS_CHECK_SPEF)
set sdc $::env(VIEWS_CHECK_SDC)
set report_dir $::env(VIEWS_CHECK_DIR)
file mkdir $report_dir

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

proc cannot_measure {message} {
  puts "views_check_timing: FAIL cannot measure: $message"
  exit 2
}

# Stop when an input is missing
foreach file [list $netlist $spef $sdc] {
  if {![file isfile $file]} {
    cannot_measure "$file does not exist"
  }
}

# Read the corner's libraries and the written netlist
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
puts "views_check_timing: reading $netlist"
read_verilog $netlist
link_design arcus_det

# Read the parasitics and the constraints as written, without the budget helper
puts "views_check_timing: reading $spef"
if {[catch {read_spef $spef} message]} {
  cannot_measure "read_spef: $message"
}
puts "views_check_timing: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  cannot_measure "read_sdc: $message"
}
if {[info commands ::at_mean_arrival] ne ""} {
  cannot_measure "the constraints loaded the budget helper"
}

# List the drivers without parasitics
# Only unread inputs and unused outputs may be among them.
report_parasitic_annotation -report_unannotated > $report_dir/unannotated_${mode}_$corner.txt
set text [read_file $report_dir/unannotated_${mode}_$corner.txt]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  cannot_measure "no count of unannotated drivers"
}
set loaded {}
foreach name [lrange [split [string trim $text] "\n"] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
puts "views_check_timing: $unannotated drivers without parasitics, [llength $loaded] of them with loads, listed in $report_dir/unannotated_${mode}_$corner.txt"
if {[llength $loaded]} {
  puts "views_check_timing: FAIL loaded nets without parasitics, such as [join [lrange $loaded 0 2] {, }]"
}

# Count the endpoints without a check
check_setup -unconstrained_endpoints > $report_dir/unconstrained_${mode}_$corner.txt
set text [read_file $report_dir/unconstrained_${mode}_$corner.txt]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
puts "views_check_timing: $mode at $corner, $unconstrained unconstrained endpoints"

# Give the worst slack of one side
proc worst {side} {
  global report_dir corner mode
  set file $report_dir/worst_${side}_${mode}_$corner.txt
  report_worst_slack -$side -digits 3 > $file
  set text [read_file $file]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    cannot_measure "no worst slack in '[string trim $text]'"
  }
  return $slack
}
set setup [worst max]
set hold [worst min]
report_checks -path_delay max -digits 2 -fields {slew capacitance} > $report_dir/setup_${mode}_$corner.rpt
report_checks -path_delay min -digits 2 > $report_dir/hold_${mode}_$corner.rpt
puts [format "views_check_timing: %s at %s, setup %.3f ps, hold %.3f ps" $mode $corner $setup $hold]
