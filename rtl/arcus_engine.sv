// Convolution engine

module arcus_engine
  import arcus_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          test_enable,
  input  logic          run,
  input  frame_cfg_t    frame_cfg,
  input  layer_desc_t   layer_desc [MAX_LAYERS],

  input  logic [31:0]   pix_tdata,
  input  logic          pix_tvalid,
  output logic          pix_tready,
  input  logic          pix_tlast,
  input  logic          pix_tuser,

  input  logic          weight_req,
  input  logic          weight_write,
  input  logic [12:0]   weight_addr,
  input  logic [31:0]   weight_wdata,
  output logic          weight_ack,
  output logic [31:0]   weight_rdata,

  output logic          head_valid,
  output logic [1:0]    head_kind,
  output logic [63:0]   head_logits,
  output logic [8:0]    head_gx,
  output logic [7:0]    head_gy,
  output logic [1:0]    head_anchor,
  input  logic          head_credit,

  input  logic          frame_done,
  output logic          frame_active,
  output logic          frame_start,
  output logic          mac_issue,
  output logic          sof_error,
  output logic          line_error
);

  // Ingress to row buffer
  logic         ingress_valid;
  logic [1:0]   ingress_bank;
  logic [7:0]   ingress_addr;
  logic [127:0] ingress_data;
  logic         ingress_done;
  logic [7:0]   ingress_rows;
  logic [6:0]   ingress_words;
  logic [7:0]   first_layer_rows_done;

  // Sequencer to feeder
  logic         prepare;
  logic [2:0]   prepare_layer;
  logic [7:0]   prepare_row;
  logic [1:0]   prepare_phase;
  logic         command_valid;
  logic         command_accept;
  logic [1:0]   command_kx;
  logic [1:0]   command_ky;
  logic         command_first_column;
  logic         command_last_column;
  logic         feed_stall;

  // Feeder to row buffer
  logic [3:0]        read_enable;
  logic [3:0][7:0]   read_addr;
  logic [3:0][127:0] read_data;
  logic [31:0]       feed_data;

  // Datapath commands
  logic         issue_valid;
  logic         issue_first;
  logic         issue_last;
  logic [9:0]   issue_weight_addr;
  logic [2:0]   issue_layer;
  logic [7:0]   issue_y;
  logic [8:0]   issue_x;
  logic [3:0]   issue_og;
  logic         param_load;
  logic [9:0]   param_addr;
  logic [255:0] weight_word;
  logic         acc_valid;
  logic [191:0] acc_data;
  logic         datapath_busy;
  logic         datapath_hold;
  logic         merge_busy;
  logic         array_enable;
  logic         array_clk;

  // Requantizer outputs
  logic         rb_wr_valid;
  logic         rb_wr_ready;
  logic [1:0]   rb_wr_bank;
  logic [7:0]   rb_wr_addr;
  logic         rb_wr_upper;
  logic         rb_wr_max;
  logic [63:0]  rb_wr_data;
  logic         head_box_valid;
  logic [63:0]  head_box_logits;
  logic [8:0]   head_box_gx;
  logic [7:0]   head_box_gy;
  logic [1:0]   head_box_anchor;

  arcus_ingress u_ingress (
    .clk(clk),
    .rst(rst),
    .run(run),
    .first_layer(layer_desc[0]),
    .first_layer_rows_done(first_layer_rows_done),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .frame_done(frame_done),
    .write_valid(ingress_valid),
    .write_bank(ingress_bank),
    .write_addr(ingress_addr),
    .write_data(ingress_data),
    .write_done(ingress_done),
    .rows_written(ingress_rows),
    .words_written(ingress_words),
    .frame_active(frame_active),
    .frame_start(frame_start),
    .sof_error(sof_error),
    .line_error(line_error)
  );

  arcus_row_buffer u_row_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(read_data),
    .rb_wr_valid(rb_wr_valid),
    .rb_wr_ready(rb_wr_ready),
    .rb_wr_bank(rb_wr_bank),
    .rb_wr_addr(rb_wr_addr),
    .rb_wr_upper(rb_wr_upper),
    .rb_wr_max(rb_wr_max),
    .rb_wr_data(rb_wr_data),
    .merge_busy(merge_busy),
    .ingress_valid(ingress_valid),
    .ingress_bank(ingress_bank),
    .ingress_addr(ingress_addr),
    .ingress_data(ingress_data),
    .ingress_done(ingress_done)
  );

  arcus_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .frame_cfg(frame_cfg),
    .layer_desc(layer_desc),
    .frame_start(frame_start),
    .frame_done(frame_done),
    .ingress_rows(ingress_rows),
    .ingress_words(ingress_words),
    .first_layer_rows_done(first_layer_rows_done),
    .prepare(prepare),
    .prepare_layer(prepare_layer),
    .prepare_row(prepare_row),
    .prepare_phase(prepare_phase),
    .command_valid(command_valid),
    .command_accept(command_accept),
    .command_kx(command_kx),
    .command_ky(command_ky),
    .command_first_column(command_first_column),
    .command_last_column(command_last_column),
    .feed_stall(feed_stall),
    .issue_valid(issue_valid),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_weight_addr(issue_weight_addr),
    .issue_layer(issue_layer),
    .issue_y(issue_y),
    .issue_x(issue_x),
    .issue_og(issue_og),
    .param_load(param_load),
    .param_addr(param_addr),
    .datapath_busy(datapath_busy),
    .datapath_hold(datapath_hold),
    .merge_busy(merge_busy),
    .array_enable(array_enable),
    .head_box_valid(head_box_valid),
    .head_box_logits(head_box_logits),
    .head_box_gx(head_box_gx),
    .head_box_gy(head_box_gy),
    .head_box_anchor(head_box_anchor),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_logits(head_logits),
    .head_gx(head_gx),
    .head_gy(head_gy),
    .head_anchor(head_anchor),
    .head_credit(head_credit)
  );

  arcus_feeder u_feeder (
    .clk(clk),
    .rst(rst),
    .layer_desc(layer_desc),
    .prepare(prepare),
    .prepare_layer(prepare_layer),
    .prepare_row(prepare_row),
    .prepare_phase(prepare_phase),
    .command_valid(command_valid),
    .command_accept(command_accept),
    .command_kx(command_kx),
    .command_ky(command_ky),
    .command_first_column(command_first_column),
    .command_last_column(command_last_column),
    .feed_stall(feed_stall),
    .ingress_rows(ingress_rows),
    .ingress_words(ingress_words),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(read_data),
    .feed_data(feed_data)
  );

  arcus_weight_fetch u_weight_fetch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_weight_addr(issue_weight_addr),
    .param_load(param_load),
    .param_addr(param_addr),
    .weight_word(weight_word),
    .weight_req(weight_req),
    .weight_write(weight_write),
    .weight_addr(weight_addr),
    .weight_wdata(weight_wdata),
    .weight_ack(weight_ack),
    .weight_rdata(weight_rdata)
  );

  // Gate the array clock
  arcus_clock_gate u_array_gate (
    .clk(clk),
    .enable(array_enable),
    .test_enable(test_enable),
    .gated_clk(array_clk)
  );

  arcus_mac_array u_mac_array (
    .clk(array_clk),
    .rst(rst),
    .issue_valid(issue_valid),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .weight_word(weight_word),
    .feed_data(feed_data),
    .acc_valid(acc_valid),
    .acc_data(acc_data)
  );

  arcus_requant u_requant (
    .clk(clk),
    .rst(rst),
    .frame_cfg(frame_cfg),
    .layer_desc(layer_desc),
    .issue_valid(issue_valid),
    .issue_last(issue_last),
    .issue_layer(issue_layer),
    .issue_y(issue_y),
    .issue_x(issue_x),
    .issue_og(issue_og),
    .param_load(param_load),
    .weight_word(weight_word),
    .acc_valid(acc_valid),
    .acc_data(acc_data),
    .rb_wr_valid(rb_wr_valid),
    .rb_wr_ready(rb_wr_ready),
    .rb_wr_bank(rb_wr_bank),
    .rb_wr_addr(rb_wr_addr),
    .rb_wr_upper(rb_wr_upper),
    .rb_wr_max(rb_wr_max),
    .rb_wr_data(rb_wr_data),
    .head_box_valid(head_box_valid),
    .head_box_logits(head_box_logits),
    .head_box_gx(head_box_gx),
    .head_box_gy(head_box_gy),
    .head_box_anchor(head_box_anchor),
    .datapath_busy(datapath_busy),
    .datapath_hold(datapath_hold)
  );

  assign mac_issue = issue_valid;

endmodule
