// Stream port checks

`timescale 1ns / 1ps

module arcus_tb_stream_check (
  input logic        clk,
  input logic        rst_n,
  input logic        pix_tready,
  input logic [63:0] det_tdata,
  input logic        det_tvalid,
  input logic        det_tready,
  input logic        det_tlast
);

  // The outputs must be low from the third rising edge after rst_n falls
  localparam int RESET_EDGES = 3;

  int edges_since_fall = 0;
  bit reset_seen = 1'b0;
  bit stalled = 1'b0;
  logic [63:0] stalled_data = '0;
  logic stalled_last = 1'b0;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (%0t ps)", reason, $time);
    $fatal(1, "stream check");
  endfunction

  // Restart the edge count at every reset
  always @(negedge rst_n) begin
    edges_since_fall = 0;
    reset_seen = 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && edges_since_fall < 1000000) begin
      edges_since_fall = edges_since_fall + 1;
    end

    // Check the reset window
    if (reset_seen && edges_since_fall > RESET_EDGES && (!rst_n || edges_since_fall == RESET_EDGES + 1)) begin
      if (pix_tready !== 1'b0) begin
        fail("pix_tready not low from the third clk edge of the core reset");
      end
      if (det_tvalid !== 1'b0) begin
        fail("det_tvalid not low from the third clk edge of the core reset");
      end
    end

    // Check known levels once the reset has acted
    if (reset_seen && edges_since_fall > RESET_EDGES) begin
      if ($isunknown(pix_tready) || $isunknown(det_tvalid)) begin
        fail("pix_tready or det_tvalid unknown after reset");
      end
      if (det_tvalid === 1'b1 && ($isunknown(det_tdata) || $isunknown(det_tlast))) begin
        fail("det_tdata or det_tlast unknown while det_tvalid is high");
      end
    end

    // Hold a stalled beat until it is taken
    if (stalled && rst_n && edges_since_fall > RESET_EDGES + 1) begin
      if (det_tvalid !== 1'b1) begin
        fail("det_tvalid fell before det_tready took the beat");
      end
      if (det_tdata !== stalled_data || det_tlast !== stalled_last) begin
        fail($sformatf("det_tdata changed while stalled: %h to %h", stalled_data, det_tdata));
      end
    end
    stalled = rst_n && det_tvalid === 1'b1 && det_tready !== 1'b1;
    stalled_data = det_tdata;
    stalled_last = det_tlast;

    // Keep the trailer's upper half zero
    if (rst_n && det_tvalid === 1'b1 && det_tlast === 1'b1 && det_tdata[63:32] !== 32'h0) begin
      fail($sformatf("trailer beat with bits 63:32 set: %h", det_tdata));
    end
  end

endmodule
