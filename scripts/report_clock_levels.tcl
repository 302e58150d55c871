# Clock insertion of core_clk by tree level

set check_name report_clock_levels
source scripts/check_common.tcl
set clock_name core_clk
set output_dir build/clock_levels
if {[info exists ::env(CHECK_OUTPUT_DIR)] && $::env(CHECK_OUTPUT_DIR) ne ""} {
  set output_dir $::env(CHECK_OUTPUT_DIR)
}
set output_root [file normalize build/clock_levels]
if {[file normalize $output_dir] ne $output_root && ![string match $output_root/* [file normalize $output_dir]]} {
  cannot_measure "$output_dir is not below build/clock_levels"
}
file mkdir $output_dir
set_thread_count $thread_count

# Read the layout with the slow libraries and the functional constraints
foreach lib $slow_libs {
  read_liberty $lib
}
set layout [read_layout]
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
  set core_period $::env(CORE_PERIOD)
}
if {[catch {read_sdc $func_sdc} message]} {
  cannot_measure "$func_sdc could not be read: $message"
}
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Take parasitics from CHECK_SPEF where given, else extract the routed wires
# A SPEF written before the layout can name other sinks on the clock nets, which the reader only warns about, so refuse it.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef $::env(CHECK_SPEF)
  if {![file isfile $spef]} {
    cannot_measure "$spef does not exist"
  }
  if {[file mtime $spef] < [file mtime $layout]} {
    cannot_measure "$spef is older than $layout, so it may not match it; leave CHECK_SPEF empty to extract the layout"
  }
  puts "$check_name: reading $spef"
  if {[catch {read_spef $spef} message]} {
    cannot_measure "$spef could not be read: $message"
  }
  set parasitics "SPEF $spef"
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    cannot_measure "$layout holds no routed wires"
  }
  # Extractors of different tool builds differ by a few ps on this tree, so extract under the tool that ran the
  # clock tree check when its numbers are to be compared.
  set spef [file join $output_dir [file rootname [file tail $layout]].spef]
  puts "$check_name: extracting the routed wires into $spef"
  define_process_corner -ext_model_index 0 slow
  if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    cannot_measure "the routed wires could not be extracted: $message"
  }
  write_spef $spef
  read_spef $spef
  set parasitics "extraction of the routed wires"
}

# Note the drivers that the parasitics leave out
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [lrange [split $annotation "\n"] 2 end] {
  if {[string trim $line] ne ""} {
    dict set unannotated [string map {\\ ""} [string trim $line]] 1
  }
}

# Time the port first, which also builds the timing graph
set clock [get_clocks $clock_name]
set port [get_full_name [lindex [get_property $clock sources] 0]]
with_output_to_variable port_text [list report_arrival -digits 3 $port]
if {![regexp "\\($clock_name \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $port_text -> port_arrival]} {
  cannot_measure "no rising arrival of $clock_name at port $port ([string trim $port_text])"
}
puts [format "%s: %s from %s, period %.3f ps, parasitics from the %s" $check_name $clock_name $port \
  [get_property $clock period] $parasitics]

# Sort a cell as buffer, inverter, clock gate or end point, once for each library cell
proc cell_role {cell} {
  set name [get_property $cell ref_name]
  if {![info exists ::cell_roles($name)]} {
    set role sink
    set lib_cell [get_lib_cells -of_objects $cell]
    # Some timer builds lack the clock gate property, so fall back on the kit's ICG names there.
    if {[catch {get_property $lib_cell is_clock_gate} gate]} {
      set gate [string match ICG* $name]
    }
    if {[get_property $lib_cell is_buffer]} {
      set role buffer
    } elseif {[get_property $lib_cell is_inverter]} {
      set role inverter
    } elseif {$gate} {
      set role gate
    }
    set ::cell_roles($name) $role
  }
  return $::cell_roles($name)
}

proc short_master {name} {
  regsub {_ASAP7_75t_} $name _ name
  return $name
}

# Give the late arrival of the edge that reaches a sink as a rise
proc arrival_at {pin inversions} {
  set edge [expr {$inversions % 2 ? "fall" : "rise"}]
  set time [get_property $pin arrival_max_$edge]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    cannot_measure "no arrival of $::clock_name at [get_full_name $pin]"
  }
  return $time
}

proc slew_at {pin inversions} {
  return [get_property $pin slew_max_[expr {$inversions % 2 ? "fall" : "rise"}]]
}

proc load_pins {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Sum the centre lines of a routed net, in um
proc routed_length {net} {
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set previous ""
  set length 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH} {
      set previous ""
    } elseif {$op in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous [dict get $points [$decoder getJunctionValue]]
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      dict set points [$decoder getJunctionId] $previous
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      dict set points [$decoder getJunctionId] $point
      if {$previous ne ""} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return [um $length]
}

proc net_load_ff {net} {
  with_output_to_variable text [list report_net -digits 3 [get_full_name $net]]
  # The report gives one value, or a range where the rise and fall pin loads differ.
  if {![regexp {Total capacitance: *([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    cannot_measure "no capacitance of net [get_full_name $net] ([string trim $text])"
  }
  return [expr {$high eq "" ? $low : $high}]
}

proc center_of {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk the clock network from the port, noting for every cell its parent, input, output and inversions ahead of it
set port_term [$block findBTerm $port]
if {$port_term eq "NULL" || [$port_term getNet] eq "NULL"} {
  cannot_measure "port $port drives no net"
}
set port_net [get_nets -quiet [[$port_term getNet] getName]]
if {$port_net eq ""} {
  cannot_measure "the timer finds no net [[$port_term getNet] getName] on port $port"
}
puts "$check_name: walking $clock_name from $port"
set cells [dict create]
set sinks {}
set bare_drivers {}
set pending [list [list $port_net "" 0]]
set visited [dict create]
while {[llength $pending]} {
  lassign [lindex $pending 0] net parent inversions
  set pending [lrange $pending 1 end]
  set net_name [get_full_name $net]
  if {[dict exists $visited $net_name]} {
    continue
  }
  dict set visited $net_name 1
  foreach pin [get_pins -quiet -of_objects $net] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      if {[dict exists $unannotated [string map {\\ ""} [get_full_name $pin]]]} {
        lappend bare_drivers [get_full_name $pin]
      }
      continue
    }
    if {$direction ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set role [cell_role $cell]
    if {$role in {buffer inverter} || ($role eq "gate" && [get_property $pin lib_pin_name] eq "CLK")} {
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $outputs] != 1} {
        cannot_measure "clock cell [get_full_name $cell] has [llength $outputs] outputs"
      }
      set output [lindex $outputs 0]
      set output_net [get_nets -quiet -of_objects $output]
      set after [expr {$inversions + ($role eq "inverter")}]
      dict set cells [get_full_name $cell] [dict create cell $cell parent $parent input $pin output $output \
        net $output_net inversions $inversions master [get_property $cell ref_name] role $role]
      if {$output_net ne ""} {
        lappend pending [list $output_net [get_full_name $cell] $after]
      }
    } else {
      lappend sinks [list $pin $parent $inversions]
    }
  }
}
if {[llength $bare_drivers]} {
  cannot_measure "[llength $bare_drivers] drivers in the $clock_name network have no parasitics[examples $bare_drivers]"
}
puts "$check_name: $clock_name reaches [dict size $cells] clock cells and [llength $sinks] pins"

# Find the root buffer at the end of the single-load chain from the port; cells ahead of it are trunk repeaters
set trunk_cells {}
set loads [load_pins $port_net]
while {[llength $loads] == 1 && [dict exists $cells [get_full_name [get_cells -of_objects [lindex $loads 0]]]]} {
  set name [get_full_name [get_cells -of_objects [lindex $loads 0]]]
  lappend trunk_cells $name
  set loads [load_pins [dict get $cells $name net]]
}
if {![llength $trunk_cells]} {
  cannot_measure "$port drives [llength [load_pins $port_net]] pins, not a root buffer"
}
set root [lindex $trunk_cells end]
set trunk_cells [lrange $trunk_cells 0 end-1]
set root_info [dict get $cells $root]

# Give each clock cell its arrivals, and each tree cell its level below the root
dict for {name info} $cells {
  set inversions [dict get $info inversions]
  set input_arrival [arrival_at [dict get $info input] $inversions]
  set output_arrival [arrival_at [dict get $info output] [expr {$inversions + ([dict get $info role] eq "inverter")}]]
  dict set cells $name input_arrival $input_arrival
  dict set cells $name output_arrival $output_arrival
  dict set cells $name slew [slew_at [dict get $info input] $inversions]
  if {$name in $trunk_cells} {
    continue
  }
  set chain {}
  for {set step $name} {$step ne $root} {set step [dict get $cells $step parent]} {
    if {$step eq "" || $step in $trunk_cells} {
      cannot_measure "clock cell $name does not hang below the root buffer $root"
    }
    lappend chain $step
  }
  dict set cells $name level [llength $chain]
}
set root_input_arrival [dict get $cells $root input_arrival]

# Split every sink's arrival into the trunk, each cell's delay and the wire after it
puts "$check_name: splitting the arrival at [llength $sinks] sinks"
set register_pins [all_registers -clock $clock -clock_pins]
set strays {}
set records {}
foreach sink $sinks {
  lassign $sink pin driver inversions
  set name [get_full_name $pin]
  if {![get_property $pin is_register_clock]} {
    lappend strays $name
    continue
  }
  if {$inversions % 2} {
    cannot_measure "$name takes an inverted clock"
  }
  if {$driver eq "" || $driver in $trunk_cells} {
    cannot_measure "$name hangs on the trunk, above the root buffer"
  }
  set arrival [arrival_at $pin $inversions]
  set chain {}
  for {set step $driver} {$step ne ""} {set step [dict get $cells $step parent]} {
    if {$step in $trunk_cells} {
      break
    }
    set chain [linsert $chain 0 $step]
  }
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters ? "sram" : "register"}]
  set stages {}
  foreach step $chain next [concat [lrange $chain 1 end] [list ""]] {
    set next_arrival [expr {$next eq "" ? $arrival : [dict get $cells $next input_arrival]}]
    set cell_delay [expr {[dict get $cells $step output_arrival] - [dict get $cells $step input_arrival]}]
    set wire_delay [expr {$next_arrival - [dict get $cells $step output_arrival]}]
    lappend stages [list $step $cell_delay $wire_delay]
  }
  lappend records [dict create pin $name kind $kind arrival $arrival stages $stages slew [slew_at $pin $inversions]]
}
check [expr {[llength $strays] == 0}] "$clock_name reaches no pin other than register and macro clocks ([llength $strays] others[examples $strays])"
set walked [dict create]
foreach record $records {
  dict set walked [dict get $record pin] 1
}
set missed {}
foreach pin $register_pins {
  if {![dict exists $walked [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
check [expr {[llength $missed] == 0 && [llength $records] == [llength $register_pins]}] \
  "$clock_name walk finds all [llength $register_pins] register and macro clock pins ([llength $missed] missed[examples $missed])"
if {![llength $records]} {
  cannot_measure "$clock_name has no sinks"
}

# Write one line per sink, for later comparison of two layouts
set csv [open [file join $output_dir sinks.csv] w]
puts $csv "pin,kind,arrival_ps,depth,cells"
foreach record $records {
  set masters [lmap stage [dict get $record stages] {short_master [dict get $cells [lindex $stage 0] master]}]
  puts $csv [format "%s,%s,%.3f,%d,%s" [dict get $record pin] [dict get $record kind] [dict get $record arrival] \
    [llength $masters] [join $masters " "]]
}
close $csv

# Note the load and the routed length of each tree net, once
dict for {name info} $cells {
  set net [dict get $info net]
  if {$net eq ""} {
    dict set cells $name fanout 0
    continue
  }
  dict set cells $name fanout [llength [load_pins $net]]
  dict set cells $name load [net_load_ff $net]
  dict set cells $name length [routed_length $net]
}

set report [open [file join $output_dir clock_levels.rpt] w]
proc emit {line} {
  puts $::report $line
  puts "$::check_name: $line"
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Describe the trunk and the root buffer
set port_location [center_of [$port_term getBBox]]
set root_location [center_of [[sta::sta_to_db_pin [dict get $root_info input]] getBBox]]
set manhattan [expr {abs([lindex $port_location 0] - [lindex $root_location 0]) + abs([lindex $port_location 1] - [lindex $root_location 1])}]
set trunk_nets [concat [list $port_net] [lmap name $trunk_cells {dict get $cells $name net}]]
set trunk_length 0.0
set trunk_load 0.0
foreach net $trunk_nets {
  set length [routed_length $net]
  if {$length eq "" || $trunk_length eq ""} {
    set trunk_length ""
  } else {
    set trunk_length [expr {$trunk_length + $length}]
  }
  set trunk_load [expr {$trunk_load + [net_load_ff $net]}]
}
emit "layout $layout, $clock_name from port $port, period [format %.3f [get_property $clock period]] ps"
emit "slow corner, propagated clocks, late arrivals with the constraints' derates, parasitics from the $parasitics"
emit [format "trunk: port at %.2f %.2f um, root input at %.2f %.2f um, Manhattan %.1f um, routed %s um, %d repeaters%s" \
  {*}$port_location {*}$root_location $manhattan \
  [expr {$trunk_length eq "" ? "unknown" : [format %.1f $trunk_length]}] [llength $trunk_cells] \
  [expr {[llength $trunk_cells] ? " ([join [lmap name $trunk_cells {short_master [dict get $cells $name master]}] {, }])" : ""}]]
emit [format "trunk: load %.1f fF, slew %.1f ps and arrival %.1f ps at the root input (port driver and trunk wire)" \
  $trunk_load [dict get $cells $root slew] $root_input_arrival]
set previous_arrival $port_arrival
foreach net $trunk_nets name [concat $trunk_cells [list $root]] {
  set arrival [dict get $cells $name input_arrival]
  set length [routed_length $net]
  emit [format "trunk: net %s to %s, routed %s um, load %.1f fF, %.1f ps to %.1f ps at its input" [get_full_name $net] $name \
    [expr {$length eq "" ? "unknown" : [format %.1f $length]}] [net_load_ff $net] [expr {$arrival - $previous_arrival}] $arrival]
  if {$name ne $root} {
    emit [format "trunk: repeater %s, %s, %.1f ps" $name [short_master [dict get $cells $name master]] \
      [expr {[dict get $cells $name output_arrival] - $arrival}]]
    set previous_arrival [dict get $cells $name output_arrival]
  }
}
emit [format "root buffer: %s, %s, fanout %d, load %.1f fF, routed %.1f um" $root [short_master [dict get $root_info master]] \
  [dict get $cells $root fanout] [dict get $cells $root load] [dict get $cells $root length]]

# Tabulate the stages for all sinks, then SRAM and register clock pins apart
set deepest 0
foreach record $records {
  set deepest [expr {max($deepest, [llength [dict get $record stages]])}]
}
foreach group {all sram register} {
  set chosen [lmap record $records {
    if {$group ne "all" && [dict get $record kind] ne $group} continue
    set record
  }]
  if {![llength $chosen]} {
    continue
  }
  set count [llength $chosen]
  set arrivals [lmap record $chosen {dict get $record arrival}]
  set depths [lmap record $chosen {llength [dict get $record stages]}]
  emit ""
  emit [format "%s sinks: %d, mean arrival %.2f ps, %.1f to %.1f ps, mean depth %.2f cells (root buffer included)" \
    $group $count [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $depths]]
  set histogram {}
  foreach depth [lsort -integer -unique $depths] {
    lappend histogram "$depth: [llength [lsearch -all $depths $depth]]"
  }
  emit "$group depth spread: [join $histogram {, }]"
  emit "$group stages: delays are means over the sinks that pass the stage, share is the stage's part of the mean arrival"
  emit [format "%-12s %6s %8s %8s %8s %8s %8s %8s %8s %7s %7s %7s  %s" stage cells sinks "in slew" cell wire share arrival \
    "at out" fanout "load fF" "wire um" masters]
  set running [expr {$root_input_arrival}]
  emit [format "%-12s %6s %8d %8s %8s %8.2f %8.2f %8.2f %8s %7s %7s %7s  %s" trunk [llength $trunk_cells] $count - - \
    $root_input_arrival $root_input_arrival $running - - [format %.1f $trunk_load] \
    [expr {$trunk_length eq "" ? "-" : [format %.1f $trunk_length]}] port]
  for {set level 0} {$level < $deepest} {incr level} {
    set cell_delays {}
    set wire_delays {}
    set outputs {}
    set level_cells [dict create]
    foreach record $chosen {
      set stage [lindex [dict get $record stages] $level]
      if {$stage eq ""} {
        continue
      }
      lassign $stage name cell_delay wire_delay
      lappend cell_delays $cell_delay
      lappend wire_delays $wire_delay
      lappend outputs [dict get $cells $name output_arrival]
      dict set level_cells $name 1
    }
    if {![llength $cell_delays]} {
      continue
    }
    set masters [dict create]
    set slews {}
    set fanouts {}
    set level_loads {}
    set lengths {}
    foreach name [dict keys $level_cells] {
      dict incr masters [short_master [dict get $cells $name master]]
      lappend slews [dict get $cells $name slew]
      lappend fanouts [dict get $cells $name fanout]
      lappend level_loads [dict get $cells $name load]
      if {[dict get $cells $name length] ne ""} {
        lappend lengths [dict get $cells $name length]
      }
    }
    set share [expr {([tcl::mathop::+ {*}$cell_delays] + [tcl::mathop::+ {*}$wire_delays]) / double($count)}]
    set running [expr {$running + $share}]
    set master_list [lmap {master number} [lsort -stride 2 -index 1 -integer -decreasing $masters] {string cat $master " " $number}]
    emit [format "%-12s %6d %8d %8.1f %8.2f %8.2f %8.2f %8.2f %8.2f %7.1f %7.1f %7.1f  %s" \
      [expr {$level ? "level $level" : "root buffer"}] [dict size $level_cells] [llength $cell_delays] [mean $slews] \
      [mean $cell_delays] [mean $wire_delays] $share $running [mean $outputs] [mean $fanouts] [mean $level_loads] \
      [mean $lengths] [join $master_list {, }]]
  }
  emit [format "%-12s %6s %8d %8.1f %8s %8s %8s %8.2f" sinks - $count [mean [lmap record $chosen {dict get $record slew}]] \
    - - - [mean $arrivals]]
  check [expr {abs($running - [mean $arrivals]) < 0.01}] \
    [format "%s stages add up to the mean sink arrival (%.3f against %.3f ps)" $group $running [mean $arrivals]]
}

# Show where the latest and the earliest sink and every SRAM clock pin spend their arrival
set sorted [lsort -real -index 1 [lmap record $records {list $record [dict get $record arrival]}]]
set shown [list latest [lindex $sorted end 0] earliest [lindex $sorted 0 0]]
foreach record $records {
  if {[dict get $record kind] eq "sram"} {
    lappend shown sram $record
  }
}
emit ""
emit "paths from the root input, each stage with its input slew, delay, wire after it and output net, in ps, fF and um"
foreach {label record} $shown {
  emit [format "%s %s at %.1f ps, %.1f ps at the root input" $label [dict get $record pin] [dict get $record arrival] \
    $root_input_arrival]
  set level 0
  foreach stage [dict get $record stages] {
    lassign $stage name cell_delay wire_delay
    emit [format "  %-11s %-10s slew %5.1f  cell %5.1f  wire %5.1f  fanout %3d  load %5.1f  routed %6.1f  %s" \
      [expr {$level ? "level $level" : "root"}] [short_master [dict get $cells $name master]] [dict get $cells $name slew] \
      $cell_delay $wire_delay [dict get $cells $name fanout] [dict get $cells $name load] [dict get $cells $name length] $name]
    incr level
  }
}

# Average the arrival over the register and macro clock pins, as the insertion report does
set times [lmap pin $register_pins {get_property $pin arrival_max_rise}]
set pin_mean [mean $times]
set walk_mean [mean [lmap record $records {dict get $record arrival}]]
set latest [dict get [lindex $sorted end 0] arrival]
set earliest [dict get [lindex $sorted 0 0] arrival]
emit ""
emit [format "mean arrival over the clock pins %.2f ps, over the walk %.2f ps" $pin_mean $walk_mean]
emit [format "latency (less the port's %.1f ps): mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" $port_arrival \
  [expr {$pin_mean - $port_arrival}] [expr {$earliest - $port_arrival}] [expr {$latest - $port_arrival}] [expr {$latest - $earliest}]]
check [expr {abs($pin_mean - $walk_mean) < 0.01}] [format "the walk's mean arrival matches the clock pins' (%+.3f ps)" \
  [expr {$walk_mean - $pin_mean}]]

# Compare with the clock tree check's log where one is given
if {[info exists ::env(CLOCK_TREE_LOG)] && $::env(CLOCK_TREE_LOG) ne ""} {
  set log_file $::env(CLOCK_TREE_LOG)
  if {![file isfile $log_file]} {
    cannot_measure "$log_file does not exist"
  }
  set stream [open $log_file]
  set log_text [read $stream]
  close $stream
  if {![regexp "$clock_name latency (\[-0-9.\]+) to (\[-0-9.\]+) ps, mean (\[-0-9.\]+) ps" $log_text -> log_earliest log_latest log_mean]} {
    cannot_measure "$log_file holds no latency line for $clock_name"
  }
  # The check calls its latest sink the insertion delay, so both that and the mean are compared.
  set mean_gap [expr {$pin_mean - $port_arrival - $log_mean}]
  set latest_gap [expr {$latest - $port_arrival - $log_latest}]
  check [expr {abs($mean_gap) <= 0.5}] [format "mean latency %.1f ps against %.1f ps in %s (%+.1f ps)" \
    [expr {$pin_mean - $port_arrival}] $log_mean $log_file $mean_gap]
  check [expr {abs($latest_gap) <= 0.5}] [format "latest sink %.1f ps against the insertion delay of %.1f ps in %s (%+.1f ps)" \
    [expr {$latest - $port_arrival}] $log_latest $log_file $latest_gap]
  emit [format "check log: mean %.1f ps (%+.1f ps here), insertion (latest sink) %.1f ps (%+.1f ps here)" \
    $log_mean $mean_gap $log_latest $latest_gap]
}
close $report
puts "$check_name: wrote [file join $output_dir clock_levels.rpt] and [file join $output_dir sinks.csv]"
finish
