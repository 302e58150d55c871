# Arcus-DET hand-off parasitics

source flow/settings.tcl
set_thread_count $thread_count
set views_def $::env(VIEWS_DEF)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Read the routed layout from its DEF
# The libraries set the units in which the platform gives its via resistances.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $views_def
puts "views_spef: [[ord::get_db_block] getName] from $views_def"

# Extract with the platform's rules and via resistances
# The rules hold one model, so the slow, typical and fast files are the same extraction, as in sign-off.
source $platform_dir/setRC.tcl
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "views_spef: [$layer getName] [format %.1f [$layer getResistance]] ohm"
  }
}
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $views_dir/arcus_det_$corner.spef
  puts "views_spef: wrote $views_dir/arcus_det_$corner.spef"
}
