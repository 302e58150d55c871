// Detection FIFO and stream master

module arcus_egress (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [1:0]            emit_valid,
  input  arcus_pkg::box_t [1:0] emit_box,
  input  logic                  trailer_valid,
  input  logic [15:0]           trailer_nms,
  output logic [3:0]            fifo_count,

  output logic [63:0]           det_tdata,
  output logic                  det_tvalid,
  input  logic                  det_tready,
  output logic                  det_tlast,

  output logic                  frame_done,
  output logic [15:0]           box_count,
  output logic [15:0]           nms_interval
);

  import arcus_pkg::*;

  localparam int POINTER_BITS = $clog2(DET_FIFO_DEPTH);

  // Pushes, trailer marks on the first port only
  logic                    first_push;
  logic                    second_push;
  logic [63:0]             first_data;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  assign first_push = trailer_valid | emit_valid[0];
  assign second_push = emit_valid[1];
  assign first_data = trailer_valid ? 64'(trailer_nms) : emit_box[0];
  assign second_pointer = first_push ? write_pointer + POINTER_BITS'(1) : write_pointer;

  // Slots; a trailer mark carries the frame's pass interval in its low bits
  logic [DET_FIFO_DEPTH-1:0]       slot_last;
  logic [DET_FIFO_DEPTH-1:0][63:0] slot_data;

  always_ff @(posedge clk) begin
    if (first_push) begin
      slot_data[write_pointer] <= first_data;
      slot_last[write_pointer] <= trailer_valid;
    end
    if (second_push) begin
      slot_data[second_pointer] <= emit_box[1];
      slot_last[second_pointer] <= 1'b0;
    end
  end

  // Ready loads the output register and pops the FIFO
  logic load;
  logic pop;

  assign load = ~det_tvalid | det_tready;
  assign pop = load & (fifo_count != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(first_push) + POINTER_BITS'(second_push);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      fifo_count <= fifo_count + 4'(first_push) + 4'(second_push) - 4'(pop);
    end
  end

  // Output register, with the trailer formed as it loads
  logic [15:0] beat_count;
  logic [15:0] frame_number;
  logic [15:0] pending_nms;

  always_ff @(posedge clk) begin
    if (rst) begin
      det_tvalid <= 1'b0;
      det_tlast <= 1'b0;
      beat_count <= '0;
      frame_number <= '0;
    end else if (load) begin
      det_tvalid <= pop;
      if (pop) begin
        det_tlast <= slot_last[read_pointer];
        if (slot_last[read_pointer]) begin
          beat_count <= '0;
          frame_number <= frame_number + 16'd1;
        end else begin
          beat_count <= beat_count + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (slot_last[read_pointer]) begin
        det_tdata <= {32'd0, frame_number, beat_count};
        pending_nms <= slot_data[read_pointer][15:0];
      end else begin
        det_tdata <= slot_data[read_pointer];
      end
    end
  end

  // Frame results when the trailer is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= det_tvalid & det_tready & det_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (det_tvalid & det_tready & det_tlast) begin
      box_count <= det_tdata[15:0];
      nms_interval <= pending_nms;
    end
  end

endmodule
