// Revision 1.1 functional patch

(* eco_scope = "u_regs" *)
module arcus_r11_patch (
  (* eco_clock = "clknet_leaf_*_clk_root" *)
  input  logic        clk,

  // Outputs of existing registers, taken from their QN pins
  (* eco_qn = "u_core_reset.retime[1]" *)     input  logic        core_reset_qn,
  (* eco_qn = "u_post.u_egress.frame_done" *) input  logic        frame_done_qn,
  (* eco_qn = "u_post.u_suppress.overflow" *) input  logic        overflow_qn,
  (* eco_qn = "u_axil.address" *)             input  logic [13:0] address_qn,
  (* eco_qn = "u_regs.state" *)               input  logic [1:0]  state_qn,
  (* eco_qn = "u_regs.request_seen" *)        input  logic        request_seen_qn,
  (* eco_qn = "u_regs.response_toggle" *)     input  logic        response_toggle_qn,
  (* eco_qn = "u_regs.window_pending" *)      input  logic        window_pending_qn,
  (* eco_qn = "u_regs.write_q" *)             input  logic        write_q_qn,
  (* eco_qn = "u_regs.strobes_ok_q" *)        input  logic        strobes_ok_q_qn,
  (* eco_qn = "u_regs.hit_register" *)        input  logic        hit_register_qn,
  (* eco_qn = "u_regs.hit_descriptor" *)      input  logic        hit_descriptor_qn,
  (* eco_qn = "u_regs.hit_table" *)           input  logic        hit_table_qn,
  (* eco_qn = "u_regs.hit_weight" *)          input  logic        hit_weight_qn,

  // Next state of the changed registers, before and after
  (* eco_d = "u_regs.response_rdata" *)       input  logic [17:0] response_rdata_d_old,
  (* eco_d = "u_regs.response_error" *)       input  logic        response_error_d_old,
  (* eco_new_d = "u_regs.response_rdata" *)   output logic [17:0] response_rdata_d,
  (* eco_new_d = "u_regs.response_error" *)   output logic        response_error_d
);

  localparam logic [13:0] WORD_OVERFLOW_COUNT = 14'h0010;
  localparam int OVERFLOW_COUNT_BITS = 18;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] EXECUTE = 2'd1;

  logic        rst;
  logic        frame_done;
  logic        overflow;
  logic [13:0] address;
  logic [1:0]  state;
  logic        write_q;
  logic        strobes_ok_q;
  logic        hit_register;
  logic        hit_descriptor;
  logic        hit_table;
  logic        hit_weight;
  logic        request_start;
  logic        count_answered;

  logic        hit_overflow_count;
  logic [OVERFLOW_COUNT_BITS-1:0] overflow_running;
  logic [OVERFLOW_COUNT_BITS-1:0] last_overflow_count;

  // Take the register values from QN
  assign rst = ~core_reset_qn;
  assign frame_done = ~frame_done_qn;
  assign overflow = ~overflow_qn;
  assign address = ~address_qn;
  assign state = ~state_qn;
  assign write_q = ~write_q_qn;
  assign strobes_ok_q = ~strobes_ok_q_qn;
  assign hit_register = ~hit_register_qn;
  assign hit_descriptor = ~hit_descriptor_qn;
  assign hit_table = ~hit_table_qn;
  assign hit_weight = ~hit_weight_qn;

  // Start of a request, as in arcus_regs
  assign request_start = (state == IDLE) & (~request_seen_qn != ~response_toggle_qn) & window_pending_qn;

  // Decode the new address with the others
  always_ff @(posedge clk) begin
    if (request_start) begin
      hit_overflow_count <= address == WORD_OVERFLOW_COUNT;
    end
  end

  // Count rule-6 outcomes and keep the last frame's count
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_running <= '0;
      last_overflow_count <= '0;
    end else if (frame_done) begin
      overflow_running <= OVERFLOW_COUNT_BITS'(overflow);
      last_overflow_count <= overflow_running;
    end else if (overflow) begin
      overflow_running <= overflow_running + OVERFLOW_COUNT_BITS'(1);
    end
  end

  // Answer a request to 0x0040 in EXECUTE, which 1.0 refused for want of a hit (data 0, error 1). With no other decoder
  // hit, refused keeps only the OVERFLOW_COUNT miss and the partial-strobe write, and no window access starts.
  assign count_answered = (state == EXECUTE) & hit_overflow_count
                        & ~(hit_register | hit_descriptor | hit_table | hit_weight) & ~(write_q & ~strobes_ok_q);
  assign response_rdata_d = response_rdata_d_old | ({OVERFLOW_COUNT_BITS{count_answered}} & last_overflow_count);
  assign response_error_d = response_error_d_old & ~count_answered;

endmodule
