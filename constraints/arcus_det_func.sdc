# Arcus-DET functional mode

# Clocks
if {![info exists core_period]} {
  set core_period 925.926
}
set lite_period [expr {2.0 * $core_period}]
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name lite_clk -period $lite_period [get_ports lite_clk]

# Test controls
# Scan shift and the test bypass stay off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Functional mode runs the reset synchronizers and the clock gates' own enables
set_case_analysis 0 [get_ports test_mode]

source constraints/arcus_det_common.sdc

# Port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set lite_edge [at_mean_arrival lite_clk]

# Pixel stream
set pix_share 0.450
set pix_budget [expr {$pix_share * $core_period}]
set pix_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser}]
set_input_delay {*}$core_edge -max $pix_budget $pix_inputs
set_input_delay {*}$core_edge -min 0 $pix_inputs
set_output_delay {*}$core_edge -max $pix_budget [get_ports pix_tready]
set_output_delay {*}$core_edge -min 0 [get_ports pix_tready]

# Detection stream
set det_share 0.405
set det_budget [expr {$det_share * $core_period}]
set det_outputs [get_ports {det_tdata[*] det_tvalid det_tlast}]
set_input_delay {*}$core_edge -max $det_budget [get_ports det_tready]
set_input_delay {*}$core_edge -min 0 [get_ports det_tready]
set_output_delay {*}$core_edge -max $det_budget $det_outputs
set_output_delay {*}$core_edge -min 0 $det_outputs

# AXI4-Lite
set axil_share 0.500625
set axil_budget [expr {$axil_share * $lite_period}]
set axil_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*] axil_rresp[*] axil_rvalid axil_irq}]
set_input_delay {*}$lite_edge -max $axil_budget $axil_inputs
set_input_delay {*}$lite_edge -min 0 $axil_inputs
set_output_delay {*}$lite_edge -max $axil_budget $axil_outputs
set_output_delay {*}$lite_edge -min 0 $axil_outputs

# Scan chains
set scan_share 0.400
set core_scan_budget [expr {$scan_share * $core_period}]
set lite_scan_budget [expr {$scan_share * $lite_period}]
set_input_delay {*}$core_edge -max $core_scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max $core_scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$lite_edge -max $lite_scan_budget [get_ports scan_lite_in]
set_input_delay {*}$lite_edge -min 0 [get_ports scan_lite_in]
set_output_delay {*}$lite_edge -max $lite_scan_budget [get_ports scan_lite_out]
set_output_delay {*}$lite_edge -min 0 [get_ports scan_lite_out]
