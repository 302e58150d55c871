// MAC array

module arcus_mac_array (
  input  logic         clk,
  input  logic         rst,
  input  logic         issue_valid,
  input  logic         issue_first,
  input  logic         issue_last,
  input  logic [255:0] weight_word,
  input  logic [31:0]  feed_data,
  output logic         acc_valid,
  output logic [191:0] acc_data
);

  import arcus_pkg::*;

  // Delay the command flags
  logic [1:0] valid_stage;
  logic [4:0] first_stage;
  logic [5:0] last_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
      first_stage <= '0;
      last_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[0], issue_valid};
      first_stage <= {first_stage[3:0], issue_valid & issue_first};
      last_stage <= {last_stage[4:0], issue_valid & issue_last};
    end
  end

  assign acc_valid = last_stage[5];

  // Delay the feed by one cycle to meet the weight word.
  // Bubbles load zero because the accumulators add in every cycle.
  logic [31:0] feed;

  always_ff @(posedge clk) begin
    if (valid_stage[1]) begin
      feed <= feed_data;
    end else begin
      feed <= '0;
    end
  end

  // Output lanes
  for (genvar lane = 0; lane < OUT_LANES; lane++) begin : g_lane
    logic signed [15:0] product [IN_LANES];
    logic signed [17:0] tree;
    logic signed [23:0] acc;

    // Multiply
    for (genvar input_lane = 0; input_lane < IN_LANES; input_lane++) begin : g_product
      logic signed [7:0] weight;
      logic signed [7:0] value;

      assign weight = weight_word[8 * (IN_LANES * lane + input_lane) +: 8];
      assign value = feed[8 * input_lane +: 8];

      always_ff @(posedge clk) begin
        product[input_lane] <= weight * value;
      end
    end

    // Add the four products
    logic signed [16:0] sum_low;
    logic signed [16:0] sum_high;

    assign sum_low = 17'(product[0]) + 17'(product[1]);
    assign sum_high = 17'(product[2]) + 17'(product[3]);

    always_ff @(posedge clk) begin
      tree <= 18'(sum_low) + 18'(sum_high);
    end

    // Accumulate, loading on the first cycle of an output
    always_ff @(posedge clk) begin
      if (first_stage[4]) begin
        acc <= 24'(tree);
      end else begin
        acc <= acc + 24'(tree);
      end
    end

    assign acc_data[ACC_BITS * lane +: ACC_BITS] = acc;
  end

endmodule
