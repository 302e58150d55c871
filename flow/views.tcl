# Arcus-DET hand-off abstract and netlists

source flow/settings.tcl
set_thread_count $thread_count
set views_db $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
set supply_pin_layer M9
file mkdir $views_dir

# Read the routed layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $views_db
set block [ord::get_db_block]
puts "views: [$block getName] from $views_db, [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views_dir/arcus_det.raw.lef

# Take the M9 blockage off the abstract
# The writer blocks every layer in use over the whole die, M9 too, where the only shapes are the supply pins, and a
# blockage over them keeps the top's grid from reaching them. M8 stays blocked, because its straps are no pins.
set source [open $views_dir/arcus_det.raw.lef]
set target [open $views_dir/arcus_det.lef w]
set section ""
set skipping 0
set dropped 0
foreach line [split [string trimright [read $source] "\n"] "\n"] {
  switch -regexp -matchvar words -- $line {
    {^\s*OBS\s*$} { set section obs }
    {^\s*END\s*$} { set section ""; set skipping 0 }
    {^\s*LAYER\s+(\S+)\s*;} {
      set skipping [expr {$section eq "obs" && [lindex $words 1] eq $supply_pin_layer}]
      incr dropped $skipping
    }
  }
  if {!$skipping} {
    puts $target $line
  }
}
close $source
close $target
file delete $views_dir/arcus_det.raw.lef
if {$dropped != 1} {
  error "views: $dropped blockages on $supply_pin_layer in the abstract, where one was expected"
}
puts "views: wrote $views_dir/arcus_det.lef, blockage on $supply_pin_layer taken off"

# Sort the masters without a signal pin: fill, taps and decap
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    dict incr counts [$master getName]
  }
}
set physical [lsort [dict keys $counts]]
foreach name $physical {
  puts "views: [dict get $counts $name] $name left out of the logic netlist"
}

# Write both netlists
write_verilog -include_pwr_gnd $views_dir/arcus_det_physical.v
write_verilog -remove_cells $physical $views_dir/arcus_det.v
puts "views: wrote $views_dir/arcus_det_physical.v and $views_dir/arcus_det.v"
