# Compact settings with a band it misses

source flow/compact.tcl
set placed_utilization_band {0.70 0.75}
