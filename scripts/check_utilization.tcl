# Utilization and outline of the routed design

set check_name check_utilization
source scripts/check_common.tcl
set planned_aspect 1.5
set aspect_tolerance 0.01

read_layout
set block [ord::get_db_block]

# Add up cells with taps, and macros, leaving fill and decap out
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set filler_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_um2 $master]
  switch [cell_kind $master] {
    macro {set macro_area [expr {$macro_area + $area}]}
    tap {set tap_area [expr {$tap_area + $area}]}
    filler {set filler_area [expr {$filler_area + $area}]}
    default {set cell_area [expr {$cell_area + $area}]}
  }
}
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} {
  cannot_measure "the layout has no core area"
}
puts [format "%s: cells %.1f um2, taps %.1f um2, macros %.1f um2, fill and decap %.1f um2 (not counted)" \
  $check_name $cell_area $tap_area $macro_area $filler_area]

# Utilization over the core
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
lassign [lmap share $routed_utilization_band {expr {100.0 * $share}}] low high
check [expr {$utilization >= $low && $utilization <= $high}] \
  [format "utilization %.2f%% of the %.1f um2 core, band %.0f%% to %.0f%%" $utilization $core_area $low $high]

# Core outline
set aspect [expr {$core_width / $core_height}]
set error [expr {100.0 * ($aspect - $planned_aspect) / $planned_aspect}]
check [expr {abs($error) <= 100.0 * $aspect_tolerance}] \
  [format "core %.3f x %.3f um, aspect %.4f, %+.2f%% from 3:2, tolerance %.0f%%" \
    $core_width $core_height $aspect $error [expr {100.0 * $aspect_tolerance}]]
finish
