# Arcus-DET revision 1.1 functional ECO

source flow/settings.tcl
source flow/timing.tcl
source eco/timing.tcl
source eco/round.tcl
set_thread_count $thread_count
set round_name r11_functional

# Folders and the patch, given by make
set r11_dir build/r11
if {[info exists ::env(R11_DIR)]} {
  set r11_dir $::env(R11_DIR)
}
set start_db $r11_dir/base/arcus_det.odb
set patch_file $r11_dir/patch/patch_cells.tcl
set out_dir $r11_dir/final
file mkdir $out_dir

# Time the ECO at the base's sign-off period
set core_period 925.926

# Read the base with its extracted wires and report it
read_eco_start $start_db
extract_routed $out_dir/start.spef
define_path_groups
report_round "$round_name: base"
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
begin_round

# Open the routed layout for edits
begin_edits

# Create the patch's cells and nets
source $patch_file
set new_cells {}
set flops {}
foreach cell $patch_cells {
  lassign $cell name master_name kind
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "$round_name: no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "$round_name: $name is already in the base"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  if {$kind eq "flop"} {
    lappend flops $inst
  }
}
puts "$round_name: [llength $new_cells] cells created, [llength $flops] of them flops"

# Find the pin of an existing register that a binding names
proc register_pin {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "$::round_name: no register $name in the base"
  }
  return [$inst findITerm $pin]
}

# Connect the patch's pins: its own nets, existing registers' QN and old D nets; clocks come after placement
set anchors [dict create]
set clock_pins {}
foreach binding $patch_pins {
  lassign $binding name pin kind target
  set iterm [[$block findInst $name] findITerm $pin]
  switch $kind {
    net {
      set net [$block findNet $target]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $target]
      }
    }
    qn - d {
      set net [[register_pin $target [string toupper $kind]] getNet]
      if {$net eq "NULL"} {
        error "$round_name: $target has no net on [string toupper $kind]"
      }
      dict lappend anchors $name [[$block findInst $target] getLocation]
    }
    clock {
      lappend clock_pins [list $iterm $target]
      continue
    }
    default {
      error "$round_name: unknown binding $kind on $name/$pin"
    }
  }
  $iterm connect $net
}

# Rewire the changed registers' D pins to the patch
foreach rewire $patch_new_d {
  lassign $rewire name net_name
  set iterm [register_pin $name D]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "$round_name: no patch net $net_name for $name"
  }
  $iterm disconnect
  $iterm connect $net
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      dict lappend anchors [[$driver getInst] getName] [[$block findInst $name] getLocation]
    }
  }
}
puts "$round_name: [llength $patch_new_d] registers rewired to a new D"

# Place each new cell at the mean of the registers it binds to and of its patch neighbours
set neighbours [dict create]
foreach inst $new_cells {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [lsearch -exact $new_cells $other_inst] >= 0} {
        dict lappend neighbours $name [$other_inst getName]
      }
    }
  }
}
set all_anchors [concat {*}[dict values $anchors]]
set centre_x [expr {[tcl::mathop::+ {*}[lmap point $all_anchors {lindex $point 0}]] / [llength $all_anchors]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap point $all_anchors {lindex $point 1}]] / [llength $all_anchors]}]
set spots [dict create]
foreach inst $new_cells {
  dict set spots [$inst getName] [list $centre_x $centre_y]
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach inst $new_cells {
    set name [$inst getName]
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    if {[dict exists $neighbours $name]} {
      foreach other [dict get $neighbours $name] {
        lappend points [dict get $spots $other]
      }
    }
    if {![llength $points]} {
      continue
    }
    dict set spots $name [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $spots [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every other cell locked
legalize_changes
set changes [compare_cells $round_start]
puts [format "%s: new cells legalized, %d existing cells moved" $round_name [llength [dict get $changes moved]]]

# Trace the core chains from their scan inputs: each flop and the pin that its QN feeds next.
# Repair has buffered some QN nets, so the next SI can lie behind buffers, inverter pairs and hold delay cells.
proc chain_step {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $iterm]
    }
  }
  if {$depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach bterm [$output getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list end $iterm]
      }
    }
    set step [chain_step $output [expr {$depth + 1}]]
    if {[llength $step]} {
      return $step
    }
  }
  return {}
}
set chain_of [dict create]
set next_pin [dict create]
set core_chains_found {}
for {set index 0} {$index < $core_chains} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    error "$round_name: no port scan_in\[$index\]"
  }
  set net [$bterm getNet]
  set previous ""
  set length 0
  while {1} {
    set step [chain_step $net 0]
    if {![llength $step]} {
      error "$round_name: chain $index ends on [$net getName] without reaching its scan output"
    }
    lassign $step kind iterm
    if {$previous ne ""} {
      dict set next_pin $previous $iterm
    }
    if {$kind eq "end"} {
      break
    }
    set inst [$iterm getInst]
    set previous [$inst getName]
    dict set chain_of $previous $index
    set net [[$inst findITerm QN] getNet]
    incr length
  }
  lappend core_chains_found $length
}
puts "$round_name: [dict size $chain_of] flops on $core_chains core chains, lengths [join $core_chains_found {, }]"

# Stitch each new flop after the nearest flop of a core chain, with that flop's scan enable
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
set chain_flops [lmap name [dict keys $chain_of] {$block findInst $name}]
set joined [dict create]
foreach flop $flops {
  set nearest ""
  set best 0
  foreach candidate $chain_flops {
    set gap [distance $flop $candidate]
    if {$nearest eq "" || $gap < $best} {
      set nearest $candidate
      set best $gap
    }
  }
  set before [$nearest getName]
  set successor [dict get $next_pin $before]
  [$flop findITerm SI] connect [[$nearest findITerm QN] getNet]
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  $successor disconnect
  $successor connect [[$flop findITerm QN] getNet]
  dict set next_pin $before [$flop findITerm SI]
  dict set next_pin [$flop getName] $successor
  set index [dict get $chain_of $before]
  dict set chain_of [$flop getName] $index
  dict lappend joined $index [$flop getName]
  puts [format "%s: %s joins chain %d after %s, %.1f um away" $round_name [$flop getName] $index $before \
    [expr {double($best) / $dbu}]]
}
dict for {index names} $joined {
  puts "$round_name: chain $index takes [llength $names] new flops"
}

# Hang each new flop on the nearest leaf net of the ungated core clock
set leaf_pattern clknet_leaf_*_clk_root
set leaves {}
foreach net [$block getNets] {
  if {[string match $leaf_pattern [$net getName]] && [$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $net [$iterm getInst]]
      }
    }
  }
}
if {![llength $leaves]} {
  error "$round_name: no leaf net matches $leaf_pattern"
}
# A leaf takes at most two new sinks: with 27 on the nearest leaf, its clock slew at TT rose to 61.6 ps, over
# sign-off's 60 ps, so the flops spread over the nearest leaves that still have room.
set leaf_new_sinks_max 2
set leaf_loads [dict create]
foreach pin $clock_pins {
  lassign $pin iterm pattern
  if {$pattern ne $leaf_pattern} {
    error "$round_name: the patch asks for clock $pattern, not $leaf_pattern"
  }
  set flop [$iterm getInst]
  set nearest ""
  set best 0
  foreach leaf $leaves {
    set name [[lindex $leaf 0] getName]
    if {[dict exists $leaf_loads $name] && [llength [dict get $leaf_loads $name]] >= $leaf_new_sinks_max} {
      continue
    }
    set gap [distance $flop [lindex $leaf 1]]
    if {$nearest eq "" || $gap < $best} {
      set nearest [lindex $leaf 0]
      set best $gap
    }
  }
  if {$nearest eq ""} {
    error "$round_name: no leaf net has room for [$flop getName]"
  }
  $iterm connect $nearest
  dict lappend leaf_loads [$nearest getName] [$flop getName]
}
dict for {net names} $leaf_loads {
  puts "$round_name: leaf net $net takes [llength $names] new flops"
}

# Keep the clock network from repair
hold_clock_network

# Count the new cells by master
set kinds [dict create]
foreach inst $new_cells {
  dict incr kinds [[$inst getMaster] getName]
}
dict for {master count} $kinds {
  puts "$round_name: added $count $master"
}

# Route the touched nets, refill and join the supplies
end_round $out_dir

# Write the layout, then extract and report it
write_round $out_dir
report_routed_round $out_dir

# Check the new cells' nets against the limits, and setup and hold where the patch ends
# Nothing is repaired when these pass, so that the base's cells and wires stay as they are.
set new_nets [dict create]
foreach inst $new_cells {
  dict set new_nets [string map {\\ {}} [$inst getName]] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set new_nets [$net getName] 1
    }
  }
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limit_misses 0
foreach line [split $limits "\n"] {
  set first [lindex [string trim $line] 0]
  if {$first ne "" && ([dict exists $new_nets $first] || [dict exists $new_nets [file dirname $first]])} {
    incr limit_misses
  }
}
set ends [concat [lmap inst $flops {get_pins [$inst getName]/D}] [lmap rewire $patch_new_d {get_pins [lindex $rewire 0]/D}]]
set misses 0
foreach {side corner} {max slow min fast} {
  set worst ""
  foreach path [find_timing_paths -to $ends -path_delay $side -scene $corner -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    if {$slack < 0} {
      incr misses
    }
  }
  puts [format "%s: %s at the %s corner on the %d patch ends, worst %.1f ps" $round_name \
    [expr {$side eq "max" ? "setup" : "hold"}] $corner [llength $ends] $worst]
}
puts "$round_name: $limit_misses new cells or their nets over a slew, capacitance or fanout limit"
if {$misses || $limit_misses} {
  error "$round_name: $misses patch ends miss and $limit_misses new nets break a limit; repair them before release"
}
puts "$round_name: done"
