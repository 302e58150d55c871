// AXI4-Lite slave and register block bench

module tb_front_axil;

  import arcus_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic clk;
  logic lite_clk;
  logic rst_n;
  logic lite_rst_n;
  logic core_rst;
  logic lite_rst;

  logic [15:0] axil_awaddr;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [15:0] axil_araddr;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready;
  logic        axil_irq;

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

  logic        run;
  frame_cfg_t  frame_cfg;
  layer_desc_t layer_desc [MAX_LAYERS];
  logic        weight_req;
  logic        weight_write;
  logic [12:0] weight_addr;
  logic [31:0] weight_wdata;
  logic        weight_ack;
  logic [31:0] weight_rdata;
  logic        table_req;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic        table_ack;
  logic [31:0] table_rdata;
  logic        frame_active;
  logic        frame_start;
  logic        mac_issue;
  logic        sof_error;
  logic        line_error;
  logic        frame_done;
  logic [15:0] box_count;
  logic        overflow;
  logic [15:0] nms_interval;

  logic        head_credit;
  logic        box_valid;
  logic [1:0]  box_kind;
  box_t        box_data;
  logic [7:0]  box_gy;

  int          errors;
  int          seed;
  bit          reset_window;

  // Run the lite clock at half rate, rising edges aligned
  initial begin
    clk = 1'b0;
    lite_clk = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  // Connect the design
  arcus_reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst(core_rst));
  arcus_reset_sync u_lite_reset (.clk(lite_clk), .rst_n(lite_rst_n), .test_mode(1'b0), .rst(lite_rst));

  arcus_axil_slave u_axil (
    .lite_clk(lite_clk), .lite_rst(lite_rst), .core_rst(core_rst),
    .core_sees_lite_reset(core_sees_lite_reset),
    .axil_awaddr(axil_awaddr), .axil_awvalid(axil_awvalid), .axil_awready(axil_awready),
    .axil_wdata(axil_wdata), .axil_wstrb(axil_wstrb), .axil_wvalid(axil_wvalid), .axil_wready(axil_wready),
    .axil_bresp(axil_bresp), .axil_bvalid(axil_bvalid), .axil_bready(axil_bready),
    .axil_araddr(axil_araddr), .axil_arvalid(axil_arvalid), .axil_arready(axil_arready),
    .axil_rdata(axil_rdata), .axil_rresp(axil_rresp), .axil_rvalid(axil_rvalid), .axil_rready(axil_rready),
    .axil_irq(axil_irq), .irq_level(irq_level),
    .request_toggle(request_toggle), .request_write(request_write), .request_addr(request_addr),
    .request_wdata(request_wdata), .request_strobes_ok(request_strobes_ok),
    .response_toggle(response_toggle), .response_error(response_error), .response_rdata(response_rdata)
  );

  arcus_regs u_regs (
    .clk(clk), .rst(core_rst), .lite_rst(lite_rst), .core_sees_lite_reset(core_sees_lite_reset),
    .request_toggle(request_toggle), .request_write(request_write), .request_addr(request_addr),
    .request_wdata(request_wdata), .request_strobes_ok(request_strobes_ok),
    .response_toggle(response_toggle), .response_error(response_error), .response_rdata(response_rdata),
    .irq_level(irq_level), .run(run), .frame_cfg(frame_cfg), .layer_desc(layer_desc),
    .weight_req(weight_req), .weight_write(weight_write), .weight_addr(weight_addr),
    .weight_wdata(weight_wdata), .weight_ack(weight_ack), .weight_rdata(weight_rdata),
    .table_req(table_req), .table_write(table_write), .table_addr(table_addr),
    .table_wdata(table_wdata), .table_ack(table_ack), .table_rdata(table_rdata),
    .frame_active(frame_active), .frame_start(frame_start), .mac_issue(mac_issue),
    .sof_error(sof_error), .line_error(line_error), .frame_done(frame_done),
    .box_count(box_count), .overflow(overflow), .nms_interval(nms_interval)
  );

  arcus_decoder u_decoder (
    .clk(clk), .rst(core_rst), .scan_en(1'b0), .frame_cfg(frame_cfg),
    .head_valid(1'b0), .head_kind(2'd0), .head_logits(64'h0), .head_gx(9'd0), .head_gy(8'd0),
    .head_anchor(2'd0), .head_credit(head_credit),
    .table_req(table_req), .table_write(table_write), .table_addr(table_addr),
    .table_wdata(table_wdata), .table_ack(table_ack), .table_rdata(table_rdata),
    .box_valid(box_valid), .box_kind(box_kind), .box_data(box_data), .box_gy(box_gy),
    .box_ready(1'b1)
  );

  // Answer weight accesses after a settable delay
  logic [31:0] weight_mem [8192];
  int          weight_delay;
  int          weight_wait;
  logic        weight_busy;
  logic        weight_op_write;
  logic [12:0] weight_op_addr;
  logic [31:0] weight_op_wdata;
  int          weight_requests;
  logic [12:0] last_weight_addr;

  always @(posedge clk) begin
    weight_ack <= 1'b0;
    if (core_rst) begin
      weight_busy <= 1'b0;
    end else if (weight_req) begin
      if (weight_busy) begin
        $error("weight request while one is outstanding");
        errors++;
      end
      weight_busy <= 1'b1;
      weight_wait <= weight_delay;
      weight_op_write <= weight_write;
      weight_op_addr <= weight_addr;
      weight_op_wdata <= weight_wdata;
      weight_requests <= weight_requests + 1;
      last_weight_addr <= weight_addr;
    end else if (weight_busy) begin
      if (weight_addr !== weight_op_addr || weight_write !== weight_op_write || weight_wdata !== weight_op_wdata) begin
        $error("weight request fields moved before the answer");
        errors++;
      end
      if (weight_wait == 0) begin
        weight_busy <= 1'b0;
        weight_ack <= 1'b1;
        weight_rdata <= weight_op_write ? $urandom() : weight_mem[weight_op_addr];
        if (weight_op_write) begin
          weight_mem[weight_op_addr] <= weight_op_wdata;
        end
      end else begin
        weight_wait <= weight_wait - 1;
      end
    end
  end

  // Check the protocol at mid lite cycle
  logic core_rst_seen;
  logic lite_reset_seen;
  logic b_hold;
  logic [1:0] b_hold_resp;
  logic r_hold;
  logic [1:0] r_hold_resp;
  logic [31:0] r_hold_data;
  int   accepted;
  int   answered;

  // Judge nothing before the first reset has acted
  bit checks_on;

  always @(posedge lite_clk) begin
    core_rst_seen <= core_rst;
    lite_reset_seen <= lite_rst | core_sees_lite_reset;
    if (lite_rst) begin
      checks_on <= 1'b1;
    end
  end

  always @(negedge lite_clk) begin
    if (!checks_on) begin
      b_hold <= 1'b0;
      r_hold <= 1'b0;
    end else begin
      if (axil_awready !== axil_wready) begin
        $error("awready and wready differ");
        errors++;
      end
      if (axil_awready && axil_arready) begin
        $error("read and write accepted together");
        errors++;
      end
      if (!reset_window && axil_awready && !(axil_awvalid && axil_wvalid)) begin
        $error("write ready without both valids");
        errors++;
      end
      if (!reset_window && axil_arready && !axil_arvalid) begin
        $error("read ready without valid");
        errors++;
      end
      if ((axil_awready || axil_arready) && (core_rst_seen || lite_reset_seen)) begin
        $error("ready raised during a reset");
        errors++;
      end
      if (b_hold && !(axil_bvalid && axil_bresp == b_hold_resp) && !lite_rst) begin
        $error("write response dropped or changed before bready");
        errors++;
      end
      if (r_hold && !(axil_rvalid && axil_rresp == r_hold_resp && axil_rdata == r_hold_data) && !lite_rst) begin
        $error("read response dropped or changed before rready");
        errors++;
      end
      b_hold <= axil_bvalid && !axil_bready;
      b_hold_resp <= axil_bresp;
      r_hold <= axil_rvalid && !axil_rready;
      r_hold_resp <= axil_rresp;
      r_hold_data <= axil_rdata;
    end
  end

  // Count transfers, dropping the open one on a lite reset
  always @(posedge lite_clk) begin
    if (lite_rst || !checks_on) begin
      accepted <= 0;
      answered <= 0;
    end else begin
      accepted <= accepted + int'(axil_awvalid && axil_awready) + int'(axil_arvalid && axil_arready);
      answered <= answered + int'(axil_bvalid && axil_bready) + int'(axil_rvalid && axil_rready);
      if ((axil_bvalid || axil_rvalid) && answered >= accepted) begin
        $error("response without an accepted transfer");
        errors++;
      end
      if (accepted > answered + 1) begin
        $error("more than one transfer open");
        errors++;
      end
    end
  end

  // Model the counters from the engine events
  logic        model_in_frame;
  logic [31:0] model_cycles;
  logic [31:0] model_macs;
  logic [31:0] expect_frames;
  logic [31:0] expect_boxes;
  logic [31:0] expect_macs;
  logic [31:0] expect_cycles;
  logic [31:0] expect_interval;

  always @(posedge clk) begin
    if (core_rst) begin
      model_in_frame = 1'b0;
      model_cycles = 0;
      model_macs = 0;
      expect_frames = 0;
      expect_boxes = 0;
      expect_macs = 0;
      expect_cycles = 0;
      expect_interval = 0;
    end else begin
      if (frame_done) begin
        expect_frames = {16'h0, 16'(expect_frames + 1)};
        expect_boxes = {16'h0, box_count};
        expect_interval = {16'h0, nms_interval};
        expect_macs = model_macs;
        expect_cycles = model_cycles;
      end
      if (frame_start) begin
        model_in_frame = 1'b1;
        model_cycles = 1;
        model_macs = 32'(mac_issue);
      end else if (frame_done) begin
        model_in_frame = 1'b0;
      end else if (model_in_frame) begin
        model_cycles = model_cycles + 1;
        model_macs = model_macs + 32'(mac_issue);
      end
    end
  end

  // Track the kind of the last accepted transfer
  logic last_accept_write;

  always @(posedge lite_clk) begin
    if (lite_rst) begin
      last_accept_write <= 1'b0;
    end else if (axil_awvalid && axil_awready) begin
      last_accept_write <= 1'b1;
    end else if (axil_arvalid && axil_arready) begin
      last_accept_write <= 1'b0;
    end
  end

  // Drive the master. It drops its transfer on a lite reset and starts no other until the slave has
  // seen that reset, as a master behind its own synchronizer would.
  bit ready_toggles;
  bit hold_responses;
  bit master_reset;
  bit master_hold;

  always @(negedge lite_rst_n) begin
    master_reset = 1'b1;
    master_hold = 1'b1;
    reset_window = 1'b1;
  end

  always @(posedge lite_rst) begin
    master_hold = 1'b0;
  end

  always @(negedge lite_rst) begin
    reset_window = 1'b0;
  end

  task automatic wait_master_hold();
    while (master_hold || !lite_rst_n) begin
      @(negedge lite_clk);
    end
  endtask

  function automatic logic response_ready();
    if (hold_responses) begin
      return 1'b0;
    end
    return ready_toggles ? 1'($urandom_range(0, 1)) : 1'b1;
  endfunction

  task automatic drop_master();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
  endtask

  task automatic write_access(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              output logic [1:0] resp, output bit dropped);
    int  address_lead;
    int  data_lead;
    int  cycle;
    bit  taken;
    address_lead = $urandom_range(0, 2);
    data_lead = $urandom_range(0, 2);
    dropped = 1'b0;
    wait_master_hold();
    master_reset = 1'b0;
    resp = 2'bxx;
    cycle = 0;
    taken = 1'b0;
    while (!taken) begin
      @(negedge lite_clk);
      if (master_reset) begin
        drop_master();
        dropped = 1'b1;
        return;
      end
      if (axil_awvalid && axil_wvalid && axil_awready) begin
        taken = 1'b1;
      end else begin
        if (cycle >= address_lead) begin
          axil_awaddr = addr;
          axil_awvalid = 1'b1;
        end
        if (cycle >= data_lead) begin
          axil_wdata = data;
          axil_wstrb = strb;
          axil_wvalid = 1'b1;
        end
        cycle++;
      end
    end
    taken = 1'b0;
    while (!taken) begin
      @(negedge lite_clk);
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      if (master_reset) begin
        drop_master();
        dropped = 1'b1;
        return;
      end
      axil_bready = response_ready();
      if (axil_bvalid && axil_bready) begin
        resp = axil_bresp;
        taken = 1'b1;
      end
    end
    @(negedge lite_clk);
    axil_bready = response_ready();
  endtask

  task automatic read_access(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                             output bit dropped);
    bit taken;
    dropped = 1'b0;
    wait_master_hold();
    master_reset = 1'b0;
    resp = 2'bxx;
    data = 'x;
    taken = 1'b0;
    repeat ($urandom_range(0, 1)) @(negedge lite_clk);
    while (!taken) begin
      @(negedge lite_clk);
      if (master_reset) begin
        drop_master();
        dropped = 1'b1;
        return;
      end
      if (axil_arvalid && axil_arready) begin
        taken = 1'b1;
      end else begin
        axil_araddr = addr;
        axil_arvalid = 1'b1;
      end
    end
    taken = 1'b0;
    while (!taken) begin
      @(negedge lite_clk);
      axil_arvalid = 1'b0;
      if (master_reset) begin
        drop_master();
        dropped = 1'b1;
        return;
      end
      axil_rready = response_ready();
      if (axil_rvalid && axil_rready) begin
        resp = axil_rresp;
        data = axil_rdata;
        taken = 1'b1;
      end
    end
    @(negedge lite_clk);
    axil_rready = response_ready();
  endtask

  task automatic check_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] want,
                             input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    bit dropped;
    write_access(addr, data, strb, resp, dropped);
    if (dropped || resp !== want) begin
      $error("write 0x%04h = 0x%08h: response %b, expected %b", addr, data, resp, want);
      errors++;
    end
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] want, input logic [1:0] want_resp = OKAY,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    logic [1:0] resp;
    bit dropped;
    read_access(addr, data, resp, dropped);
    if (dropped || resp !== want_resp || (data & mask) !== (want & mask)) begin
      $error("read 0x%04h: 0x%08h response %b, expected 0x%08h response %b", addr, data, resp, want, want_resp);
      errors++;
    end
  endtask

  // Model the registers
  logic [31:0] reset_value [16];
  logic [31:0] write_mask [16];
  logic [31:0] shadow [16];
  logic [31:0] descriptor_shadow [32];
  logic [31:0] descriptor_mask [4];

  initial begin
    reset_value = '{32'h41524344, 32'h0, 32'h0, 32'h00C00140, 32'h5, 32'h8000, 32'h80, 32'h00200004,
                    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    write_mask = '{32'h0, 32'h3, 32'h0, 32'h00FF01FF, 32'hF, 32'hFFFF, 32'hFF, 32'h01FF0007,
                   32'h01FF01FF, 32'h01FF01FF, 32'h01FF01FF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    descriptor_mask = '{32'h00FF01FF, 32'h0F070F1F, 32'h03FF03FF, 32'h0};
  end

  task automatic model_reset();
    for (int i = 0; i < 16; i++) begin
      shadow[i] = reset_value[i];
    end
    for (int i = 0; i < 32; i++) begin
      descriptor_shadow[i] = 32'h0;
    end
  endtask

  task automatic check_outputs();
    if (frame_cfg.frame_width !== shadow[3][8:0] || frame_cfg.frame_height !== shadow[3][23:16]
        || frame_cfg.layer_count !== shadow[4][3:0] || frame_cfg.score_min !== shadow[5][15:0]
        || frame_cfg.iou_max !== shadow[6][7:0] || frame_cfg.grid_shift !== shadow[7][2:0]
        || frame_cfg.due_margin !== shadow[7][24:16] || run !== shadow[1][0]) begin
      $error("frame settings differ from the registers");
      errors++;
    end
    for (int a = 0; a < 3; a++) begin
      if (frame_cfg.anchor_width[a] !== shadow[8 + a][8:0] || frame_cfg.anchor_height[a] !== shadow[8 + a][24:16]) begin
        $error("anchor %0d differs from its register", a);
        errors++;
      end
    end
    for (int l = 0; l < MAX_LAYERS; l++) begin
      if (layer_desc[l].width !== descriptor_shadow[4 * l][8:0] || layer_desc[l].height !== descriptor_shadow[4 * l][23:16]
          || layer_desc[l].in_groups !== descriptor_shadow[4 * l + 1][4:0] || layer_desc[l].out_groups !== descriptor_shadow[4 * l + 1][11:8]
          || layer_desc[l].kernel3 !== descriptor_shadow[4 * l + 1][16] || layer_desc[l].pool !== descriptor_shadow[4 * l + 1][17]
          || layer_desc[l].relu !== descriptor_shadow[4 * l + 1][18] || layer_desc[l].ring_base !== descriptor_shadow[4 * l + 1][27:24]
          || layer_desc[l].weight_base !== descriptor_shadow[4 * l + 2][9:0] || layer_desc[l].param_base !== descriptor_shadow[4 * l + 2][25:16]) begin
        $error("layer %0d descriptor differs from its words", l);
        errors++;
      end
    end
  endtask

  task automatic check_all_registers();
    shadow[11] = expect_frames;
    shadow[12] = expect_boxes;
    shadow[13] = expect_macs;
    shadow[14] = expect_cycles;
    shadow[15] = expect_interval;
    for (int i = 0; i < 16; i++) begin
      if (i != 2) begin
        check_read(16'(4 * i), shadow[i]);
      end
    end
    for (int i = 0; i < 32; i++) begin
      check_read(16'h0100 + 16'(4 * i), descriptor_shadow[i]);
    end
    check_outputs();
  endtask

  // Drive the engine events
  task automatic pulse(ref logic event_signal);
    @(negedge clk);
    event_signal = 1'b1;
    @(negedge clk);
    event_signal = 1'b0;
  endtask

  task automatic run_frame(input int length, output int cycles, output int macs);
    macs = 0;
    @(negedge clk);
    frame_start = 1'b1;
    for (int c = 0; c < length; c++) begin
      mac_issue = 1'($urandom_range(0, 1));
      macs += int'(mac_issue);
      @(negedge clk);
      frame_start = 1'b0;
    end
    mac_issue = 1'($urandom_range(0, 1));
    frame_done = 1'b1;
    box_count = 16'($urandom());
    nms_interval = 16'($urandom());
    @(negedge clk);
    frame_done = 1'b0;
    mac_issue = 1'b0;
    cycles = length;
  endtask

  // Apply the resets
  task automatic reset_both(input int core_cycles, input int lite_cycles);
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    drop_master();
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
      end
      begin
        repeat (lite_cycles) @(posedge lite_clk);
        #0.3;
        lite_rst_n = 1'b1;
      end
    join
    model_reset();
  endtask

  // Offer a read from the first cycle after the later reset release and count lite cycles to its ready
  task automatic check_first_access(input string what);
    logic [31:0] data;
    logic [1:0] resp;
    bit dropped;
    int waited;
    waited = 0;
    fork
      read_access(16'h0000, data, resp, dropped);
      begin
        while (!(axil_arvalid && axil_arready)) begin
          @(negedge lite_clk);
          waited++;
        end
      end
    join
    $display("%s: ready after %0d lite cycles, ID 0x%08h", what, waited, data);
    if (dropped || resp !== OKAY || data !== 32'h41524344) begin
      $error("%s: first access failed", what);
      errors++;
    end
    if (waited > 8) begin
      $error("%s: ready took %0d lite cycles", what, waited);
      errors++;
    end
  endtask

  // Check the reset values
  task automatic test_reset_values();
    $display("reset values");
    check_all_registers();
    check_read(16'h0008, 32'h0);
  endtask

  task automatic test_register_access();
    logic [31:0] value;
    $display("register read and write");
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 16; i++) begin
        value = $urandom();
        if (i == 1) begin
          value[0] = 1'b0;
        end
        if (i == 2) begin
          continue;
        end
        check_write(16'(4 * i), value, OKAY);
        shadow[i] = (shadow[i] & ~write_mask[i]) | (value & write_mask[i]);
      end
      for (int i = 0; i < 32; i++) begin
        value = $urandom();
        check_write(16'h0100 + 16'(4 * i), value, OKAY);
        descriptor_shadow[i] = value & descriptor_mask[i % 4];
      end
      check_all_registers();
    end

    // Read right after a write, ignoring the low address bits
    for (int i = 0; i < 8; i++) begin
      value = $urandom();
      check_write(16'h0014 | 16'($urandom_range(0, 3)), value, OKAY);
      shadow[5] = value & 32'hFFFF;
      check_read(16'h0014 | 16'($urandom_range(0, 3)), shadow[5]);
    end
  endtask

  task automatic test_refused();
    logic [15:0] unmapped [12];
    logic [31:0] value;
    logic [3:0]  strb;
    $display("SLVERR cases");
    unmapped = '{16'h0040, 16'h0044, 16'h00FC, 16'h0180, 16'h01FC, 16'h0200, 16'h0FFC, 16'h1400,
                 16'h2000, 16'h4000, 16'h7FFC, 16'h17F0};
    for (int i = 0; i < 12; i++) begin
      check_read(unmapped[i], 32'h0, SLVERR);
      check_write(unmapped[i], $urandom(), SLVERR);
    end

    // Try every strobe pattern but all four
    for (int i = 0; i < 16; i++) begin
      strb = 4'(i);
      if (strb == 4'hF) begin
        continue;
      end
      value = $urandom();
      check_write(16'h000C, value, SLVERR, strb);
      check_write(16'h0104, value, SLVERR, strb);
      check_write(16'h1000 + 16'(4 * i), value, SLVERR, strb);
    end
    check_all_registers();
  endtask

  task automatic test_busy(input bit by_run);
    int requests;
    $display("busy from %s", by_run ? "RUN" : "a frame");
    if (by_run) begin
      check_write(16'h0004, 32'h1, OKAY);
      shadow[1] = 32'h1;
    end else begin
      @(negedge clk);
      frame_active = 1'b1;
    end
    check_read(16'h0008, 32'h1);
    requests = weight_requests;
    for (int i = 3; i <= 10; i++) begin
      check_write(16'(4 * i), $urandom(), SLVERR);
    end
    check_write(16'h0100 + 16'(4 * $urandom_range(0, 31)), $urandom(), SLVERR);
    check_write(16'h1000 + 16'(4 * $urandom_range(0, 255)), $urandom(), SLVERR);
    check_read(16'h1000 + 16'(4 * $urandom_range(0, 255)), 32'h0, SLVERR);
    check_write(16'h8000 + 16'(4 * $urandom_range(0, 8191)), $urandom(), SLVERR);
    check_read(16'h8000 + 16'(4 * $urandom_range(0, 8191)), 32'h0, SLVERR);
    if (weight_requests != requests) begin
      $error("weight window reached while busy");
      errors++;
    end

    // Read, and write CTRL and STATUS, while busy
    check_all_registers();
    check_write(16'h0008, 32'h1F, OKAY);
    check_write(16'h0004, 32'h2, OKAY);
    shadow[1] = 32'h2;
    if (!by_run) begin
      check_read(16'h0008, 32'h1);
      @(negedge clk);
      frame_active = 1'b0;
    end
    check_read(16'h0008, 32'h0);
    check_write(16'h0010, 32'h3, OKAY);
    shadow[4] = 32'h3;
    check_all_registers();
  endtask

  task automatic test_status();
    logic [1:0] resp;
    bit dropped;
    $display("status bits, W1C and interrupt");
    check_write(16'h0004, 32'h2, OKAY);
    shadow[1] = 32'h2;
    pulse(sof_error);
    check_read(16'h0008, 32'h4);
    pulse(line_error);
    pulse(overflow);
    check_read(16'h0008, 32'h1C);
    if (axil_irq !== 1'b0) begin
      $error("interrupt without FRAME_DONE");
      errors++;
    end
    pulse(frame_done);
    check_read(16'h0008, 32'h1E);
    repeat (3) @(negedge lite_clk);
    if (axil_irq !== 1'b1) begin
      $error("interrupt missing");
      errors++;
    end
    check_write(16'h0004, 32'h0, OKAY);
    shadow[1] = 32'h0;
    repeat (3) @(negedge lite_clk);
    if (axil_irq !== 1'b0) begin
      $error("interrupt with IRQ_EN low");
      errors++;
    end
    check_write(16'h0004, 32'h2, OKAY);
    shadow[1] = 32'h2;
    check_write(16'h0008, 32'h0A, OKAY);
    check_read(16'h0008, 32'h14);
    check_write(16'h0008, 32'h14, OKAY);
    check_read(16'h0008, 32'h0);
    repeat (3) @(negedge lite_clk);
    if (axil_irq !== 1'b0) begin
      $error("interrupt after FRAME_DONE cleared");
      errors++;
    end

    // Raise an event in the very cycle of the clearing write
    for (int bit_index = 1; bit_index <= 4; bit_index++) begin
      pulse(frame_done);
      pulse(sof_error);
      pulse(line_error);
      pulse(overflow);
      fork
        write_access(16'h0008, 32'h1E, 4'hF, resp, dropped);
        begin
          @(negedge clk);
          while (!(u_regs.register_write && u_regs.slot == 4'd2)) begin
            @(negedge clk);
          end
          case (bit_index)
            1: frame_done = 1'b1;
            2: sof_error = 1'b1;
            3: line_error = 1'b1;
            default: overflow = 1'b1;
          endcase
          @(negedge clk);
          frame_done = 1'b0;
          sof_error = 1'b0;
          line_error = 1'b0;
          overflow = 1'b0;
        end
      join
      check_read(16'h0008, 32'(1) << bit_index);
      check_write(16'h0008, 32'h1E, OKAY);
    end
    check_read(16'h0008, 32'h0);
    check_write(16'h0004, 32'h0, OKAY);
    shadow[1] = 32'h0;
  endtask

  task automatic test_counters();
    int cycles;
    int macs;
    logic [15:0] boxes;
    logic [15:0] interval;
    $display("frame counters");
    for (int frame = 0; frame < 3; frame++) begin
      run_frame($urandom_range(5, 60), cycles, macs);
      boxes = box_count;
      interval = nms_interval;
      @(negedge clk);
      if (expect_macs != 32'(macs) || expect_cycles != 32'(cycles) || expect_boxes != {16'h0, boxes}
          || expect_interval != {16'h0, interval}) begin
        $error("counter model disagrees with the frame driver");
        errors++;
      end
      $display("  frame %0d: %0d cycles, %0d MAC cycles, FRAME_COUNT %0d", frame, cycles, macs, expect_frames);

      // Issue MAC cycles between frames, which are not counted
      repeat (5) begin
        @(negedge clk);
        mac_issue = 1'b1;
      end
      @(negedge clk);
      mac_issue = 1'b0;
      check_all_registers();
    end
    check_write(16'h0008, 32'h1E, OKAY);
    check_write(16'h0034, 32'hFFFF_FFFF, OKAY);
    check_write(16'h0000, 32'h0, OKAY);
    check_all_registers();
  endtask

  task automatic test_windows();
    logic [31:0] table_copy [256];
    logic [31:0] value;
    int word;
    int slice;
    $display("table and weight windows");
    for (int i = 0; i < 256; i++) begin
      table_copy[i] = $urandom();
      check_write(16'h1000 + 16'(4 * i), table_copy[i], OKAY);
    end
    for (int i = 0; i < 256; i++) begin
      check_read(16'h1000 + 16'(4 * i), table_copy[i]);
    end
    for (int i = 0; i < 40; i++) begin
      word = $urandom_range(0, 1023);
      slice = $urandom_range(0, 7);
      value = $urandom();
      weight_delay = $urandom_range(0, 6);
      check_write(16'h8000 + 16'(32 * word + 4 * slice), value, OKAY);
      if (last_weight_addr !== {10'(word), 3'(slice)}) begin
        $error("weight address %h for word %0d slice %0d", last_weight_addr, word, slice);
        errors++;
      end
      check_read(16'h8000 + 16'(32 * word + 4 * slice), value);
    end
    weight_delay = 0;
  endtask

  // Offer a read and a write in the same cycle. The other kind than the last accepted must go first.
  task automatic offer_both(input string what);
    int handshakes;
    int responses;
    int first;
    bit expect_write;
    bit drop_write;
    bit drop_read;
    @(negedge lite_clk);
    expect_write = ~last_accept_write;
    axil_awaddr = 16'h0018;
    axil_wdata = $urandom();
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_araddr = 16'h0018;
    axil_arvalid = 1'b1;
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    shadow[6] = axil_wdata & 32'hFF;
    handshakes = 0;
    responses = 0;
    first = -1;
    drop_write = 1'b0;
    drop_read = 1'b0;
    while (handshakes < 2 || responses < 2) begin
      @(negedge lite_clk);
      responses += int'(axil_bvalid) + int'(axil_rvalid);
      if (drop_write) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        drop_write = 1'b0;
      end
      if (drop_read) begin
        axil_arvalid = 1'b0;
        drop_read = 1'b0;
      end
      if (axil_awvalid && axil_awready) begin
        first = (first < 0) ? 1 : first;
        handshakes++;
        drop_write = 1'b1;
      end
      if (axil_arvalid && axil_arready) begin
        first = (first < 0) ? 0 : first;
        handshakes++;
        drop_read = 1'b1;
      end
    end
    @(negedge lite_clk);
    drop_master();
    repeat (6) @(negedge lite_clk);
    $display("  %s: %s first", what, first == 1 ? "write" : "read");
    if (first != int'(expect_write)) begin
      $error("%s: %s accepted first", what, first == 1 ? "write" : "read");
      errors++;
    end
  endtask

  task automatic test_priority();
    $display("read and write offered together");
    for (int round = 0; round < 4; round++) begin
      offer_both($sformatf("round %0d", round));
    end
    check_write(16'h0000, 32'h0, OKAY);
    offer_both("after a write");
    check_read(16'h0000, 32'h41524344);
    offer_both("after a read");
  endtask

  task automatic test_random_traffic(input int count);
    int kind;
    int index;
    logic [31:0] value;
    $display("random traffic, %0d transfers", count);
    for (int n = 0; n < count; n++) begin
      kind = $urandom_range(0, 9);
      index = $urandom_range(3, 10);
      value = $urandom();
      if (kind < 4) begin
        check_write(16'(4 * index), value, OKAY);
        shadow[index] = value & write_mask[index];
      end else if (kind < 8) begin
        check_read(16'(4 * index), shadow[index]);
      end else begin
        index = $urandom_range(0, 31);
        if (kind == 8) begin
          check_write(16'h0100 + 16'(4 * index), value, OKAY);
          descriptor_shadow[index] = value & descriptor_mask[index % 4];
        end else begin
          check_read(16'h0100 + 16'(4 * index), descriptor_shadow[index]);
        end
      end
    end
    check_outputs();
  endtask

  // Reset the core with an accepted transfer in flight
  task automatic test_core_reset(input bit write_kind, input int pulse_ps);
    logic [31:0] data;
    logic [1:0] resp;
    bit dropped;
    $display("core reset during a %s, pulse %0d ps", write_kind ? "write" : "read", pulse_ps);
    weight_delay = 60;
    fork
      begin
        if (write_kind) begin
          write_access(16'h8000 + 16'(4 * $urandom_range(0, 8191)), $urandom(), 4'hF, resp, dropped);
        end else begin
          read_access(16'h8000 + 16'(4 * $urandom_range(0, 8191)), data, resp, dropped);
        end
      end
      begin
        while (!weight_busy) begin
          @(negedge clk);
        end
        repeat ($urandom_range(1, 10)) @(negedge clk);
        #0.1;
        rst_n = 1'b0;
        #(real'(pulse_ps) / 1000.0);
        rst_n = 1'b1;
      end
    join
    weight_delay = 0;
    if (dropped || resp !== SLVERR || (!write_kind && data !== 32'h0)) begin
      $error("core reset: response %b data %h, expected SLVERR and 0", resp, data);
      errors++;
    end
    model_reset();

    // Offer the next access while the core reset still runs
    check_first_access("after core reset");
    check_all_registers();
  endtask

  // Sweep a core reset across register accesses
  task automatic test_core_reset_sweep();
    logic [31:0] data;
    logic [1:0] resp;
    bit dropped;
    int delay;
    int refused_count;
    $display("core reset swept across register accesses");
    refused_count = 0;
    for (int n = 0; n < 24; n++) begin
      delay = n;
      fork
        begin
          if (n % 2 == 1) begin
            write_access(16'h001C, 32'h0003_0002, 4'hF, resp, dropped);
          end else begin
            read_access(16'h0000, data, resp, dropped);
          end
        end
        begin
          @(negedge clk);
          repeat (delay / 2) @(negedge clk);
          #0.2;
          rst_n = 1'b0;
          #0.6;
          rst_n = 1'b1;
        end
      join
      if (dropped || !(resp === OKAY || resp === SLVERR)) begin
        $error("core reset sweep %0d: response %b", n, resp);
        errors++;
      end
      if (n % 2 == 0 && resp === OKAY && data !== 32'h41524344) begin
        $error("core reset sweep %0d: OKAY with data %h", n, data);
        errors++;
      end
      refused_count += int'(resp === SLVERR);
      if (n % 2 == 0 && resp === SLVERR && data !== 32'h0) begin
        $error("core reset sweep %0d: SLVERR with data %h", n, data);
        errors++;
      end
      repeat (12) @(negedge lite_clk);
      model_reset();

      // Accept a write answered OKAY that landed after the reset
      if (n % 2 == 1 && resp === OKAY) begin
        read_access(16'h001C, data, resp, dropped);
        if (data == 32'h0003_0002) begin
          shadow[7] = data;
        end
      end
      check_all_registers();
    end
    $display("  %0d of 24 transfers answered with SLVERR", refused_count);
  endtask

  // Reset the lite side during a transfer
  task automatic test_lite_reset(input int mode);
    logic [31:0] data;
    logic [1:0] resp;
    bit dropped;
    logic [31:0] value;
    $display("lite reset, case %0d", mode);
    value = $urandom();
    check_write(16'h0024, value, OKAY);
    shadow[9] = value & write_mask[9];
    weight_delay = (mode == 0) ? 40 : 0;
    hold_responses = mode == 2;
    fork
      begin
        case (mode)
          0: read_access(16'h8000 + 16'(4 * $urandom_range(0, 8191)), data, resp, dropped);
          1: write_access(16'h1000 + 16'(4 * $urandom_range(0, 255)), $urandom(), 4'hF, resp, dropped);
          default: read_access(16'h0024, data, resp, dropped);
        endcase
      end
      begin
        case (mode)
          0: begin
            while (!weight_busy) begin
              @(negedge clk);
            end
          end
          1: begin
            while (!(axil_awready && axil_awvalid)) begin
              @(negedge lite_clk);
            end
          end
          default: begin
            while (!axil_rvalid) begin
              @(negedge lite_clk);
            end
            repeat ($urandom_range(0, 3)) @(negedge lite_clk);
          end
        endcase
        #0.3;
        lite_rst_n = 1'b0;
        repeat ($urandom_range(1, 6)) @(posedge lite_clk);
        #0.3;
        lite_rst_n = 1'b1;
      end
    join
    weight_delay = 0;
    hold_responses = 1'b0;
    if (!dropped) begin
      $error("lite reset case %0d: the transfer was not dropped", mode);
      errors++;
    end
    repeat (2) @(negedge lite_clk);
    if (axil_bvalid || axil_rvalid) begin
      $error("lite reset case %0d: response after the reset", mode);
      errors++;
    end
    check_first_access("after lite reset");
    check_all_registers();
  endtask

  // Sweep a lite reset across register accesses
  task automatic test_lite_reset_sweep();
    logic [31:0] data;
    logic [1:0] resp;
    bit dropped;
    int delay;
    int dropped_count;
    $display("lite reset swept across register accesses");
    dropped_count = 0;
    for (int n = 0; n < 24; n++) begin
      delay = n;
      fork
        begin
          if (n % 2 == 1) begin
            write_access(16'h0020, 32'h0011_0022, 4'hF, resp, dropped);
          end else begin
            read_access(16'h0000, data, resp, dropped);
          end
        end
        begin
          @(negedge lite_clk);
          repeat (delay / 2) @(negedge lite_clk);
          #0.2;
          lite_rst_n = 1'b0;
          #1.0;
          lite_rst_n = 1'b1;
        end
      join
      dropped_count += int'(dropped);
      if (!dropped && (resp !== OKAY || (n % 2 == 0 && data !== 32'h41524344))) begin
        $error("lite reset sweep %0d: response %b data %h", n, resp, data);
        errors++;
      end

      // Accept the write if it landed before the reset
      if (n % 2 == 1) begin
        read_access(16'h0020, data, resp, dropped);
        if (data == 32'h0011_0022) begin
          shadow[8] = data;
        end
      end
      check_first_access($sformatf("lite reset sweep %0d", n));
      check_all_registers();
      check_write(16'h0020, 32'h0, OKAY);
      shadow[8] = 32'h0;
    end
    $display("  %0d of 24 transfers dropped", dropped_count);
  endtask

  // Stop a hung run
  initial begin
    #2ms;
    $display("state: waiting %b bvalid %b rvalid %b toggle %b/%b core state %0d pending %b aw %b w %b ar %b",
             u_axil.waiting, axil_bvalid, axil_rvalid, request_toggle, response_toggle, u_regs.state,
             u_regs.window_pending, axil_awvalid, axil_wvalid, axil_arvalid);
    $error("watchdog: bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    errors = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("tb_front_axil seed %0d", seed);
    ready_toggles = 1'b0;
    hold_responses = 1'b0;
    weight_delay = 0;
    weight_requests = 0;
    for (int i = 0; i < 8192; i++) begin
      weight_mem[i] = 32'h0;
    end
    frame_active = 1'b0;
    frame_start = 1'b0;
    mac_issue = 1'b0;
    sof_error = 1'b0;
    line_error = 1'b0;
    frame_done = 1'b0;
    overflow = 1'b0;
    box_count = 16'h0;
    nms_interval = 16'h0;
    axil_awaddr = 16'h0;
    axil_wdata = 32'h0;
    axil_wstrb = 4'h0;
    axil_araddr = 16'h0;

    // Power up, releasing the lite reset last
    reset_both(6, 6);
    check_first_access("after power-up reset");
    test_reset_values();
    reset_both(3, 3);
    offer_both("first offer after reset");
    test_register_access();
    test_refused();
    test_busy(1'b1);
    test_busy(1'b0);
    test_status();
    test_counters();
    test_windows();
    test_priority();

    ready_toggles = 1'b1;
    test_random_traffic(150);
    test_register_access();
    test_priority();
    ready_toggles = 1'b0;

    reset_both(20, 2);
    check_first_access("core reset released last");
    reset_both(2, 14);
    check_first_access("lite reset released last");
    check_all_registers();

    test_core_reset(1'b0, 300);
    test_core_reset(1'b1, 2500);
    ready_toggles = 1'b1;
    test_core_reset(1'b0, 1200);
    test_core_reset_sweep();
    ready_toggles = 1'b0;
    for (int mode = 0; mode < 3; mode++) begin
      test_lite_reset(mode);
    end
    test_lite_reset_sweep();
    test_random_traffic(40);

    $display("errors: %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
