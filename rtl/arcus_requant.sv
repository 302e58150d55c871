// Requantizer

module arcus_requant (
  input  logic                   clk,
  input  logic                   rst,
  // Only the layer count of the frame settings is used here
  // verilator lint_off UNUSEDSIGNAL
  input  arcus_pkg::frame_cfg_t  frame_cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  arcus_pkg::layer_desc_t layer_desc [8],
  input  logic                   issue_valid,
  input  logic                   issue_last,
  input  logic [2:0]             issue_layer,
  input  logic [7:0]             issue_y,
  input  logic [8:0]             issue_x,
  input  logic [3:0]             issue_og,
  input  logic                   param_load,
  input  logic [255:0]           weight_word,
  input  logic                   acc_valid,
  input  logic [191:0]           acc_data,
  output logic                   rb_wr_valid,
  input  logic                   rb_wr_ready,
  output logic [1:0]             rb_wr_bank,
  output logic [7:0]             rb_wr_addr,
  output logic                   rb_wr_upper,
  output logic                   rb_wr_max,
  output logic [63:0]            rb_wr_data,
  output logic                   head_box_valid,
  output logic [63:0]            head_box_logits,
  output logic [8:0]             head_box_gx,
  output logic [7:0]             head_box_gy,
  output logic [1:0]             head_box_anchor,
  output logic                   datapath_busy,
  output logic                   datapath_hold
);

  import arcus_pkg::*;

  // Size the tag queue for the six cycles from issue_last to acc_valid
  localparam int TAG_DEPTH = 6;
  localparam int FIFO_DEPTH = 4;

  typedef struct packed {
    logic [2:0] layer;
    logic [7:0] y;
    logic [8:0] x;
    logic [3:0] group;
  } tag_t;

  typedef struct packed {
    logic       head;
    logic       pooled;
    logic       relu;
    logic       odd;
    logic       take_max;
    logic [8:0] column;
    logic [7:0] row;
    logic [3:0] group;
    logic [3:0] groups;
    logic       next_kernel3;
    logic [3:0] next_base;
  } decoded_t;

  typedef struct packed {
    logic       head;
    logic       pooled;
    logic       relu;
    logic       odd;
    logic       take_max;
    logic [8:0] column;
    logic [7:0] row;
    logic [1:0] anchor;
    logic       next_kernel3;
    logic [1:0] next_base_row;
    logic [7:0] half;
    logic [3:0] slot;
  } placed_t;

  typedef struct packed {
    logic       head;
    logic       pooled;
    logic       odd;
    logic       take_max;
    logic [1:0] bank;
    logic [7:0] addr;
    logic       upper;
    logic [8:0] column;
    logic [7:0] row;
    logic [1:0] anchor;
  } target_t;

  typedef struct packed {
    logic [1:0]  bank;
    logic [7:0]  addr;
    logic        upper;
    logic        take_max;
    logic [63:0] data;
  } write_t;

  function automatic logic [2:0] next_tag_index(input logic [2:0] index);
    if (index == 3'(TAG_DEPTH - 1)) begin
      return 3'd0;
    end
    return index + 3'd1;
  endfunction

  // Add the base-4 digits twice over, because 4 is 1 modulo 3
  function automatic logic [1:0] modulo3(input logic [7:0] value);
    logic [3:0] digits;
    logic [2:0] folded;
    digits = {2'b00, value[1:0]} + {2'b00, value[3:2]} + {2'b00, value[5:4]} + {2'b00, value[7:6]};
    folded = {1'b0, digits[1:0]} + {1'b0, digits[3:2]};
    case (folded)
      3'd1, 3'd4: return 2'd1;
      3'd2, 3'd5: return 2'd2;
      default: return 2'd0;
    endcase
  endfunction

  // Tag queue
  tag_t       tag_queue [TAG_DEPTH];
  logic       tag_push;
  logic [2:0] tag_write_index;
  logic [2:0] tag_read_index;
  logic [2:0] tag_count;
  logic [2:0] tag_count_next;

  assign tag_push = issue_valid & issue_last;
  assign tag_count_next = tag_count + 3'(tag_push) - 3'(acc_valid);

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag_queue[tag_write_index] <= '{layer: issue_layer, y: issue_y, x: issue_x, group: issue_og};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write_index <= '0;
      tag_read_index <= '0;
      tag_count <= '0;
    end else begin
      if (tag_push) begin
        tag_write_index <= next_tag_index(tag_write_index);
      end
      if (acc_valid) begin
        tag_read_index <= next_tag_index(tag_read_index);
      end
      tag_count <= tag_count_next;
    end
  end

  // Parameters arrive on the weight word three cycles after param_load
  logic [2:0]   param_stage;
  logic [255:0] params;

  always_ff @(posedge clk) begin
    if (rst) begin
      param_stage <= '0;
    end else begin
      param_stage <= {param_stage[1:0], param_load};
    end
  end

  always_ff @(posedge clk) begin
    if (param_stage[2]) begin
      params <= weight_word;
    end
  end

  // Stage valids
  logic sum_valid;
  logic product_valid;
  logic rounded_valid;
  logic result_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      product_valid <= 1'b0;
      rounded_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      sum_valid <= acc_valid;
      product_valid <= sum_valid;
      rounded_valid <= product_valid;
      result_valid <= rounded_valid;
    end
  end

  // Pop the tag with its output
  tag_t tag;

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      tag <= tag_queue[tag_read_index];
    end
  end

  // Decode the layer and the one it writes to
  logic [2:0] next_layer;
  logic       last_layer;
  logic       pooled;
  decoded_t   decoded;

  assign next_layer = tag.layer + 3'd1;
  assign last_layer = {1'b0, tag.layer} + 4'd1 == frame_cfg.layer_count;
  assign pooled = layer_desc[tag.layer].pool & ~last_layer;

  always_ff @(posedge clk) begin
    decoded.head <= last_layer;
    decoded.pooled <= pooled;
    decoded.relu <= layer_desc[tag.layer].relu;
    decoded.odd <= tag.x[0];
    decoded.take_max <= pooled & tag.y[0];
    decoded.column <= pooled ? {1'b0, tag.x[8:1]} : tag.x;
    decoded.row <= pooled ? {1'b0, tag.y[7:1]} : tag.y;
    decoded.group <= tag.group;
    decoded.groups <= layer_desc[tag.layer].out_groups;
    decoded.next_kernel3 <= layer_desc[next_layer].kernel3;
    decoded.next_base <= layer_desc[next_layer].ring_base;
  end

  // Place the half word in the next layer's row.
  // Eight bits of h and four of the slot suffice, since a row holds at most 160 half words and rings end at slot 15.
  logic [7:0] column_low;
  logic [7:0] half;
  logic [3:0] slot;
  placed_t    placed;

  assign column_low = decoded.column[7:0];
  assign half = {4'b0000, decoded.group}
              + (decoded.groups[0] ? column_low : 8'd0)
              + (decoded.groups[1] ? {column_low[6:0], 1'b0} : 8'd0)
              + (decoded.groups[2] ? {column_low[5:0], 2'b00} : 8'd0)
              + (decoded.groups[3] ? {column_low[4:0], 3'b000} : 8'd0);
  assign slot = decoded.next_base + {2'b00, modulo3(decoded.row)};

  always_ff @(posedge clk) begin
    placed.head <= decoded.head;
    placed.pooled <= decoded.pooled;
    placed.relu <= decoded.relu;
    placed.odd <= decoded.odd;
    placed.take_max <= decoded.take_max;
    placed.column <= decoded.column;
    placed.row <= decoded.row;
    placed.anchor <= decoded.group[1:0];
    placed.next_kernel3 <= decoded.next_kernel3;
    placed.next_base_row <= decoded.next_base[3:2];
    placed.half <= half;
    placed.slot <= slot;
  end

  // Map the word onto the ring
  logic [1:0] bank;
  logic [1:0] slot_row;
  logic [6:0] word_offset;
  logic [7:0] row_start;
  target_t    target;

  always_comb begin
    if (placed.next_kernel3) begin
      bank = placed.slot[1:0];
      slot_row = placed.slot[3:2];
      word_offset = placed.half[7:1];
    end else begin
      bank = placed.half[2:1];
      slot_row = placed.next_base_row;
      word_offset = {2'b00, placed.half[7:3]};
    end
  end

  assign row_start = {slot_row, 6'b000000} + {2'b00, slot_row, 4'b0000};

  always_ff @(posedge clk) begin
    target.head <= placed.head;
    target.pooled <= placed.pooled;
    target.odd <= placed.odd;
    target.take_max <= placed.take_max;
    target.bank <= bank;
    target.addr <= row_start + {1'b0, word_offset};
    target.upper <= placed.half[0];
    target.column <= placed.column;
    target.row <= placed.row;
    target.anchor <= placed.anchor;
  end

  // Channels
  logic [63:0] result;
  logic [63:0] pool_hold;
  logic [63:0] write_data;

  for (genvar channel = 0; channel < OUT_LANES; channel++) begin : g_channel
    logic signed [23:0] acc;
    logic signed [15:0] bias;
    logic        [10:0] scale;
    logic        [4:0]  shift;
    logic signed [24:0] sum;
    logic signed [6:0]  scale_low;
    logic signed [5:0]  scale_high;
    logic signed [30:0] product_low;
    logic signed [29:0] product_high;
    logic        [35:0] round_bit;
    logic signed [35:0] rounded;
    logic signed [35:0] shifted;
    logic        [7:0]  clamped;
    logic signed [7:0]  held;
    logic signed [7:0]  current;

    assign acc = acc_data[ACC_BITS * channel +: ACC_BITS];
    assign bias = params[32 * channel + 16 +: 16];
    assign scale = params[32 * channel + 5 +: 11];
    assign shift = params[32 * channel +: 5];

    // Add the bias
    always_ff @(posedge clk) begin
      if (acc_valid) begin
        sum <= 25'(acc) + 25'(bias);
      end
    end

    // Multiply by the two halves of the scale
    assign scale_low = {1'b0, scale[5:0]};
    assign scale_high = {1'b0, scale[10:6]};

    always_ff @(posedge clk) begin
      product_low <= sum * scale_low;
      product_high <= sum * scale_high;
    end

    // Join the halves and add half of the last kept bit
    always_comb begin
      if (shift == 5'd0) begin
        round_bit = '0;
      end else begin
        round_bit = 36'd1 << (shift - 5'd1);
      end
    end

    always_ff @(posedge clk) begin
      rounded <= 36'(product_low) + {product_high, 6'b000000} + round_bit;
    end

    // Shift, clamp and apply ReLU
    assign shifted = rounded >>> shift;

    always_comb begin
      if (shifted[35:7] == '0 || shifted[35:7] == '1) begin
        clamped = shifted[7:0];
      end else if (shifted[35]) begin
        clamped = 8'h80;
      end else begin
        clamped = 8'h7f;
      end
    end

    always_ff @(posedge clk) begin
      if (placed.relu && clamped[7]) begin
        result[8 * channel +: 8] <= 8'h00;
      end else begin
        result[8 * channel +: 8] <= clamped;
      end
    end

    // Take the larger of the pooled pair
    assign held = pool_hold[8 * channel +: 8];
    assign current = result[8 * channel +: 8];
    assign write_data[8 * channel +: 8] = (target.pooled && held > current) ? held : current;
  end

  // Hold the even column of a pooled pair
  logic pair_first;

  assign pair_first = target.pooled & ~target.odd;

  always_ff @(posedge clk) begin
    if (result_valid && pair_first) begin
      pool_hold <= result;
    end
  end

  // Send head outputs from the result stage
  assign head_box_valid = result_valid & target.head;
  assign head_box_logits = result;
  assign head_box_gx = target.column;
  assign head_box_gy = target.row;
  assign head_box_anchor = target.anchor;

  // Write FIFO
  write_t     fifo [FIFO_DEPTH];
  logic       fifo_push;
  logic       fifo_pop;
  logic [1:0] fifo_write_index;
  logic [1:0] fifo_read_index;
  logic [2:0] fifo_count;
  logic [2:0] fifo_count_next;

  assign fifo_push = result_valid & ~target.head & ~pair_first;
  assign fifo_pop = rb_wr_valid & rb_wr_ready;
  assign fifo_count_next = fifo_count + 3'(fifo_push) - 3'(fifo_pop);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_write_index] <= '{bank: target.bank, addr: target.addr, upper: target.upper,
                                  take_max: target.take_max, data: write_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_index <= '0;
      fifo_read_index <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write_index <= fifo_write_index + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_index <= fifo_read_index + 2'd1;
      end
      fifo_count <= fifo_count_next;
    end
  end

  assign rb_wr_valid = fifo_count != 3'd0;
  assign rb_wr_bank = fifo[fifo_read_index].bank;
  assign rb_wr_addr = fifo[fifo_read_index].addr;
  assign rb_wr_upper = fifo[fifo_read_index].upper;
  assign rb_wr_max = fifo[fifo_read_index].take_max;
  assign rb_wr_data = fifo[fifo_read_index].data;

  // Count every output between issue_last and the FIFO.
  // Raise hold one output early, to leave room for a sequencer that reacts a cycle late.
  logic [3:0] in_flight;

  assign in_flight = 4'(tag_count_next) + 4'(fifo_count_next)
                   + 4'(acc_valid) + 4'(sum_valid) + 4'(product_valid) + 4'(rounded_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      datapath_busy <= 1'b0;
      datapath_hold <= 1'b0;
    end else begin
      datapath_busy <= in_flight != 4'd0;
      datapath_hold <= in_flight >= 4'(FIFO_DEPTH - 1);
    end
  end

  // Check the queue bounds
  assert property (@(posedge clk) disable iff (rst) acc_valid |-> tag_count != 3'd0);
  assert property (@(posedge clk) disable iff (rst) tag_push && !acc_valid |-> tag_count != 3'(TAG_DEPTH));
  assert property (@(posedge clk) disable iff (rst) fifo_push && !fifo_pop |-> fifo_count != 3'(FIFO_DEPTH));

endmodule
