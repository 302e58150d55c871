// Window feeder

module arcus_feeder
  import arcus_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  // verilator lint_off UNUSEDSIGNAL
  // The feeder reads only the input shape and the ring of a layer
  input  layer_desc_t        layer_desc [MAX_LAYERS],
  // verilator lint_on UNUSEDSIGNAL

  input  logic               prepare,
  input  logic [2:0]         prepare_layer,
  input  logic [7:0]         prepare_row,
  input  logic [1:0]         prepare_phase,

  input  logic               command_valid,
  input  logic               command_accept,
  input  logic [1:0]         command_kx,
  input  logic [1:0]         command_ky,
  input  logic               command_first_column,
  input  logic               command_last_column,
  output logic               feed_stall,

  input  logic [7:0]         ingress_rows,
  input  logic [6:0]         ingress_words,

  output logic [3:0]         read_enable,
  output logic [3:0][7:0]    read_addr,
  input  logic [3:0][127:0]  read_data,

  output logic [31:0]        feed_data
);

  // verilator lint_off UNUSEDSIGNAL
  // Width, output groups, pooling and weight fields do not steer the reads
  layer_desc_t prepare_desc;
  // verilator lint_on UNUSEDSIGNAL
  logic        prepare_first_row;
  logic        prepare_last_row;
  logic [2:0][1:0] tap_phase;
  logic [2:0][1:0] tap_bank_next;
  logic [2:0][3:0] tap_base_next;
  logic [2:0]      tap_pad_next;
  logic [3:0]      bank_read_next;
  logic [3:0][3:0] bank_base_next;

  logic            kernel3;
  logic            first_layer;
  logic [7:0]      top_row;
  logic [4:0]      group_step;
  logic [12:0]     column_step;
  logic [2:0][1:0] tap_bank;
  logic            pad_above;
  logic            pad_below;
  logic [3:0]      bank_read;
  logic [3:0][3:0] bank_base;
  logic [13:0]     lane_index;
  logic [13:0]     lane_start;

  // Slot rows start every 80 words, five sixteens
  function automatic logic [3:0] slot_start(input logic [2:0] slot_row);
    slot_start = {slot_row[1:0], 2'b00} + {1'b0, slot_row};
  endfunction

  // Map the three window rows onto ring slots
  assign prepare_desc = layer_desc[prepare_layer];
  assign prepare_first_row = prepare_row == 8'd0;
  assign prepare_last_row = {1'b0, prepare_row} + 9'd1 == {1'b0, prepare_desc.height};

  always_comb begin
    tap_phase[0] = (prepare_phase == 2'd0) ? 2'd2 : prepare_phase - 2'd1;
    tap_phase[1] = prepare_phase;
    tap_phase[2] = (prepare_phase == 2'd2) ? 2'd0 : prepare_phase + 2'd1;
    for (int k = 0; k < 3; k++) begin
      logic [4:0] slot;
      slot = {1'b0, prepare_desc.ring_base} + {3'b000, tap_phase[k]};
      tap_bank_next[k] = slot[1:0];
      tap_base_next[k] = slot_start(slot[4:2]);
    end
    tap_pad_next[0] = prepare_first_row;
    tap_pad_next[1] = 1'b0;
    tap_pad_next[2] = prepare_last_row;
    for (int b = 0; b < ROW_BANKS; b++) begin
      bank_read_next[b] = 1'b0;
      bank_base_next[b] = slot_start({1'b0, prepare_desc.ring_base[3:2]});
      if (prepare_desc.kernel3) begin
        bank_base_next[b] = '0;
        for (int k = 0; k < 3; k++) begin
          if (tap_bank_next[k] == 2'(b)) begin
            bank_read_next[b] = ~tap_pad_next[k];
            bank_base_next[b] = tap_base_next[k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      kernel3 <= prepare_desc.kernel3;
      first_layer <= prepare_layer == 3'd0;
      if (prepare_desc.kernel3 && !prepare_last_row) begin
        top_row <= prepare_row + 8'd1;
      end else begin
        top_row <= prepare_row;
      end
      group_step <= prepare_desc.in_groups;
      column_step <= 13'd0 - {8'd0, prepare_desc.in_groups};
      tap_bank <= tap_bank_next;
      pad_above <= prepare_first_row;
      pad_below <= prepare_last_row;
      bank_read <= bank_read_next;
      bank_base <= bank_base_next;
    end
  end

  // Start one column left of the row for a 3x3 window
  assign lane_start = prepare_desc.kernel3 ? 14'd0 - {9'd0, prepare_desc.in_groups} : 14'd0;

  // Address the current command's lane
  logic        column_pad;
  logic        read_command;
  logic [11:0] word_index;
  logic [7:0]  word_offset;
  logic [1:0]  feed_bank;
  logic        feed_pad;

  assign column_pad = kernel3 & ((command_first_column & (command_kx == 2'd0))
                                 | (command_last_column & (command_kx == 2'd2)));
  assign read_command = ~kernel3 | ((command_ky == 2'd0) & ~column_pad);
  assign word_index = lane_index[13:2];
  assign word_offset = kernel3 ? lane_index[9:2] : lane_index[11:4];
  always_comb begin
    case (command_ky)
      2'd0: begin
        feed_bank = tap_bank[0];
        feed_pad = pad_above;
      end
      2'd1: begin
        feed_bank = tap_bank[1];
        feed_pad = 1'b0;
      end
      default: begin
        feed_bank = tap_bank[2];
        feed_pad = pad_below;
      end
    endcase
    if (!kernel3) begin
      feed_bank = lane_index[3:2];
      feed_pad = 1'b0;
    end else if (column_pad) begin
      feed_pad = 1'b1;
    end
  end

  // Wait for layer 0 words that the ingress has not written yet
  assign feed_stall = command_valid & first_layer & read_command
                      & (top_row == ingress_rows)
                      & (word_index >= {5'd0, ingress_words});

  always_ff @(posedge clk) begin
    if (prepare) begin
      lane_index <= lane_start;
    end else if (command_accept) begin
      if (!kernel3) begin
        lane_index <= lane_index + 14'd1;
      end else if (command_ky == 2'd2) begin
        if (command_kx == 2'd2) begin
          lane_index <= lane_index + {column_step, 1'b1};
        end else begin
          lane_index <= lane_index + {9'd0, group_step};
        end
      end
    end
  end

  // Read one window column
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
    end else begin
      for (int b = 0; b < ROW_BANKS; b++) begin
        if (kernel3) begin
          read_enable[b] <= command_accept & read_command & bank_read[b];
        end else begin
          read_enable[b] <= command_accept & (lane_index[3:2] == 2'(b));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < ROW_BANKS; b++) begin
      read_addr[b] <= {bank_base[b], 4'b0000} + word_offset;
    end
  end

  // Follow each command to its read data and feed cycle
  logic [3:0]      valid_delay;
  logic [2:0][1:0] lane_delay;
  logic [3:0][1:0] bank_delay;
  logic [3:0]      pad_delay;
  logic [1:0][3:0] read_delay;
  logic [3:0][31:0] lane_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
      read_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[2:0], command_accept};
      read_delay <= {read_delay[0], read_enable};
    end
  end

  always_ff @(posedge clk) begin
    lane_delay <= {lane_delay[1:0], lane_index[1:0]};
    bank_delay <= {bank_delay[2:0], feed_bank};
    pad_delay <= {pad_delay[2:0], feed_pad};
  end

  // Capture each bank's lane in the cycle after its read
  always_ff @(posedge clk) begin
    for (int b = 0; b < ROW_BANKS; b++) begin
      if (read_delay[1][b]) begin
        lane_word[b] <= read_data[b][32 * lane_delay[2] +: 32];
      end
    end
  end

  // Feed zero for padding and bubbles
  always_ff @(posedge clk) begin
    if (valid_delay[3] && !pad_delay[3]) begin
      feed_data <= lane_word[bank_delay[3]];
    end else begin
      feed_data <= '0;
    end
  end

endmodule
