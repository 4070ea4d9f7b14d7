// Spikenard-QRT queue-position tracker, top level
module qrt #(
  parameter int N_ENGINES = 6
) (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         feed_valid,
  input  logic [127:0] feed_data,
  output logic         feed_ready,
  input  logic         own_valid,
  input  logic [71:0]  own_data,
  output logic         own_ready,
  output logic         rank_valid,
  output logic [95:0]  rank_data,
  input  logic         rank_ready,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  import qrt_pkg::*;

  // Resets
  logic core_reset;
  logic reg_reset;

  // Sweeps
  logic dispatch_sweep_done;
  logic level_sweep_done;
  logic own_sweep_done;
  logic [N_ENGINES-1:0] engine_sweep_done;
  logic core_ready;

  // Ingress to dispatch
  logic msg_valid;
  logic msg_ready;
  msg_t msg;
  logic feed_accepted;
  logic own_accepted;

  // Dispatch and engines
  logic [N_ENGINES-1:0] cmd_valid;
  logic [N_ENGINES-1:0] cmd_ready;
  cmd_t [N_ENGINES-1:0] cmd;
  logic [N_ENGINES-1:0] notice_valid;
  logic [N_ENGINES-1:0] notice_ready;
  notice_t [N_ENGINES-1:0] notice;
  logic [N_ENGINES-1:0] engine_notice_valid;
  logic [N_ENGINES-1:0] engine_notice_ready;
  notice_t [N_ENGINES-1:0] engine_notice;
  logic [N_ENGINES-1:0] engine_busy;
  cmd_op_t [N_ENGINES-1:0] engine_op;
  logic [N_ENGINES-1:0][27:0] engine_scr;
  logic [N_ENGINES-1:0][7:0] engine_level;
  logic [N_ENGINES-1:0] engine_level_valid;
  logic [3:0] more_valid;
  logic [3:0][7:0] more_node;
  logic [N_ENGINES-1:0] more_release;
  logic [N_ENGINES-1:0] engine_not_found;

  // Level table
  logic dispatch_level_req_valid;
  logic dispatch_level_req_ready;
  level_req_t dispatch_level_req;
  logic dispatch_level_rsp_valid;
  logic [N_ENGINES-1:0] engine_level_req_valid;
  logic [N_ENGINES-1:0] engine_level_req_ready;
  level_req_t [N_ENGINES-1:0] engine_level_req;
  logic [N_ENGINES-1:0] engine_level_rsp_valid;
  logic own_level_req_valid;
  logic own_level_req_ready;
  level_req_t own_level_req;
  logic own_level_rsp_valid;
  logic [63:0] level_rsp_row;
  logic own_raise_pending;

  // Own table
  logic [N_ENGINES-1:0] event_valid;
  logic [N_ENGINES-1:0] event_ready;
  event_t [N_ENGINES-1:0] events;
  slot_state_t [63:0] slot_state;
  logic claim_valid;
  claim_t claim;
  logic direct_valid;
  logic direct_ready;
  direct_t direct;
  logic own_notice_valid;
  logic own_notice_ready;
  own_notice_t own_notice;
  logic record_valid;
  logic record_ready;
  logic [95:0] record;
  logic record_sent;

  // Registers
  logic [7:0] node_reserve;
  logic clear_book_incomplete;
  logic book_incomplete;
  logic map_drop;
  logic node_drop;
  logic level_drop;
  logic [1:0] dispatch_not_found;
  logic [8:0] live_levels;
  logic [N_ENGINES-1:0][7:0] engine_free;
  logic request_toggle;
  logic request_write;
  logic [7:0] request_address;
  logic [7:0] request_wdata;
  logic acknowledge_toggle;
  logic [31:0] read_data;

  // Chains are stitched by the flow
  assign scan_out = '0;

  qrt_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .reset_n(rst_core_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  qrt_reset_sync u_reg_reset_sync (
    .clk(clk_reg),
    .reset_n(rst_reg_n),
    .test_mode(test_mode),
    .reset(reg_reset)
  );

  assign core_ready = dispatch_sweep_done && level_sweep_done && own_sweep_done
                      && (&engine_sweep_done);

  qrt_feed_in u_feed_in (
    .clk(clk_core),
    .reset(core_reset),
    .core_ready(core_ready),
    .feed_valid(feed_valid),
    .feed_data(feed_data),
    .feed_ready(feed_ready),
    .own_valid(own_valid),
    .own_data(own_data),
    .own_ready(own_ready),
    .msg_valid(msg_valid),
    .msg_ready(msg_ready),
    .msg(msg),
    .feed_accepted(feed_accepted),
    .own_accepted(own_accepted)
  );

  qrt_dispatch #(
    .N_ENGINES(N_ENGINES)
  ) u_dispatch (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .sweep_done(dispatch_sweep_done),
    .msg_valid(msg_valid),
    .msg_ready(msg_ready),
    .msg(msg),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd(cmd),
    .notice_valid(notice_valid),
    .notice_ready(notice_ready),
    .notice(notice),
    .engine_busy(engine_busy),
    .engine_op(engine_op),
    .engine_scr(engine_scr),
    .engine_level(engine_level),
    .engine_level_valid(engine_level_valid),
    .more_valid(more_valid),
    .more_node(more_node),
    .more_release(more_release),
    .level_req_valid(dispatch_level_req_valid),
    .level_req_ready(dispatch_level_req_ready),
    .level_req(dispatch_level_req),
    .level_rsp_valid(dispatch_level_rsp_valid),
    .level_rsp_row(level_rsp_row),
    .slot_state(slot_state),
    .claim_valid(claim_valid),
    .claim(claim),
    .direct_valid(direct_valid),
    .direct_ready(direct_ready),
    .direct(direct),
    .own_notice_valid(own_notice_valid),
    .own_notice_ready(own_notice_ready),
    .own_notice(own_notice),
    .node_reserve(node_reserve),
    .clear_book_incomplete(clear_book_incomplete),
    .book_incomplete(book_incomplete),
    .map_drop(map_drop),
    .node_drop(node_drop),
    .level_drop(level_drop),
    .not_found(dispatch_not_found),
    .live_levels(live_levels),
    .engine_free(engine_free)
  );

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    qrt_engine #(
      .ENGINE(e)
    ) u_engine (
      .clk(clk_core),
      .reset(core_reset),
      .scan_en(scan_en),
      .sweep_done(engine_sweep_done[e]),
      .cmd_valid(cmd_valid[e]),
      .cmd_ready(cmd_ready[e]),
      .cmd(cmd[e]),
      .level_req_valid(engine_level_req_valid[e]),
      .level_req_ready(engine_level_req_ready[e]),
      .level_req(engine_level_req[e]),
      .level_rsp_valid(engine_level_rsp_valid[e]),
      .level_rsp_row(level_rsp_row),
      .own_raise_pending(own_raise_pending),
      .event_valid(event_valid[e]),
      .event_ready(event_ready[e]),
      .event_out(events[e]),
      .notice_valid(engine_notice_valid[e]),
      .notice_ready(engine_notice_ready[e]),
      .notice(engine_notice[e]),
      .busy(engine_busy[e]),
      .running_op(engine_op[e]),
      .running_scr(engine_scr[e]),
      .running_level(engine_level[e]),
      .running_level_valid(engine_level_valid[e]),
      .more_valid(more_valid),
      .more_node(more_node),
      .more_release(more_release[e]),
      .not_found(engine_not_found[e])
    );

    // The engine hands its notice over and takes its next command, so dispatch can finish a
    // message that waits for room in this engine's queue before it takes the notice.
    qrt_hold #(
      .WIDTH($bits(notice_t))
    ) u_notice_hold (
      .clk(clk_core),
      .reset(core_reset),
      .in_valid(engine_notice_valid[e]),
      .in_ready(engine_notice_ready[e]),
      .in_data(engine_notice[e]),
      .out_valid(notice_valid[e]),
      .out_ready(notice_ready[e]),
      .out_data(notice[e])
    );
  end

  qrt_level_table #(
    .N_ENGINES(N_ENGINES)
  ) u_level_table (
    .clk(clk_core),
    .reset(core_reset),
    .sweep_done(level_sweep_done),
    .dispatch_req_valid(dispatch_level_req_valid),
    .dispatch_req_ready(dispatch_level_req_ready),
    .dispatch_req(dispatch_level_req),
    .dispatch_rsp_valid(dispatch_level_rsp_valid),
    .engine_req_valid(engine_level_req_valid),
    .engine_req_ready(engine_level_req_ready),
    .engine_req(engine_level_req),
    .engine_rsp_valid(engine_level_rsp_valid),
    .own_req_valid(own_level_req_valid),
    .own_req_ready(own_level_req_ready),
    .own_req(own_level_req),
    .own_rsp_valid(own_level_rsp_valid),
    .rsp_row(level_rsp_row)
  );

  qrt_own_table #(
    .N_ENGINES(N_ENGINES)
  ) u_own_table (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .sweep_done(own_sweep_done),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .events(events),
    .slot_state(slot_state),
    .claim_valid(claim_valid),
    .claim(claim),
    .direct_valid(direct_valid),
    .direct_ready(direct_ready),
    .direct(direct),
    .own_notice_valid(own_notice_valid),
    .own_notice_ready(own_notice_ready),
    .own_notice(own_notice),
    .own_raise_pending(own_raise_pending),
    .level_req_valid(own_level_req_valid),
    .level_req_ready(own_level_req_ready),
    .level_req(own_level_req),
    .level_rsp_valid(own_level_rsp_valid),
    .level_rsp_row(level_rsp_row),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record(record)
  );

  qrt_rank_out u_rank_out (
    .clk(clk_core),
    .reset(core_reset),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record(record),
    .rank_valid(rank_valid),
    .rank_ready(rank_ready),
    .rank_data(rank_data),
    .record_sent(record_sent)
  );

  qrt_reg_if u_reg_if (
    .clk(clk_reg),
    .reset(reg_reset),
    .core_reset(core_reset),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .acknowledge_toggle(acknowledge_toggle),
    .read_data(read_data)
  );

  qrt_regs #(
    .N_ENGINES(N_ENGINES)
  ) u_regs (
    .clk(clk_core),
    .reset(core_reset),
    .reg_reset(reg_reset),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .acknowledge_toggle(acknowledge_toggle),
    .read_data(read_data),
    .core_ready(core_ready),
    .book_incomplete(book_incomplete),
    .feed_accepted(feed_accepted),
    .own_accepted(own_accepted),
    .record_sent(record_sent),
    .map_drop(map_drop),
    .node_drop(node_drop),
    .level_drop(level_drop),
    .dispatch_not_found(dispatch_not_found),
    .engine_not_found(engine_not_found),
    .live_levels(live_levels),
    .engine_free(engine_free),
    .node_reserve(node_reserve),
    .clear_book_incomplete(clear_book_incomplete)
  );

endmodule
