# ECO repair limits

# Keep the logic, and move no cell but the new and resized ones
set_opt_config -keep_logic 1
lappend setup_repair_options -skip_cell_moves -skip_placing_again -skip_remap
lappend hold_repair_options -skip_cell_moves -skip_placing_again
