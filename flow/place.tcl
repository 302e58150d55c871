# Arcus-DET placement and scan stitching

source flow/settings.tcl
set_thread_count $thread_count
set report_dir [file dirname $place_db]
file mkdir $report_dir

# Read the swapped netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $scan_db

# Read the constraints and note every query that finds nothing
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::unmatched_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::unmatched_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $func_sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::unmatched_$query $query
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep repair to the cells that synthesis may use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# Place the cells for timing
global_placement -timing_driven -density $place_density -random_seed $place_seed

set db [ord::get_db]
set block [ord::get_db_block]

# Find the clock port that a pin's clock comes from, through clock gates and buffers
proc clock_source {net} {
  set seen 0
  while {$net ne "NULL" && [incr seen] < 64} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set upstream ""
    foreach pin {CLK A} {
      if {[set iterm [$driver findITerm $pin]] ne "NULL"} {
        set upstream [$iterm getNet]
        break
      }
    }
    set net $upstream
  }
  return ""
}

# Order flops in a snake of horizontal bands, so that each link is short
proc snake {flops band} {
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Split the flops into stripes across the die, one chain each
proc stripes {flops count} {
  set keyed [lmap flop $flops {list [[$flop getBBox] xMin] $flop}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set chains {}
  set total [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend chains [lrange $sorted $first $last]
  }
  return $chains
}

# Sort the scan flops by the clock port that reaches them
set domains [dict create clk {} lite_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    error "place: scan flop [$inst getName] has no clock from clk or lite_clk ($source)"
  }
  dict lappend domains $source $inst
}
puts "place: [llength [dict get $domains clk]] core and [llength [dict get $domains lite_clk]] lite scan flops"

# Pair the chains with the scan ports from west to east
proc ports_by_x {names} {
  set keyed {}
  foreach name $names {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
    lappend keyed [list [$box xMin] $name]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}
set input_names {}
for {set index 0} {$index < $core_chains} {incr index} {
  lappend input_names "scan_in\[$index\]"
}
set core_inputs [ports_by_x $input_names]
set band [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set chains {}
foreach flops [stripes [dict get $domains clk] $core_chains] input $core_inputs {
  regexp {\[([0-9]+)\]} $input -> index
  lappend chains [list $input "scan_out\[$index\]" [snake $flops $band]]
}
lappend chains [list scan_lite_in scan_lite_out [snake [dict get $domains lite_clk] $band]]

# Stitch each chain from its scan input to its scan output, which gets a buffer of its own
set port_buffer [$db findMaster $port_buffer_cell]
set stitched 0
set old_drivers {}
foreach chain $chains {
  lassign $chain input output flops
  set previous [[$block findBTerm $input] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    incr stitched
  }
  set output_net [[$block findBTerm $output] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend old_drivers [$iterm getInst]
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_port_buffer_$stitched"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output_net
  set box [[lindex $flops end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "place: chain $input to $output, [llength $flops] flops"
}

# Remove the constant drivers that the scan outputs no longer need, and what fed only them
proc load_count {inst} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  return $loads
}
while {[llength $old_drivers]} {
  set inst [lindex $old_drivers 0]
  set old_drivers [lrange $old_drivers 1 end]
  if {[lsearch -exact $old_drivers $inst] >= 0 || [load_count $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  puts "place: removing [$inst getName], which drives nothing"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend old_drivers [$iterm getInst]
      }
    }
  }
}
global_connect

# Give every port that meets logic a buffer of its own. Unread inputs stay as they are.
buffer_ports -buffer_cell $port_buffer_cell
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_port_names || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms] || ([llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]])} {
    continue
  }
  # Ports under case analysis are passed over by buffer_ports
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer -net_name port_net
}
global_connect

# Keep each port's buffer and its net from repair where a level asks, because at a short period repair after
# global routing took the buffer of an input port out and drove the logic from the pin
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_port_names || $net eq "NULL"} {
      continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
      incr kept
    }
  }
  puts "place: $kept port buffers and their nets kept from repair"
}

# Repair slew, capacitance, fan-out and setup, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# Stop on anything that CI must not pass
set faults {}
if {[llength $unmatched]} {
  lappend faults "constraints that match nothing: $unmatched"
}
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
if {[string trim $setup_text] ne ""} {
  lappend faults "check_setup: $setup_text"
}
foreach {check kind} {-no_input_delay input -no_output_delay output} {
  with_output_to_variable delay_text {check_setup -verbose $check}
  foreach line [split $delay_text "\n"] {
    set port [string trim $line]
    if {$port eq "" || [string match "Warning*" $port]} {
      continue
    }
    set planned 0
    foreach pattern $unbudgeted_ports {
      if {[string match $pattern $port]} {
        set planned 1
      }
    }
    if {!$planned} {
      lappend faults "$kind without a delay: $port"
    }
  }
}
if {[catch {check_placement -verbose -report_file_name $report_dir/placement.rpt} message]} {
  lappend faults "check_placement: $message"
}

# Check that the macros sit inside the core and apart
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] leaves the core"
  }
  foreach other $macro_boxes {
    lassign $other name lx ly ux uy
    if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
      lappend faults "macro [$inst getName] overlaps $name"
    }
  }
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Check that every supply pin is on its net and the grid holds together
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "check_power_grid $net: $message"
  }
}

# Report timing at the slow corner with ideal clocks
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/setup_ends.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
puts [format "place: WNS %.1f ps, TNS %.1f ps at the slow corner, ideal clocks" [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]

# Estimate the static drop at the slow corner, with the default activity
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  with_output_to_variable drop_text {analyze_power_grid -net $net}
  if {[regexp {Percentage drop\s*:\s*([0-9.]+)} $drop_text -> drop]} {
    puts "place: $net drop $drop% at the slow corner, default activity"
  }
}

# Count the logic cells by threshold voltage, taps aside
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "place: %d logic cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total \
  [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts SL] / $total}]]

# Save the placement
write_db $place_db
write_def [file rootname $place_db].def
write_verilog [file rootname $place_db].v
if {[llength $faults]} {
  foreach fault $faults {
    puts "place: FAIL $fault"
  }
  error "place: [llength $faults] checks failed"
}
puts "place: done"
