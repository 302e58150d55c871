// Candidate store and suppression

module arcus_suppress (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [2:0]            grid_shift,
  input  logic [8:0]            due_margin,
  input  logic [7:0]            iou_max,

  input  logic                  box_valid,
  input  logic [1:0]            box_kind,
  input  arcus_pkg::box_t       box_data,
  input  logic [7:0]            box_gy,
  output logic                  box_ready,

  input  logic [3:0]            fifo_count,
  output logic [1:0]            emit_valid,
  output arcus_pkg::box_t [1:0] emit_box,
  output logic                  trailer_valid,
  output logic [15:0]           trailer_nms,

  output logic                  overflow,
  output logic                  busy
);

  import arcus_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DRAIN,
    DECIDE,
    WRITE,
    WAIT_ROOM,
    TRAILER
  } state_t;

  localparam logic [6:0] LAST_ROW = 7'(STORE_BANK_WORDS - 1);
  localparam logic [3:0] FIFO_FULL = 4'(DET_FIFO_DEPTH);

  state_t state;

  // Pass starts
  logic room_one;
  logic room_two;
  logic start_from_idle;
  logic start_again;
  logic pass_start;

  assign box_ready = state == IDLE;
  assign busy = state != IDLE;
  assign room_one = fifo_count < FIFO_FULL;
  assign room_two = fifo_count < FIFO_FULL - 4'd1;
  assign start_from_idle = box_valid & box_ready;
  assign start_again = (state == WAIT_ROOM) & room_one;
  assign pass_start = start_from_idle | start_again;

  // Candidate and pass mode
  box_t       candidate;
  logic [7:0] candidate_row;
  logic       mode_box;
  logic       mode_row;
  logic       mode_flush;

  always_ff @(posedge clk) begin
    if (start_from_idle) begin
      candidate <= box_data;
      candidate_row <= box_gy;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_box <= 1'b0;
      mode_row <= 1'b0;
      mode_flush <= 1'b0;
    end else if (start_from_idle) begin
      mode_box <= box_kind == 2'd0;
      mode_row <= box_kind == 2'd1;
      mode_flush <= box_kind[1];
    end
  end

  // Candidate area and due line, settled before the first compare
  logic [8:0]         candidate_width;
  logic [7:0]         candidate_height;
  logic [16:0]        candidate_area;
  logic [8:0]         due_row;
  logic [15:0]        due_line;
  logic signed [17:0] due_limit;

  assign due_row = 9'(candidate_row) + 9'(mode_row);
  assign due_line = 16'(due_row) << grid_shift;

  always_ff @(posedge clk) begin
    candidate_width <= candidate.x1 - candidate.x0 + 9'd1;
    candidate_height <= candidate.y1 - candidate.y0 + 8'd1;
    candidate_area <= 17'(candidate_width) * 17'(candidate_height);
    due_limit <= signed'(18'(due_line)) - signed'(18'(due_margin));
  end

  // Store banks, entry 2 i + b in word i of bank b
  logic [1:0]  bank_enable;
  logic        bank_write;
  logic [6:0]  bank_address;
  box_t [1:0]  bank_rdata;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    arcus_sram #(.WORDS(STORE_BANK_WORDS), .BITS(64)) u_store (
      .clk(clk),
      .scan_en(scan_en),
      .ce(bank_enable[bank]),
      .we(bank_write),
      .addr(bank_address),
      .wdata(candidate),
      .rdata(bank_rdata[bank])
    );
  end

  // Read data stage
  logic       data_valid;
  logic [6:0] data_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= &bank_enable;
    end
  end

  always_ff @(posedge clk) begin
    data_index <= bank_address;
  end

  // Capture the entries and their valid flags
  logic [127:0][1:0] valid;
  logic              scan_valid;
  logic [6:0]        scan_index;
  box_t [1:0]        entry;
  logic [1:0]        held;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    scan_index <= data_index;
    if (data_valid) begin
      entry <= bank_rdata;
      held <= valid[data_index];
    end
  end

  // Classify each entry
  logic [1:0] due;
  logic [1:0] emit;
  logic [1:0] live;
  logic [1:0] strong_candidate;
  logic [1:0] free;
  logic [1:0] stay;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      due[lane] = scan_valid & held[lane] & (mode_flush | (signed'(18'(entry[lane].y1)) < due_limit));
      live[lane] = scan_valid & held[lane] & ~due[lane];
      strong_candidate[lane] = live[lane] & (entry[lane].score >= candidate.score);
    end
  end

  // Emit due entries while the FIFO has room
  assign emit[0] = due[0] & room_one;
  assign emit[1] = due[1] & (due[0] ? room_two : room_one);
  assign stay = due & ~emit;
  assign free = {2{scan_valid}} & (~held | emit);
  assign emit_valid = emit;
  assign emit_box = entry;

  // Pick the weaker live lane: lower score, then higher seq
  logic [1:0][27:0] weak_order;
  logic             pair_second;

  assign weak_order[0] = {entry[0].score, ~entry[0].seq};
  assign weak_order[1] = {entry[1].score, ~entry[1].seq};
  assign pair_second = live[1] & (~live[0] | (weak_order[1] < weak_order[0]));

  // Tally stage inputs
  logic [1:0]  tally_free;
  logic        tally_stay;
  logic        tally_open;
  logic        tally_live;
  logic        tally_lane;
  logic [27:0] tally_order;

  always_ff @(posedge clk) begin
    tally_free <= free;
    tally_stay <= |stay;
    tally_open <= ~&live;
    tally_live <= |live;
    tally_lane <= pair_second;
    tally_order <= weak_order[pair_second];
  end

  // Compare pipeline, aligned with the lanes
  logic [4:0]      compare_valid;
  logic [4:0][6:0] compare_index;
  logic [4:0][1:0] compare_live;
  logic [4:0][1:0] compare_strong;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= '0;
    end else begin
      compare_valid <= {compare_valid[3:0], scan_valid};
    end
  end

  always_ff @(posedge clk) begin
    compare_index <= {compare_index[3:0], scan_index};
    compare_live <= {compare_live[3:0], live};
    compare_strong <= {compare_strong[3:0], strong_candidate};
  end

  // IoU lanes
  logic [1:0] overlap;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    arcus_iou_lane u_lane (
      .clk(clk),
      .held_x0(entry[lane].x0),
      .held_y0(entry[lane].y0),
      .held_x1(entry[lane].x1),
      .held_y1(entry[lane].y1),
      .held_class(entry[lane].class_id),
      .candidate_x0(candidate.x0),
      .candidate_y0(candidate.y0),
      .candidate_x1(candidate.x1),
      .candidate_y1(candidate.y1),
      .candidate_class(candidate.class_id),
      .candidate_area(candidate_area),
      .iou_max(iou_max),
      .overlap(overlap[lane])
    );
  end

  // Tally free, due and weakest entries
  logic        free_found;
  logic [7:0]  free_entry;
  logic        weak_found;
  logic [27:0] weak_order_held;
  logic [7:0]  weak_entry;
  logic        due_left;
  logic        store_open;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      free_found <= 1'b0;
      weak_found <= 1'b0;
      due_left <= 1'b0;
      store_open <= 1'b0;
    end else if (compare_valid[0]) begin
      due_left <= due_left | tally_stay;
      store_open <= store_open | tally_open;
      if (~free_found & |tally_free) begin
        free_found <= 1'b1;
        free_entry <= {compare_index[0], ~tally_free[0]};
      end
      if (tally_live & (~weak_found | (tally_order < weak_order_held))) begin
        weak_found <= 1'b1;
        weak_order_held <= tally_order;
        weak_entry <= {compare_index[0], tally_lane};
      end
    end
  end

  // Tally overlaps
  logic [1:0]        hit;
  logic [1:0]        strong_hit;
  logic [127:0][1:0] hit_mask;
  logic              hit_found;
  logic [7:0]        first_hit;
  logic              suppressed;

  assign hit = compare_live[4] & overlap;
  assign strong_hit = compare_strong[4] & overlap;

  always_ff @(posedge clk) begin
    if (compare_valid[4]) begin
      hit_mask[compare_index[4]] <= hit;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      hit_found <= 1'b0;
      suppressed <= 1'b0;
    end else if (compare_valid[4]) begin
      suppressed <= suppressed | (|strong_hit);
      if (~hit_found & |hit) begin
        hit_found <= 1'b1;
        first_hit <= {compare_index[4], ~hit[0]};
      end
    end
  end

  // Outcome
  logic              place_on_hits;
  logic              place_free;
  logic              retry;
  logic              store_full;
  logic              place_weak;
  logic              place;
  logic [7:0]        target;
  logic [127:0][1:0] target_mask;
  logic [127:0][1:0] outcome_valid;

  assign place_on_hits = mode_box & ~suppressed & hit_found;
  assign place_free = mode_box & ~suppressed & ~hit_found & store_open & free_found;
  assign retry = mode_box & ~suppressed & ~hit_found & store_open & ~free_found;
  assign store_full = mode_box & ~suppressed & ~hit_found & ~store_open;
  assign place_weak = store_full & (candidate.score > weak_order_held[27:12]);
  assign place = place_on_hits | place_free | place_weak;

  always_comb begin
    if (hit_found) begin
      target = first_hit;
    end else if (store_open) begin
      target = free_entry;
    end else begin
      target = weak_entry;
    end
  end

  always_comb begin
    target_mask = '0;
    target_mask[target[7:1]][target[0]] = place;
    outcome_valid = (valid & ~(place_on_hits ? hit_mask : '0)) | target_mask;
  end

  // Valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (state == DECIDE) begin
      valid <= outcome_valid;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (emit[lane]) begin
          valid[scan_index][lane] <= 1'b0;
        end
      end
    end
  end

  // Pass sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      bank_enable <= 2'b00;
      bank_write <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow <= 1'b0;
      case (state)
        IDLE, WAIT_ROOM: begin
          if (pass_start) begin
            state <= READ;
            bank_enable <= 2'b11;
            bank_write <= 1'b0;
          end
        end
        READ: begin
          if (bank_address == LAST_ROW) begin
            state <= DRAIN;
            bank_enable <= 2'b00;
          end
        end
        DRAIN: begin
          if (compare_valid[4] & (compare_index[4] == LAST_ROW)) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          overflow <= store_full;
          if (place) begin
            bank_enable <= target[0] ? 2'b10 : 2'b01;
            bank_write <= 1'b1;
          end
          if (retry | (mode_flush & due_left)) begin
            state <= WAIT_ROOM;
          end else if (mode_flush) begin
            state <= TRAILER;
          end else if (mode_box) begin
            state <= WRITE;
          end else begin
            state <= IDLE;
          end
        end
        WRITE: begin
          state <= IDLE;
          bank_enable <= 2'b00;
          bank_write <= 1'b0;
        end
        TRAILER: begin
          if (room_one) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Walk the rows, then point at the outcome entry
  always_ff @(posedge clk) begin
    if (pass_start) begin
      bank_address <= '0;
    end else if (state == READ) begin
      bank_address <= bank_address + 7'd1;
    end else if (state == DECIDE) begin
      bank_address <= target[7:1];
    end
  end

  // Trailer after the flush
  assign trailer_valid = (state == TRAILER) & room_one;

  // Longest pass interval with a full store and a box waiting
  logic        full_at_start;
  logic        interval_counts;
  logic [15:0] since_start;
  logic [15:0] longest_interval;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      full_at_start <= &valid;
      since_start <= 16'd1;
    end else begin
      since_start <= since_start + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      interval_counts <= 1'b0;
      longest_interval <= '0;
    end else begin
      if (pass_start) begin
        interval_counts <= 1'b0;
        if (interval_counts & (since_start > longest_interval)) begin
          longest_interval <= since_start;
        end
      end else if (state == WRITE) begin
        interval_counts <= full_at_start & box_valid & (box_kind == 2'd0);
      end
      if (trailer_valid) begin
        longest_interval <= '0;
      end
    end
  end

  assign trailer_nms = longest_interval;

endmodule
