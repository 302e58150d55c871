# Arcus-DET floorplan

source flow/settings.tcl
set_thread_count $thread_count

# Read the synthesized netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $synth_netlist
link_design arcus_det
read_sdc $func_sdc
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the area that the core must hold, with every DFFHQN already swapped to its SDFH twin
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
set core_area [expr {$core_width * $core_height}]

# Stop on a netlist that the frozen outline no longer fits, instead of moving the outline
set utilization [expr {($cell_area * $growth_allowance + $macro_area) / $core_area}]
puts [format "floorplan: scan cell area %.1f um2, macros %.1f um2 (%d), expected utilization %.2f%% of the %.1f um2 core" \
  $cell_area $macro_area [llength $macros] [expr {100.0 * $utilization}] $core_area]
lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
  error [format "floorplan: the netlist would fill %.2f%% of the frozen core, outside the band of %.0f%% to %.0f%%; the outline stays, so change the netlist or derive a new outline" \
    [expr {100.0 * $utilization}] [expr {100.0 * $low}] [expr {100.0 * $high}]]
}

# Check the outline against the site grid
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set group_height [expr {$row_height * $row_step}]
foreach {value step what} [list $core_height $group_height "core height" $core_width $site_width "core width"] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "floorplan: the $what of $value um is not a whole number of steps of $step um"
  }
}
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_ux $die_uy]

# Group the macros by use, in index order
proc macros_of {macros master} {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set row_buffers [macros_of $macros fakeram_256x128]
set weights [macros_of $macros fakeram7_256x256]
set east_macros [concat [macros_of $macros fakeram7_256x32] [macros_of $macros fakeram7_128x64]]
if {[llength $row_buffers] != 4 || [llength $weights] != 4 || [llength $east_macros] != 3} {
  error "floorplan: expected 4 row buffer, 4 weight and 3 east macros, found [llength $row_buffers], [llength $weights], [llength $east_macros]"
}

# Check each channel against the pins that leave through it
proc pin_count {master_name} {
  set count 0
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}
set tech [$db getTech]
set m4_pitch [expr {double([[$tech findLayer M4] getPitch]) / $dbu}]
set tracks_per_um 0.0
foreach layer $channel_layers {
  set tracks_per_um [expr {$tracks_per_um + $dbu / double([[$tech findLayer $layer] getPitch])}]
}
set paired [list fakeram_256x128 $row_buffer_channel fakeram7_256x256 $weight_channel]
if {$store_channel > 0} {
  lappend paired fakeram7_128x64 $store_channel
}
foreach {master channel} $paired {
  set pins [pin_count $master]
  set height [expr {double([[$db findMaster $master] getHeight]) / $dbu}]
  if {$pins * $m4_pitch > $height} {
    error "floorplan: $master has $pins pins, more than its edge holds on M4"
  }
  set needed [expr {$mouth_share * 2 * $pins / $tracks_per_um}]
  puts [format "floorplan: %s pair, %d pins each, channel %.1f um, needs %.1f um" $master $pins $channel $needed]
  if {$channel < $needed} {
    error "floorplan: the $master channel of $channel um is narrower than the $needed um that its pins need"
  }
}

# Snap a coordinate to the site grid
proc snap {value step direction} {
  set steps [expr {($value - $::core_lx) / $step}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$::core_lx + $steps * $step}]
}
proc master_width {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc master_height {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Place the row buffers from the northwest corner: RB0 | channel | RB1, RB2 | channel | RB3
set north_y [expr {$core_uy - [master_height [lindex $row_buffers 0]]}]
set x $core_lx
set channels {}
foreach {left right} $row_buffers {
  place_macro -macro_name $left -location [list $x $north_y] -orientation MY
  set channel_lx [expr {$x + [master_width $left]}]
  set x [snap [expr {$channel_lx + $row_buffer_channel}] $site_width up]
  place_macro -macro_name $right -location [list $x $north_y] -orientation R0
  lappend channels [list $channel_lx [expr {$north_y - $mouth_depth}] $x $core_uy]
  set x [snap [expr {$x + [master_width $right] + $macro_gap}] $site_width up]
}
set row_buffer_ux $x

# Place the weights from the northeast corner: W0 | channel | W1, W2 | channel | W3
set x [snap [expr {$core_ux - [master_width [lindex $weights 3]]}] $site_width down]
foreach {east west} [lreverse $weights] {
  place_macro -macro_name $east -location [list $x $north_y] -orientation R0
  set channel_ux $x
  set x [snap [expr {$x - $weight_channel - [master_width $west]}] $site_width down]
  place_macro -macro_name $west -location [list $x $north_y] -orientation MY
  lappend channels [list [expr {$x + [master_width $west]}] [expr {$north_y - $mouth_depth}] $channel_ux $core_uy]
  set x [snap [expr {$x - $macro_gap - [master_width [lindex $weights 0]]}] $site_width down]
}
set weight_lx [expr {$x + [master_width [lindex $weights 0]]}]
if {$weight_lx < $row_buffer_ux} {
  error [format "floorplan: the north edge is %.1f um short for the macros" [expr {$row_buffer_ux - $weight_lx}]]
}

# Stack the store banks and the table up the east edge from the core's bottom, pins facing the logic and on the M4 tracks
set y $core_ly
set stacked [lreverse $east_macros]
if {$store_channel > 0} {
  # Set the store banks side by side at the southeast corner, facing each other across a channel that opens north
  lassign [macros_of $macros fakeram7_128x64] west east
  set y [expr {ceil($y / $m4_pitch - 1e-6) * $m4_pitch}]
  set east_x [snap [expr {$core_ux - [master_width $east]}] $site_width down]
  place_macro -macro_name $east -location [list $east_x $y] -orientation R0
  set west_x [snap [expr {$east_x - $store_channel - [master_width $west]}] $site_width down]
  place_macro -macro_name $west -location [list $west_x $y] -orientation MY
  set store_uy [expr {$y + max([master_height $west], [master_height $east])}]
  lappend channels [list [expr {$west_x + [master_width $west]}] $core_ly $east_x [expr {$store_uy + $mouth_depth}]]
  set y [expr {$store_uy + $east_gap}]
  set stacked [macros_of $macros fakeram7_256x32]
}
foreach name $stacked {
  set y [expr {ceil($y / $m4_pitch - 1e-6) * $m4_pitch}]
  set x [snap [expr {$core_ux - [master_width $name]}] $site_width down]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set y [expr {$y + [master_height $name] + $east_gap}]
}
if {$y > $north_y} {
  error "floorplan: the east edge is too short for $east_macros"
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Cut the rows around the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the global placer out of the channels and their mouths. Repair buffers may still go there.
foreach channel $channels {
  lassign $channel lx ly ux uy
  set blockage [odb::dbBlockage_create $block \
    [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  $blockage setSoft
}


# Place the pins
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set west_top [expr {$north_y - $macro_halo}]
set corner_top [expr {$core_ly + $corner_span}]
# A level that keeps an earlier layout's slot takes its pins from a file instead
if {[info exists pin_placement_file]} {
  source $pin_placement_file
  puts "floorplan: [llength [get_ports *]] ports, pins from $pin_placement_file"
} else {
  set_io_pin_constraint -pin_names [port_names $corner_ports] -region left:$core_ly-$corner_top
  set_io_pin_constraint -pin_names [port_names $west_patterns] -region left:$corner_top-$west_top
  # Keep the south pins clear of a store pair at the southeast corner, which would take their wires over the banks
  set south_region bottom:*
  if {$store_channel > 0} {
    set south_region bottom:$core_lx-[expr {$west_x - $macro_halo}]
  }
  set_io_pin_constraint -pin_names [port_names $south_patterns] -region $south_region
  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
}

# Save the floorplan
file mkdir [file dirname $floorplan_db]
write_db $floorplan_db
write_def [file rootname $floorplan_db].def
puts "floorplan: done"
