# Arcus-DET compact derivative settings

# Clock
# The func SDC derives lite_clk and every port budget from core_period.
set core_period 888.889

# Floorplan
# The specification's section on the compact derivative derives the outline, the channels and the store pair.
set core_width 239.76
set core_height 159.84
set utilization_band {0.64 0.70}
# Eight north macros leave 39.9 um of the row for four channels. The channels carry no cells, so M3 counts
# beside M5 and M7.
set channel_layers {M3 M5 M7}
set row_buffer_channel 7.0
set weight_channel 12.5
set store_channel 6.0
