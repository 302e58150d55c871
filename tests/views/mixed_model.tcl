# Bad input for the models' read-back: the fast corner's model written with the slow corner loaded as well
#
# flow/views_liberty.tcl loads one corner a session. This writes the FF model from a session that holds SS and FF,
# the way that makes the fast model carry slow times, so that the read-back can be seen to fail on it.

source flow/settings.tcl
set_thread_count $thread_count
set views_db $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
set target $::env(MIXED_MODEL)
set corners {SS FF}

define_corners {*}$corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach corner $corners {
  foreach lib $slow_libs {
    read_liberty -corner $corner [string map [list _SS_ _${corner}_] $lib]
  }
}
read_db $views_db
foreach corner $corners {
  read_spef -corner $corner $views_dir/arcus_det_$corner.spef
}
read_sdc $views_dir/arcus_det_models.sdc

write_timing_model -corner FF -library_name arcus_det_FF -cell_name arcus_det $target
puts "mixed_model: wrote $target with SS and FF loaded"
