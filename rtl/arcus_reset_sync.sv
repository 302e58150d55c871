// Reset synchronizer

module arcus_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] sync_n;
  logic       sync_out_n;
  logic [1:0] retime;

  // Assert asynchronously, release on the second clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_n <= 2'b00;
    end else begin
      sync_n <= {sync_n[0], 1'b1};
    end
  end

  // Scan drives the reset straight from the pin
  assign sync_out_n = test_mode ? rst_n : sync_n[1];

  // Retime the assertion edge too, so that no logic sees it inside its setup window
  always_ff @(posedge clk) begin
    retime <= {retime[0], ~sync_out_n};
  end

  assign rst = retime[1];

endmodule
