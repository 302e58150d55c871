// SRAM activity counter

module arcus_macro_activity #(
  parameter int WORDS = 256,
  parameter int BITS = 128
) (
  input logic core_clock,
  input logic macro_clock,
  input logic enable
);

  longint cycles = 0;
  longint enabled = 0;
  longint unknown = 0;
  longint rises = 0;
  longint falls = 0;

  // Count the enable as the macro samples it, just before the core clock's edge
  always @(posedge core_clock) begin
    cycles <= cycles + 1;
    if (enable === 1'b1) begin
      enabled <= enabled + 1;
    end else if (enable !== 1'b0) begin
      unknown <= unknown + 1;
    end
  end

  // Count the edges at the macro's own clock pin
  always @(posedge macro_clock) begin
    rises <= rises + 1;
  end

  always @(negedge macro_clock) begin
    falls <= falls + 1;
  end

  final begin
    $display("macro_activity: %m %0dx%0d cycles %0d enabled %0d unknown %0d rises %0d falls %0d",
             WORDS, BITS, cycles, enabled, unknown, rises, falls);
  end

endmodule

// The core clock is the top's own port, since a wrapper's clock may already be gated. A low-power wrapper
// names its macro's clock with ACTIVITY_MACRO_CLOCK.
`ifndef ACTIVITY_MACRO_CLOCK
`define ACTIVITY_MACRO_CLOCK clk
`endif
`ifndef ACTIVITY_ENABLE
`define ACTIVITY_ENABLE enable
`endif

bind arcus_sram arcus_macro_activity #(.WORDS(WORDS), .BITS(BITS)) u_activity (
  .core_clock(arcus_det.clk),
  .macro_clock(`ACTIVITY_MACRO_CLOCK),
  .enable(`ACTIVITY_ENABLE)
);
