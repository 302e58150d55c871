# Arcus-DET power grid

source flow/settings.tcl
set_thread_count $thread_count

# Read the floorplan
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $floorplan_db

source flow/grid.tcl

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Save the grid
file mkdir [file dirname $pdn_db]
write_db $pdn_db
write_def [file rootname $pdn_db].def
puts "pdn: done"
