// Core register block

module arcus_regs (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     lite_rst,
  output logic                     core_sees_lite_reset,

  input  logic                     request_toggle,
  input  logic                     request_write,
  input  logic [15:0]              request_addr,
  input  logic [31:0]              request_wdata,
  input  logic                     request_strobes_ok,
  output logic                     response_toggle,
  output logic                     response_error,
  output logic [31:0]              response_rdata,
  output logic                     irq_level,

  output logic                     run,
  output arcus_pkg::frame_cfg_t    frame_cfg,
  output arcus_pkg::layer_desc_t   layer_desc [arcus_pkg::MAX_LAYERS],

  output logic                     weight_req,
  output logic                     weight_write,
  output logic [12:0]              weight_addr,
  output logic [31:0]              weight_wdata,
  input  logic                     weight_ack,
  input  logic [31:0]              weight_rdata,
  output logic                     table_req,
  output logic                     table_write,
  output logic [7:0]               table_addr,
  output logic [31:0]              table_wdata,
  input  logic                     table_ack,
  input  logic [31:0]              table_rdata,

  input  logic                     frame_active,
  input  logic                     frame_start,
  input  logic                     mac_issue,
  input  logic                     sof_error,
  input  logic                     line_error,
  input  logic                     frame_done,
  input  logic [15:0]              box_count,
  input  logic                     overflow,
  input  logic [15:0]              nms_interval
);

  import arcus_pkg::*;

  localparam logic [31:0] BLOCK_ID = 32'h41524344;

  // Register slots below 0x0040
  localparam logic [3:0] SLOT_ID = 4'd0;
  localparam logic [3:0] SLOT_CTRL = 4'd1;
  localparam logic [3:0] SLOT_STATUS = 4'd2;
  localparam logic [3:0] SLOT_FRAME_SIZE = 4'd3;
  localparam logic [3:0] SLOT_LAYERS = 4'd4;
  localparam logic [3:0] SLOT_SCORE_MIN = 4'd5;
  localparam logic [3:0] SLOT_IOU_MAX = 4'd6;
  localparam logic [3:0] SLOT_GRID = 4'd7;
  localparam logic [3:0] SLOT_ANCHOR0 = 4'd8;
  localparam logic [3:0] SLOT_ANCHOR1 = 4'd9;
  localparam logic [3:0] SLOT_ANCHOR2 = 4'd10;
  localparam logic [3:0] SLOT_FRAME_COUNT = 4'd11;
  localparam logic [3:0] SLOT_BOX_COUNT = 4'd12;
  localparam logic [3:0] SLOT_PERF_MAC = 4'd13;
  localparam logic [3:0] SLOT_PERF_FRAME = 4'd14;
  localparam logic [3:0] SLOT_PERF_NMS = 4'd15;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT_ACK
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        request_start;
  logic        window_pending;
  logic        busy;

  logic        write_q;
  logic        strobes_ok_q;
  logic [12:0] word_q;
  logic [31:0] wdata_q;
  logic        hit_register;
  logic        hit_descriptor;
  logic        hit_table;
  logic        hit_weight;

  logic [3:0]  slot;
  logic [2:0]  layer;
  logic [1:0]  descriptor_word;
  logic        config_slot;
  logic        refused;
  logic        write_ok;
  logic        register_write;
  logic        descriptor_write;
  logic        window_start;
  logic [31:0] register_data;
  logic [31:0] descriptor_data;
  logic        answer_now;
  logic [31:0] answer_data;
  logic [1:0]  unused_address_bits;

  logic        irq_enable;
  logic        status_frame_done;
  logic        status_sof_error;
  logic        status_line_error;
  logic        status_overflow;
  logic [15:0] frame_count;
  logic [15:0] last_box_count;
  logic [15:0] last_nms_interval;
  logic [31:0] perf_mac;
  logic [31:0] perf_frame;
  logic        in_frame;
  logic [31:0] frame_cycles;
  logic [31:0] mac_cycles;
  frame_cfg_t  settings;
  layer_desc_t descriptors [MAX_LAYERS];

  // Mark the unused bits
  assign unused_address_bits = request_addr[1:0];

  assign busy = run | frame_active;

  // Follow the lite reset
  always_ff @(posedge clk) begin
    core_sees_lite_reset <= lite_rst;
  end

  // Take a new request
  always_ff @(posedge clk) begin
    if (rst | lite_rst) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_toggle;
    end
  end

  assign request_start = (state == IDLE) & (request_seen != response_toggle) & ~window_pending;

  // Hold the fields until the answer, so that a window access keeps its address
  always_ff @(posedge clk) begin
    if (request_start) begin
      write_q <= request_write;
      strobes_ok_q <= request_strobes_ok;
      word_q <= request_addr[14:2];
      wdata_q <= request_wdata;
      hit_register <= request_addr[15:6] == 10'h000;
      hit_descriptor <= request_addr[15:7] == 9'h002;
      hit_table <= request_addr[15:10] == 6'h04;
      hit_weight <= request_addr[15];
    end
  end

  // Decode the captured request
  assign slot = word_q[3:0];
  assign layer = word_q[4:2];
  assign descriptor_word = word_q[1:0];
  assign config_slot = (slot >= SLOT_FRAME_SIZE) & (slot <= SLOT_ANCHOR2);

  assign refused = ~(hit_register | hit_descriptor | hit_table | hit_weight)
                 | (write_q & ~strobes_ok_q)
                 | (busy & (hit_table | hit_weight))
                 | (busy & write_q & (hit_descriptor | (hit_register & config_slot)));

  assign write_ok = (state == EXECUTE) & write_q & ~refused;
  assign register_write = write_ok & hit_register;
  assign descriptor_write = write_ok & hit_descriptor;
  assign window_start = (state == EXECUTE) & ~refused & (hit_table | hit_weight);

  // Sequence the request
  always_ff @(posedge clk) begin
    if (rst | lite_rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          state <= window_start ? WAIT_ACK : IDLE;
        end
        default: begin
          if (weight_ack | table_ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Keep a window access outstanding across a lite reset, so that its late answer is not taken for the next
  always_ff @(posedge clk) begin
    if (rst) begin
      window_pending <= 1'b0;
      weight_req <= 1'b0;
      table_req <= 1'b0;
    end else begin
      weight_req <= window_start & hit_weight;
      table_req <= window_start & hit_table;
      if (window_start) begin
        window_pending <= 1'b1;
      end else if (weight_ack | table_ack) begin
        window_pending <= 1'b0;
      end
    end
  end

  assign weight_write = write_q;
  assign weight_addr = word_q;
  assign weight_wdata = wdata_q;
  assign table_write = write_q;
  assign table_addr = word_q[7:0];
  assign table_wdata = wdata_q;

  // Answer the lite side
  assign answer_now = ((state == EXECUTE) & ~window_start) | ((state == WAIT_ACK) & (weight_ack | table_ack));

  always_comb begin
    if (state == WAIT_ACK) begin
      answer_data = table_ack ? table_rdata : weight_rdata;
    end else if (refused) begin
      answer_data = 32'h0;
    end else if (hit_descriptor) begin
      answer_data = descriptor_data;
    end else begin
      answer_data = register_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | lite_rst) begin
      response_toggle <= 1'b0;
    end else if (answer_now) begin
      response_toggle <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_now) begin
      response_error <= (state == EXECUTE) & refused;
      response_rdata <= answer_data;
    end
  end

  // Select the read data
  always_comb begin
    case (slot)
      SLOT_ID: register_data = BLOCK_ID;
      SLOT_CTRL: register_data = {30'h0, irq_enable, run};
      SLOT_STATUS: register_data = {27'h0, status_overflow, status_line_error, status_sof_error, status_frame_done, busy};
      SLOT_FRAME_SIZE: register_data = {8'h0, settings.frame_height, 7'h0, settings.frame_width};
      SLOT_LAYERS: register_data = {28'h0, settings.layer_count};
      SLOT_SCORE_MIN: register_data = {16'h0, settings.score_min};
      SLOT_IOU_MAX: register_data = {24'h0, settings.iou_max};
      SLOT_GRID: register_data = {7'h0, settings.due_margin, 13'h0, settings.grid_shift};
      SLOT_ANCHOR0: register_data = {7'h0, settings.anchor_height[0], 7'h0, settings.anchor_width[0]};
      SLOT_ANCHOR1: register_data = {7'h0, settings.anchor_height[1], 7'h0, settings.anchor_width[1]};
      SLOT_ANCHOR2: register_data = {7'h0, settings.anchor_height[2], 7'h0, settings.anchor_width[2]};
      SLOT_FRAME_COUNT: register_data = {16'h0, frame_count};
      SLOT_BOX_COUNT: register_data = {16'h0, last_box_count};
      SLOT_PERF_MAC: register_data = perf_mac;
      SLOT_PERF_FRAME: register_data = perf_frame;
      SLOT_PERF_NMS: register_data = {16'h0, last_nms_interval};
    endcase
  end

  always_comb begin
    case (descriptor_word)
      2'd0: descriptor_data = {8'h0, descriptors[layer].height, 7'h0, descriptors[layer].width};
      2'd1: descriptor_data = {4'h0, descriptors[layer].ring_base, 5'h0, descriptors[layer].relu, descriptors[layer].pool,
                               descriptors[layer].kernel3, 4'h0, descriptors[layer].out_groups, 3'h0, descriptors[layer].in_groups};
      2'd2: descriptor_data = {6'h0, descriptors[layer].param_base, 6'h0, descriptors[layer].weight_base};
      default: descriptor_data = 32'h0;
    endcase
  end

  // Update CTRL
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      irq_enable <= 1'b0;
    end else if (register_write & (slot == SLOT_CTRL)) begin
      run <= wdata_q[0];
      irq_enable <= wdata_q[1];
    end
  end

  // Let a hardware event win over a clear
  always_ff @(posedge clk) begin
    if (rst) begin
      status_frame_done <= 1'b0;
      status_sof_error <= 1'b0;
      status_line_error <= 1'b0;
      status_overflow <= 1'b0;
    end else begin
      if (register_write & (slot == SLOT_STATUS)) begin
        status_frame_done <= frame_done | (status_frame_done & ~wdata_q[1]);
        status_sof_error <= sof_error | (status_sof_error & ~wdata_q[2]);
        status_line_error <= line_error | (status_line_error & ~wdata_q[3]);
        status_overflow <= overflow | (status_overflow & ~wdata_q[4]);
      end else begin
        status_frame_done <= frame_done | status_frame_done;
        status_sof_error <= sof_error | status_sof_error;
        status_line_error <= line_error | status_line_error;
        status_overflow <= overflow | status_overflow;
      end
    end
  end

  assign irq_level = status_frame_done & irq_enable;

  // Write the frame settings
  always_ff @(posedge clk) begin
    if (rst) begin
      settings.frame_width <= 9'd320;
      settings.frame_height <= 8'd192;
      settings.layer_count <= 4'd5;
      settings.score_min <= 16'h8000;
      settings.iou_max <= 8'h80;
      settings.grid_shift <= 3'd4;
      settings.due_margin <= 9'd32;
      settings.anchor_width <= '0;
      settings.anchor_height <= '0;
    end else if (register_write) begin
      case (slot)
        SLOT_FRAME_SIZE: begin
          settings.frame_width <= wdata_q[8:0];
          settings.frame_height <= wdata_q[23:16];
        end
        SLOT_LAYERS: settings.layer_count <= wdata_q[3:0];
        SLOT_SCORE_MIN: settings.score_min <= wdata_q[15:0];
        SLOT_IOU_MAX: settings.iou_max <= wdata_q[7:0];
        SLOT_GRID: begin
          settings.grid_shift <= wdata_q[2:0];
          settings.due_margin <= wdata_q[24:16];
        end
        SLOT_ANCHOR0: begin
          settings.anchor_width[0] <= wdata_q[8:0];
          settings.anchor_height[0] <= wdata_q[24:16];
        end
        SLOT_ANCHOR1: begin
          settings.anchor_width[1] <= wdata_q[8:0];
          settings.anchor_height[1] <= wdata_q[24:16];
        end
        SLOT_ANCHOR2: begin
          settings.anchor_width[2] <= wdata_q[8:0];
          settings.anchor_height[2] <= wdata_q[24:16];
        end
        default: begin
        end
      endcase
    end
  end

  assign frame_cfg = settings;

  // Write the layer descriptors
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < MAX_LAYERS; i++) begin
        descriptors[i] <= '0;
      end
    end else if (descriptor_write) begin
      case (descriptor_word)
        2'd0: begin
          descriptors[layer].width <= wdata_q[8:0];
          descriptors[layer].height <= wdata_q[23:16];
        end
        2'd1: begin
          descriptors[layer].in_groups <= wdata_q[4:0];
          descriptors[layer].out_groups <= wdata_q[11:8];
          descriptors[layer].kernel3 <= wdata_q[16];
          descriptors[layer].pool <= wdata_q[17];
          descriptors[layer].relu <= wdata_q[18];
          descriptors[layer].ring_base <= wdata_q[27:24];
        end
        2'd2: begin
          descriptors[layer].weight_base <= wdata_q[9:0];
          descriptors[layer].param_base <= wdata_q[25:16];
        end
        default: begin
        end
      endcase
    end
  end

  assign layer_desc = descriptors;

  // Count cycles and MAC cycles of a frame
  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      frame_cycles <= '0;
      mac_cycles <= '0;
    end else if (frame_start) begin
      in_frame <= 1'b1;
      frame_cycles <= 32'd1;
      mac_cycles <= {31'h0, mac_issue};
    end else if (frame_done) begin
      in_frame <= 1'b0;
    end else if (in_frame) begin
      if (~&frame_cycles) begin
        frame_cycles <= frame_cycles + 32'd1;
      end
      if (mac_issue & ~&mac_cycles) begin
        mac_cycles <= mac_cycles + 32'd1;
      end
    end
  end

  // Latch the results at frame end
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
      last_box_count <= '0;
      last_nms_interval <= '0;
      perf_mac <= '0;
      perf_frame <= '0;
    end else if (frame_done) begin
      frame_count <= frame_count + 16'd1;
      last_box_count <= box_count;
      last_nms_interval <= nms_interval;
      perf_mac <= mac_cycles;
      perf_frame <= frame_cycles;
    end
  end

endmodule
