# Arcus-DET timing ECO settings

source flow/settings.tcl
source flow/timing.tcl

# Target clock
# The func SDC takes core_period when it is set, and derives lite_clk and every port budget from it.
# ECO_PERIOD takes a trial to another period.
set core_period 888.889
if {[info exists ::env(ECO_PERIOD)]} {
  set core_period $::env(ECO_PERIOD)
}

# Round folders
set eco_dir build/eco
if {[info exists ::env(ECO_DIR)]} {
  set eco_dir $::env(ECO_DIR)
}
set base_db $eco_dir/base/arcus_det.odb

# Round start and end, given by make
if {[info exists ::env(ECO_START)]} {
  set start_db $::env(ECO_START)
}
if {[info exists ::env(ECO_ROUND)]} {
  set round_dir $eco_dir/$::env(ECO_ROUND)
}

# Margins
# The ECO's timing reads setup about 10 ps below sign-off's on the base, so 10 ps leaves about 20 ps there. It reads
# hold about 2 ps above sign-off's once launching flops are swapped, so 8 ps keeps about 6 ps there.
set setup_margin 10.0
set hold_margin 8.0

# Vt swaps
set vt_passes 4
# Every SLVT cell adds leakage to a grid that misses its drop limit already, so swaps stop well short of the limit.
set slvt_ceiling 30.0
