// Behavioural fakeram model

module arcus_fakeram_model #(
  parameter int WORDS = 256,
  parameter int BITS = 128,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 ce_in,
  input  logic                 we_in,
  input  logic [ADDR_BITS-1:0] addr_in,
  input  logic [BITS-1:0]      wd_in,
  output logic [BITS-1:0]      rd_out
);

  logic [BITS-1:0] mem [WORDS];

  // Read the old word, write the new one; idle cycles leave the output unknown
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
