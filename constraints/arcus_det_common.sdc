# Arcus-DET shared constraints

# Clock margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port drivers and loads
set clock_ports [get_ports {clk lite_clk}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so they take twice the derate of the cells
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Resets
set reset_ports [get_ports {rst_n lite_rst_n}]
set reset_max_delay [expr {0.5 * $core_period}]
# Both resets are asynchronous to their clocks and enter the synchronizers, so bound the wire from the pin instead of giving an input delay
set_max_delay -ignore_clock_latency -from $reset_ports $reset_max_delay
# The synchronizers absorb any early arrival, so no hold check applies from the reset pins
set_false_path -hold -from $reset_ports
