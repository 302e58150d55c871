// Arcus-DET top

module arcus_det (
  input  logic        clk,
  input  logic        lite_clk,
  input  logic        rst_n,
  input  logic        lite_rst_n,

  input  logic [31:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tlast,
  input  logic        pix_tuser,

  output logic [63:0] det_tdata,
  output logic        det_tvalid,
  input  logic        det_tready,
  output logic        det_tlast,

  input  logic [15:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [15:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        axil_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_lite_in,
  output logic        scan_lite_out
);

  import arcus_pkg::*;

  logic core_rst;
  logic lite_rst;
  logic test_enable;

  // Resets
  arcus_reset_sync u_core_reset (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst(core_rst)
  );

  arcus_reset_sync u_lite_reset (
    .clk(lite_clk), .rst_n(lite_rst_n), .test_mode(test_mode), .rst(lite_rst)
  );

  assign test_enable = scan_en | test_mode;

  // Chains are stitched in the layout
  assign scan_out = '0;
  assign scan_lite_out = 1'b0;

  // Lite to core request and response
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_strobes_ok;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        core_sees_lite_reset;
  logic        irq_level;

  arcus_axil_slave u_axil (
    .lite_clk(lite_clk),
    .lite_rst(lite_rst),
    .core_rst(core_rst),
    .core_sees_lite_reset(core_sees_lite_reset),
    .axil_awaddr(axil_awaddr), .axil_awvalid(axil_awvalid), .axil_awready(axil_awready),
    .axil_wdata(axil_wdata), .axil_wstrb(axil_wstrb), .axil_wvalid(axil_wvalid), .axil_wready(axil_wready),
    .axil_bresp(axil_bresp), .axil_bvalid(axil_bvalid), .axil_bready(axil_bready),
    .axil_araddr(axil_araddr), .axil_arvalid(axil_arvalid), .axil_arready(axil_arready),
    .axil_rdata(axil_rdata), .axil_rresp(axil_rresp), .axil_rvalid(axil_rvalid), .axil_rready(axil_rready),
    .axil_irq(axil_irq),
    .irq_level(irq_level),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .request_strobes_ok(request_strobes_ok),
    .response_toggle(response_toggle),
    .response_error(response_error),
    .response_rdata(response_rdata)
  );

  // Core registers
  logic          run;
  frame_cfg_t    frame_cfg;
  layer_desc_t   layer_desc [MAX_LAYERS];
  logic          weight_req;
  logic          weight_write;
  logic [12:0]   weight_addr;
  logic [31:0]   weight_wdata;
  logic          weight_ack;
  logic [31:0]   weight_rdata;
  logic          table_req;
  logic          table_write;
  logic [7:0]    table_addr;
  logic [31:0]   table_wdata;
  logic          table_ack;
  logic [31:0]   table_rdata;
  logic          frame_active;
  logic          frame_start;
  logic          mac_issue;
  logic          sof_error;
  logic          line_error;
  logic          frame_done;
  logic [15:0]   box_count;
  logic          overflow;
  logic [15:0]   nms_interval;

  arcus_regs u_regs (
    .clk(clk),
    .rst(core_rst),
    .lite_rst(lite_rst),
    .core_sees_lite_reset(core_sees_lite_reset),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .request_strobes_ok(request_strobes_ok),
    .response_toggle(response_toggle),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .irq_level(irq_level),
    .run(run),
    .frame_cfg(frame_cfg),
    .layer_desc(layer_desc),
    .weight_req(weight_req), .weight_write(weight_write), .weight_addr(weight_addr),
    .weight_wdata(weight_wdata), .weight_ack(weight_ack), .weight_rdata(weight_rdata),
    .table_req(table_req), .table_write(table_write), .table_addr(table_addr),
    .table_wdata(table_wdata), .table_ack(table_ack), .table_rdata(table_rdata),
    .frame_active(frame_active),
    .frame_start(frame_start),
    .mac_issue(mac_issue),
    .sof_error(sof_error),
    .line_error(line_error),
    .frame_done(frame_done),
    .box_count(box_count),
    .overflow(overflow),
    .nms_interval(nms_interval)
  );

  // Head stream
  logic        head_valid;
  logic [1:0]  head_kind;
  logic [63:0] head_logits;
  logic [8:0]  head_gx;
  logic [7:0]  head_gy;
  logic [1:0]  head_anchor;
  logic        head_credit;

  arcus_engine u_engine (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .test_enable(test_enable),
    .run(run),
    .frame_cfg(frame_cfg),
    .layer_desc(layer_desc),
    .pix_tdata(pix_tdata), .pix_tvalid(pix_tvalid), .pix_tready(pix_tready),
    .pix_tlast(pix_tlast), .pix_tuser(pix_tuser),
    .weight_req(weight_req), .weight_write(weight_write), .weight_addr(weight_addr),
    .weight_wdata(weight_wdata), .weight_ack(weight_ack), .weight_rdata(weight_rdata),
    .head_valid(head_valid), .head_kind(head_kind), .head_logits(head_logits),
    .head_gx(head_gx), .head_gy(head_gy), .head_anchor(head_anchor), .head_credit(head_credit),
    .frame_done(frame_done),
    .frame_active(frame_active),
    .frame_start(frame_start),
    .mac_issue(mac_issue),
    .sof_error(sof_error),
    .line_error(line_error)
  );

  arcus_post u_post (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .test_enable(test_enable),
    .frame_cfg(frame_cfg),
    .head_valid(head_valid), .head_kind(head_kind), .head_logits(head_logits),
    .head_gx(head_gx), .head_gy(head_gy), .head_anchor(head_anchor), .head_credit(head_credit),
    .table_req(table_req), .table_write(table_write), .table_addr(table_addr),
    .table_wdata(table_wdata), .table_ack(table_ack), .table_rdata(table_rdata),
    .det_tdata(det_tdata), .det_tvalid(det_tvalid), .det_tready(det_tready), .det_tlast(det_tlast),
    .frame_done(frame_done),
    .box_count(box_count),
    .overflow(overflow),
    .nms_interval(nms_interval)
  );

endmodule
