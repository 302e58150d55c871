# Arcus-DET ECO round steps

# Keep the clock network as it stands: every clock net and the buffers and gates that drive one
proc hold_clock_network {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
        incr count
      }
    }
  }
  puts "$::round_name: $count clock drivers and their nets held"
}

proc is_fill {master} {
  expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}
}

# Record master, place and orientation of every instance but fill
proc snapshot_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Strip the Vt suffix, so that masters of one footprint compare equal
proc footprint {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} stem
  return $stem
}

# Sort the instances into added, removed, moved, resized in place and swapped in Vt alone
proc compare_cells {before} {
  set changes [dict create added {} removed {} moved {} resized {} swapped {}]
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} {
      continue
    }
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $before $name] old_master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      dict lappend changes moved $name
    } elseif {$old_master ne [$master getName]} {
      if {[footprint $old_master] eq [footprint [$master getName]]} {
        dict lappend changes swapped $name
      } else {
        dict lappend changes resized $name
      }
    }
  }
  foreach name [dict keys $before] {
    if {![dict exists $seen $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Give the master one Vt faster, or nothing for SLVT
proc faster_master {name} {
  foreach {from to} {R L L SL} {
    if {[regexp "^(.*)_ASAP7_75t_${from}\$" $name -> stem]} {
      set faster ${stem}_ASAP7_75t_$to
      if {[[ord::get_db] findMaster $faster] ne "NULL"} {
        return $faster
      }
    }
  }
  return ""
}

# Give the cells on the late paths at the slow corner one Vt faster, pass by pass, until every end has the margin,
# with SLVT kept under the ceiling. Swaps between Vt keep the footprint and the pins, so the routes stay as they are.
proc swap_late_paths {margin passes ceiling} {
  set block [ord::get_db_block]
  set swapped [dict create]
  set shares [vt_shares]
  set total [dict get $shares total]
  set slvt [expr {round([dict get $shares SLVT] * $total / 100.0)}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} {
      break
    }
    set chosen [dict create]
    foreach end $ends {
      foreach point [get_property $end points] {
        set inst [get_property [get_property $point pin] instance]
        if {$inst ne ""} {
          dict set chosen [get_full_name $inst] 1
        }
      }
    }
    set count 0
    foreach name [dict keys $chosen] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set faster [faster_master $master]
      if {$faster eq "" || ([string match *_SL $faster] && 100.0 * ($slvt + 1) / $total > $ceiling)} {
        continue
      }
      if {[string match *_SL $faster]} {
        incr slvt
      }
      if {![dict exists $swapped $name]} {
        dict set swapped $name $master
      }
      $inst swapMaster [[ord::get_db] findMaster $faster]
      incr count
    }
    puts [format "%s: Vt pass %d, %d ends under %.1f ps, %d cells one Vt faster, setup %.1f ps" \
      $::round_name $pass [llength $ends] $margin $count [worst_slack max slow]]
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

# Take back the swaps on paths that a faster cell has pushed under the hold floor at the fast corner
proc undo_swaps_on_early_paths {swapped floor} {
  set block [ord::get_db_block]
  set undone 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    set ends [find_timing_paths -path_delay min -scene fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor]
    set count 0
    foreach end $ends {
      foreach point [get_property $end points] {
        set inst [get_property [get_property $point pin] instance]
        if {$inst eq ""} {
          continue
        }
        set name [get_full_name $inst]
        if {[dict exists $swapped $name]} {
          [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
          dict unset swapped $name
          incr count
        }
      }
    }
    incr undone $count
    if {$count == 0} {
      break
    }
  }
  puts [format "%s: %d swaps taken back for hold, hold %.1f ps" $::round_name $undone [worst_slack min fast]]
  return $swapped
}

# Share of each Vt among the logic cells
proc vt_shares {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [dict create total $total LVT [expr {100.0 * [dict get $counts L] / $total}] \
    RVT [expr {100.0 * [dict get $counts R] / $total}] SLVT [expr {100.0 * [dict get $counts SL] / $total}]]
}

# Record the cells as the round finds them
proc begin_round {} {
  set ::round_start [snapshot_cells]
}

# Open the layout for placement edits: fill out, routing layers as the flow's, routes tracked from here on.
# The session takes the wires off every net whose cells change master, Vt swaps included, so swap before it.
proc begin_edits {} {
  remove_fillers
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layer share} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  run_hook route_layers
  global_route -start_incremental -allow_congestion
  set ::editing 1
}

# Legalize the new and resized cells with every other cell locked where it stands
proc legalize_changes {} {
  set changes [compare_cells $::round_start]
  set free [concat [dict get $changes added] [dict get $changes resized]]
  if {![llength $free]} {
    return
  }
  set free_set [dict create]
  foreach name $free {
    dict set free_set $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free_set [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets on the pins of added, moved and resized cells
proc touched_nets {changes} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name [concat [dict get $changes added] [dict get $changes moved] [dict get $changes resized]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Destroy the wires of the given nets
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Close the round: route the touched nets again if there was an edit session, fill the rows and join the supplies
proc end_round {report_dir} {
  set nets {}
  if {[info exists ::editing]} {
    legalize_changes
    set nets [touched_nets [compare_cells $::round_start]]
    destroy_wires $nets
    global_route -end_incremental -allow_congestion
    unset ::editing
  }
  set changes [compare_cells $::round_start]
  puts [format "%s: %d added, %d removed, %d moved, %d resized, %d swapped in Vt, %d nets routed again" $::round_name \
    [llength [dict get $changes added]] [llength [dict get $changes removed]] [llength [dict get $changes moved]] \
    [llength [dict get $changes resized]] [llength [dict get $changes swapped]] [llength $nets]]
  if {[llength $nets]} {
    route_in_detail $report_dir
  }
  filler_placement $::filler_cells
  global_connect
  check_placement -verbose -report_file_name $report_dir/placement.rpt
  return $changes
}

# Route in detail. Where the router finds a pin without access on a net that was not touched (DRT-1231),
# destroy that net's wires as well and route once more.
proc route_in_detail {report_dir} {
  set layers [split $::signal_layers -]
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    set failed [catch {
      detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer [lindex $layers 0] \
        -top_routing_layer [lindex $layers 1] -verbose 1
    } message]
    if {!$failed} {
      break
    }
    set stuck [dict create]
    foreach line [split $message "\n"] {
      if {![string match *DRT-1231* $line]} {
        continue
      }
      foreach {match name} [regexp -all -inline {net\s+'?([^\s']+)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          dict set stuck $name $net
        }
      }
      foreach {match name} [regexp -all -inline {pin\s+'?([^\s']+)} $line] {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set stuck [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
    if {$attempt == 2 || ![dict size $stuck]} {
      error "$::round_name: detailed routing failed: $message"
    }
    puts "$::round_name: DRT-1231 on [dict size $stuck] nets, routing them again"
    destroy_wires [dict values $stuck]
  }
  set violations [detailed_route_num_drvs]
  puts "$::round_name: $violations router violations"
  if {$violations > 0} {
    error "$::round_name: $violations router violations left"
  }
}

# Write the layout and netlist before extraction, which drops the router's patches
proc write_round {round_dir} {
  write_db $round_dir/arcus_det.odb
  write_def $round_dir/arcus_det.def
  write_verilog $round_dir/arcus_det.v
}

# Extract, then report slack, paths, limits and the Vt shares of the round
proc report_routed_round {round_dir} {
  extract_routed $round_dir/arcus_det.spef
  define_path_groups
  report_round $::round_name
  report_checks -path_delay max -scene slow -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $round_dir/setup_paths.rpt
  report_checks -path_delay min -scene fast -group_path_count 30 -endpoint_path_count 1 -digits 1 > $round_dir/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $round_dir/limits.rpt
  unset_case_analysis [get_ports $::test_controls]
  puts [format "%s: test controls free, hold at the fast corner %.1f ps" $::round_name [worst_slack min fast]]
  set shares [vt_shares]
  puts [format "%s: %d logic cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $::round_name [dict get $shares total] \
    [dict get $shares LVT] [dict get $shares RVT] [dict get $shares SLVT]]
}
