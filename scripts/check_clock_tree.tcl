# Clock skew and insertion delay at the slow corner

set check_name check_clock_tree
source scripts/check_common.tcl
set skew_limit 80.0
set insertion_limit 350.0
set output_dir build/h_checks
if {[info exists ::env(CHECK_OUTPUT_DIR)]} {
  set output_dir $::env(CHECK_OUTPUT_DIR)
}
file mkdir $output_dir
set_thread_count $thread_count

# Read the layout with the slow libraries and the functional constraints
foreach lib $slow_libs {
  read_liberty $lib
}
read_layout
if {[catch {read_sdc $func_sdc} message]} {
  cannot_measure "$func_sdc could not be read: $message"
}
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Find out whether the layout holds routed signal wires
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Take parasitics from CHECK_SPEF where given, else extract the routed wires or estimate them from the placement
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file isfile $::env(CHECK_SPEF)]} {
    cannot_measure "$::env(CHECK_SPEF) does not exist"
  }
  puts "$check_name: reading $::env(CHECK_SPEF)"
  if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
    cannot_measure "$::env(CHECK_SPEF) could not be read: $message"
  }
  set parasitics "SPEF"
} elseif {$routed} {
  # Extraction fills the database only, so the timer takes the result back from a SPEF.
  set spef [file join $output_dir [file rootname [file tail $::env(CHECK_LAYOUT)]].spef]
  puts "$check_name: extracting the routed wires into $spef"
  define_process_corner -ext_model_index 0 slow
  if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    cannot_measure "the routed wires could not be extracted: $message"
  }
  write_spef $spef
  read_spef $spef
  set parasitics "extraction of the routed wires"
} else {
  # Price clock wires on the layer that the flow's clock tree stage prices them on, so that both agree.
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as $clock_wire_layer"
}

# Note the drivers that the parasitics leave out
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [lrange [split $annotation "\n"] 2 end] {
  if {[string trim $line] ne ""} {
    dict set unannotated [string map {\\ ""} [string trim $line]] 1
  }
}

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

# Walk the clock network from a port, through buffers, inverters and clock gates, to every pin that ends it
proc clock_sinks {port} {
  set sinks {}
  set pending [list [list [get_nets -quiet $port] 0 0]]
  set visited [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions gates
    set pending [lrange $pending 1 end]
    if {$net eq "" || [dict exists $visited [get_full_name $net]]} {
      continue
    }
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        set driver [string map {\\ ""} [get_full_name $pin]]
        if {[dict exists $::unannotated $driver]} {
          lappend ::bare_drivers $driver
        }
        continue
      }
      if {$direction ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set role [cell_role $cell]
      if {$role in {buffer inverter} || ($role eq "gate" && [get_property $pin lib_pin_name] eq "CLK")} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend pending [list [get_nets -quiet -of_objects $output] [expr {$inversions + ($role eq "inverter")}] [expr {$gates + ($role eq "gate")}]]
        }
      } else {
        lappend sinks [list $pin $inversions $gates]
      }
    }
  }
  return $sinks
}

# Measure every sink of each clock against its port
set mean_insertion [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  # Pass the port by value, because the report's body does not always run in this scope.
  with_output_to_variable port_text [list report_arrival -digits 3 $port]
  if {![regexp "\\($clock_name \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $port_text -> port_arrival]} {
    cannot_measure "no rising arrival of $clock_name at port $port ([string trim $port_text])"
  }
  set register_pins [all_registers -clock $clock -clock_pins]
  set bare_drivers {}
  set sinks [clock_sinks $port]
  if {[llength $bare_drivers]} {
    cannot_measure "[llength $bare_drivers] drivers in the $clock_name network have no parasitics[examples $bare_drivers]"
  }
  puts "$check_name: $clock_name from $port reaches [llength $sinks] pins, [llength $register_pins] register and macro clock pins"
  set latencies {}
  set flops 0
  set macros 0
  set gated 0
  set strays {}
  set inverted {}
  set unknown {}
  foreach sink $sinks {
    lassign $sink pin inversions gates
    set name [get_full_name $pin]
    if {![get_property $pin is_register_clock]} {
      lappend strays $name
      continue
    }
    if {$inversions % 2} {
      lappend inverted $name
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unknown $name
      continue
    }
    lappend latencies [list [expr {$arrival - $port_arrival}] $name]
    if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
      incr macros
    } else {
      incr flops
    }
    if {$gates} {
      incr gated
    }
  }
  check [expr {[llength $strays] == 0}] "$clock_name reaches no pin other than register and macro clocks ([llength $strays] others[examples $strays])"
  check [expr {[llength $inverted] == 0}] "$clock_name reaches every sink through an even number of inverters ([llength $inverted] odd[examples $inverted])"
  set walked [dict create]
  foreach item $latencies {
    dict set walked [lindex $item 1] 1
  }
  foreach name $unknown {
    dict set walked $name 1
  }
  set missed {}
  foreach pin $register_pins {
    if {![dict exists $walked [get_full_name $pin]]} {
      lappend missed [get_full_name $pin]
    }
  }
  check [expr {[llength $missed] == 0}] \
    "$clock_name walk finds all [llength $register_pins] register and macro clock pins ([llength $missed] missed[examples $missed])"
  if {[llength $unknown]} {
    cannot_measure "$clock_name has no arrival at [llength $unknown] sinks, such as [lindex $unknown 0]"
  }
  if {![llength $latencies]} {
    cannot_measure "$clock_name has no sinks"
  }

  # Insertion is the latest arrival, skew the spread among the sinks of this clock
  set sorted [lsort -real -index 0 $latencies]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set total 0.0
  foreach item $latencies {
    set total [expr {$total + [lindex $item 0]}]
  }
  set mean [expr {$total / [llength $latencies]}]
  dict set mean_insertion $clock_name $mean
  set skew [expr {$latest - $earliest}]
  puts [format "%s: %s sinks: %d flops, %d macros, %d behind clock gates" $check_name $clock_name $flops $macros $gated]
  puts [format "%s: %s latency %.1f to %.1f ps, mean %.1f ps" $check_name $clock_name $earliest $latest $mean]
  puts "$check_name: $clock_name earliest sink $earliest_pin"
  puts "$check_name: $clock_name latest sink $latest_pin"
  check [expr {$latest <= $insertion_limit}] [format "%s insertion delay %.1f ps, limit %.0f ps" $clock_name $latest $insertion_limit]
  check [expr {$skew <= $skew_limit}] [format "%s skew %.1f ps, limit %.0f ps" $clock_name $skew $skew_limit]
}

# Compare the insertion of the two related clocks
if {[dict exists $mean_insertion core_clk] && [dict exists $mean_insertion lite_clk]} {
  set difference [expr {[dict get $mean_insertion core_clk] - [dict get $mean_insertion lite_clk]}]
  puts [format "%s: mean insertion of core_clk less lite_clk %+.1f ps (reported, no limit)" $check_name $difference]
} else {
  check 0 "both core_clk and lite_clk are defined"
}
puts "$check_name: slow corner, propagated clocks, late arrivals with the constraints' derates, parasitics from the $parasitics"
finish
