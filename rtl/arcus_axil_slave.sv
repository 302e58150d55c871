// AXI4-Lite slave

module arcus_axil_slave (
  input  logic        lite_clk,
  input  logic        lite_rst,
  input  logic        core_rst,
  input  logic        core_sees_lite_reset,

  input  logic [15:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [15:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        axil_irq,
  input  logic        irq_level,

  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  output logic        request_strobes_ok,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        waiting;
  logic        prefer_read;
  logic [13:0] address;
  logic        idle;
  logic        write_offered;
  logic        take_write;
  logic        take_read;
  logic        answered;
  logic        answer_error;
  logic [3:0]  unused_address_bits;

  // Mark the unused bits
  assign unused_address_bits = {axil_awaddr[1:0], axil_araddr[1:0]};

  // Pick the next transfer
  assign idle = ~waiting & ~axil_bvalid & ~axil_rvalid & ~core_rst & ~core_sees_lite_reset;
  assign write_offered = axil_awvalid & axil_wvalid;
  assign take_write = idle & write_offered & (~axil_arvalid | ~prefer_read);
  assign take_read = idle & axil_arvalid & (~write_offered | prefer_read);

  // Raise the readies for one cycle and pass the request on
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_arready <= 1'b0;
      waiting <= 1'b0;
      prefer_read <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      axil_awready <= take_write;
      axil_wready <= take_write;
      axil_arready <= take_read;

      if (take_write | take_read) begin
        waiting <= 1'b1;
        prefer_read <= take_write;
      end else if (answered) begin
        waiting <= 1'b0;
      end

      if (core_rst) begin
        request_toggle <= 1'b0;
      end else if (take_write | take_read) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  // Capture the request
  always_ff @(posedge lite_clk) begin
    if (take_write | take_read) begin
      request_write <= take_write;
      address <= take_write ? axil_awaddr[15:2] : axil_araddr[15:2];
    end

    if (take_write) begin
      request_wdata <= axil_wdata;
      request_strobes_ok <= &axil_wstrb;
    end
  end

  assign request_addr = {address, 2'b00};

  // Answer with SLVERR during a core reset
  assign answered = waiting & (core_rst | (response_toggle == request_toggle));
  assign answer_error = core_rst | response_error;

  // Hold the write response
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      axil_bvalid <= 1'b0;
    end else if (answered & request_write) begin
      axil_bvalid <= 1'b1;
    end else if (axil_bready) begin
      axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (answered & request_write) begin
      axil_bresp <= answer_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // Hold the read response
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      axil_rvalid <= 1'b0;
    end else if (answered & ~request_write) begin
      axil_rvalid <= 1'b1;
    end else if (axil_rready) begin
      axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (answered & ~request_write) begin
      axil_rresp <= answer_error ? RESP_SLVERR : RESP_OKAY;
      axil_rdata <= core_rst ? 32'h0 : response_rdata;
    end
  end

  // Register the interrupt
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      axil_irq <= 1'b0;
    end else begin
      axil_irq <= irq_level;
    end
  end

endmodule
