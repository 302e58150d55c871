# Worst setup paths by design group

# Read a stage's database, unless a stage script sources this with its design loaded and its parasitics estimated
if {![info exists ::groups_loaded]} {
  source flow/settings.tcl
  source flow/timing.tcl
  set_thread_count $thread_count
  set stage_db $::env(GROUPS_DB)
  set parasitics $::env(GROUPS_PARASITICS)
  if {$parasitics ni {placement global_routing spef}} {
    error "report_groups: GROUPS_PARASITICS is $parasitics, give placement, global_routing or spef"
  }

  # Read the stage's database with both corners, as the stage scripts do
  read_two_corners $stage_db
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
  }
  # Propagate the clocks of a stage that has the tree
  set ::clock_tree_built [expr {[info exists ::env(GROUPS_TREE)] && $::env(GROUPS_TREE)}]
  read_sdc $func_sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  # Take a routed layout's extracted wires from GROUPS_SPEF, for the slow corner that the report reads
  if {$parasitics eq "spef"} {
    read_spef -corner slow $::env(GROUPS_SPEF)
    set parasitics "$::env(GROUPS_SPEF) as"
  } else {
    estimate_parasitics -$parasitics
  }
  puts "report_groups: $stage_db, $parasitics parasitics, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks"
}
set count 3

# Sort an end into the specification's groups by its register or port name
proc name_group {name} {
  switch -glob -- $name {
    u_engine.u_mac_array* { return "MAC array and adder trees" }
    u_engine.u_requant* { return "requantizer products" }
    u_post.u_suppress* { return "IoU lanes and suppression loop" }
    u_post.u_decoder* { return "box decoder" }
    u_post.u_egress* - det_* { return "detection output" }
    pix_* - u_engine.u_ingress* { return "pixel stream and ready" }
    u_engine.u_weight_fetch* - u_engine.u_feeder* - u_engine.u_row_buffer* { return "feeders and row buffers" }
    u_engine.u_sequencer* { return "sequencer" }
    u_axil* - u_regs* - axil_* { return "registers and AXI4-Lite" }
  }
  return "other"
}
proc path_group {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set launch ""
  set capture ""
  catch {set launch [get_name [get_property $path_end startpoint_clock]]}
  catch {set capture [get_name [get_property $path_end endpoint_clock]]}
  if {$launch ne $capture && $launch ne "" && $capture ne ""} {
    return "crossing between core_clk and lite_clk"
  }
  set end_name [string map {\\ ""} [get_full_name $end]]
  set start_name [string map {\\ ""} [get_full_name $start]]
  if {![$end is_top_level_port] && [string match ICG* [get_property [$end instance] ref_name]]} {
    if {[string match *.u_clock_gate.* $end_name]} {
      return "SRAM clock gate enables"
    }
    return "clock gate enables"
  }
  if {[string match *_reset.* $start_name] || $start_name in {rst_n lite_rst_n}} {
    return "resets"
  }
  foreach pin [list $start $end] {
    if {![$pin is_top_level_port] && [string match fakeram* [get_property [$pin instance] ref_name]]} {
      return [expr {$pin eq $start ? "SRAM reads" : "SRAM writes and addresses"}]
    }
  }
  if {[$end is_top_level_port] && [string match pix_* [get_full_name $end]]} {
    return "pixel stream and ready"
  }
  set group [name_group $end_name]
  if {$group eq "other"} {
    set group [name_group $start_name]
  }
  if {$group eq "registers and AXI4-Lite" && $capture eq "lite_clk"} {
    set group "lite_clk registers and ports"
  }
  return $group
}

# Take the worst path to every end at the slow corner and sort the ends into groups
set ends [find_timing_paths -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set found [dict create]
set failing [dict create]
foreach path_end $ends {
  set group [path_group $path_end]
  set slack [get_property $path_end slack]
  if {$slack < 0} {
    dict incr failing $group
  }
  if {[dict exists $found $group] && [llength [dict get $found $group]] >= $count} {
    continue
  }
  set line [format "slack %.1f ps | %s -> %s" $slack [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
  dict lappend found $group $line
}
puts "report_groups: [llength $ends] ends at the slow corner"

# Take the SRAM reads apart, since their ends often have a worse path from elsewhere
set macro_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == output"]
set reads [find_timing_paths -path_delay max -scene slow -through $macro_outputs -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack]
dict set found "SRAM reads" {}
foreach path_end $reads {
  set slack [get_property $path_end slack]
  dict lappend found "SRAM reads" [format "slack %.1f ps | %s -> %s" $slack [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

# Print each group's worst ends
foreach group [lsort [dict keys $found]] {
  set misses [expr {[dict exists $failing $group] ? [dict get $failing $group] : 0}]
  puts "report_groups: group $group, $misses ends failing"
  foreach line [dict get $found $group] {
    puts "report_groups:   $line"
  }
}

# Give each SRAM clock gate's enable slack and the clock's arrival at the gate and at its macro
foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
  set macro_name [get_full_name $macro]
  regsub {g_[^.]*\.u_macro$} $macro_name u_clock_gate.u_icg gate_name
  set gate [get_cells -quiet [string map {[ \\[ ] \\]} $gate_name]]
  if {$gate eq ""} {
    continue
  }
  set setup [get_property [lindex [find_timing_paths -path_delay max -scene slow -to [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]] 0] slack]
  set gate_clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] arrival_max_rise]
  set macro_clock [get_property [get_pins -of_objects $macro -filter "lib_pin_name == clk"] arrival_max_rise]
  puts [format "report_groups: gate %s, enable slack %.1f ps, clock at the gate %.1f ps and at the macro %.1f ps" \
    $gate_name $setup $gate_clock $macro_clock]
}
