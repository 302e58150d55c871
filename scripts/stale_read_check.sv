// Stale SRAM read data check

module arcus_stale_read_check #(
  parameter int WORDS = 256,
  parameter int BITS = 128
) (
  input logic clk,
  input logic ce,
  input logic scan_en
);

  longint idle_edges = 0;
  longint accesses = 0;
  bit idle_mark = 1'b0;
  bit access_mark = 1'b0;
  bit force_missed = 1'b0;

  initial begin
    $display("stale_read: bound %m %0dx%0d", WORDS, BITS);
  end

  // Sample the enable at the wrapper's own clock edge, as the ungated macro did
  always @(posedge clk) begin
    if (ce === 1'b1 && scan_en === 1'b0) begin
      accesses <= accesses + 1;
      access_mark <= ~access_mark;
    end else begin
      idle_edges <= idle_edges + 1;
      idle_mark <= ~idle_mark;
    end
  end

  // Change the read data only after the edge's nonblocking updates, so that every register sampling rdata on
  // this edge still sees the old word, as it did with the ungated macro's own nonblocking X.
  always @(idle_mark) begin
    force arcus_sram.rdata = 'x;
    if (!$isunknown(arcus_sram.rdata) && !force_missed) begin
      force_missed = 1'b1;
      $error("stale_read: FAIL %m could not make the read data unknown");
    end
  end

  always @(access_mark) begin
    release arcus_sram.rdata;
  end

  final begin
    $display("stale_read: %m idle edges %0d accesses %0d", idle_edges, accesses);
  end

endmodule

bind arcus_sram arcus_stale_read_check #(.WORDS(WORDS), .BITS(BITS)) u_stale_read (
  .clk(clk),
  .ce(ce),
  .scan_en(scan_en)
);
