# Arcus-DET compact derivative settings

# Clock
# The func SDC derives lite_clk and every port budget from core_period.
set core_period 888.889

# Floorplan
# The specification's section on the compact derivative derives the outline, the channels and the store pair.
set core_width 239.76
set core_height 159.84
set utilization_band {0.65 0.70}
set placed_utilization_band {0.65 0.72}
set routed_utilization_band {0.65 0.70}
# Eight north macros leave 39.9 um of the row for four channels. The placer keeps out of them, so their M3 counts
# beside M5 and M7. Repair buffers that stand in them take little: dropping the channels' rows crowded the mouths.
set channel_layers {M3 M5 M7}
set row_buffer_channel 7.0
set weight_channel 12.5
set store_channel 6.0

# Placement
# The logic band holds about 46% cells against 33% in the base. At the base's target density the MAC array's rows
# under the weights reached 60% and overflowed M2 after hold repair in the first trial.
set place_density 0.52

# Routing
# The MAC array's rows under the weights need more horizontal tracks than the base's band. With the base's reserves
# the global router ended each trial with one or two gcell edges a track over on M2 or M4, with free tracks beside them.
set layer_adjustments {M2 0.45 M3 0.3 M4 0.15 M5 0.2 M6 0.0 M7 0.1}
