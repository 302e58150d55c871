# Power by group at the typical corner

proc fail {message} {
  puts "power_groups: FAIL $message"
  puts "power_groups: RESULT FAIL"
  exit 1
}

proc need {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "missing $what: $path"
  }
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

foreach name {POWER_SIGNOFF_DIR POWER_GROUPS POWER_MACRO_MW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set signoff_dir $::env(POWER_SIGNOFF_DIR)
set output_file $::env(POWER_GROUPS)
set level [expr {[info exists ::env(POWER_LEVEL)] ? $::env(POWER_LEVEL) : [file tail $signoff_dir]}]
set tolerance_pct 0.1
if {[info exists ::env(POWER_TOLERANCE_PCT)] && $::env(POWER_TOLERANCE_PCT) ne ""} {
  set tolerance_pct $::env(POWER_TOLERANCE_PCT)
}

# Read the sign-off run's verdict and figures
need $signoff_dir/report.json "sign-off report"
package require json
set report [json::json2dict [read [open $signoff_dir/report.json]]]
if {![dict exists $report checks power status]} {
  fail "$signoff_dir/report.json has no power check"
}
if {[dict get $report checks power status] ne "pass"} {
  fail "sign-off's power check did not pass ([dict get $report checks power status])"
}
foreach figure {power_mw clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw pad_power_mw} {
  if {![dict exists $report figures $figure]} {
    fail "$signoff_dir/report.json has no figure $figure"
  }
  set signoff($figure) [dict get $report figures $figure]
}
if {$signoff(pad_power_mw) != 0.0} {
  fail "sign-off gives $signoff(pad_power_mw) mW of pads, which this script does not group"
}
puts "power_groups: sign-off's total $signoff(power_mw) mW in $signoff_dir"

# Take the power step's inputs from its own script
set power_script $signoff_dir/power/power.tcl
need $power_script "power step script"
namespace eval ::signoff {}
foreach line [split [read [open $power_script]] "\n"] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
    eval [string map {::so:: ::signoff::} $line]
  }
}
foreach name {libs odb spef annotate} {
  if {![info exists ::signoff::$name]} {
    fail "$power_script does not name its $name"
  }
}
foreach lib $::signoff::libs {
  need $lib "Liberty file"
}
need $::signoff::odb "database"
need $::signoff::spef "parasitics"
need $::signoff::annotate "activity"
need $signoff_dir/power/ports.sdc "port constraints"
need $signoff_dir/power/clocks.log "clock and register groups"

# Macro powers that the configuration adds
foreach item [split $::env(POWER_MACRO_MW)] {
  if {![regexp {^([A-Za-z0-9_]+)=([0-9.eE+-]+)$} $item -> cell value]} {
    fail "unread macro power: $item"
  }
  set macro_mw($cell) $value
}

# Read sign-off's clock network and register cells
set clocks_text [read [open $signoff_dir/power/clocks.log]]
if {[string first "SCRIPT FINISHED" $clocks_text] < 0} {
  fail "$signoff_dir/power/clocks.log did not finish"
}
foreach line [split $clocks_text "\n"] {
  if {[regexp {^GROUP (clock|sequential) (.+)$} $line -> group name]} {
    set signoff_group($name) $group
  }
}
set clock_cells 0
set register_cells 0
foreach {name group} [array get signoff_group] {
  if {$group eq "clock"} {
    incr clock_cells
  } else {
    incr register_cells
  }
}
if {$clock_cells == 0 || $register_cells == 0} {
  fail "clocks.log names $clock_cells clock cells and $register_cells registers"
}
puts "power_groups: clocks.log names $clock_cells clock network cells and $register_cells registers, the SRAMs among them"

# Each macro's clock pin energy from its Liberty file, in pJ an edge
set table_pattern {_power\([^)]*\)\s*\{[^\}]*values\s*\("([^"]*)"\)}
proc liberty_clock_energy {path} {
  set text [read [open $path]]
  if {![regexp {library\s*\(\s*([A-Za-z0-9_]+)\s*\)} $text -> library] || ![info exists ::macro_mw($library)]} {
    return {}
  }
  if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text] || ![regexp {voltage_unit\s*:\s*"1V"} $text]} {
    fail "$path: energy is not in pJ"
  }
  set start [string first "pin(clk)" $text]
  set stop [string first "bus(" $text $start]
  if {$start < 0 || $stop < 0} {
    fail "$path: no pin(clk) before the buses"
  }
  set block [string range $text $start $stop]
  if {![regexp {clock\s*:\s*true} $block]} {
    fail "$path: pin clk is not a clock"
  }
  set energies {}
  foreach edge {rise fall} {
    if {![regexp $edge$::table_pattern $block -> values]} {
      fail "$path: no ${edge}_power table on clk"
    }
    set values [split [string map {" " ""} $values] ,]
    if {[llength [lsort -unique -real $values]] != 1} {
      fail "$path: the ${edge}_power table of clk depends on the slew ($values)"
    }
    lappend energies [lindex $values 0]
  }
  return [list $library [expr {([lindex $energies 0] + [lindex $energies 1]) / 2.0}]]
}

foreach lib $::signoff::libs {
  if {[string match *.gz $lib]} {
    continue
  }
  set found [liberty_clock_energy $lib]
  if {[llength $found]} {
    set clock_energy_pj([lindex $found 0]) [lindex $found 1]
  }
}
foreach cell [array names macro_mw] {
  if {![info exists clock_energy_pj($cell)]} {
    fail "no Liberty clock energy for $cell among the power step's libraries"
  }
  puts "power_groups: $cell, clk $clock_energy_pj($cell) pJ an edge, $macro_mw($cell) mW added"
}

# Load the design as the power step does
suppress_message STA 1212
foreach lib $::signoff::libs {
  read_liberty $lib
}
read_db $::signoff::odb

# Check that every macro in the layout has a macro power
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && ![info exists macro_mw([$master getName])]} {
    fail "macro [plain [$inst getName]] ([$master getName]) has no macro power in the configuration"
  }
}

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::signoff::spef] 1]
read_spef $::signoff::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc
# The activity file fills sign-off's own array
namespace eval ::so {}
source $::signoff::annotate
puts "power_groups: design loaded, activity annotated"

# Power of every leaf instance, and its sign-off group
set scene [sta::cmd_scene]
set instances {}
foreach inst [sta::network_leaf_instances] {
  set name [plain [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  if {[info exists macro_mw($cell)]} {
    set group macro
  } elseif {[info exists signoff_group($name)]} {
    set group $signoff_group($name)
  } else {
    set group combinational
  }
  lappend instances [list $inst $name $cell $group $power]
}
puts "power_groups: [llength $instances] instances"

# Stop the clock pins of macros and registers, keeping their duty, and take the difference. Every activity is read
# before the first is set, because each change makes the timer propagate activities again at the next read.
set changed {}
set stopped {}
set macro_count 0
foreach entry $instances {
  lassign $entry inst name cell group
  if {$group ni {macro sequential}} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {$group eq "macro"} {
      set is_clock [expr {[get_property $pin lib_pin_name] eq "clk"}]
    } else {
      set is_clock [get_property $pin is_register_clock]
    }
    if {!$is_clock} {
      continue
    }
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "user"} {
      fail "clock pin [plain [get_full_name $pin]] has no activity from the workload ($origin)"
    }
    if {$group eq "macro"} {
      set clock_density($name) $density
      incr macro_count
    }
    lappend stopped $pin $duty
    dict set changed $name 1
  }
}
set unclocked {}
foreach entry $instances {
  lassign $entry inst name cell group
  if {$group eq "sequential" && ![dict exists $changed $name]} {
    lappend unclocked "$name ($cell)"
  }
}
if {[llength $unclocked]} {
  puts "power_groups: [llength $unclocked] registers have no register clock pin, such as [join [lrange $unclocked 0 2] {, }]"
}
foreach {pin duty} $stopped {
  sta::set_power_pin_activity $pin 0 $duty
}
puts "power_groups: [expr {[llength $stopped] / 2}] clock pins of macros and registers stopped"
if {$macro_count != [llength [array names clock_density]]} {
  fail "a macro has more than one clock pin"
}
set index 0
set other_change 0.0
set rest_changes 0.0
foreach entry $instances {
  lassign $entry inst name cell group power
  set after [sta::instance_power $inst $scene]
  if {[dict exists $changed $name]} {
    set clock_share [expr {[lindex $power 0] - [lindex $after 0]}]
    set rest_change [expr {[lindex $power 3] - [lindex $after 3] - $clock_share}]
    set rest_changes [expr {$rest_changes + $rest_change}]
    if {abs($rest_change) > 1e-3 * abs($clock_share) + 1e-11} {
      fail "stopping the clock pin of $name moved more than its internal power ($rest_change W)"
    }
    lset instances $index [list $inst $name $cell $group $power $clock_share]
  } else {
    set other_change [expr {$other_change + [lindex $power 3] - [lindex $after 3]}]
  }
  incr index
}
if {abs($other_change) > 1e-9} {
  fail "stopping the clock pins moved the power of other instances by [mw $other_change] mW"
}
puts "power_groups: stopping the clock pins moved their cells' switching and leakage by [format %.3g $rest_changes] W"

# Unit of a cell: its own name, or else the units that its loads belong to
set units {
  u_engine.u_mac_array u_engine.u_requant u_engine.u_weight_fetch u_engine.u_row_buffer u_engine.u_feeder
  u_engine.u_ingress u_engine.u_sequencer u_post.u_decoder u_post.u_suppress u_post.u_egress u_regs u_axil
  u_core_reset u_lite_reset u_engine u_post
}
proc name_unit {name} {
  foreach unit $::units {
    if {[string match $unit.* $name]} {
      return $unit
    }
  }
  return ""
}

proc load_unit {inst} {
  set name [plain [$inst getName]]
  if {[info exists ::unit_of($name)]} {
    return $::unit_of($name)
  }
  set unit [name_unit $name]
  if {$unit ne ""} {
    set ::unit_of($name) $unit
    return $unit
  }
  # Guard against a loop through an unnamed register
  set ::unit_of($name) "top level"
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [$sink getInst] ne $inst} {
        dict incr votes [load_unit [$sink getInst]]
      }
    }
    if {[llength [$net getBTerms]]} {
      dict incr votes "top level"
    }
  }
  set best "top level"
  set most 0
  foreach unit [lsort [dict keys $votes]] {
    if {[dict get $votes $unit] > $most} {
      set best $unit
      set most [dict get $votes $unit]
    }
  }
  set ::unit_of($name) $best
  return $best
}

# Index the database's instances by name, and allow long chains of unnamed cells
foreach inst [[ord::get_db_block] getInsts] {
  set odb_inst([plain [$inst getName]]) $inst
}
interp recursionlimit {} 20000

# Sum the groups
foreach key {sram_clock sram_other sram_switching sram_leakage sram_array clock_buffers clock_gates clock_nets
             register_clock register_rest} {
  set sum($key) 0.0
}
set instance_total 0.0
set register_count 0
set clock_count 0
foreach entry $instances {
  lassign $entry inst name cell group power clock_share
  lassign $power internal switching leakage total
  set instance_total [expr {$instance_total + $total}]
  set group_total($group) [expr {[info exists group_total($group)] ? $group_total($group) + $total : $total}]
  switch $group {
    macro {
      set array_w [expr {$macro_mw($cell) * 1e-3}]
      set liberty_clock [expr {$clock_density($name) * $clock_energy_pj($cell) * 1e-12}]
      if {abs($liberty_clock - $clock_share) > 0.005 * $liberty_clock + 1e-9} {
        fail "$name: clock pin power [mw $clock_share] mW by the timer, [mw $liberty_clock] mW by its Liberty table"
      }
      set sram($name) [list $cell $clock_density($name) $clock_share [expr {$internal - $clock_share}] $switching \
        $leakage $array_w]
      set sum(sram_clock) [expr {$sum(sram_clock) + $clock_share}]
      set sum(sram_other) [expr {$sum(sram_other) + $internal - $clock_share}]
      set sum(sram_switching) [expr {$sum(sram_switching) + $switching}]
      set sum(sram_leakage) [expr {$sum(sram_leakage) + $leakage}]
      set sum(sram_array) [expr {$sum(sram_array) + $array_w}]
    }
    clock {
      incr clock_count
      set kind [expr {[string match ICG* $cell] ? "clock_gates" : "clock_buffers"}]
      set sum($kind) [expr {$sum($kind) + $internal + $leakage}]
      set sum(clock_nets) [expr {$sum(clock_nets) + $switching}]
    }
    sequential {
      incr register_count
      set sum(register_clock) [expr {$sum(register_clock) + $clock_share}]
      set sum(register_rest) [expr {$sum(register_rest) + $total - $clock_share}]
      set unit [name_unit $name]
      if {$unit eq ""} {
        set unit [load_unit $odb_inst($name)]
      }
      set register_unit($unit) [expr {[info exists register_unit($unit)] ? $register_unit($unit) + $total : $total}]
    }
    combinational {
      if {$total == 0.0} {
        continue
      }
      if {![info exists odb_inst($name)]} {
        fail "instance $name is not in the database"
      }
      set unit [load_unit $odb_inst($name)]
      set logic_unit($unit) [expr {[info exists logic_unit($unit)] ? $logic_unit($unit) + $total : $total}]
    }
  }
}
if {[llength [array names sram]] != [llength [lsearch -all [lmap entry $instances {lindex $entry 3}] macro]]} {
  fail "two macro instances share a name"
}

# Check the groups against sign-off's own
set added_w $sum(sram_array)
set total_w [expr {$instance_total + $added_w}]
set signoff_w [expr {$signoff(power_mw) * 1e-3}]
set difference_pct [expr {100.0 * abs($total_w - $signoff_w) / $signoff_w}]
foreach {group figure extra} [list clock clock_power_mw 0.0 sequential sequential_power_mw 0.0 \
    combinational combinational_power_mw 0.0 macro macro_power_mw $added_w] {
  set mine [expr {([info exists group_total($group)] ? $group_total($group) : 0.0) + $extra}]
  set theirs [expr {$signoff($figure) * 1e-3}]
  set compare($group) [list $mine $theirs]
  if {abs($mine - $theirs) > $tolerance_pct / 100.0 * $signoff_w} {
    fail "$group group [mw $mine] mW, sign-off's $figure [format %.3f $signoff($figure)]"
  }
}

# Write the table
set rows {}
foreach {label key} {
  "SRAM clock pins, Liberty" sram_clock
  "SRAM other pins, Liberty" sram_other
  "SRAM output switching" sram_switching
  "SRAM leakage, Liberty" sram_leakage
  "SRAM array power, specification" sram_array
  "Clock buffers and inverters" clock_buffers
  "Clock gates" clock_gates
  "Clock nets, switching" clock_nets
  "Registers, clock pins" register_clock
  "Registers, other power" register_rest
} {
  lappend rows [list $label $sum($key)]
}
foreach unit [lsort [array names logic_unit]] {
  lappend rows [list "Logic, $unit" $logic_unit($unit)]
}
set rows_w 0.0
foreach row $rows {
  set rows_w [expr {$rows_w + [lindex $row 1]}]
}
if {abs($rows_w - $total_w) > 1e-9} {
  fail "the rows add up to [mw $rows_w] mW against [mw $total_w] mW of instances and macros"
}
if {$difference_pct > $tolerance_pct} {
  fail "groups add up to [mw $total_w] mW, sign-off gives [format %.3f $signoff(power_mw)] mW\
    ([format %.3f $difference_pct]% apart, at most $tolerance_pct%)"
}

set out [open $output_file w]
puts $out "# Power by group of $level at the typical corner, from $signoff_dir"
puts $out [format "%-44s %9s %7s" group mW share]
foreach row $rows {
  puts $out [format "%-44s %9s %6.2f%%" [lindex $row 0] [mw [lindex $row 1]] [expr {100.0 * [lindex $row 1] / $total_w}]]
}
puts $out [format "%-44s %9s %6.2f%%" total [mw $total_w] 100.0]
puts $out [format "%-44s %9s" "sign-off's total" [format %.3f $signoff(power_mw)]]
set sram_w [expr {$sum(sram_clock) + $sum(sram_other) + $sum(sram_switching) + $sum(sram_leakage) + $sum(sram_array)}]
puts $out [format "%-44s %9s" "SRAMs, Liberty and specification" [mw $sram_w]]
puts $out [format "%-44s %9s" "all but the SRAMs" [mw [expr {$total_w - $sram_w}]]]

puts $out "\n# SRAM instances, mW"
puts $out [format "%-58s %-17s %10s %8s %8s %8s %8s %8s %8s" instance macro "clk edges/s" clk_pin other_pins switching \
  leakage array total]
foreach name [lsort [array names sram]] {
  lassign $sram($name) cell density clock other switching leakage array_w
  set total [expr {$clock + $other + $switching + $leakage + $array_w}]
  puts $out [format "%-58s %-17s %10.4g %8s %8s %8s %8s %8s %8s" $name $cell $density [mw $clock] [mw $other] \
    [mw $switching] [mw $leakage] [mw $array_w] [mw $total]]
}

puts $out "\n# Registers by unit, mW, clock pins included ($register_count registers, $clock_count clock network cells)"
foreach unit [lsort [array names register_unit]] {
  puts $out [format "%-44s %9s" $unit [mw $register_unit($unit)]]
}

puts $out "\n# Against sign-off's groups, mW"
foreach group {clock sequential combinational macro} {
  lassign $compare($group) mine theirs
  puts $out [format "%-44s %9s %9s" $group [mw $mine] [mw $theirs]]
}
close $out

foreach row $rows {
  puts [format "power_groups: %-44s %9s mW" [lindex $row 0] [mw [lindex $row 1]]]
}
puts "power_groups: groups add up to [mw $total_w] mW, sign-off gives [format %.3f $signoff(power_mw)] mW\
  ([format %.4f $difference_pct]% apart, at most $tolerance_pct%)"
puts "power_groups: wrote $output_file"
puts "power_groups: RESULT PASS"
