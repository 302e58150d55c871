# Arcus-DET hand-off constraints of one mode

source flow/settings.tcl
source flow/timing.tcl
set_thread_count $thread_count
set views_db $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set corners {SS TT FF}

# Read the routed layout at every corner, each with its parasitics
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

# Read the mode's constraints on the built tree
# The port budgets then count from the register nearest the mean clock arrival at all three corners, and the written
# file names that register's clock pin, so it reads without the budget helper.
set ::clock_tree_built 1
set core_period $::env(VIEWS_PERIOD)
read_sdc constraints/arcus_det_$mode.sdc
foreach corner $corners {
  puts [format "views_sdc: %s at %s, setup %.1f ps, hold %.1f ps" $mode $corner [worst_slack max $corner] [worst_slack min $corner]]
}
write_sdc -digits 6 $views_dir/arcus_det_$mode.raw.sdc

# Take the library's name off the port drivers
# The writer names the slow library, which a session at another corner does not have.
set source [open $views_dir/arcus_det_$mode.raw.sdc]
set text [read $source]
close $source
set unnamed [regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1} text]
set target [open $views_dir/arcus_det_$mode.sdc w]
puts -nonewline $target $text
close $target
file delete $views_dir/arcus_det_$mode.raw.sdc
puts "views_sdc: wrote $views_dir/arcus_det_$mode.sdc, core_clk period [get_property [get_clocks core_clk] period] ps, $unnamed drivers unnamed from their library"

# Write the functional file again without the port drivers, for the timing models
# A driving cell on the clock ports would count its own delay into every arc of the models.
if {$mode eq "func"} {
  set source [open $views_dir/arcus_det_func.sdc]
  set target [open $views_dir/arcus_det_models.sdc w]
  set dropped 0
  foreach line [split [read $source] "\n"] {
    if {[string match "set_driving_cell *" $line]} {
      incr dropped
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  if {!$dropped} {
    error "views_sdc: no set_driving_cell line in the written constraints"
  }
  puts "views_sdc: wrote $views_dir/arcus_det_models.sdc without $dropped set_driving_cell lines"
}
