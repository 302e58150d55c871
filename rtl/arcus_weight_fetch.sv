// Weight fetch

module arcus_weight_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic [9:0]   issue_weight_addr,
  input  logic         param_load,
  input  logic [9:0]   param_addr,
  output logic [255:0] weight_word,
  input  logic         weight_req,
  input  logic         weight_write,
  input  logic [12:0]  weight_addr,
  input  logic [31:0]  weight_wdata,
  output logic         weight_ack,
  output logic [31:0]  weight_rdata
);

  // Window request
  logic [2:0] slice;
  logic       slice_write;
  logic       word_write;
  logic       window_access;

  assign slice = weight_addr[2:0];
  assign slice_write = weight_req & weight_write;
  assign word_write = slice_write & (slice == 3'd7);
  assign window_access = weight_req & (~weight_write | word_write);

  // Staging register for slices 0 to 6
  logic [6:0][31:0] staging;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 7; index++) begin
      if (slice_write && slice == 3'(index)) begin
        staging[index] <= weight_wdata;
      end
    end
  end

  // Pick the macro address
  logic       access;
  logic [9:0] word_addr;

  assign access = issue_valid | param_load | window_access;

  always_comb begin
    if (issue_valid) begin
      word_addr = issue_weight_addr;
    end else if (param_load) begin
      word_addr = param_addr;
    end else begin
      word_addr = weight_addr[12:3];
    end
  end

  // Banks
  logic [3:0]   bank_enable;
  logic [255:0] bank_rdata [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_enable[bank] = access & (word_addr[9:8] == 2'(bank));

    arcus_sram #(.WORDS(256), .BITS(256)) u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(bank_enable[bank]),
      .we(word_write),
      .addr(word_addr[7:0]),
      .wdata({weight_wdata, staging}),
      .rdata(bank_rdata[bank])
    );
  end

  // Mark the banks read this cycle
  logic [3:0] bank_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read <= '0;
    end else begin
      bank_read <= bank_enable & {4{~word_write}};
    end
  end

  // Channel register of each facing pair
  logic [1:0][255:0] pair_word;
  logic              pair_select;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      if (bank_read[2 * pair + 1]) begin
        pair_word[pair] <= bank_rdata[2 * pair + 1];
      end else if (bank_read[2 * pair]) begin
        pair_word[pair] <= bank_rdata[2 * pair];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read != 4'b0000) begin
      pair_select <= bank_read[3] | bank_read[2];
    end
  end

  // Select the pair
  always_ff @(posedge clk) begin
    weight_word <= pair_word[pair_select];
  end

  // Answer the window three cycles after the request
  logic [1:0] request_stage;
  logic [2:0] read_slice;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_stage <= '0;
      weight_ack <= 1'b0;
    end else begin
      request_stage <= {request_stage[0], weight_req};
      weight_ack <= request_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    if (weight_req) begin
      read_slice <= slice;
    end
  end

  assign weight_rdata = weight_word[32 * read_slice +: 32];

endmodule
