// AXI4-Lite port checks

`timescale 1ns / 1ps

module arcus_tb_lite_check (
  input logic        lite_clk,
  input logic        rst_n,
  input logic        lite_rst_n,
  input logic        axil_awvalid,
  input logic        axil_awready,
  input logic        axil_wvalid,
  input logic        axil_wready,
  input logic [1:0]  axil_bresp,
  input logic        axil_bvalid,
  input logic        axil_bready,
  input logic        axil_arvalid,
  input logic        axil_arready,
  input logic [31:0] axil_rdata,
  input logic [1:0]  axil_rresp,
  input logic        axil_rvalid,
  input logic        axil_rready,
  input logic        axil_irq
);

  // A reset is seen by the slave's logic from its third clock edge
  localparam int RESET_EDGES = 3;

  int lite_edges_since_fall = 0;
  int core_edges_in_reset = 0;
  bit lite_reset_seen = 1'b0;
  int writes_open = 0;
  int reads_open = 0;
  bit write_stalled = 1'b0;
  bit read_stalled = 1'b0;
  logic [1:0] stalled_bresp = 2'b00;
  logic [1:0] stalled_rresp = 2'b00;
  logic [31:0] stalled_rdata = '0;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (%0t ps)", reason, $time);
    $fatal(1, "AXI4-Lite check");
  endfunction

  // Restart the edge counts at every reset
  always @(negedge lite_rst_n) begin
    lite_edges_since_fall = 0;
    lite_reset_seen = 1'b1;
  end

  always @(negedge rst_n) begin
    core_edges_in_reset = 0;
  end

  always @(posedge lite_clk) begin
    bit settled;
    bit stretched;
    bit write_taken;
    bit read_taken;
    bit write_done;
    bit read_done;

    if (lite_reset_seen && lite_edges_since_fall < 1000000) begin
      lite_edges_since_fall = lite_edges_since_fall + 1;
    end
    if (!rst_n && core_edges_in_reset < 1000000) begin
      core_edges_in_reset = core_edges_in_reset + 1;
    end
    settled = lite_reset_seen && lite_edges_since_fall > RESET_EDGES;

    // The slave clears for at least two cycles from the third edge, even after a pulse that has already ended
    stretched = settled && lite_edges_since_fall <= RESET_EDGES + 2;

    // Check known levels once the reset has acted
    if (settled) begin
      if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, axil_irq})) begin
        fail("AXI4-Lite ready, valid or irq output unknown after reset");
      end
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp)) begin
        fail("axil_bresp unknown while axil_bvalid is high");
      end
      if (axil_rvalid === 1'b1 && ($isunknown(axil_rresp) || $isunknown(axil_rdata))) begin
        fail("axil_rdata or axil_rresp unknown while axil_rvalid is high");
      end
    end

    // Drop open transfers and check the outputs in the lite reset
    if (settled && (!lite_rst_n || stretched)) begin
      writes_open = 0;
      reads_open = 0;
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid) begin
        fail(lite_rst_n ? "AXI4-Lite ready or response high in the two cycles after a short lite reset acted"
                        : "AXI4-Lite ready or response high during the lite reset");
      end
    end

    // Keep the readies low while the core is in reset
    if (settled && !rst_n && core_edges_in_reset > RESET_EDGES) begin
      if (axil_awready || axil_wready || axil_arready) begin
        fail("AXI4-Lite ready high while the core is in reset");
      end
    end

    if (settled && lite_rst_n && !stretched) begin
      // Take a write's address and data together
      if (axil_awready !== axil_wready) begin
        fail("axil_awready and axil_wready differ");
      end
      write_taken = axil_awvalid && axil_awready && axil_wvalid && axil_wready;
      read_taken = axil_arvalid && axil_arready;
      if ((axil_awvalid && axil_awready) != write_taken) begin
        fail("write address accepted without its data");
      end

      // Hold a stalled response
      if (write_stalled) begin
        if (axil_bvalid !== 1'b1 || axil_bresp !== stalled_bresp) begin
          fail("write response dropped or changed before axil_bready");
        end
      end
      if (read_stalled) begin
        if (axil_rvalid !== 1'b1 || axil_rresp !== stalled_rresp || axil_rdata !== stalled_rdata) begin
          fail("read response dropped or changed before axil_rready");
        end
      end

      // Answer only transfers that were accepted
      if (axil_bvalid && writes_open == 0) begin
        fail("write response without a write");
      end
      if (axil_rvalid && reads_open == 0) begin
        fail("read response without a read");
      end
      if (axil_bvalid && !(axil_bresp == 2'b00 || axil_bresp == 2'b10)) begin
        fail($sformatf("write response code %0d", axil_bresp));
      end
      if (axil_rvalid && !(axil_rresp == 2'b00 || axil_rresp == 2'b10)) begin
        fail($sformatf("read response code %0d", axil_rresp));
      end

      // Serve one transfer at a time
      write_done = axil_bvalid && axil_bready;
      read_done = axil_rvalid && axil_rready;
      if ((write_taken || read_taken) && (writes_open + reads_open - write_done - read_done) != 0) begin
        fail("AXI4-Lite transfer accepted while another is open");
      end
      if (write_taken && read_taken) begin
        fail("AXI4-Lite read and write accepted in the same cycle");
      end
      writes_open = writes_open + write_taken - write_done;
      reads_open = reads_open + read_taken - read_done;

      write_stalled = axil_bvalid && !axil_bready;
      read_stalled = axil_rvalid && !axil_rready;
      stalled_bresp = axil_bresp;
      stalled_rresp = axil_rresp;
      stalled_rdata = axil_rdata;
    end else begin
      write_stalled = 1'b0;
      read_stalled = 1'b0;
    end
  end

endmodule
