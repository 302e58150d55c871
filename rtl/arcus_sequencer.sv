// Layer sequencer

module arcus_sequencer
  import arcus_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  // verilator lint_off UNUSEDSIGNAL
  // The sequencer reads the layer count and the loop fields of each layer
  input  frame_cfg_t    frame_cfg,
  input  layer_desc_t   layer_desc [MAX_LAYERS],
  // verilator lint_on UNUSEDSIGNAL

  input  logic          frame_start,
  input  logic          frame_done,
  input  logic [7:0]    ingress_rows,
  input  logic [6:0]    ingress_words,
  output logic [7:0]    first_layer_rows_done,

  output logic          prepare,
  output logic [2:0]    prepare_layer,
  output logic [7:0]    prepare_row,
  output logic [1:0]    prepare_phase,
  output logic          command_valid,
  output logic          command_accept,
  output logic [1:0]    command_kx,
  output logic [1:0]    command_ky,
  output logic          command_first_column,
  output logic          command_last_column,
  input  logic          feed_stall,

  output logic          issue_valid,
  output logic          issue_first,
  output logic          issue_last,
  output logic [9:0]    issue_weight_addr,
  output logic [2:0]    issue_layer,
  output logic [7:0]    issue_y,
  output logic [8:0]    issue_x,
  output logic [3:0]    issue_og,
  output logic          param_load,
  output logic [9:0]    param_addr,
  input  logic          datapath_busy,
  input  logic          datapath_hold,
  input  logic          merge_busy,
  output logic          array_enable,

  input  logic          head_box_valid,
  input  logic [63:0]   head_box_logits,
  input  logic [8:0]    head_box_gx,
  input  logic [7:0]    head_box_gy,
  input  logic [1:0]    head_box_anchor,
  output logic          head_valid,
  output logic [1:0]    head_kind,
  output logic [63:0]   head_logits,
  output logic [8:0]    head_gx,
  output logic [7:0]    head_gy,
  output logic [1:0]    head_anchor,
  input  logic          head_credit
);

  typedef enum logic [3:0] {
    SEQ_IDLE,
    SEQ_SETTLE,
    SEQ_SELECT,
    SEQ_SETUP,
    SEQ_PARAM,
    SEQ_RUN,
    SEQ_DRAIN,
    SEQ_ROW_DONE,
    SEQ_ROW_MARK,
    SEQ_FRAME_MARK,
    SEQ_WAIT_DONE
  } seq_state_t;

  seq_state_t state;

  logic [MAX_LAYERS-1:0][7:0] rows_done;
  logic [MAX_LAYERS-1:0][1:0] row_phase;
  logic [2:0]                 credits;
  logic [2:0]                 last_layer;
  logic [MAX_LAYERS-1:0]      layer_used;
  logic [8:0]                 ingress_begun;
  logic [MAX_LAYERS-1:0]      finished;
  logic [MAX_LAYERS-1:0]      runnable;
  logic                       all_finished;
  logic [MAX_LAYERS-1:0]      runnable_q;
  logic                       all_finished_q;
  logic [2:0]                 deepest;

  // A layer count of 8 wraps to 0 in three bits and still gives 7
  assign last_layer = frame_cfg.layer_count[2:0] - 3'd1;
  assign layer_used = ~(8'hfe << last_layer);
  assign ingress_begun = {1'b0, ingress_rows} + {8'd0, ingress_words != 7'd0};

  // Find each layer's runnable row
  for (genvar L = 0; L < MAX_LAYERS; L++) begin : g_layer
    logic [8:0] row;
    logic [8:0] height;
    logic [8:0] input_rows;
    logic       rows_present;
    logic       input_ready;
    logic       slot_free;
    logic       output_ready;

    assign row = {1'b0, rows_done[L]};
    assign height = {1'b0, layer_desc[L].height};
    assign finished[L] = row == height;

    if (L == 0) begin : g_input
      assign input_rows = ingress_begun;
    end else begin : g_input
      assign input_rows = layer_desc[L - 1].pool ? {2'b00, rows_done[L - 1][7:1]}
                                                 : {1'b0, rows_done[L - 1]};
    end

    assign rows_present = layer_desc[L].kernel3
                          ? ((input_rows >= row + 9'd2) | (input_rows >= height))
                          : (input_rows >= row + 9'd1);

    // A finished producer or consumer never holds a row back
    if (L == 0) begin : g_ready
      assign input_ready = rows_present;
    end else begin : g_ready
      assign input_ready = rows_present | finished[L - 1];
    end

    if (L < MAX_LAYERS - 1) begin : g_slot
      logic [8:0] output_row;
      logic [8:0] next_done;
      assign output_row = layer_desc[L].pool ? {2'b00, rows_done[L][7:1]} : row;
      assign next_done = {1'b0, rows_done[L + 1]};
      assign slot_free = finished[L + 1]
                         | (layer_desc[L + 1].kernel3
                            ? ((output_row < 9'd3) | (next_done + 9'd1 >= output_row))
                            : ((output_row == 9'd0) | (next_done >= output_row)));
    end else begin : g_slot
      assign slot_free = 1'b1;
    end

    assign output_ready = (3'(L) == last_layer) ? (credits != 3'd0) : slot_free;
    assign runnable[L] = layer_used[L] & ~finished[L] & input_ready & output_ready;
  end

  assign all_finished = &(finished | ~layer_used);

  always_ff @(posedge clk) begin
    if (rst) begin
      runnable_q <= '0;
      all_finished_q <= 1'b0;
    end else begin
      runnable_q <= runnable;
      all_finished_q <= all_finished;
    end
  end

  // Pick the deepest runnable layer
  always_comb begin
    deepest = '0;
    for (int L = 0; L < MAX_LAYERS; L++) begin
      if (runnable_q[L]) begin
        deepest = 3'(L);
      end
    end
  end

  // Running row
  // verilator lint_off UNUSEDSIGNAL
  // Ring, pooling and ReLU fields belong to the feeder and the requantizer
  layer_desc_t current_desc;
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0]  current_layer;
  logic [7:0]  current_row;
  logic [1:0]  current_phase;
  logic        kernel3;
  logic        head_layer;
  logic [8:0]  width_last;
  logic [3:0]  groups_last;
  logic [3:0]  og_last;
  logic [3:0]  og;
  logic [9:0]  og_base;
  logic [8:0]  x;
  logic [3:0]  ig;
  logic [1:0]  kx;
  logic [1:0]  ky;
  logic [9:0]  weight_addr;
  logic [2:0]  drain_count;
  logic [2:0]  array_tail;

  logic [1:0]      issue_pipe_valid;
  logic [1:0]      issue_pipe_first;
  logic [1:0]      issue_pipe_last;
  logic [1:0][8:0] issue_pipe_x;
  logic [1:0][9:0] issue_pipe_addr;

  logic [2:0]      pipeline_ends;
  logic            pipeline_crowded;

  logic        taps_done;
  logic        output_end;
  logic        group_end;
  logic        first_tap;
  logic        stall;
  logic        pipeline_empty;
  logic        drained;
  logic        marker_fire;
  logic        head_start;

  assign current_desc = layer_desc[current_layer];

  assign taps_done = ~kernel3 | ((kx == 2'd2) & (ky == 2'd2));
  assign output_end = taps_done & (ig == groups_last);
  assign group_end = output_end & (x == width_last);
  assign first_tap = (ig == 4'd0) & (kx == 2'd0) & (ky == 2'd0);

  // Outputs ended in the issue delay that the requantizer cannot count yet
  assign pipeline_ends = {issue_pipe_valid[0] & issue_pipe_last[0],
                          issue_pipe_valid[1] & issue_pipe_last[1],
                          issue_valid & issue_last};
  assign pipeline_crowded = (pipeline_ends[0] & pipeline_ends[1])
                            | (pipeline_ends[0] & pipeline_ends[2])
                            | (pipeline_ends[1] & pipeline_ends[2]);

  // Hold an output start for the requantizer and for box queue credits.
  // The hold flag leaves room for one unseen output, so a start also waits while two
  // ended outputs are still in the issue delay.
  assign stall = feed_stall
                 | (first_tap & (datapath_hold | pipeline_crowded))
                 | (first_tap & head_layer & (credits == 3'd0));
  assign command_accept = command_valid & ~stall;
  assign head_start = command_accept & first_tap & head_layer;

  assign pipeline_empty = ~issue_valid & ~issue_pipe_valid[0] & ~issue_pipe_valid[1];
  // Give the requantizer's busy flag time to see the last command
  assign drained = (drain_count == 3'd4) & pipeline_empty & ~datapath_busy & ~merge_busy;
  assign marker_fire = ((state == SEQ_ROW_MARK) | (state == SEQ_FRAME_MARK))
                       & (credits != 3'd0) & ~head_box_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEQ_IDLE;
      command_valid <= 1'b0;
      param_load <= 1'b0;
      rows_done <= '0;
      row_phase <= '0;
      drain_count <= '0;
    end else begin
      param_load <= state == SEQ_PARAM;
      case (state)
        SEQ_IDLE: begin
          if (frame_start) begin
            state <= SEQ_SETTLE;
          end
        end
        SEQ_SETTLE: begin
          state <= SEQ_SELECT;
        end
        SEQ_SELECT: begin
          if (runnable_q != '0) begin
            state <= SEQ_SETUP;
          end else if (all_finished_q) begin
            state <= SEQ_FRAME_MARK;
          end
        end
        SEQ_SETUP: begin
          state <= SEQ_PARAM;
        end
        SEQ_PARAM: begin
          command_valid <= 1'b1;
          state <= SEQ_RUN;
        end
        SEQ_RUN: begin
          drain_count <= '0;
          if (command_accept && group_end) begin
            command_valid <= 1'b0;
            state <= SEQ_DRAIN;
          end
        end
        SEQ_DRAIN: begin
          if (drain_count != 3'd4) begin
            drain_count <= drain_count + 3'd1;
          end
          if (drained) begin
            if (og != og_last) begin
              state <= SEQ_PARAM;
            end else begin
              state <= SEQ_ROW_DONE;
            end
          end
        end
        SEQ_ROW_DONE: begin
          rows_done[current_layer] <= rows_done[current_layer] + 8'd1;
          row_phase[current_layer] <= (current_phase == 2'd2) ? 2'd0 : current_phase + 2'd1;
          if (head_layer) begin
            state <= SEQ_ROW_MARK;
          end else begin
            state <= SEQ_SETTLE;
          end
        end
        SEQ_ROW_MARK: begin
          if (marker_fire) begin
            state <= SEQ_SETTLE;
          end
        end
        SEQ_FRAME_MARK: begin
          if (marker_fire) begin
            state <= SEQ_WAIT_DONE;
          end
        end
        default: begin
          if (frame_done) begin
            rows_done <= '0;
            row_phase <= '0;
            state <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

  // Pick a row and latch its loop bounds
  always_ff @(posedge clk) begin
    if (state == SEQ_SELECT) begin
      current_layer <= deepest;
      current_row <= rows_done[deepest];
      current_phase <= row_phase[deepest];
    end
    if (state == SEQ_SETUP) begin
      kernel3 <= current_desc.kernel3;
      head_layer <= current_layer == last_layer;
      width_last <= current_desc.width - 9'd1;
      groups_last <= 4'(current_desc.in_groups - 5'd1);
      og_last <= current_desc.out_groups - 4'd1;
      og <= '0;
      param_addr <= current_desc.param_base;
    end
    if ((state == SEQ_DRAIN) && drained && (og != og_last)) begin
      og <= og + 4'd1;
      param_addr <= param_addr + 10'd1;
    end
  end

  // Walk x, ig, kx and ky of one output group
  always_ff @(posedge clk) begin
    if (state == SEQ_SETUP) begin
      og_base <= current_desc.weight_base;
    end
    if (state == SEQ_PARAM) begin
      x <= '0;
      ig <= '0;
      kx <= '0;
      ky <= '0;
      weight_addr <= og_base;
    end else if (command_accept) begin
      if (kernel3 && (ky != 2'd2)) begin
        ky <= ky + 2'd1;
      end else if (kernel3 && (kx != 2'd2)) begin
        ky <= '0;
        kx <= kx + 2'd1;
      end else begin
        ky <= '0;
        kx <= '0;
        if (ig != groups_last) begin
          ig <= ig + 4'd1;
        end else begin
          ig <= '0;
          x <= x + 9'd1;
        end
      end

      // Weights of one output repeat for every column
      if (!output_end) begin
        weight_addr <= weight_addr + 10'd1;
      end else if (!group_end) begin
        weight_addr <= og_base;
      end else begin
        og_base <= weight_addr + 10'd1;
      end
    end
  end

  assign prepare = state == SEQ_PARAM;
  assign prepare_layer = current_layer;
  assign prepare_row = current_row;
  assign prepare_phase = current_phase;
  assign command_kx = kx;
  assign command_ky = ky;
  assign command_first_column = x == 9'd0;
  assign command_last_column = x == width_last;
  assign first_layer_rows_done = rows_done[0];

  // Delay each command to line up with the feeder's read
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_pipe_valid <= '0;
      issue_valid <= 1'b0;
    end else begin
      issue_pipe_valid <= {issue_pipe_valid[0], command_accept};
      issue_valid <= issue_pipe_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    issue_pipe_first <= {issue_pipe_first[0], first_tap};
    issue_pipe_last <= {issue_pipe_last[0], output_end};
    issue_pipe_x <= {issue_pipe_x[0], x};
    issue_pipe_addr <= {issue_pipe_addr[0], weight_addr};
    issue_first <= issue_pipe_first[1];
    issue_last <= issue_pipe_last[1];
    issue_x <= issue_pipe_x[1];
    issue_weight_addr <= issue_pipe_addr[1];
  end

  assign issue_layer = current_layer;
  assign issue_y = current_row;
  assign issue_og = og;

  // Keep the array clocked until its last output has left
  always_ff @(posedge clk) begin
    if (rst) begin
      array_tail <= '0;
    end else if (issue_valid) begin
      array_tail <= 3'd7;
    end else if (array_tail != 3'd0) begin
      array_tail <= array_tail - 3'd1;
    end
  end

  assign array_enable = rst | issue_valid | (issue_pipe_valid != 2'b00) | (array_tail != 3'd0)
                        | datapath_busy;

  // Count box queue credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 3'(BOX_QUEUE_DEPTH);
    end else begin
      credits <= credits + {2'b00, head_credit} - {2'b00, head_start | marker_fire};
    end
  end

  // Merge markers into the head stream.
  // A marker goes out only on a drained datapath, so it never meets a box.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_box_valid | marker_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_fire) begin
      head_kind <= (state == SEQ_FRAME_MARK) ? 2'd2 : 2'd1;
      head_logits <= '0;
      head_gx <= '0;
      head_gy <= current_row;
      head_anchor <= '0;
    end else begin
      head_kind <= 2'd0;
      head_logits <= head_box_logits;
      head_gx <= head_box_gx;
      head_gy <= head_box_gy;
      head_anchor <= head_box_anchor;
    end
  end

endmodule
