// Pixel ingress

module arcus_ingress
  import arcus_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          run,
  // verilator lint_off UNUSEDSIGNAL
  // Only the size, kernel and ring fields of layer 0 matter here
  input  layer_desc_t   first_layer,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]    first_layer_rows_done,

  // verilator lint_off UNUSEDSIGNAL
  // Bits 31:24 of a pixel beat carry nothing
  input  logic [31:0]   pix_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          pix_tvalid,
  output logic          pix_tready,
  input  logic          pix_tlast,
  input  logic          pix_tuser,
  input  logic          frame_done,

  output logic          write_valid,
  output logic [1:0]    write_bank,
  output logic [7:0]    write_addr,
  output logic [127:0]  write_data,
  input  logic          write_done,

  output logic [7:0]    rows_written,
  output logic [6:0]    words_written,

  output logic          frame_active,
  output logic          frame_start,
  output logic          sof_error,
  output logic          line_error
);

  typedef enum logic [1:0] {
    PIXEL_IDLE,
    PIXEL_LINE,
    PIXEL_FILL,
    PIXEL_DISCARD
  } pixel_state_t;

  logic [8:0] width;
  logic [7:0] height;
  logic       kernel3;

  assign width = first_layer.width;
  assign height = first_layer.height;
  assign kernel3 = first_layer.kernel3;

  // Track frames and lines at the port
  logic       accept;
  logic       in_frame;
  logic       frame_ended;
  logic [7:0] lines_accepted;
  logic       frame_begins;
  logic       line_closes;
  logic       frame_closes;
  logic       in_frame_next;
  logic       ended_next;
  logic       line_free_now;
  logic       line_free_after;
  logic       line_free_next;
  logic       room_next;
  logic       ready_next;
  logic [1:0] beat_count;
  logic [1:0] beat_count_next;
  logic       beat_pop;

  function automatic logic line_free(input logic [7:0] line, input logic [7:0] rows_done,
                                     input logic ring3);
    logic [8:0] line_wide;
    logic [8:0] done_wide;
    line_wide = {1'b0, line};
    done_wide = {1'b0, rows_done};
    if (ring3) begin
      line_free = (line_wide < 9'd3) | (done_wide + 9'd1 >= line_wide);
    end else begin
      line_free = (line_wide == 9'd0) | (done_wide >= line_wide);
    end
  endfunction

  assign accept = pix_tvalid & pix_tready;
  assign frame_begins = accept & pix_tuser & ~in_frame;
  assign line_closes = accept & pix_tlast & (in_frame | pix_tuser);
  assign frame_closes = line_closes & ({1'b0, lines_accepted} + 9'd1 == {1'b0, height});
  assign in_frame_next = (in_frame | frame_begins) & ~frame_done;
  assign ended_next = (frame_ended | frame_closes) & ~frame_done;

  assign line_free_now = line_free(lines_accepted, first_layer_rows_done, kernel3);
  assign line_free_after = line_free(lines_accepted + 8'd1, first_layer_rows_done, kernel3);
  assign line_free_next = line_closes ? line_free_after : line_free_now;

  assign beat_count_next = beat_count + {1'b0, accept} - {1'b0, beat_pop};
  assign room_next = beat_count_next < 2'd2;

  always_comb begin
    if (in_frame_next) begin
      ready_next = ~ended_next & line_free_next & room_next;
    end else begin
      ready_next = run & room_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      frame_ended <= 1'b0;
      lines_accepted <= '0;
      pix_tready <= 1'b0;
      frame_start <= 1'b0;
      sof_error <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      frame_ended <= ended_next;
      if (frame_done) begin
        lines_accepted <= '0;
      end else if (line_closes) begin
        lines_accepted <= lines_accepted + 8'd1;
      end
      pix_tready <= ready_next;
      frame_start <= frame_begins;
      sof_error <= accept & (in_frame ? pix_tuser : ~pix_tuser);
    end
  end

  assign frame_active = in_frame;

  // Register each beat before decoding it.
  // Two entries keep the stream at one beat a cycle, because pix_tready is decided a cycle ahead.
  logic [1:0][23:0] queue_pixel;
  logic [1:0]       queue_last;
  logic [1:0]       queue_user;
  logic             queue_write;
  logic             queue_read;

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_pixel[queue_write] <= pix_tdata[23:0];
      queue_last[queue_write] <= pix_tlast;
      queue_user[queue_write] <= pix_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      queue_write <= queue_write ^ accept;
      queue_read <= queue_read ^ beat_pop;
    end
  end

  // Handle the oldest beat
  pixel_state_t     state;
  logic [8:0]       column;
  logic [7:0]       row;
  logic [1:0]       row_phase;
  logic [2:0][23:0] packed_pixels;
  logic [6:0]       fill_word;
  logic             fill_flush;
  logic [1:0]       fill_position;
  logic             discard_last;

  logic             pending_valid;
  logic [3:0][23:0] pending_pixels;
  logic [1:0]       pending_bank;
  logic [7:0]       pending_addr;
  logic             pending_row_end;

  logic             beat_valid;
  logic [23:0]      beat_pixel;
  logic             beat_last;
  logic             beat_user;
  logic [1:0]       position;
  logic [6:0]       word_index;
  logic [6:0]       last_word;
  logic             line_end;
  logic             row_last;
  logic             pixel_beat;
  logic             beat_emits;
  logic             pending_free;
  logic             take_pixel;
  logic             fill_emits;
  logic             emit;
  logic             short_line;
  logic             long_line;
  logic             row_closes;
  logic [6:0]       emit_word;
  logic [3:0][23:0] emit_pixels;
  logic [4:0]       slot;
  logic [7:0]       slot_base;
  logic [1:0]       emit_bank;
  logic [7:0]       emit_addr;

  // Offset each colour by 128
  assign beat_valid = beat_count != 2'd0;
  assign beat_pixel = queue_pixel[queue_read] ^ 24'h808080;
  assign beat_last = queue_last[queue_read];
  assign beat_user = queue_user[queue_read];

  assign position = column[1:0];
  assign word_index = column[8:2];
  assign last_word = 7'((width - 9'd1) >> 2);
  assign line_end = {1'b0, column} + 10'd1 == {1'b0, width};
  assign row_last = {1'b0, row} + 9'd1 == {1'b0, height};

  assign pixel_beat = beat_valid & ((state == PIXEL_LINE) | ((state == PIXEL_IDLE) & beat_user));
  assign beat_emits = pixel_beat & ((position == 2'd3) | line_end);
  assign pending_free = ~pending_valid | write_done;
  assign take_pixel = pixel_beat & (~beat_emits | pending_free);
  assign beat_pop = take_pixel
                    | (beat_valid & (state == PIXEL_IDLE) & ~beat_user)
                    | (beat_valid & (state == PIXEL_DISCARD));
  assign fill_emits = (state == PIXEL_FILL) & pending_free;
  assign emit = (take_pixel & beat_emits) | fill_emits;
  assign short_line = take_pixel & beat_last & ~line_end;
  assign long_line = take_pixel & ~beat_last & line_end;
  assign row_closes = (take_pixel & line_end) | (fill_emits & (fill_word == last_word));

  // Assemble the word, zero beyond the last pixel
  always_comb begin
    emit_pixels = '0;
    for (int j = 0; j < 3; j++) begin
      if (fill_emits) begin
        if (fill_flush && (2'(j) <= fill_position)) begin
          emit_pixels[j] = packed_pixels[j];
        end
      end else if (2'(j) < position) begin
        emit_pixels[j] = packed_pixels[j];
      end else if (2'(j) == position) begin
        emit_pixels[j] = beat_pixel;
      end
    end
    if (!fill_emits && (position == 2'd3)) begin
      emit_pixels[3] = beat_pixel;
    end
  end

  // Place the word in layer 0's ring
  assign emit_word = fill_emits ? fill_word : word_index;
  assign slot = {1'b0, first_layer.ring_base} + {3'b000, kernel3 ? row_phase : 2'd0};
  assign slot_base = {slot[3:2], 6'b000000} + {1'b0, slot[4:2], 4'b0000};

  always_comb begin
    if (kernel3) begin
      emit_bank = slot[1:0];
      emit_addr = slot_base + {1'b0, emit_word};
    end else begin
      emit_bank = emit_word[1:0];
      emit_addr = slot_base + {3'b000, emit_word[6:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PIXEL_IDLE;
      column <= '0;
      row <= '0;
      row_phase <= '0;
      fill_flush <= 1'b0;
      pending_valid <= 1'b0;
      rows_written <= '0;
      words_written <= '0;
      line_error <= 1'b0;
    end else begin
      line_error <= short_line | long_line;

      // Step through the line
      if (take_pixel) begin
        if (line_end) begin
          column <= '0;
          if (!beat_last) begin
            state <= PIXEL_DISCARD;
          end else if (row_last) begin
            state <= PIXEL_IDLE;
          end else begin
            state <= PIXEL_LINE;
          end
        end else if (beat_last) begin
          column <= '0;
          state <= PIXEL_FILL;
        end else begin
          column <= column + 9'd1;
          state <= PIXEL_LINE;
        end
      end else if (fill_emits && (fill_word == last_word)) begin
        if (row_last) begin
          state <= PIXEL_IDLE;
        end else begin
          state <= PIXEL_LINE;
        end
      end else if (beat_pop && beat_last && (state == PIXEL_DISCARD)) begin
        if (discard_last) begin
          state <= PIXEL_IDLE;
        end else begin
          state <= PIXEL_LINE;
        end
      end

      // Fill a short line with zero words
      if (short_line) begin
        fill_flush <= position != 2'd3;
      end else if (fill_emits) begin
        fill_flush <= 1'b0;
      end

      if (row_closes) begin
        row <= row + 8'd1;
        row_phase <= (row_phase == 2'd2) ? 2'd0 : row_phase + 2'd1;
      end

      if (emit) begin
        pending_valid <= 1'b1;
      end else if (write_done) begin
        pending_valid <= 1'b0;
      end

      // Count words that reached the ring
      if (write_done) begin
        if (pending_row_end) begin
          rows_written <= rows_written + 8'd1;
          words_written <= '0;
        end else begin
          words_written <= words_written + 7'd1;
        end
      end

      if (frame_done) begin
        column <= '0;
        row <= '0;
        row_phase <= '0;
        rows_written <= '0;
        words_written <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      if (take_pixel && !beat_emits && (position == 2'(j))) begin
        packed_pixels[j] <= beat_pixel;
      end
    end
    if (short_line) begin
      fill_position <= position;
      if (position == 2'd3) begin
        fill_word <= word_index + 7'd1;
      end else begin
        fill_word <= word_index;
      end
    end else if (fill_emits) begin
      fill_word <= fill_word + 7'd1;
    end
    if (take_pixel && line_end) begin
      discard_last <= row_last;
    end
    if (emit) begin
      pending_pixels <= emit_pixels;
      pending_bank <= emit_bank;
      pending_addr <= emit_addr;
      pending_row_end <= emit_word == last_word;
    end
  end

  assign write_valid = pending_valid;
  assign write_bank = pending_bank;
  assign write_addr = pending_addr;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      write_data[32 * j +: 32] = {8'h00, pending_pixels[j]};
    end
  end

endmodule
