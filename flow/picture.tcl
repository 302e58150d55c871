# Arcus-DET layout picture

source flow/settings.tcl
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Draw the cells, macros and pins without the supply straps
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $image_file
puts "picture: wrote $image_file"
