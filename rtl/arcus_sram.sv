// Single-port SRAM wrapper

module arcus_sram #(
  parameter int WORDS = 256,
  parameter int BITS = 128,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [BITS-1:0]      wdata,
  output logic [BITS-1:0]      rdata
);

  // Hold the macro idle while scan shifts through its neighbours
  logic enable;
  assign enable = ce & ~scan_en;

  if (WORDS == 256 && BITS == 256) begin : g_256x256
    fakeram7_256x256 u_macro (
      .clk(clk), .ce_in(enable), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)
    );
  end else if (WORDS == 256 && BITS == 128) begin : g_256x128
    fakeram_256x128 u_macro (
      .clk(clk), .ce_in(enable), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk(clk), .ce_in(enable), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)
    );
  end else begin : g_128x64
    fakeram7_128x64 u_macro (
      .clk(clk), .ce_in(enable), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)
    );
  end

endmodule
