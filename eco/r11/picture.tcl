# Arcus-DET revision 1.1 change picture

source flow/settings.tcl
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)
source $::env(PICTURE_CELLS)

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Frame the new cells with a margin of 10 um
set margin [expr {10 * $dbu}]
set new_names [dict create]
set area {}
foreach cell $patch_cells {
  set inst [$block findInst [lindex $cell 0]]
  if {$inst eq "NULL"} {
    error "r11_picture: [lindex $cell 0] is not in $def_file"
  }
  dict set new_names [$inst getName] 1
  set box [$inst getBBox]
  if {![llength $area]} {
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $area x0 y0 x1 y1
    set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
lassign $area x0 y0 x1 y1
set frame [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {expr {double($value) / $dbu}}]
puts [format "r11_picture: %d new cells in %.1f x %.1f um" [llength $patch_cells] \
  [expr {[lindex $frame 2] - [lindex $frame 0]}] [expr {[lindex $frame 3] - [lindex $frame 1]}]]

# Mark the new cells by leaving them alone with the macros and taps in this read of the layout.
# The viewer draws no highlight when it saves an image without a window.
set dropped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $new_names [$inst getName]] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  odb::dbInst_destroy $inst
  incr dropped
}
puts "r11_picture: $dropped other cells left out of the picture"

# Draw the region without wires
save_image -area $frame -resolution 0.05 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $image_file
puts "r11_picture: wrote $image_file"
