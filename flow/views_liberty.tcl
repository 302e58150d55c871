# Arcus-DET timing model of one corner

source flow/settings.tcl
set_thread_count $thread_count
set views_db $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# Read the routed layout with this corner alone
# With several corners in one session, every model takes the slow corner's clock-to-output delays.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $views_db
read_spef $views_dir/arcus_det_$corner.spef
read_sdc $views_dir/arcus_det_models.sdc

with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold {report_worst_slack -min -digits 1}
puts "views_liberty: func at $corner without port drivers, setup [lindex $setup end] ps, hold [lindex $hold end] ps"

# Write the model
write_timing_model -library_name arcus_det_$corner -cell_name arcus_det $views_dir/arcus_det_$corner.raw.lib

# Give the model the die's area
# The writer adds up the cells' areas, which leaves out the fill and the free space that the block takes at the top.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]]
set source [open $views_dir/arcus_det_$corner.raw.lib]
set text [read $source]
close $source
if {[regsub {(cell \("arcus_det"\) \{\s*area : )([0-9.]+)} $text "\\1$die_area" text] != 1} {
  error "views_liberty: no area in the written model"
}
set target [open $views_dir/arcus_det_$corner.lib w]
puts -nonewline $target $text
close $target
file delete $views_dir/arcus_det_$corner.raw.lib
puts "views_liberty: wrote $views_dir/arcus_det_$corner.lib, area $die_area um2"
