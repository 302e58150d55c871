# Read-back of the hand-off abstract and timing models

source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set lef $::env(VIEWS_CHECK_LEF)
set corners {SS TT FF}
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_pin_layer M9
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "views_check_layout: pass $message"
  } else {
    puts "views_check_layout: FAIL $message"
    incr ::failures
  }
}

# Name up to three items of a list after a label, for a result line
proc listing {label items} {
  if {![llength $items]} {
    return ""
  }
  return ", $label [join [lrange $items 0 2] {, }]"
}

proc cannot_measure {message} {
  puts "views_check_layout: FAIL cannot measure: $message"
  puts "views_check_layout: RESULT FAIL"
  exit 2
}

# Stop when a view is missing
foreach file [concat [list $lef] [lmap corner $corners {string cat $views_dir/arcus_det_$corner.lib}]] {
  if {![file isfile $file]} {
    cannot_measure "$file does not exist"
  }
}

# Read the abstract over the technology
read_lef $tech_lef
if {[catch {read_lef $lef} message]} {
  cannot_measure "read_lef: $message"
}
set master NULL
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findMaster arcus_det]] ne "NULL"} {
    set master $found
  }
}
if {$master eq "NULL"} {
  cannot_measure "$lef holds no arcus_det"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set lef_area [expr {$width * $height}]
puts [format "views_check_layout: %s loads, class %s, %.2f x %.2f um, %.1f um2" $lef [$master getType] $width $height $lef_area]
check [expr {[$master getType] eq "BLOCK"}] "the abstract is a block"

# Sort the pins by side and layer
set signal_pins {}
set directions [dict create]
set places [dict create]
set supply_layers [dict create]
set off_edge {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set sides {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend layers $layer
      if {[$box xMin] == 0} {
        lappend sides west
      } elseif {[$box yMin] == 0} {
        lappend sides south
      } elseif {[$box xMax] == [$master getWidth]} {
        lappend sides east
      } elseif {[$box yMax] == [$master getHeight]} {
        lappend sides north
      }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_layers $name [lsort -unique $layers]
    continue
  }
  lappend signal_pins $name
  dict set directions $name [string tolower [$mterm getIoType]]
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1} {
    lappend off_edge $name
    continue
  }
  dict incr places "$sides [lsort -unique $layers]"
}
puts "views_check_layout: [llength $signal_pins] signal pins, [dict size $supply_layers] supply pins"
dict for {place count} $places {
  puts "views_check_layout: $count pins on the [lindex $place 0] edge on [join [lrange $place 1 end] {, }]"
}
check [expr {![llength $off_edge]}] "every signal pin lies on one edge of the die[listing "but not" $off_edge]"
set expected [list "west $pin_hor_layer" "south $pin_ver_layer"]
set stray [lmap place [dict keys $places] {expr {$place in $expected ? [continue] : $place}}]
check [expr {[dict size $places] && ![llength $stray]}] \
  "signal pins on $pin_hor_layer at the west edge and on $pin_ver_layer at the south edge[listing "but also" $stray]"
set supply_names [lsort [dict keys $supply_layers]]
set supply_used [lsort -unique [concat {*}[dict values $supply_layers]]]
check [expr {$supply_names eq {VDD VSS} && $supply_used eq $supply_pin_layer}] \
  "supply pins VDD and VSS on $supply_pin_layer alone, found [join $supply_names { and }] on [join $supply_used {, }]"

# List the blocked layers
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
puts "views_check_layout: blockages on [join $obstructed {, }]"
set missing [lmap layer $blocked_layers {expr {$layer in $obstructed ? [continue] : $layer}}]
check [expr {![llength $missing]}] "blockages cover [lindex $blocked_layers 0] to [lindex $blocked_layers end][listing "but not" $missing]"
check [expr {$supply_pin_layer ni $obstructed}] "no blockage over the supply pins on $supply_pin_layer"

# Read each corner's model against the abstract
foreach corner $corners {
  set file $views_dir/arcus_det_$corner.lib
  if {[catch {read_liberty $file} message]} {
    cannot_measure "read_liberty $file: $message"
  }
  set cell [get_lib_cells -quiet arcus_det_$corner/arcus_det]
  if {$cell eq ""} {
    cannot_measure "$file holds no arcus_det_$corner/arcus_det"
  }
  set pins [get_lib_pins arcus_det_$corner/arcus_det/*]
  set area [get_property $cell area]
  puts [format "views_check_layout: %s loads, %d pins, area %.1f um2" $file [llength $pins] $area]
  set names [lsort [lmap pin $pins {get_name $pin}]]
  set only_lef [lmap name $signal_pins {expr {$name in $names ? [continue] : $name}}]
  set only_lib [lmap name $names {expr {$name in $signal_pins ? [continue] : $name}}]
  check [expr {![llength $only_lef] && ![llength $only_lib]}] \
    "$corner model pins match the abstract's signal pins, [llength $names] in the model[listing "abstract alone" $only_lef][listing "model alone" $only_lib]"
  set turned {}
  foreach pin $pins {
    set name [get_name $pin]
    if {[dict exists $directions $name] && [dict get $directions $name] ne [get_property $pin direction]} {
      lappend turned $name
    }
  }
  check [expr {![llength $turned]}] "$corner model gives each pin the abstract's direction[listing "but not" $turned]"
  check [expr {abs($area - $lef_area) < 0.01}] [format "%s model area %.1f um2 against the abstract's %.1f um2" $corner $area $lef_area]
}

puts "views_check_layout: RESULT [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
