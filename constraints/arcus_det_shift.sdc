# Arcus-DET scan shift mode

# Clocks
set shift_period 10000.0
set core_period $shift_period
set lite_period $shift_period
create_clock -name core_clk -period $shift_period [get_ports clk]
create_clock -name lite_clk -period $shift_period [get_ports lite_clk]

# Test controls
# Shift mode holds the scan enable on for the whole test
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers and opens every clock gate
set_case_analysis 1 [get_ports test_mode]

source constraints/arcus_det_common.sdc

# Port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set lite_edge [at_mean_arrival lite_clk]
set shift_share 0.400
set shift_budget [expr {$shift_share * $shift_period}]

# Core clock ports
set core_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser det_tready scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {pix_tready det_tdata[*] det_tvalid det_tlast scan_out[*]}]
set_input_delay {*}$core_edge -max $shift_budget $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $shift_budget $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# AXI4-Lite clock ports
set lite_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready axil_araddr[*] axil_arvalid axil_rready scan_lite_in}]
set lite_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*] axil_rresp[*] axil_rvalid axil_irq scan_lite_out}]
set_input_delay {*}$lite_edge -max $shift_budget $lite_inputs
set_input_delay {*}$lite_edge -min 0 $lite_inputs
set_output_delay {*}$lite_edge -max $shift_budget $lite_outputs
set_output_delay {*}$lite_edge -min 0 $lite_outputs
