# Arcus-DET power recovery by sizing down

# The tool's own recovery mode (repair_timing -recover_power) resized no cell on this design, so cells on paths with
# slack to spare are taken one size down here, and setup repair then mends any end that falls under the margin.

# Give the design's power in mW at the slow corner under the flow's default activity
proc design_power {} {
  with_output_to_variable text {report_power -corner slow -digits 6}
  if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    error "recover: no total in the power report"
  }
  return [expr {$total * 1e3}]
}

# Find the next smaller cell of the same family and Vt that repair may use
proc smaller_cell {lib_cell} {
  set name [get_name $lib_cell]
  if {![regexp {^(.+?)x[0-9]+(p[0-9]+)?f?_ASAP7_75t_([A-Z]+)$} $name -> family fraction vt]} {
    return ""
  }
  set area [get_property $lib_cell area]
  set best ""
  foreach other [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    set other_name [get_name $other]
    if {![regexp "^${family}x\[0-9\]+f?_ASAP7_75t_$vt\$" $other_name]} {
      continue
    }
    set other_area [get_property $other area]
    if {$other_area < $area && ($best eq "" || $other_area > $best_area)} {
      set best $other
      set best_area $other_area
    }
  }
  return $best
}

# Take the logic cells whose every output has the slack to spare one size down
proc recover_power {slack_to_spare} {
  set resized 0
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set lib_cell [lindex [get_lib_cells -quiet -of_objects $inst] 0]
    if {$lib_cell eq ""} {
      continue
    }
    set master [get_name $lib_cell]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP|TIE)} $master] || [regexp {clk|clock|input|output} $name]} {
      continue
    }
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {![llength $outputs]} {
      continue
    }
    set least ""
    foreach pin $outputs {
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack eq ""} {
        continue
      }
      set least [expr {$least eq "" ? $slack : min($least, $slack)}]
    }
    if {$least eq "" || $least < $slack_to_spare} {
      continue
    }
    set smaller [smaller_cell $lib_cell]
    if {$smaller ne ""} {
      replace_cell $inst [get_name $smaller]
      incr resized
    }
  }
  return $resized
}

# Size down, report power and timing before and after, and mend setup where the margin was lost
set power_before [design_power]
report_slack recover "before"
set resized [recover_power $power_recovery_slack]
estimate_parasitics -global_routing
puts [format "recover: %d cells one size down on paths with %.0f ps to spare" $resized $power_recovery_slack]
report_slack recover "sized down"
if {[worst_slack max slow] < $route_setup_margin} {
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
estimate_parasitics -global_routing
set power_after [design_power]
report_slack recover "after"
puts [format "recover: power %.2f mW before, %.2f mW after, at the slow corner under the default activity" \
  $power_before $power_after]
