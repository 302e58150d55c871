# Arcus-DET ECO timing

# Read a round's start at both corners, with the func SDC at the ECO period
proc read_eco_start {db} {
  read_two_corners $db
  set ::clock_tree_built 1
  read_sdc $::func_sdc
  set_propagated_clock [all_clocks]
  source $::platform_dir/setRC.tcl
  set period [get_property [get_clocks core_clk] period]
  if {abs($period - $::core_period) > 0.01} {
    error "eco: core_clk period is $period ps, not $::core_period ps"
  }
}

# Extract the routed wires and hand them to both corners
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Sort the paths by where they start and end
proc define_path_groups {} {
  set registers [all_registers]
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  group_path -name reg2reg -from $registers -to $registers
  group_path -name in2reg -from $inputs -to $registers
  group_path -name reg2out -from $registers -to $outputs
  group_path -name in2out -from $inputs -to $outputs
}

# Count the failing endpoints of one side and corner, and sum their slack, in each path group
proc failing_endpoints {side corner} {
  with_output_to_variable text {report_checks -path_delay $side -scene $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0 -format end}
  set found [dict create]
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {\sgroup\s+(.+?)\s*$} $line -> name]} {
      set group [string map {" " _} $name]
    } elseif {[regexp {\s(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> slack]} {
      dict set found $group count [expr {[dict exists $found $group count] ? [dict get $found $group count] + 1 : 1}]
      dict set found $group tns [expr {([dict exists $found $group tns] ? [dict get $found $group tns] : 0.0) + $slack}]
    }
  }
  return $found
}

# Print WNS, TNS and failing endpoints by group, setup at the slow corner and hold at the fast one
proc report_round {prefix} {
  foreach {side corner label} {max slow setup min fast hold} {
    set worst [worst_slack $side $corner]
    set found [failing_endpoints $side $corner]
    set count 0
    set tns 0.0
    dict for {group figures} $found {
      incr count [dict get $figures count]
      set tns [expr {$tns + [dict get $figures tns]}]
    }
    puts [format "%s: %s at the %s corner, WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $prefix $label $corner $worst $tns $count]
    dict for {group figures} $found {
      puts [format "%s: %s at the %s corner, group %s, %d failing, TNS %.1f ps" $prefix $label $corner $group \
        [dict get $figures count] [dict get $figures tns]]
    }
  }
}
