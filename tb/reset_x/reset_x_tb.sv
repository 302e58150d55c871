// Four-state reset testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.925926;
  localparam int LITE_ALONE_CYCLES = 24;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 40;
  localparam int WATCH_CYCLES = 600;
  localparam logic [31:0] ID_VALUE = 32'h4152_4344;

  logic        clk = 1'b0;
  logic        lite_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        lite_rst_n = 1'b1;

  logic [31:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic        pix_tlast = 1'b0;
  logic        pix_tuser = 1'b0;
  logic [63:0] det_tdata;
  logic        det_tvalid;
  logic        det_tready = 1'b1;
  logic        det_tlast;

  logic [15:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready = 1'b1;
  logic [15:0] axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1'b1;
  logic        axil_irq;

  logic [15:0] scan_out;
  logic        scan_lite_out;

  arcus_det dut (
    .clk(clk), .lite_clk(lite_clk), .rst_n(rst_n), .lite_rst_n(lite_rst_n),
    .pix_tdata(pix_tdata), .pix_tvalid(pix_tvalid), .pix_tready(pix_tready), .pix_tlast(pix_tlast), .pix_tuser(pix_tuser),
    .det_tdata(det_tdata), .det_tvalid(det_tvalid), .det_tready(det_tready), .det_tlast(det_tlast),
    .axil_awaddr(axil_awaddr), .axil_awvalid(axil_awvalid), .axil_awready(axil_awready),
    .axil_wdata(axil_wdata), .axil_wstrb(axil_wstrb), .axil_wvalid(axil_wvalid), .axil_wready(axil_wready),
    .axil_bresp(axil_bresp), .axil_bvalid(axil_bvalid), .axil_bready(axil_bready),
    .axil_araddr(axil_araddr), .axil_arvalid(axil_arvalid), .axil_arready(axil_arready),
    .axil_rdata(axil_rdata), .axil_rresp(axil_rresp), .axil_rvalid(axil_rvalid), .axil_rready(axil_rready),
    .axil_irq(axil_irq),
    .scan_en(1'b0), .test_mode(1'b0),
    .scan_in(16'd0), .scan_out(scan_out),
    .scan_lite_in(1'b0), .scan_lite_out(scan_lite_out)
  );

  // Core clock, and the AXI4-Lite clock at half its rate with rising edges aligned
  always #(CORE_PERIOD / 2) begin
    clk = ~clk;
    if (clk) begin
      lite_clk = ~lite_clk;
    end
  end

  bit watching = 1'b0;
  int watched = 0;
  int unknown_cycles = 0;
  int errors = 0;
  int lite_edges = 0;
  bit lite_watching = 1'b0;
  int lite_watched = 0;
  int lite_unknown_cycles = 0;

  // Watch from the third lite_clk edge after lite_rst_n falls, when the slave's reset acts
  always @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      lite_edges++;
    end
    if (lite_edges == 3) begin
      lite_watching = 1'b1;
    end
  end

  // Check the AXI4-Lite outputs on each core cycle of the lite reset, while the core is still unknown
  always @(negedge clk) begin
    if (lite_watching) begin
      logic [5:0] lite_outputs;
      lite_outputs = {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, axil_irq};
      lite_watched++;
      if ($isunknown(lite_outputs)) begin
        lite_unknown_cycles++;
        if (lite_unknown_cycles <= 10) begin
          $display("reset_x: FAIL cycle %0d of the lite reset alone: awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                   lite_watched, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, axil_irq);
        end
      end
    end
  end

  // Check every control output on each core cycle once the resets have ended
  always @(negedge clk) begin
    if (watching) begin
      logic [8:0] controls;
      controls = {pix_tready, det_tvalid, det_tlast, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, axil_irq};
      watched++;
      if ($isunknown(controls)) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $display("reset_x: FAIL cycle %0d after release: pix_tready %b det_tvalid %b det_tlast %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                   watched, pix_tready, det_tvalid, det_tlast, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, axil_irq);
        end
      end
    end
  end

  // Write one register, waiting for the slave to take it and answer
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    @(negedge lite_clk);
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    do @(posedge lite_clk); while (axil_awready !== 1'b1);
    @(negedge lite_clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    while (axil_bvalid !== 1'b1) @(posedge lite_clk);
    if (axil_bresp !== 2'b00) begin
      $display("reset_x: FAIL write of 0x%04h answered %b", address, axil_bresp);
      errors++;
    end
    @(posedge lite_clk);
  endtask

  // Read one register and compare it
  task automatic read_register(input logic [15:0] address, input logic [31:0] expected);
    @(negedge lite_clk);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    do @(posedge lite_clk); while (axil_arready !== 1'b1);
    @(negedge lite_clk);
    axil_arvalid = 1'b0;
    while (axil_rvalid !== 1'b1) @(posedge lite_clk);
    if (axil_rresp !== 2'b00 || axil_rdata !== expected) begin
      $display("reset_x: FAIL read of 0x%04h gave %h (%b), expected %h", address, axil_rdata, axil_rresp, expected);
      errors++;
    end else begin
      $display("reset_x: read 0x%04h gave %h after %0d cycles", address, axil_rdata, watched);
    end
    @(posedge lite_clk);
  endtask

  initial begin
    // Hold the lite reset alone first. The core stays unknown, so a slave output that is not cleared by
    // the lite reset itself, such as axil_irq following the core's interrupt level, shows as unknown
    @(negedge lite_clk);
    lite_rst_n = 1'b0;
    $display("reset_x: lite_rst_n low alone for %0d core cycles from an unknown state, clocks running", LITE_ALONE_CYCLES);
    repeat (LITE_ALONE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    lite_watching = 1'b0;
    $display("reset_x: AXI4-Lite outputs watched on %0d core cycles of the lite reset alone, %0d with an unknown output",
             lite_watched, lite_unknown_cycles);
    $display("reset_x: both resets low for %0d core cycles, clocks running", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);

    // Release both resets away from a clock edge
    @(negedge lite_clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    watching = 1'b1;
    $display("reset_x: resets released at %.3f ns, watching the control outputs every core cycle", $realtime);

    // Stay idle, then touch the registers so that every handshake output moves
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("reset_x: %0d idle cycles watched, now reading ID and writing CTRL", watched);
    fork
      begin
        read_register(16'h0000, ID_VALUE);
        write_register(16'h0004, 32'h0000_0002);
        read_register(16'h0004, 32'h0000_0002);
        write_register(16'h0004, 32'h0000_0000);
      end
      begin
        repeat (WATCH_CYCLES) @(posedge clk);
        $display("reset_x: FAIL the register accesses did not finish");
        errors++;
      end
    join_any
    disable fork;
    while (watched < WATCH_CYCLES) @(posedge clk);

    if (lite_watched == 0) begin
      $display("reset_x: FAIL the lite reset alone was not watched");
      errors++;
    end
    if (unknown_cycles > 0 || lite_unknown_cycles > 0 || errors > 0) begin
      $error("reset_x: %0d of %0d cycles with an unknown control output, %0d of %0d in the lite reset alone, %0d access errors",
             unknown_cycles, watched, lite_unknown_cycles, lite_watched, errors);
      $display("reset_x: RESULT FAIL");
    end else begin
      $display("reset_x: RESULT PASS, no control output unknown in %0d cycles after release, no AXI4-Lite output in %0d of the lite reset alone",
               watched, lite_watched);
    end
    $finish;
  end

endmodule
