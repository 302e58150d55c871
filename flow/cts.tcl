# Arcus-DET clock tree

source flow/settings.tcl
source flow/timing.tcl
set_thread_count $thread_count
set report_dir [file dirname $cts_db]
file mkdir $report_dir

# Read the placement at the slow and fast corners
read_two_corners $place_db
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# Price clock wires as M5, where most of the tree will run
set_wire_rc -clock -layer $clock_wire_layer

# Free the test controls, so that hold repair also sees the shift paths
unset_case_analysis [get_ports $test_controls]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}


# Give the arrivals at the registers and SRAMs of a clock
proc sink_arrivals {clock corner {kind all}} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set macro [expr {[get_property [$pin instance] ref_name] in $::macro_masters}]
    if {($kind eq "registers" && $macro) || ($kind eq "srams" && !$macro)} {
      continue
    }
    set time [arrival_at $pin $clock $corner]
    if {$time ne ""} {
      lappend found $time
    }
  }
  return $found
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Report insertion and skew of each clock over every sink, SRAMs included
proc report_tree {stage} {
  foreach clock {core_clk lite_clk} {
    foreach corner {slow fast} {
      set times [sink_arrivals $clock $corner]
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      puts [format "%s: %s at the %s corner, %d sinks, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
        $stage $clock $corner [llength $times] $least $most [mean_of $times] [expr {$most - $least}]]
      set srams [sink_arrivals $clock $corner srams]
      if {[llength $srams]} {
        puts [format "%s: %s at the %s corner, SRAMs at %.1f to %.1f ps" $stage $clock $corner \
          [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
      }
    }
  }
}

# Take the SRAM clock pins off their nets until the register tree stands. An SRAM behind a clock gate that clocks
# it alone stays on the gate, whose clock pin the tree builder takes as a sink.
set sram_clocks {}
set gated_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    set gate [driver_of [$iterm getNet]]
    if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 2} {
      lappend gated_srams $inst
      continue
    }
    lappend sram_clocks [list $inst [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $gated_srams] SRAMs behind clock gates of their own, [llength $sram_clocks] hung on the register tree"

# Find the middle of the logic band below the north macros and beside the east ones
set core [$block getCoreArea]
set band_ux [$core xMax]
set band_uy [$core yMax]
foreach macro [concat [lmap item $sram_clocks {lindex $item 0}] $gated_srams] {
  set box [$macro getBBox]
  if {[$box yMax] == [$core yMax]} {
    set band_uy [expr {min($band_uy, [$box yMin])}]
  } else {
    set band_ux [expr {min($band_ux, [$box xMin])}]
  }
}
set root_x [expr {([$core xMin] + $band_ux) / 2.0 / $dbu}]
set root_y [expr {([$core yMin] + $band_uy) / 2.0 / $dbu}]

# Put the root buffer there, fed by the trunk from the clock pin, and keep the tree builder off it
set port_net [[$block findBTerm clk] getNet]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
$port_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set root [odb::dbInst_create $block [$db findMaster $root_buffer] clk_root_buffer]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
$root setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
$root setPlacementStatus PLACED
global_connect
set_dont_touch [get_cells clk_root_buffer]
puts [format "cts: root buffer at %.1f %.1f um" $root_x $root_y]

# Build the trees, gated branches balanced against the rest
set tree_cells [lmap cell $clock_buffers {string cat $cell _ASAP7_75t_ $clock_vt}]
clock_tree_synthesis -buf_list $tree_cells -max_skew $tree_max_skew -max_slew $tree_max_slew
unset_dont_touch [get_cells clk_root_buffer]

# Give every trunk net, repeaters included, a rule of double width and spacing
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing
set trunk_nets {}
set net $port_net
while {$net ne "NULL" && [llength $trunk_nets] < 8} {
  lappend trunk_nets $net
  assign_ndr -ndr clock_trunk -net [$net getName]
  set next NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && $inst ne $root && [string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  set net $next
}
puts "cts: trunk nets [lmap net $trunk_nets {$net getName}]"
run_hook cts_trunk

# Find the clock nets below a root, each with its count of inversions
proc clock_nets_below {root} {
  set found [list [list $root 0]]
  set queue $found
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|CKINV|INV)} $master]} {
        continue
      }
      set next [expr {[string match *INV* $master] ? 1 - $parity : $parity}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found [list [$out getNet] $next]
          lappend queue [list [$out getNet] $next]
        }
      }
    }
  }
  return $found
}

# Tell whether a net clocks registers
proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
      return 1
    }
  }
  return 0
}

# Hang each SRAM on its register tree one level above the leaf buffer nearest to its clock pin, through a buffer
# beside the pin. The buffer takes the place of the leaf buffer, so the SRAM is clocked with the registers.
set halo [expr {round($macro_halo * $dbu)}]
foreach item $sram_clocks {
  lassign $item macro old_net
  if {$old_net eq $port_net} {
    set old_net $root_net
  }
  set tree [clock_nets_below $old_net]
  lassign [center_of [[$macro findITerm clk] getBBox]] pin_x pin_y
  set leaf ""
  foreach entry $tree {
    lassign $entry net parity
    set driver [driver_of $net]
    if {$parity || $driver eq "NULL" || ![clocks_registers $net]} {
      continue
    }
    lassign [center_of [$driver getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf $net
      set leaf_distance $distance
    }
  }
  set feed $leaf
  set driver [driver_of $leaf]
  if {[regexp {^BUF} [[$driver getMaster] getName]]} {
    set upper [[$driver findITerm A] getNet]
    if {[lsearch -index 0 $tree $upper] >= 0} {
      set feed $upper
    }
  }
  set box [$macro getBBox]
  if {$pin_x <= [$box xMin] + $halo} {
    set x [expr {[$box xMin] - $halo - round(1.0 * $dbu)}]
  } else {
    set x [expr {[$box xMax] + $halo + round(0.5 * $dbu)}]
  }
  set y [expr {min($pin_y, [$core yMax] - round(1.0 * $dbu))}]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] "[$macro getName]_clock_buffer"]
  set net [odb::dbNet_create $block "[$macro getName]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s hangs on %s, %.1f um from its leaf buffer" [$macro getName] [$feed getName] [expr {$leaf_distance / double($dbu)}]]
}
global_connect

# Delay lite_clk at its pin until its registers meet the core clock's
set lite_port [$block findBTerm lite_clk]
lassign [center_of [$lite_port getBBox]] lite_x lite_y
set lite_x [expr {[$core xMin] + round(2.0 * $dbu)}]
set added 0
set buffer_delay 20.0
while {$added < 16} {
  estimate_parasitics -placement
  set core_mean [mean_of [sink_arrivals core_clk slow registers]]
  set lite_mean [mean_of [sink_arrivals lite_clk slow registers]]
  if {$core_mean - $lite_mean < $buffer_delay / 2} {
    break
  }
  set net [$lite_port getNet]
  set delayed [odb::dbNet_create $block "lite_clk_delay_$added"]
  $delayed setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $delayed
  }
  set buffer [odb::dbInst_create $block [$db findMaster $lite_delay_buffer] "lite_clk_delay_buffer_$added"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation $lite_x $lite_y
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
puts [format "cts: %d delay buffers on lite_clk, registers at %.1f ps against %.1f ps on core_clk" $added $lite_mean $core_mean]
detailed_placement

# Time the built tree with the port budgets that follow it
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports $test_controls]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree cts

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# Report timing after repair
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/hold_paths.rpt
report_slack cts

# Save the tree
write_db $cts_db
write_def [file rootname $cts_db].def
puts "cts: done"
