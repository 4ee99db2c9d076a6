module awa_port
  import awa_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic core_reset,
  input  logic core_quiet,
  input  logic port_reset,
  input  logic scan_en,

  // host link
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [127:0] cmd_data,
  output logic gnt_valid,
  input  logic gnt_ready,
  output logic [63:0] gnt_data,

  // control and status
  input  logic init_busy,
  input  logic port_enable,
  input  logic link_reset,
  input  logic [15:0] retry_interval,
  output logic recovering,
  output logic [LANE_BITS:0] ev_locked,
  output logic ev_conflict,
  output logic ev_capacity,
  output logic ev_replay,
  output logic err_valid,
  output logic [7:0] err_tag,
  output logic [7:0] err_code,

  // lock lanes
  input  logic [15:0] stamp_now,
  output logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0][3:0] lane_bank,
  output logic [LANES-1:0][6:0] lane_row,
  output logic [LANES-1:0][20:0] lane_tag,
  output logic [7:0] lane_group,
  output logic [15:0] lane_stamp,
  input  logic [LANES-1:0][2:0] lane_status,
  output logic [LANES-1:0] dec_commit,

  // releases
  output logic [LANES-1:0] rel_valid,
  output logic [LANES-1:0][3:0] rel_bank,
  output logic [LANES-1:0][6:0] rel_row,
  output logic [1:0] rel_drain,
  input  logic [BANKS-1:0] rel_done,
  input  logic [BANKS-1:0][1:0] rel_done_drain,
  input  logic [BANKS-1:0] rel_event,

  // commit log and back-end sender
  input  logic log_room,
  output logic log_req,
  output logic [7:0] log_tag,
  input  logic gt_req,
  input  logic [7:0] gt_tag,
  output logic gt_ack,
  output logic [127:0] gt_data,
  input  logic relq_push,
  input  logic [7:0] relq_tag,
  input  logic [31:0] relq_first,
  input  logic [7:0] relq_last_offset,
  output logic relq_ready
);

  localparam int WINDOW = 4;
  localparam int WINDOW_BITS = $clog2(WINDOW);
  localparam int GRANTS = 16;
  localparam int ERRORS = 8;
  localparam int IN_FLIGHT = 5;

  // recovery sequence
  logic reset_request;
  logic link_reset_seen;
  logic link_start;
  logic running;
  logic clear;
  logic walk_valid;
  logic [7:0] walk_slot;
  logic slots_busy;

  // the register bit stays set until recovery ends, so only its rising edge starts one
  always_ff @(posedge clk) begin
    if (core_reset) begin
      link_reset_seen <= 1'b0;
    end else begin
      link_reset_seen <= link_reset;
    end
  end

  assign link_start = link_reset && !link_reset_seen;
  assign reset_request = port_reset || link_start;

  awa_recovery u_recovery (
    .clk(clk),
    .reset(core_reset),
    .request(reset_request),
    .hold(port_reset),
    .slots_busy(slots_busy),
    .running(running),
    .clear(clear),
    .walk_valid(walk_valid),
    .walk_slot(walk_slot),
    .recovering(recovering)
  );

  // link status
  logic [$clog2(GRANTS):0] grant_count;
  logic [$clog2(ERRORS):0] error_count;
  logic complete_room;
  logic ready_q;
  logic send_enable;
  logic accept;

  // the pin reset gates both links at once, before the registers see it
  assign cmd_ready = ready_q && !core_quiet && !port_reset;
  assign send_enable = running && !core_quiet && !port_reset;
  assign accept = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= running && !reset_request && !init_busy && port_enable && log_room && error_count <= ($clog2(ERRORS) + 1)'(ERRORS - 3);
    end
  end

  // command register
  logic command_valid;
  command_t command;
  logic [15:0] command_stamp;

  always_ff @(posedge clk) begin
    if (core_reset || clear) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      command <= cmd_data;
      command_stamp <= stamp_now;
    end
  end

  // decode
  logic [21:0] end_offset;
  logic [9:0] span;
  logic [31:0] first;
  logic [31:0] last;
  logic [8:0] first_low_sum;
  logic length_bad;
  logic range_bad;
  logic malformed;
  logic [2:0] slot_state;
  logic is_open;
  logic is_commit;
  logic is_abort;

  assign first = command.address[43:12];
  assign end_offset = 22'(command.address[11:0]) + 22'(command.length) - 22'd1;
  assign span = end_offset[21:12];
  assign last = first + 32'(span);
  assign first_low_sum = 9'(first[7:0]) + 9'(span[7:0]);
  assign length_bad = command.length == '0 || command.length > 21'd1048576;
  assign range_bad = span > 10'd255 || (&first[31:8] && first_low_sum[8]);
  assign is_open = command.op == OP_OPEN;
  assign is_commit = command.op == OP_COMMIT;
  assign is_abort = command.op == OP_ABORT;
  assign malformed = command.op == 2'd0 || (is_open && (length_bad || range_bad));

  logic [40:0] unused_decode;

  assign unused_decode = {command.reserved0, command.reserved1, command.reserved2, end_offset[11:0], first_low_sum[7:0]};

  logic open_ok;
  logic commit_ok;
  logic abort_acquiring;
  logic abort_granted;
  logic error_valid;
  logic [7:0] error_code;

  assign open_ok = command_valid && is_open && !malformed && slot_state == SLOT_FREE;
  assign commit_ok = command_valid && is_commit && slot_state == SLOT_GRANTED;
  assign abort_acquiring = command_valid && is_abort && slot_state == SLOT_ACQUIRING;
  assign abort_granted = command_valid && is_abort && slot_state == SLOT_GRANTED;

  always_comb begin
    error_valid = command_valid;
    error_code = ERR_MALFORMED;
    if (malformed) begin
      error_code = ERR_MALFORMED;
    end else if (is_open) begin
      error_valid = command_valid && slot_state != SLOT_FREE;
      error_code = ERR_BUSY;
    end else if (is_commit) begin
      error_valid = command_valid && slot_state != SLOT_GRANTED;
      error_code = ERR_NOT_GRANTED;
    end else begin
      error_valid = command_valid && slot_state != SLOT_ACQUIRING && slot_state != SLOT_GRANTED;
      error_code = ERR_NOT_OPEN;
    end
  end

  assign log_req = commit_ok;
  assign log_tag = command.tag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      err_valid <= 1'b0;
      err_tag <= '0;
      err_code <= '0;
    end else begin
      err_valid <= error_valid;
      err_tag <= command.tag;
      err_code <= error_code;
    end
  end

  // sequence numbers
  logic [14:0] sequence_next;

  always_ff @(posedge clk) begin
    if (core_reset || clear) begin
      sequence_next <= '0;
    end else if (open_ok) begin
      sequence_next <= sequence_next + 15'd1;
    end
  end

  // group routing
  logic pool_full;
  logic evict_valid;
  logic [7:0] evict_tag;
  logic lane_fit;
  logic to_pool;
  logic to_queue;

  assign lane_fit = span < 10'(LANES);
  assign to_pool = open_ok && lane_fit && !pool_full;
  assign to_queue = open_ok && !to_pool;

  // group table
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  group_entry_t ram_wdata;
  logic [127:0] ram_rdata;
  group_entry_t ram_word;
  logic refetch_read;
  logic release_read;
  logic refetch_arrive;
  logic release_arrive;
  logic [7:0] read_tag;
  logic fetch_pending;
  logic [7:0] fetch_pending_tag;
  logic fetch_room;
  logic overflow_valid;
  logic [7:0] overflow_head;
  logic [WINDOW_BITS:0] window_count;

  always_comb begin
    ram_wdata = '0;
    ram_wdata.stamp = command_stamp;
    ram_wdata.buffer = command.buffer;
    ram_wdata.sequence_number = sequence_next;
    ram_wdata.last_offset = span[7:0];
    ram_wdata.first = first;
  end

  // table port order: open write, queue refetch, release read, sender
  assign refetch_read = running && !open_ok && overflow_valid && window_count + (WINDOW_BITS + 1)'(refetch_arrive) < (WINDOW_BITS + 1)'(WINDOW);
  assign release_read = !open_ok && !refetch_read && fetch_pending && fetch_room && !release_arrive;
  assign gt_ack = gt_req && !open_ok && !refetch_read && !release_read;
  assign ram_ce = open_ok || refetch_read || release_read || gt_ack;
  assign ram_we = open_ok;

  always_comb begin
    if (open_ok) begin
      ram_addr = command.tag;
    end else if (refetch_read) begin
      ram_addr = overflow_head;
    end else if (release_read) begin
      ram_addr = fetch_pending_tag;
    end else begin
      ram_addr = gt_tag;
    end
  end

  awa_ram_256x128 u_group_ram (
    .clk(clk),
    .test_enable(scan_en),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  assign gt_data = ram_rdata;
  assign ram_word = ram_rdata;

  logic [56:0] unused_word;

  assign unused_word = {ram_word.zero1, ram_word.buffer, ram_word.zero0};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      refetch_arrive <= 1'b0;
      release_arrive <= 1'b0;
    end else begin
      refetch_arrive <= refetch_read;
      release_arrive <= release_read;
    end
  end

  always_ff @(posedge clk) begin
    if (refetch_read || release_read) begin
      read_tag <= ram_addr;
    end
  end

  // acquisition queue, with full descriptors for its first few groups
  localparam int DESCRIPTOR = 8 + 32 + 32 + 8 + 15 + 16;

  logic direct;
  logic window_push;
  logic [DESCRIPTOR-1:0] window_data;
  logic window_valid;
  logic [DESCRIPTOR-1:0] window_head;
  logic head_pop;
  logic overflow_push;
  logic [8:0] unused_overflow_count;
  logic [31:0] fetched_last;

  assign direct = !overflow_valid && !refetch_arrive && window_count < (WINDOW_BITS + 1)'(WINDOW);
  assign overflow_push = (to_queue && !direct) || evict_valid;
  assign window_push = (to_queue && direct) || refetch_arrive;
  assign fetched_last = ram_word.first + 32'(ram_word.last_offset);

  always_comb begin
    if (refetch_arrive) begin
      window_data = {read_tag, ram_word.first, fetched_last, ram_word.last_offset, ram_word.sequence_number, ram_word.stamp};
    end else begin
      window_data = {command.tag, first, last, span[7:0], sequence_next, command_stamp};
    end
  end

  awa_port_fifo #(
    .WIDTH(DESCRIPTOR),
    .DEPTH(WINDOW)
  ) u_window (
    .clk(clk),
    .reset(core_reset),
    .flush(clear),
    .push(window_push),
    .push_data(window_data),
    .pop(head_pop),
    .head(window_head),
    .not_empty(window_valid),
    .count(window_count)
  );

  awa_port_fifo #(
    .WIDTH(8),
    .DEPTH(SLOTS)
  ) u_overflow (
    .clk(clk),
    .reset(core_reset),
    .flush(clear),
    .push(overflow_push),
    .push_data(evict_valid ? evict_tag : command.tag),
    .pop(refetch_read),
    .head(overflow_head),
    .not_empty(overflow_valid),
    .count(unused_overflow_count)
  );

  // lane issue and decide
  logic issue_enable;
  logic grant_valid;
  logic [7:0] grant_tag;
  logic [14:0] grant_seq;
  logic grant_released;
  logic current_valid;
  logic [7:0] current_tag;
  logic [10:0] current_index;
  logic [8:0] current_locked;

  // stop issue while the grants in flight could overrun the grant queue
  assign issue_enable = running && grant_count <= ($clog2(GRANTS) + 1)'(GRANTS - IN_FLIGHT - 1);

  awa_port_issue u_issue (
    .clk(clk),
    .reset(core_reset),
    .clear(clear),
    .issue_enable(issue_enable),
    .retry_interval(retry_interval),
    .new_valid(to_pool),
    .new_tag(command.tag),
    .new_first(first),
    .new_last(last),
    .new_span(span[LANE_BITS-1:0]),
    .new_seq(sequence_next),
    .new_stamp(command_stamp),
    .pool_full(pool_full),
    .queue_push(to_queue),
    .evict_valid(evict_valid),
    .evict_tag(evict_tag),
    .head_valid(window_valid),
    .head_tag(window_head[DESCRIPTOR-1 -: 8]),
    .head_first(window_head[DESCRIPTOR-9 -: 32]),
    .head_last(window_head[DESCRIPTOR-41 -: 32]),
    .head_last_offset(window_head[38:31]),
    .head_seq(window_head[30:16]),
    .head_stamp(window_head[15:0]),
    .head_pop(head_pop),
    .lane_valid(lane_valid),
    .lane_bank(lane_bank),
    .lane_row(lane_row),
    .lane_tag(lane_tag),
    .lane_group(lane_group),
    .lane_stamp(lane_stamp),
    .lane_status(lane_status),
    .dec_commit(dec_commit),
    .rel_event(rel_event),
    .grant_valid(grant_valid),
    .grant_tag(grant_tag),
    .grant_seq(grant_seq),
    .current_valid(current_valid),
    .current_tag(current_tag),
    .current_index(current_index),
    .current_locked(current_locked),
    .ev_locked(ev_locked),
    .ev_conflict(ev_conflict),
    .ev_capacity(ev_capacity),
    .ev_replay(ev_replay)
  );

  // slot table
  logic prefix_valid;
  logic done_valid;
  logic [7:0] done_tag;

  assign prefix_valid = clear && current_valid && current_locked != '0;

  awa_port_slots u_slots (
    .clk(clk),
    .reset(core_reset),
    .read_tag(command.tag),
    .read_state(slot_state),
    .front_open(open_ok),
    .front_commit(commit_ok),
    .front_abort_acquiring(abort_acquiring),
    .front_abort_granted(abort_granted),
    .front_tag(command.tag),
    .grant_valid(grant_valid),
    .grant_tag(grant_tag),
    .grant_released(grant_released),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .walk_valid(walk_valid),
    .walk_tag(walk_slot),
    .prefix_valid(prefix_valid),
    .prefix_tag(current_tag),
    .fetch_valid(release_read),
    .fetch_tag(fetch_pending_tag),
    .fetch_pending(fetch_pending),
    .fetch_pending_tag(fetch_pending_tag),
    .busy(slots_busy)
  );

  // releases
  logic [20:0] unused_relq_first;

  assign unused_relq_first = relq_first[31:11];

  awa_port_release u_release (
    .clk(clk),
    .reset(core_reset),
    .relq_push(relq_push),
    .relq_tag(relq_tag),
    .relq_index(relq_first[10:0]),
    .relq_last_offset(relq_last_offset),
    .relq_ready(relq_ready),
    .fetch_valid(release_arrive),
    .fetch_tag(read_tag),
    .fetch_index(ram_word.first[10:0]),
    .fetch_last_offset(ram_word.last_offset),
    .fetch_room(fetch_room),
    .prefix_valid(prefix_valid),
    .prefix_tag(current_tag),
    .prefix_index(current_index),
    .prefix_last_offset(8'(current_locked - 9'd1)),
    .rel_valid(rel_valid),
    .rel_bank(rel_bank),
    .rel_row(rel_row),
    .rel_drain(rel_drain),
    .rel_done(rel_done),
    .rel_done_drain(rel_done_drain),
    .done_room(complete_room || !running),
    .done_valid(done_valid),
    .done_tag(done_tag)
  );

  // grant link, silent from the start of a port reset until its recovery ends
  awa_port_link #(
    .GRANTS(GRANTS),
    .ERRORS(ERRORS)
  ) u_link (
    .clk(clk),
    .reset(core_reset),
    .flush(clear),
    .grant_push(running && grant_valid && !grant_released),
    .grant_tag(grant_tag),
    .grant_seq(grant_seq),
    .error_push(running && error_valid),
    .error_tag(command.tag),
    .error_code(error_code),
    .complete_push(running && done_valid),
    .complete_tag(done_tag),
    .send_enable(send_enable),
    .gnt_valid(gnt_valid),
    .gnt_ready(gnt_ready),
    .gnt_data(gnt_data),
    .grant_count(grant_count),
    .error_count(error_count),
    .complete_room(complete_room)
  );

endmodule
