// Post-processing

module arcus_post (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  test_enable,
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

  output logic [63:0]           det_tdata,
  output logic                  det_tvalid,
  input  logic                  det_tready,
  output logic                  det_tlast,

  output logic                  frame_done,
  output logic [15:0]           box_count,
  output logic                  overflow,
  output logic [15:0]           nms_interval
);

  import arcus_pkg::*;

  // Decoder
  logic       box_valid;
  logic [1:0] box_kind;
  box_t       box_data;
  logic [7:0] box_gy;
  logic       box_ready;

  arcus_decoder u_decoder (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .frame_cfg(frame_cfg),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_logits(head_logits),
    .head_gx(head_gx),
    .head_gy(head_gy),
    .head_anchor(head_anchor),
    .head_credit(head_credit),
    .table_req(table_req),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_ack(table_ack),
    .table_rdata(table_rdata),
    .box_valid(box_valid),
    .box_kind(box_kind),
    .box_data(box_data),
    .box_gy(box_gy),
    .box_ready(box_ready)
  );

  // Stop the suppression clock while it waits for an item
  logic suppress_busy;
  logic suppress_enable;
  logic suppress_clk;

  assign suppress_enable = rst | suppress_busy | box_valid;

  arcus_clock_gate u_suppress_gate (
    .clk(clk),
    .enable(suppress_enable),
    .test_enable(test_enable),
    .gated_clk(suppress_clk)
  );

  // Suppression
  logic [3:0]  fifo_count;
  logic [1:0]  emit_valid;
  box_t [1:0]  emit_box;
  logic        trailer_valid;
  logic [15:0] trailer_nms;

  arcus_suppress u_suppress (
    .clk(suppress_clk),
    .rst(rst),
    .scan_en(scan_en),
    .grid_shift(frame_cfg.grid_shift),
    .due_margin(frame_cfg.due_margin),
    .iou_max(frame_cfg.iou_max),
    .box_valid(box_valid),
    .box_kind(box_kind),
    .box_data(box_data),
    .box_gy(box_gy),
    .box_ready(box_ready),
    .fifo_count(fifo_count),
    .emit_valid(emit_valid),
    .emit_box(emit_box),
    .trailer_valid(trailer_valid),
    .trailer_nms(trailer_nms),
    .overflow(overflow),
    .busy(suppress_busy)
  );

  // Detection output
  arcus_egress u_egress (
    .clk(clk),
    .rst(rst),
    .emit_valid(emit_valid),
    .emit_box(emit_box),
    .trailer_valid(trailer_valid),
    .trailer_nms(trailer_nms),
    .fifo_count(fifo_count),
    .det_tdata(det_tdata),
    .det_tvalid(det_tvalid),
    .det_tready(det_tready),
    .det_tlast(det_tlast),
    .frame_done(frame_done),
    .box_count(box_count),
    .nms_interval(nms_interval)
  );

endmodule
