# Worst paths by group

# Read the layout and one corner's parasitics that a sign-off run extracted
source flow/settings.tcl
set run_dir $::env(PATHS_RUN)
set corner $::env(PATHS_CORNER)
set side $::env(PATHS_SIDE)
set count 5
set libs [lmap lib $slow_libs {string map [list _SS_ _${corner}_] $lib}]
foreach lib $libs {
  read_liberty $lib
}
read_db $run_dir/layout/final.odb
read_spef $run_dir/parasitics/$corner.spef
if {[info exists ::env(PATHS_PERIOD)]} {
  set core_period $::env(PATHS_PERIOD)
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Tell what a pin is
proc on_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set cell [get_property [$pin instance] ref_name]
  return [string match fakeram* $cell]
}
proc group_of {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set launch ""
  set capture ""
  catch {set launch [get_name [get_property $path_end startpoint_clock]]}
  catch {set capture [get_name [get_property $path_end endpoint_clock]]}
  if {$launch ne $capture && $launch ne "" && $capture ne ""} {
    return "between core_clk and lite_clk"
  }
  if {[$start is_top_level_port]} {
    return "input to register"
  }
  if {[$end is_top_level_port]} {
    return "register to output"
  }
  if {[on_macro $start]} {
    return "SRAM read"
  }
  if {[on_macro $end]} {
    return "SRAM write or address"
  }
  return "register to register"
}

# Find the stage that takes the most time
proc largest_stage {path_end} {
  set points [get_property $path_end points]
  set best_delay -1
  set best ""
  set previous ""
  foreach point $points {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous}]
      if {$delay > $best_delay} {
        set best_delay $delay
        if {[$pin is_top_level_port]} {
          set best "[get_full_name $pin] (port)"
        } else {
          set best "[get_full_name $pin] ([get_property [$pin instance] ref_name])"
        }
      }
    }
    set previous $arrival
  }
  return [list $best $best_delay]
}

# Find each group's worst ends, one path an end
set macros [get_cells -filter "ref_name =~ fakeram*" *]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set queries [list \
  "input to register" [list -from [all_inputs]] \
  "register to register" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
  "SRAM read" [list -through $macro_outputs] \
  "SRAM write or address" [list -to $macro_inputs] \
  "register to output" [list -to [all_outputs]] \
  "between core_clk and lite_clk" [list -from [get_clocks core_clk] -to [get_clocks lite_clk]] \
  "between core_clk and lite_clk" [list -from [get_clocks lite_clk] -to [get_clocks core_clk]]]
set found [dict create]
foreach {group query} $queries {
  # Describe each path at once, since the next search frees these paths
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 400 -endpoint_path_count 1 -sort_by_slack {*}$query] {
    if {[group_of $path_end] ne $group} {
      continue
    }
    set slack [get_property $path_end slack]
    lassign [largest_stage $path_end] stage delay
    set line [format "%s | %s | slack %.1f ps | largest stage %s %.1f ps" \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] $slack $stage $delay]
    dict lappend found $group [list $slack $line]
  }
}

# Print each group's worst paths
puts "report_paths: $side at $corner"
foreach group {"input to register" "register to register" "SRAM read" "SRAM write or address" "register to output" "between core_clk and lite_clk"} {
  if {![dict exists $found $group]} {
    puts "report_paths: group $group: no path"
    continue
  }
  foreach entry [lrange [lsort -real -index 0 [dict get $found $group]] 0 [expr {$count - 1}]] {
    puts "report_paths: group $group | [lindex $entry 1]"
  }
}
