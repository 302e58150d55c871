// Row buffer

module arcus_row_buffer
  import arcus_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [3:0]          read_enable,
  input  logic [3:0][7:0]     read_addr,
  output logic [3:0][127:0]   read_data,

  input  logic                rb_wr_valid,
  output logic                rb_wr_ready,
  input  logic [1:0]          rb_wr_bank,
  input  logic [7:0]          rb_wr_addr,
  input  logic                rb_wr_upper,
  input  logic                rb_wr_max,
  input  logic [63:0]         rb_wr_data,
  output logic                merge_busy,

  input  logic                ingress_valid,
  input  logic [1:0]          ingress_bank,
  input  logic [7:0]          ingress_addr,
  input  logic [127:0]        ingress_data,
  output logic                ingress_done
);

  typedef enum logic [2:0] {
    MERGE_IDLE,
    MERGE_READ,
    MERGE_WAIT,
    MERGE_CAPTURE,
    MERGE_WRITE,
    MERGE_WRITTEN
  } merge_state_t;

  merge_state_t merge_state;
  logic [1:0]   merge_bank;
  logic [7:0]   merge_addr;
  logic         merge_upper;
  logic         merge_max;
  logic [63:0]  merge_data;
  logic [127:0] merge_word;
  logic [127:0] merged_word;
  logic         merge_request;
  logic         merge_is_write;
  logic         merge_grant;
  logic         merge_accept;
  logic         ingress_grant;

  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0]        bank_from_merge;
  logic [3:0]        merge_hit;
  logic [3:0]        ingress_hit;

  // Accept a half-word write
  assign rb_wr_ready = (merge_state == MERGE_IDLE) | (merge_state == MERGE_WRITTEN);
  assign merge_accept = rb_wr_valid & rb_wr_ready;
  assign merge_request = (merge_state == MERGE_READ) | (merge_state == MERGE_WRITE);
  assign merge_is_write = merge_state == MERGE_WRITE;
  assign merge_grant = merge_request & ~read_enable[merge_bank];
  assign merge_busy = merge_state != MERGE_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_state <= MERGE_IDLE;
    end else begin
      case (merge_state)
        MERGE_READ: begin
          if (merge_grant) begin
            merge_state <= MERGE_WAIT;
          end
        end
        MERGE_WAIT: begin
          merge_state <= MERGE_CAPTURE;
        end
        MERGE_CAPTURE: begin
          merge_state <= MERGE_WRITE;
        end
        MERGE_WRITE: begin
          if (merge_grant) begin
            merge_state <= MERGE_WRITTEN;
          end
        end
        default: begin
          if (merge_accept) begin
            merge_state <= MERGE_READ;
          end else begin
            merge_state <= MERGE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (merge_accept) begin
      merge_bank <= rb_wr_bank;
      merge_addr <= rb_wr_addr;
      merge_upper <= rb_wr_upper;
      merge_max <= rb_wr_max;
      merge_data <= rb_wr_data;
    end
  end

  // Capture the old word in the cycle after its read
  always_ff @(posedge clk) begin
    if (merge_state == MERGE_CAPTURE) begin
      merge_word <= read_data[merge_bank];
    end
  end

  // Merge the new half
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic signed [7:0] old_byte;
      logic signed [7:0] new_byte;
      old_byte = merge_word[8 * i +: 8];
      new_byte = merge_data[8 * (i % 8) +: 8];
      if ((i >= 8) != merge_upper) begin
        merged_word[8 * i +: 8] = old_byte;
      end else if (merge_max && (old_byte > new_byte)) begin
        merged_word[8 * i +: 8] = old_byte;
      end else begin
        merged_word[8 * i +: 8] = new_byte;
      end
    end
  end

  // Arbitrate each bank: feeder, then merge, then ingress
  assign ingress_grant = ingress_valid & ~ingress_done & ~read_enable[ingress_bank]
                         & ~(merge_request & (merge_bank == ingress_bank));

  always_comb begin
    for (int b = 0; b < ROW_BANKS; b++) begin
      merge_hit[b] = merge_request & (merge_bank == 2'(b));
      ingress_hit[b] = ingress_valid & ~ingress_done & (ingress_bank == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      ingress_done <= 1'b0;
    end else begin
      bank_ce <= read_enable | merge_hit | ingress_hit;
      ingress_done <= ingress_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < ROW_BANKS; b++) begin
      if (read_enable[b]) begin
        bank_we[b] <= 1'b0;
        bank_addr[b] <= read_addr[b];
        bank_from_merge[b] <= 1'b0;
      end else if (merge_hit[b]) begin
        bank_we[b] <= merge_is_write;
        bank_addr[b] <= merge_addr;
        bank_from_merge[b] <= 1'b1;
      end else begin
        bank_we[b] <= 1'b1;
        bank_addr[b] <= ingress_addr;
        bank_from_merge[b] <= 1'b0;
      end
    end
  end

  // Instantiate the banks
  for (genvar b = 0; b < ROW_BANKS; b++) begin : g_bank
    logic [127:0] write_word;

    assign write_word = bank_from_merge[b] ? merged_word : ingress_data;

    arcus_sram #(.WORDS(ROW_WORDS), .BITS(ROW_BITS)) u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(write_word),
      .rdata(read_data[b])
    );
  end

endmodule
