// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 17;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int EXTRA_BITS = 200;

  logic        clk = 1'b0;
  logic        lite_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        scan_lite_in = 1'b0;
  logic        scan_lite_out;

  logic        pix_tready;
  logic [63:0] det_tdata;
  logic        det_tvalid;
  logic        det_tlast;
  logic        axil_awready;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_irq;

  arcus_det dut (
    .clk(clk), .lite_clk(lite_clk), .rst_n(1'b1), .lite_rst_n(1'b1),
    .pix_tdata(32'd0), .pix_tvalid(1'b0), .pix_tready(pix_tready), .pix_tlast(1'b0), .pix_tuser(1'b0),
    .det_tdata(det_tdata), .det_tvalid(det_tvalid), .det_tready(1'b0), .det_tlast(det_tlast),
    .axil_awaddr(16'd0), .axil_awvalid(1'b0), .axil_awready(axil_awready),
    .axil_wdata(32'd0), .axil_wstrb(4'd0), .axil_wvalid(1'b0), .axil_wready(axil_wready),
    .axil_bresp(axil_bresp), .axil_bvalid(axil_bvalid), .axil_bready(1'b0),
    .axil_araddr(16'd0), .axil_arvalid(1'b0), .axil_arready(axil_arready),
    .axil_rdata(axil_rdata), .axil_rresp(axil_rresp), .axil_rvalid(axil_rvalid), .axil_rready(1'b0),
    .axil_irq(axil_irq),
    .scan_en(1'b1), .test_mode(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .scan_lite_in(scan_lite_in), .scan_lite_out(scan_lite_out)
  );

  // Both clocks at the shift rate, rising together
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) lite_clk = ~lite_clk;

  int longest;
  int cycles;
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // Draw a distinct pseudo-random stream for each chain
  function automatic bit next_bit(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // Read the chain outputs as one vector
  function automatic logic [CHAINS-1:0] chain_outputs();
    return {scan_lite_out, scan_out};
  endfunction

  initial begin
    logic [31:0] state;
    logic [CHAINS-1:0] observed;
    int failures;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    cycles = longest + EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles + 1];
      state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      for (int edge_index = 0; edge_index <= cycles; edge_index++) begin
        pattern[chain][edge_index] = next_bit(state);
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    $display("scan_shift: %0d cycles at %.1f ns, test_mode and scan_en high, longest chain %0d", cycles, SHIFT_PERIOD, longest);

    // Apply bit e before rising edge e, and compare each output with the bit that entered a chain length earlier
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      @(negedge clk);
      if (edge_index > 1) begin
        observed = chain_outputs();
        for (int chain = 0; chain < CHAINS; chain++) begin
          int entered;
          entered = edge_index - CHAIN_LENGTH[chain];
          if (entered >= 1) begin
            compared[chain]++;
            if (observed[chain] !== (pattern[chain][entered] ^ CHAIN_INVERTS[chain])) begin
              mismatches[chain]++;
              if (first_mismatch[chain] < 0) begin
                first_mismatch[chain] = edge_index - 1;
              end
            end
          end
        end
      end
      for (int chain = 0; chain < 16; chain++) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      scan_lite_in = pattern[16][edge_index];
      if (edge_index % 100 == 0) begin
        $display("scan_shift: %0d of %0d cycles shifted", edge_index, cycles);
      end
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = chain < 16 ? $sformatf("scan_in[%0d] to scan_out[%0d]", chain, chain) : "scan_lite_in to scan_lite_out";
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        $display("scan_shift: pass %s, %0d flops, %s, %0d bits compared", name, CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverting" : "not inverting", compared[chain]);
      end else begin
        failures++;
        $display("scan_shift: FAIL %s, %0d flops, %0d of %0d bits wrong, first after edge %0d", name,
                 CHAIN_LENGTH[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
      end
    end
    if (failures > 0) begin
      $error("scan_shift: %0d chains broken", failures);
      $display("scan_shift: RESULT FAIL");
    end else begin
      $display("scan_shift: RESULT PASS, all %0d chains shift", CHAINS);
    end
    $finish;
  end

endmodule
