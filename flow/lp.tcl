# Arcus-DET low-power revision settings: release 1.1's outline, macros, pins, grid and clock entry at 888.889 ps,
# with every SRAM clocked through a gate of its own

# Clock
# The func SDC derives lite_clk and every port budget from core_period.
set core_period 888.889

# Pins
# The chip's wires end on release 1.1's pins, which the fast grade takes too: the file is written from release
# 1.1's routed layout (make fast-pins).
set pin_placement_file flow/fast_pins.tcl

# Floorplan
# The core is release 1.1's. The specification's section on the low-power revision derives the bands for the
# netlist it takes, whose scan cells and macros alone fill 51.9% of the core.
set utilization_band {0.51 0.56}
set placed_utilization_band {0.51 0.57}
set routed_utilization_band {0.51 0.55}

# Placement
# The fast grade's density, at which its requantizer products no longer packed under weight bank 2.
set place_density 0.55
# Repair after global routing may take a port's buffer out, which sign-off's electrical check fails.
set keep_port_buffers 1

# Routing
# After global routing, logic cells on paths with 100 ps to spare are taken one size down (flow/recover.tcl).
set power_recovery_slack 100
