module awa
  import awa_pkg::*;
(
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic rst_pa_n,
  input  logic rst_pb_n,
  input  logic hresetn,

  // host port a
  input  logic pa_cmd_valid,
  output logic pa_cmd_ready,
  input  logic [127:0] pa_cmd_data,
  output logic pa_gnt_valid,
  input  logic pa_gnt_ready,
  output logic [63:0] pa_gnt_data,

  // host port b
  input  logic pb_cmd_valid,
  output logic pb_cmd_ready,
  input  logic [127:0] pb_cmd_data,
  output logic pb_gnt_valid,
  input  logic pb_gnt_ready,
  output logic [63:0] pb_gnt_data,

  // back end
  output logic be_valid,
  input  logic be_ready,
  output logic [95:0] be_data,

  // ahb-lite slave
  input  logic hsel,
  input  logic [31:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [2:0] hburst,
  input  logic [3:0] hprot,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_quiet;
  logic core_reset;
  logic port_reset_a;
  logic port_reset_b;
  logic unused_quiet_a;
  logic unused_quiet_b;
  logic unused_asserted_core;
  logic unused_asserted_a;
  logic unused_asserted_b;

  awa_reset_sync u_rst_core (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .asserted(unused_asserted_core),
    .quiet(core_quiet),
    .reset(core_reset)
  );

  awa_reset_sync u_rst_pa (
    .clk(clk),
    .rst_pin_n(rst_pa_n),
    .test_mode(test_mode),
    .asserted(unused_asserted_a),
    .quiet(unused_quiet_a),
    .reset(port_reset_a)
  );

  awa_reset_sync u_rst_pb (
    .clk(clk),
    .rst_pin_n(rst_pb_n),
    .test_mode(test_mode),
    .asserted(unused_asserted_b),
    .quiet(unused_quiet_b),
    .reset(port_reset_b)
  );

  // lock-table initializer
  logic init_busy;
  logic init_we;
  logic [6:0] init_row;

  awa_init u_init (
    .clk(clk),
    .reset(core_reset),
    .busy(init_busy),
    .we(init_we),
    .row(init_row)
  );

  // control and status
  logic port_enable_a;
  logic port_enable_b;
  logic link_reset_a;
  logic link_reset_b;
  logic [15:0] retry_interval;
  logic recovering_a;
  logic recovering_b;
  logic [LANE_BITS:0] ev_locked_a;
  logic [LANE_BITS:0] ev_locked_b;
  logic ev_conflict_a;
  logic ev_conflict_b;
  logic ev_capacity_a;
  logic ev_capacity_b;
  logic ev_replay_a;
  logic ev_replay_b;
  logic err_valid_a;
  logic err_valid_b;
  logic [7:0] err_tag_a;
  logic [7:0] err_tag_b;
  logic [7:0] err_code_a;
  logic [7:0] err_code_b;
  logic [10:0] log_count;
  logic [1:0] ev_commit;

  // register crossing
  logic xreq;
  logic xwrite;
  logic [5:0] xaddr;
  logic [31:0] xwdata;
  logic xack;
  logic [31:0] xrdata;
  logic xerr;

  awa_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .core_reset(core_reset),
    .core_busy(init_busy),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .xreq(xreq),
    .xwrite(xwrite),
    .xaddr(xaddr),
    .xwdata(xwdata),
    .xack(xack),
    .xrdata(xrdata),
    .xerr(xerr)
  );

  awa_csr u_csr (
    .clk(clk),
    .core_reset(core_reset),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .xreq(xreq),
    .xwrite(xwrite),
    .xaddr(xaddr),
    .xwdata(xwdata),
    .xack(xack),
    .xrdata(xrdata),
    .xerr(xerr),
    .port_enable_a(port_enable_a),
    .port_enable_b(port_enable_b),
    .link_reset_a(link_reset_a),
    .link_reset_b(link_reset_b),
    .retry_interval(retry_interval),
    .init_busy(init_busy),
    .recovering_a(recovering_a),
    .recovering_b(recovering_b),
    .log_count(log_count),
    .ev_locked_a(ev_locked_a),
    .ev_locked_b(ev_locked_b),
    .ev_conflict_a(ev_conflict_a),
    .ev_conflict_b(ev_conflict_b),
    .ev_capacity_a(ev_capacity_a),
    .ev_capacity_b(ev_capacity_b),
    .ev_replay_a(ev_replay_a),
    .ev_replay_b(ev_replay_b),
    .ev_commit(ev_commit),
    .err_valid_a(err_valid_a),
    .err_valid_b(err_valid_b),
    .err_tag_a(err_tag_a),
    .err_tag_b(err_tag_b),
    .err_code_a(err_code_a),
    .err_code_b(err_code_b)
  );

  // lanes, results, decisions and releases
  logic [15:0] stamp_now;
  logic prio_b;

  logic [LANES-1:0] lane_valid_a;
  logic [LANES-1:0][3:0] lane_bank_a;
  logic [LANES-1:0][6:0] lane_row_a;
  logic [LANES-1:0][20:0] lane_tag_a;
  logic [7:0] lane_group_a;
  logic [15:0] lane_stamp_a;
  logic [LANES-1:0][2:0] lane_status_a;
  logic [LANES-1:0] dec_commit_a;
  logic [LANES-1:0] rel_valid_a;
  logic [LANES-1:0][3:0] rel_bank_a;
  logic [LANES-1:0][6:0] rel_row_a;
  logic [1:0] rel_drain_a;

  logic [LANES-1:0] lane_valid_b;
  logic [LANES-1:0][3:0] lane_bank_b;
  logic [LANES-1:0][6:0] lane_row_b;
  logic [LANES-1:0][20:0] lane_tag_b;
  logic [7:0] lane_group_b;
  logic [15:0] lane_stamp_b;
  logic [LANES-1:0][2:0] lane_status_b;
  logic [LANES-1:0] dec_commit_b;
  logic [LANES-1:0] rel_valid_b;
  logic [LANES-1:0][3:0] rel_bank_b;
  logic [LANES-1:0][6:0] rel_row_b;
  logic [1:0] rel_drain_b;

  logic [BANKS-1:0][LANES-1:0] req_hit_a;
  logic [BANKS-1:0][LANES-1:0] req_hit_b;
  logic [BANKS-1:0] res_valid;
  logic [BANKS-1:0] res_port;
  logic [BANKS-1:0][LANE_BITS-1:0] res_lane;
  logic [BANKS-1:0][2:0] res_status;
  logic [BANKS-1:0] bank_rel_valid_a;
  logic [BANKS-1:0][6:0] bank_rel_row_a;
  logic [BANKS-1:0][1:0] bank_rel_drain_a;
  logic [BANKS-1:0] bank_rel_valid_b;
  logic [BANKS-1:0][6:0] bank_rel_row_b;
  logic [BANKS-1:0][1:0] bank_rel_drain_b;
  logic [BANKS-1:0] rel_done_a;
  logic [BANKS-1:0][1:0] rel_done_drain_a;
  logic [BANKS-1:0] rel_done_b;
  logic [BANKS-1:0][1:0] rel_done_drain_b;
  logic [BANKS-1:0] rel_event;

  // commit log and group-table reads
  logic log_room;
  logic log_req_a;
  logic [7:0] log_tag_a;
  logic log_req_b;
  logic [7:0] log_tag_b;
  logic gt_req_a;
  logic [7:0] gt_tag_a;
  logic gt_ack_a;
  logic [127:0] gt_data_a;
  logic gt_req_b;
  logic [7:0] gt_tag_b;
  logic gt_ack_b;
  logic [127:0] gt_data_b;
  logic relq_push_a;
  logic [7:0] relq_tag_a;
  logic [31:0] relq_first_a;
  logic [7:0] relq_last_offset_a;
  logic relq_ready_a;
  logic relq_push_b;
  logic [7:0] relq_tag_b;
  logic [31:0] relq_first_b;
  logic [7:0] relq_last_offset_b;
  logic relq_ready_b;

  awa_port #(.PORT(0)) u_port_a (
    .clk(clk),
    .core_reset(core_reset),
    .core_quiet(core_quiet),
    .port_reset(port_reset_a),
    .scan_en(scan_en),
    .cmd_valid(pa_cmd_valid),
    .cmd_ready(pa_cmd_ready),
    .cmd_data(pa_cmd_data),
    .gnt_valid(pa_gnt_valid),
    .gnt_ready(pa_gnt_ready),
    .gnt_data(pa_gnt_data),
    .init_busy(init_busy),
    .port_enable(port_enable_a),
    .link_reset(link_reset_a),
    .retry_interval(retry_interval),
    .recovering(recovering_a),
    .ev_locked(ev_locked_a),
    .ev_conflict(ev_conflict_a),
    .ev_capacity(ev_capacity_a),
    .ev_replay(ev_replay_a),
    .err_valid(err_valid_a),
    .err_tag(err_tag_a),
    .err_code(err_code_a),
    .stamp_now(stamp_now),
    .lane_valid(lane_valid_a),
    .lane_bank(lane_bank_a),
    .lane_row(lane_row_a),
    .lane_tag(lane_tag_a),
    .lane_group(lane_group_a),
    .lane_stamp(lane_stamp_a),
    .lane_status(lane_status_a),
    .dec_commit(dec_commit_a),
    .rel_valid(rel_valid_a),
    .rel_bank(rel_bank_a),
    .rel_row(rel_row_a),
    .rel_drain(rel_drain_a),
    .rel_done(rel_done_a),
    .rel_done_drain(rel_done_drain_a),
    .rel_event(rel_event),
    .log_room(log_room),
    .log_req(log_req_a),
    .log_tag(log_tag_a),
    .gt_req(gt_req_a),
    .gt_tag(gt_tag_a),
    .gt_ack(gt_ack_a),
    .gt_data(gt_data_a),
    .relq_push(relq_push_a),
    .relq_tag(relq_tag_a),
    .relq_first(relq_first_a),
    .relq_last_offset(relq_last_offset_a),
    .relq_ready(relq_ready_a)
  );

  awa_port #(.PORT(1)) u_port_b (
    .clk(clk),
    .core_reset(core_reset),
    .core_quiet(core_quiet),
    .port_reset(port_reset_b),
    .scan_en(scan_en),
    .cmd_valid(pb_cmd_valid),
    .cmd_ready(pb_cmd_ready),
    .cmd_data(pb_cmd_data),
    .gnt_valid(pb_gnt_valid),
    .gnt_ready(pb_gnt_ready),
    .gnt_data(pb_gnt_data),
    .init_busy(init_busy),
    .port_enable(port_enable_b),
    .link_reset(link_reset_b),
    .retry_interval(retry_interval),
    .recovering(recovering_b),
    .ev_locked(ev_locked_b),
    .ev_conflict(ev_conflict_b),
    .ev_capacity(ev_capacity_b),
    .ev_replay(ev_replay_b),
    .err_valid(err_valid_b),
    .err_tag(err_tag_b),
    .err_code(err_code_b),
    .stamp_now(stamp_now),
    .lane_valid(lane_valid_b),
    .lane_bank(lane_bank_b),
    .lane_row(lane_row_b),
    .lane_tag(lane_tag_b),
    .lane_group(lane_group_b),
    .lane_stamp(lane_stamp_b),
    .lane_status(lane_status_b),
    .dec_commit(dec_commit_b),
    .rel_valid(rel_valid_b),
    .rel_bank(rel_bank_b),
    .rel_row(rel_row_b),
    .rel_drain(rel_drain_b),
    .rel_done(rel_done_b),
    .rel_done_drain(rel_done_drain_b),
    .rel_event(rel_event),
    .log_room(log_room),
    .log_req(log_req_b),
    .log_tag(log_tag_b),
    .gt_req(gt_req_b),
    .gt_tag(gt_tag_b),
    .gt_ack(gt_ack_b),
    .gt_data(gt_data_b),
    .relq_push(relq_push_b),
    .relq_tag(relq_tag_b),
    .relq_first(relq_first_b),
    .relq_last_offset(relq_last_offset_b),
    .relq_ready(relq_ready_b)
  );

  awa_xbar u_xbar (
    .clk(clk),
    .reset(core_reset),
    .stamp_now(stamp_now),
    .prio_b(prio_b),
    .lane_valid_a(lane_valid_a),
    .lane_bank_a(lane_bank_a),
    .lane_stamp_a(lane_stamp_a),
    .lane_valid_b(lane_valid_b),
    .lane_bank_b(lane_bank_b),
    .lane_stamp_b(lane_stamp_b),
    .req_hit_a(req_hit_a),
    .req_hit_b(req_hit_b),
    .res_valid(res_valid),
    .res_port(res_port),
    .res_lane(res_lane),
    .res_status(res_status),
    .lane_status_a(lane_status_a),
    .lane_status_b(lane_status_b),
    .rel_valid_a(rel_valid_a),
    .rel_bank_a(rel_bank_a),
    .rel_row_a(rel_row_a),
    .rel_drain_a(rel_drain_a),
    .rel_valid_b(rel_valid_b),
    .rel_bank_b(rel_bank_b),
    .rel_row_b(rel_row_b),
    .rel_drain_b(rel_drain_b),
    .bank_rel_valid_a(bank_rel_valid_a),
    .bank_rel_row_a(bank_rel_row_a),
    .bank_rel_drain_a(bank_rel_drain_a),
    .bank_rel_valid_b(bank_rel_valid_b),
    .bank_rel_row_b(bank_rel_row_b),
    .bank_rel_drain_b(bank_rel_drain_b)
  );

  for (genvar b = 0; b < BANKS; b++) begin : u_bank
    awa_bank #(.BANK(b)) u_bank (
      .clk(clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .init_we(init_we),
      .init_row(init_row),
      .prio_b(prio_b),
      .req_hit_a(req_hit_a[b]),
      .req_hit_b(req_hit_b[b]),
      .lane_row_a(lane_row_a),
      .lane_tag_a(lane_tag_a),
      .lane_group_a(lane_group_a),
      .lane_row_b(lane_row_b),
      .lane_tag_b(lane_tag_b),
      .lane_group_b(lane_group_b),
      .res_valid(res_valid[b]),
      .res_port(res_port[b]),
      .res_lane(res_lane[b]),
      .res_status(res_status[b]),
      .dec_commit_a(dec_commit_a),
      .dec_commit_b(dec_commit_b),
      .rel_valid_a(bank_rel_valid_a[b]),
      .rel_row_a(bank_rel_row_a[b]),
      .rel_drain_a(bank_rel_drain_a[b]),
      .rel_valid_b(bank_rel_valid_b[b]),
      .rel_row_b(bank_rel_row_b[b]),
      .rel_drain_b(bank_rel_drain_b[b]),
      .rel_done_a(rel_done_a[b]),
      .rel_done_drain_a(rel_done_drain_a[b]),
      .rel_done_b(rel_done_b[b]),
      .rel_done_drain_b(rel_done_drain_b[b]),
      .rel_event(rel_event[b])
    );
  end

  awa_log u_log (
    .clk(clk),
    .core_reset(core_reset),
    .core_quiet(core_quiet),
    .scan_en(scan_en),
    .log_room(log_room),
    .log_req_a(log_req_a),
    .log_tag_a(log_tag_a),
    .log_req_b(log_req_b),
    .log_tag_b(log_tag_b),
    .gt_req_a(gt_req_a),
    .gt_tag_a(gt_tag_a),
    .gt_ack_a(gt_ack_a),
    .gt_data_a(gt_data_a),
    .gt_req_b(gt_req_b),
    .gt_tag_b(gt_tag_b),
    .gt_ack_b(gt_ack_b),
    .gt_data_b(gt_data_b),
    .relq_push_a(relq_push_a),
    .relq_tag_a(relq_tag_a),
    .relq_first_a(relq_first_a),
    .relq_last_offset_a(relq_last_offset_a),
    .relq_ready_a(relq_ready_a),
    .relq_push_b(relq_push_b),
    .relq_tag_b(relq_tag_b),
    .relq_first_b(relq_first_b),
    .relq_last_offset_b(relq_last_offset_b),
    .relq_ready_b(relq_ready_b),
    .be_valid(be_valid),
    .be_ready(be_ready),
    .be_data(be_data),
    .log_count(log_count),
    .ev_commit(ev_commit)
  );

endmodule
