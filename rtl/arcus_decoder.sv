// Box decoder

module arcus_decoder (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  arcus_pkg::frame_cfg_t frame_cfg,

  input  logic                  head_valid,
  input  logic [1:0]            head_kind,
  input  logic [63:0]           head_logits,
  input  logic [8:0]            head_gx,
  input  logic [7:0]            head_gy,
  input  logic [1:0]            head_anchor,
  output logic                  head_credit,

  input  logic                  table_req,
  input  logic                  table_write,
  input  logic [7:0]            table_addr,
  input  logic [31:0]           table_wdata,
  output logic                  table_ack,
  output logic [31:0]           table_rdata,

  output logic                  box_valid,
  output logic [1:0]            box_kind,
  output arcus_pkg::box_t       box_data,
  output logic [7:0]            box_gy,
  input  logic                  box_ready
);

  import arcus_pkg::*;

  localparam int QUEUE_BITS = $clog2(BOX_QUEUE_DEPTH);

  // A box takes steps 1 to 10, one hot. Table reads go out in steps 1 to 6 and their data is
  // registered in steps 3 to 8, so the arithmetic follows the read order l2, l3, l4, class, l0, l1.
  localparam int STEPS = 10;

  logic [1:0]            queue_kind [BOX_QUEUE_DEPTH];
  logic [55:0]           queue_logits [BOX_QUEUE_DEPTH];
  logic [8:0]            queue_gx [BOX_QUEUE_DEPTH];
  logic [7:0]            queue_gy [BOX_QUEUE_DEPTH];
  logic [1:0]            queue_anchor [BOX_QUEUE_DEPTH];
  logic [QUEUE_BITS:0]   write_pointer;
  logic [QUEUE_BITS:0]   read_pointer;
  logic [QUEUE_BITS-1:0] read_index;

  logic [1:0]            item_kind;
  logic [55:0]           item_logits;
  logic                  item_class;
  logic [7:0]            item_class_logit;
  logic                  queue_empty;
  logic                  idle;
  logic                  start_box;
  logic                  pass_marker;
  logic                  out_free;

  logic [STEPS:1]        step;
  logic [47:0]           read_order;
  logic [8:0]            gx_q;
  logic [7:0]            gy_q;
  logic [1:0]            anchor_q;
  logic                  class_q;
  logic [11:0]           seq;

  logic                  window_pending;
  logic                  window_serve;
  logic                  window_done;
  logic                  decode_read;
  logic                  read_issued;
  logic                  sram_ce;
  logic                  sram_we;
  logic [7:0]            sram_addr;
  logic [31:0]           sram_rdata;
  logic [31:0]           read_q;

  logic [8:0]            anchor_width;
  logic [8:0]            anchor_height;
  logic [15:0]           factor;
  logic [15:0]           operand_b;
  logic [23:0]           low_product;
  logic [23:0]           high_product;
  logic [15:0]           partial_low;
  logic [23:0]           partial_high;
  logic [23:0]           product_sum;
  logic [31:9]           product;
  logic [15:0]           half_width;
  logic [15:0]           half_height;
  logic [15:0]           score;

  logic [31:0]           shifted;
  logic [15:0]           centre;
  logic [15:0]           half;
  logic [8:0]            last;
  logic [17:0]           low_edge;
  logic [16:0]           high_edge;
  logic [8:0]            low_clamped;
  logic [8:0]            high_clamped;
  logic [8:0]            x0_q;
  logic [8:0]            x1_q;
  logic [7:0]            y0_q;
  logic [7:0]            y1_q;
  logic                  passes;
  logic                  finish;
  logic                  load_box;
  logic [$bits(box_t)-2:0] box_fields;
  logic [20:0]           unused_config;
  logic [8:0]            unused_product_bits;
  logic [15:0]           unused_shift_bits;
  logic [7:0]            unused_logit;

  // Mark the unused bits
  assign unused_config = {frame_cfg.layer_count, frame_cfg.iou_max, frame_cfg.due_margin};
  assign unused_product_bits = {low_product[7:0], product_sum[0]};
  assign unused_shift_bits = shifted[15:0];
  assign unused_logit = head_logits[63:56];

  // Queue the head items
  assign read_index = read_pointer[QUEUE_BITS-1:0];
  assign queue_empty = write_pointer == read_pointer;

  always_ff @(posedge clk) begin
    if (head_valid) begin
      queue_kind[write_pointer[QUEUE_BITS-1:0]] <= head_kind;
      queue_logits[write_pointer[QUEUE_BITS-1:0]] <= head_logits[55:0];
      queue_gx[write_pointer[QUEUE_BITS-1:0]] <= head_gx;
      queue_gy[write_pointer[QUEUE_BITS-1:0]] <= head_gy;
      queue_anchor[write_pointer[QUEUE_BITS-1:0]] <= head_anchor;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      head_credit <= 1'b0;
    end else begin
      if (head_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (start_box | pass_marker) begin
        read_pointer <= read_pointer + 1'b1;
      end
      head_credit <= start_box | pass_marker;
    end
  end

  // Take the next item
  assign item_kind = queue_kind[read_index];
  assign item_logits = queue_logits[read_index];
  assign item_class = $signed(item_logits[55:48]) > $signed(item_logits[47:40]);
  assign item_class_logit = item_class ? item_logits[55:48] : item_logits[47:40];

  assign idle = ~|step;
  assign out_free = ~box_valid | box_ready;
  assign start_box = idle & ~queue_empty & ~window_pending & (item_kind == 2'd0);
  assign pass_marker = idle & ~queue_empty & ~window_pending & (item_kind != 2'd0) & out_free;

  // Line up the logits in read order
  always_ff @(posedge clk) begin
    if (start_box) begin
      read_order <= {item_logits[15:0], item_class_logit, item_logits[39:16]};
      gx_q <= queue_gx[read_index];
      gy_q <= queue_gy[read_index];
      anchor_q <= queue_anchor[read_index];
      class_q <= item_class;
    end else if (decode_read) begin
      read_order <= read_order >> 8;
    end
  end

  // Step through one box, holding the last step until the output is free
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else if (~step[STEPS] | finish) begin
      step <= {step[STEPS-1:1], start_box};
    end
  end

  // Serve the table window between boxes
  assign window_serve = idle & window_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_pending <= 1'b0;
      window_done <= 1'b0;
      table_ack <= 1'b0;
    end else begin
      if (table_req) begin
        window_pending <= 1'b1;
      end else if (window_serve) begin
        window_pending <= 1'b0;
      end
      window_done <= window_serve;
      table_ack <= window_done;
    end
  end

  // Share the table port
  assign decode_read = |step[6:1];
  assign sram_ce = window_serve | decode_read;
  assign sram_we = window_serve & table_write;
  assign sram_addr = window_serve ? table_addr : read_order[7:0];

  arcus_sram #(.WORDS(256), .BITS(32)) u_table (
    .clk(clk),
    .scan_en(scan_en),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(table_wdata),
    .rdata(sram_rdata)
  );

  // Capture read data only after a read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= sram_ce & ~sram_we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_q <= sram_rdata;
      factor <= (step[2] | step[3]) ? sram_rdata[31:16] : sram_rdata[15:0];
    end
  end

  assign table_rdata = read_q;

  // Pick the anchor
  always_comb begin
    case (anchor_q)
      2'd0: begin
        anchor_width = frame_cfg.anchor_width[0];
        anchor_height = frame_cfg.anchor_height[0];
      end
      2'd1: begin
        anchor_width = frame_cfg.anchor_width[1];
        anchor_height = frame_cfg.anchor_height[1];
      end
      default: begin
        anchor_width = frame_cfg.anchor_width[2];
        anchor_height = frame_cfg.anchor_height[2];
      end
    endcase
  end

  // Load the second factor a step ahead
  always_ff @(posedge clk) begin
    if (step[2]) begin
      operand_b <= {7'h0, anchor_width};
    end else if (step[3]) begin
      operand_b <= {7'h0, anchor_height};
    end else if (step[5]) begin
      operand_b <= read_q[15:0];
    end
  end

  // Multiply in two stages, width and height in steps 3 and 4, score in step 6
  assign low_product = factor[7:0] * operand_b;
  assign high_product = factor[15:8] * operand_b;
  assign product_sum = partial_high + {8'h0, partial_low};

  always_ff @(posedge clk) begin
    partial_low <= low_product[23:8];
    partial_high <= high_product;
    product <= product_sum[23:1];
  end

  // Keep the half sizes and the score
  always_ff @(posedge clk) begin
    if (step[5]) begin
      half_width <= product[24:9];
    end
    if (step[6]) begin
      half_height <= product[24:9];
    end
    if (step[8]) begin
      score <= product[31:16];
    end
  end

  // Place the centre, x in step 7 and y in step 8
  assign shifted = {7'h0, step[7] ? gx_q : {1'b0, gy_q}, read_q[15:0]} << frame_cfg.grid_shift;

  always_ff @(posedge clk) begin
    centre <= shifted[31:16];
  end

  // Clamp the edges, x in step 8 and y in step 9
  assign half = step[8] ? half_width : half_height;
  assign last = (step[8] ? frame_cfg.frame_width : {1'b0, frame_cfg.frame_height}) - 9'd1;
  assign low_edge = {2'b00, centre} - {2'b00, half};
  assign high_edge = {1'b0, centre} + {1'b0, half};

  always_comb begin
    if (low_edge[17]) begin
      low_clamped = 9'd0;
    end else if (low_edge[16:0] > {8'h0, last}) begin
      low_clamped = last;
    end else begin
      low_clamped = low_edge[8:0];
    end

    if (high_edge > {8'h0, last}) begin
      high_clamped = last;
    end else begin
      high_clamped = high_edge[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (step[8]) begin
      x0_q <= low_clamped;
      x1_q <= high_clamped;
    end
    if (step[9]) begin
      y0_q <= low_clamped[7:0];
      y1_q <= high_clamped[7:0];
    end
  end

  // Drop weak boxes and pass the rest
  assign passes = score >= frame_cfg.score_min;
  assign finish = step[STEPS] & (~passes | out_free);
  assign load_box = step[STEPS] & passes & out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      box_valid <= 1'b0;
      seq <= '0;
    end else begin
      if (load_box | pass_marker) begin
        box_valid <= 1'b1;
      end else if (box_ready) begin
        box_valid <= 1'b0;
      end

      if (pass_marker & (item_kind == 2'd2)) begin
        seq <= '0;
      end else if (finish) begin
        seq <= seq + 12'd1;
      end
    end
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (load_box) begin
      box_kind <= 2'd0;
      box_gy <= gy_q;
      box_fields <= {seq, class_q, score, y1_q, x1_q, y0_q, x0_q};
    end else if (pass_marker) begin
      box_kind <= item_kind;
      box_gy <= queue_gy[read_index];
    end
  end

  assign box_data = {1'b0, box_fields};

endmodule
