# Arcus-DET fast grade settings: release 1.1's outline, macros, pins, grid and clock entry at 800 ps

# Clock
# The func SDC derives lite_clk and every port budget from core_period.
set core_period 800

# Pins
# The chip's wires end on release 1.1's pins, which the base's pin placer would not repeat for another netlist.
set pin_placement_file flow/fast_pins.tcl

# Floorplan
# The core is release 1.1's. The specification's section on the fast grade derives the bands for the netlist it takes.
set utilization_band {0.52 0.56}
set placed_utilization_band {0.52 0.57}
set routed_utilization_band {0.52 0.55}

# Placement
# At the base's 0.60 the requantizer's products packed under weight bank 2, where global routing left M2 a track
# over on four to seven gcell edges beside a tap column (run 24). At 0.55 it ended with none (run 25).
set place_density 0.55
# Repair after global routing at 800 ps took the buffer of pix_tlast out in the first trial, which sign-off's
# electrical check fails.
set keep_port_buffers 1
