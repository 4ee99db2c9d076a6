module awa_port_issue
  import awa_pkg::*;
#(
  parameter int POOL = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic clear,
  input  logic issue_enable,
  input  logic [15:0] retry_interval,

  // new lane-fitting group from decode
  input  logic new_valid,
  input  logic [7:0] new_tag,
  input  logic [31:0] new_first,
  input  logic [31:0] new_last,
  input  logic [LANE_BITS-1:0] new_span,
  input  logic [14:0] new_seq,
  input  logic [15:0] new_stamp,
  output logic pool_full,
  input  logic queue_push,
  output logic evict_valid,
  output logic [7:0] evict_tag,

  // head of the acquisition queue
  input  logic head_valid,
  input  logic [7:0] head_tag,
  input  logic [31:0] head_first,
  input  logic [31:0] head_last,
  input  logic [7:0] head_last_offset,
  input  logic [14:0] head_seq,
  input  logic [15:0] head_stamp,
  output logic head_pop,

  // lanes
  output logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0][3:0] lane_bank,
  output logic [LANES-1:0][6:0] lane_row,
  output logic [LANES-1:0][20:0] lane_tag,
  output logic [7:0] lane_group,
  output logic [15:0] lane_stamp,
  input  logic [LANES-1:0][2:0] lane_status,
  output logic [LANES-1:0] dec_commit,
  input  logic [BANKS-1:0] rel_event,

  // group fully locked
  output logic grant_valid,
  output logic [7:0] grant_tag,
  output logic [14:0] grant_seq,

  // current group
  output logic current_valid,
  output logic [7:0] current_tag,
  output logic [10:0] current_index,
  output logic [8:0] current_locked,

  // events
  output logic [LANE_BITS:0] ev_locked,
  output logic ev_conflict,
  output logic ev_capacity,
  output logic ev_replay
);

  localparam int POOL_BITS = $clog2(POOL);
  localparam int STAGES = 4;
  localparam int LAST = STAGES - 1;
  localparam logic [1:0] WAIT_NONE = 2'd0;
  localparam logic [1:0] WAIT_TIMER = 2'd1;
  localparam logic [1:0] WAIT_EVENT = 2'd2;
  localparam logic [1:0] WAIT_FLIGHT = 2'd3;
  localparam logic [15:0] PENDING_LOAD = 16'd2;

  // retry delays
  logic [15:0] retry_load;

  assign retry_load = (retry_interval < 16'd4) ? 16'd2 : retry_interval - 16'd2;

  // pool of lane-fitting groups
  logic [POOL-1:0] pool_valid;
  logic [POOL-1:0][7:0] pool_tag;
  logic [POOL-1:0][31:0] pool_first;
  logic [POOL-1:0][31:0] pool_last;
  logic [POOL-1:0][LANE_BITS-1:0] pool_span;
  logic [POOL-1:0][LANES-1:0] pool_mask;
  logic [POOL-1:0][14:0] pool_seq;
  logic [POOL-1:0][15:0] pool_stamp;
  logic [POOL-1:0] pool_flight;
  logic [POOL-1:0][1:0] pool_wait;
  logic [POOL-1:0][3:0] pool_wait_bank;
  logic [POOL-1:0][15:0] pool_timer;
  logic [POOL-1:0] pool_failed;
  logic [POOL-1:0] pool_pended;
  logic [POOL-1:0] pool_leaving;
  logic [POOL-1:0] pool_overlap;
  logic [POOL-1:0] pool_index_hit;
  logic [POOL-1:0][POOL-1:0] pool_older;
  logic [POOL-1:0][POOL-1:0] pool_meets;

  // current group
  logic [7:0] cur_tag;
  logic [31:0] cur_first;
  logic [31:0] cur_last;
  logic [7:0] cur_last_offset;
  logic [14:0] cur_seq;
  logic [15:0] cur_stamp;
  logic [8:0] cur_offset;
  logic [8:0] cur_remaining;
  logic [31:0] cur_next;
  logic cur_epoch;
  logic [1:0] cur_wait;
  logic [3:0] cur_wait_bank;
  logic [10:0] cur_wait_index;
  logic [15:0] cur_timer;
  logic cur_failed;
  logic cur_single;
  logic index_held;
  logic cur_rewound;
  logic cur_fresh;
  logic wait_fresh;

  // group whose last batch has issued, or the next group after a rewind
  logic held_valid;
  logic held_finishing;
  logic [7:0] held_tag;
  logic [31:0] held_first;
  logic [31:0] held_last;
  logic [7:0] held_last_offset;
  logic [14:0] held_seq;
  logic [15:0] held_stamp;
  logic held_single;

  // batches in flight, stage 0 at the lane registers
  logic [STAGES-1:0] rec_valid;
  logic [STAGES-1:0] rec_pool;
  logic [STAGES-1:0][POOL_BITS-1:0] rec_entry;
  logic [STAGES-1:0] rec_epoch;
  logic [STAGES-1:0] rec_last;
  logic [STAGES-1:0][LANES-1:0] rec_mask;
  logic [STAGES-1:0][8:0] rec_offset;
  logic [STAGES-1:0][10:0] rec_index;
  logic [BANKS-1:0] seen_events_2;
  logic [BANKS-1:0] seen_events_3;
  logic [LANES-1:0][2:0] status;

  // the current group needs the index of its failed granule from a failure on LOCK, CAPACITY or PENDING until that
  // granule commits, which is while it issues single granules, its retry's due cycles included; every wait of the
  // current group lies in that time
  assign index_held = cur_single;

  assign current_tag = cur_tag;
  assign current_index = cur_first[10:0];
  assign current_locked = cur_offset;

  // new group against the current one
  logic [32:0] new_distance;
  logic new_reaches;
  logic new_past;
  logic new_overlap;
  logic [10:0] new_wait_distance;
  logic new_index_hit;
  logic [LANES-1:0] new_mask;

  assign new_distance = {1'b0, cur_first} - {1'b0, new_first};
  assign new_reaches = new_distance[32] || (new_distance[31:LANE_BITS] == '0 && new_distance[LANE_BITS-1:0] <= new_span);
  assign new_past = new_first > cur_last;
  assign new_overlap = current_valid && new_reaches && !new_past;
  assign new_wait_distance = cur_wait_index - new_first[10:0];
  assign new_index_hit = index_held && new_wait_distance <= 11'(new_span);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      new_mask[k] = LANE_BITS'(k) <= new_span;
    end
  end

  // index ranges that meet, modulo the table size
  function automatic logic ranges_meet(input logic [10:0] first_a, input logic [LANE_BITS-1:0] span_a, input logic [10:0] first_b, input logic [LANE_BITS-1:0] span_b);
    logic [10:0] a_to_b;
    logic [10:0] b_to_a;
    a_to_b = first_b - first_a;
    b_to_a = first_a - first_b;
    return a_to_b <= 11'(span_a) || b_to_a <= 11'(span_b);
  endfunction

  logic [POOL-1:0] new_meets;

  always_comb begin
    for (int j = 0; j < POOL; j++) begin
      new_meets[j] = ranges_meet(new_first[10:0], new_span, pool_first[j][10:0], pool_span[j]);
    end
  end

  // pool readiness and age order
  logic [POOL-1:0] pool_ready;
  logic [POOL-1:0] fresh_ready;
  logic [POOL-1:0] retry_ready;
  logic [POOL-1:0] fresh_pick;
  logic [POOL-1:0] retry_pick;
  logic [POOL-1:0] pool_pick;
  logic [POOL-1:0] pool_near;
  logic [POOL-1:0] pool_spare;
  logic [POOL-1:0] pool_contended;
  logic fresh_any;
  logic retry_any;
  logic pool_all;
  logic [POOL_BITS-1:0] pick_entry;
  logic [POOL_BITS-1:0] free_entry;
  logic [POOL_BITS-1:0] spare_entry;
  logic [POOL_BITS-1:0] contended_entry;
  logic [POOL_BITS-1:0] leave_entry;
  logic place_evict;
  logic leave_go;

  always_comb begin
    for (int i = 0; i < POOL; i++) begin
      // a batch in flight leaves pending writes that a lookup of the same index would meet
      pool_near[i] = |(pool_meets[i] & pool_flight);
      pool_ready[i] = pool_valid[i] && !pool_flight[i] && !pool_leaving[i] && pool_wait[i] == WAIT_NONE && !pool_overlap[i] && !pool_index_hit[i] && !pool_near[i] && !cur_fresh && !wait_fresh;
    end
    fresh_ready = pool_ready & ~pool_failed;
    retry_ready = pool_ready & pool_failed;
    for (int i = 0; i < POOL; i++) begin
      fresh_pick[i] = fresh_ready[i] && !(|(fresh_ready & pool_older[i]));
      retry_pick[i] = retry_ready[i] && !(|(retry_ready & pool_older[i]));
    end
  end

  assign fresh_any = |fresh_ready;
  assign retry_any = |retry_ready;
  assign pool_pick = fresh_any ? fresh_pick : retry_pick;

  // in a full pool an entry that is not in flight gives its place to the new group and joins the acquisition
  // queue, one that has met contention first
  // an entry that has met PENDING twice also joins the queue, where the current group's replay rules order it
  // against the other port, when the queue takes no other group in that cycle
  always_comb begin
    for (int i = 0; i < POOL; i++) begin
      pool_spare[i] = pool_valid[i] && !pool_flight[i];
      pool_contended[i] = pool_spare[i] && (pool_failed[i] || pool_overlap[i] || pool_index_hit[i] || pool_near[i]);
    end
  end

  assign pool_all = &pool_valid;
  assign pool_full = &pool_flight;
  assign place_evict = new_valid && pool_all;
  assign leave_go = |pool_leaving && !place_evict && !queue_push;
  assign evict_valid = place_evict || leave_go;
  assign evict_tag = place_evict ? pool_tag[free_entry] : pool_tag[leave_entry];

  always_comb begin
    pick_entry = '0;
    free_entry = '0;
    spare_entry = '0;
    for (int i = 0; i < POOL; i++) begin
      if (pool_pick[i]) begin
        pick_entry = pick_entry | POOL_BITS'(i);
      end
    end
    contended_entry = '0;
    leave_entry = '0;
    for (int i = POOL - 1; i >= 0; i--) begin
      if (pool_leaving[i]) begin
        leave_entry = POOL_BITS'(i);
      end
      if (!pool_valid[i]) begin
        free_entry = POOL_BITS'(i);
      end
      if (pool_spare[i]) begin
        spare_entry = POOL_BITS'(i);
      end
      if (pool_contended[i]) begin
        contended_entry = POOL_BITS'(i);
      end
    end
    if (pool_all) begin
      free_entry = (|pool_contended) ? contended_entry : spare_entry;
    end
  end

  // source choice
  logic new_ready;
  logic pool_go;
  logic cur_ready;
  logic chain_fail;
  logic issue_pool;
  logic issue_new;
  logic issue_cur;
  logic issue;

  // the new group, then untried entries, then retries, then the current group
  // the new group is not held by pool batches in flight, because that compare would lie in series with the whole
  // issue choice, and it issues directly only once
  // no entry issues while one leaves the pool, so that the leaving entry is never also in flight
  assign new_ready = new_valid && !new_overlap && !new_index_hit;
  assign pool_go = (fresh_any || retry_any) && !place_evict;
  assign cur_ready = current_valid && cur_wait == WAIT_NONE && cur_remaining != '0 && !chain_fail;
  assign issue_new = issue_enable && new_ready;
  assign issue_pool = issue_enable && !new_ready && pool_go;
  assign issue_cur = issue_enable && !new_ready && !pool_go && cur_ready;
  assign issue = issue_pool || issue_new || issue_cur;

  logic [31:0] pool_base;
  logic [LANES-1:0] pool_lanes;
  logic [7:0] pool_group;
  logic [15:0] pool_group_stamp;
  logic pool_replay;

  always_comb begin
    pool_base = '0;
    pool_lanes = '0;
    pool_group = '0;
    pool_group_stamp = '0;
    pool_replay = 1'b0;
    for (int i = 0; i < POOL; i++) begin
      if (pool_pick[i]) begin
        pool_base = pool_base | pool_first[i];
        pool_lanes = pool_lanes | pool_mask[i];
        pool_group = pool_group | pool_tag[i];
        pool_group_stamp = pool_group_stamp | pool_stamp[i];
        pool_replay = pool_replay | pool_failed[i];
      end
    end
  end

  logic [LANES-1:0] mask;
  logic [7:0] group;
  logic [15:0] stamp;
  logic [LANES-1:0] cur_mask;
  logic [8:0] cur_step;

  assign cur_step = cur_single ? 9'd1 : 9'(LANES);

  // after a conflict the failed granule goes alone
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      cur_mask[k] = 9'(k) < cur_remaining && (k == 0 || !cur_single);
    end
  end

  always_comb begin
    if (issue_pool) begin
      mask = pool_lanes;
      group = pool_group;
      stamp = pool_group_stamp;
    end else if (issue_new) begin
      mask = new_mask;
      group = new_tag;
      stamp = new_stamp;
    end else begin
      mask = cur_mask;
      group = cur_tag;
      stamp = cur_stamp;
    end
  end

  // granules of each source's batch
  // each source computes its lanes before the choice, so the adders run beside the source decision
  logic [2:0][31:0] source_base;
  logic [2:0][20:0] source_tag_next;
  logic [2:0][LANES-1:0][11:0] source_low;
  logic [2:0][LANES-1:0][3:0] source_bank;
  logic [2:0][LANES-1:0][6:0] source_row;
  logic [2:0][LANES-1:0][20:0] source_tag;
  logic [LANES-1:0][3:0] next_bank;
  logic [LANES-1:0][6:0] next_row;
  logic [LANES-1:0][20:0] next_tag;

  assign source_base[0] = pool_base;
  assign source_base[1] = new_first;
  assign source_base[2] = cur_next;

  always_comb begin
    for (int src = 0; src < 3; src++) begin
      source_tag_next[src] = source_base[src][31:11] + 21'd1;
      for (int k = 0; k < LANES; k++) begin
        source_low[src][k] = {1'b0, source_base[src][10:0]} + 12'(k);
        source_bank[src][k] = bank_of(source_low[src][k][10:0]);
        source_row[src][k] = row_of(source_low[src][k][10:0]);
        source_tag[src][k] = source_low[src][k][11] ? source_tag_next[src] : source_base[src][31:11];
      end
    end
  end

  always_comb begin
    if (issue_pool) begin
      next_bank = source_bank[0];
      next_row = source_row[0];
      next_tag = source_tag[0];
    end else if (issue_new) begin
      next_bank = source_bank[1];
      next_row = source_row[1];
      next_tag = source_tag[1];
    end else begin
      next_bank = source_bank[2];
      next_row = source_row[2];
      next_tag = source_tag[2];
    end
  end

  // lane registers
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
      lane_bank <= '0;
      lane_row <= '0;
      lane_tag <= '0;
      lane_group <= '0;
      lane_stamp <= '0;
    end else begin
      lane_valid <= issue ? mask : '0;
      if (issue) begin
        lane_bank <= next_bank;
        lane_row <= next_row;
        lane_tag <= next_tag;
        lane_group <= group;
        lane_stamp <= stamp;
      end
    end
  end

  // batch records
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      rec_valid <= '0;
    end else begin
      rec_valid <= {rec_valid[STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    rec_pool <= {rec_pool[STAGES-2:0], issue_pool || issue_new};
    rec_epoch <= {rec_epoch[STAGES-2:0], cur_epoch};
    rec_last <= {rec_last[STAGES-2:0], cur_remaining <= cur_step};
    for (int s = 1; s < STAGES; s++) begin
      rec_entry[s] <= rec_entry[s-1];
      rec_mask[s] <= rec_mask[s-1];
      rec_offset[s] <= rec_offset[s-1];
      rec_index[s] <= rec_index[s-1];
    end
    rec_entry[0] <= issue_pool ? pick_entry : free_entry;
    rec_mask[0] <= mask;
    rec_offset[0] <= cur_offset;
    rec_index[0] <= issue_pool ? pool_base[10:0] : (issue_new ? new_first[10:0] : cur_next[10:0]);
  end

  // release events from edge L+2 on
  always_ff @(posedge clk) begin
    seen_events_2 <= rel_event;
    seen_events_3 <= seen_events_2 | rel_event;
    status <= lane_status;
  end

  // decide
  logic live_chain;
  logic owner_held;
  logic live_pool;
  logic [LANES-1:0] lane_ok;
  logic [LANES-1:0] prefix_ok;
  logic all_ok;
  logic [LANE_BITS-1:0] fail_lane;
  logic [2:0] fail_status;
  logic [LANE_BITS-1:0] hold_lane;
  logic hold_any;
  logic pending_any;

  // a batch of the queue's groups belongs to the finishing group while there is one, else to the current group
  assign owner_held = held_valid && held_finishing;
  assign live_chain = rec_valid[LAST] && !rec_pool[LAST] && (current_valid || owner_held) && rec_epoch[LAST] == cur_epoch;
  assign live_pool = rec_valid[LAST] && rec_pool[LAST];

  always_comb begin
    logic running_ok;
    running_ok = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      lane_ok[k] = !rec_mask[LAST][k] || status[k] == LOOK_OK;
      running_ok = running_ok && lane_ok[k];
      prefix_ok[k] = running_ok;
    end
  end

  assign all_ok = prefix_ok[LANES-1];

  always_comb begin
    fail_lane = '0;
    hold_lane = '0;
    hold_any = 1'b0;
    pending_any = 1'b0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (!lane_ok[k]) begin
        fail_lane = LANE_BITS'(k);
      end
      if (rec_mask[LAST][k] && (status[k] == LOOK_LOCK || status[k] == LOOK_CAPACITY)) begin
        hold_lane = LANE_BITS'(k);
        hold_any = 1'b1;
      end
      if (rec_mask[LAST][k] && status[k] == LOOK_PENDING) begin
        pending_any = 1'b1;
      end
    end
  end

  assign fail_status = status[fail_lane];

  // queue group failure
  logic [8:0] fail_offset;
  logic [10:0] fail_index;
  logic [3:0] fail_bank;
  logic fail_seen;
  logic [1:0] fail_wait;
  logic [15:0] fail_timer;

  assign chain_fail = live_chain && !all_ok;
  assign fail_offset = rec_offset[LAST] + 9'(fail_lane);
  assign fail_index = rec_index[LAST] + 11'(fail_lane);
  assign fail_bank = bank_of(fail_index);
  assign fail_seen = seen_events_3[fail_bank] || rel_event[fail_bank];

  always_comb begin
    fail_wait = WAIT_NONE;
    fail_timer = retry_load;
    if (fail_status == LOOK_PENDING) begin
      fail_wait = WAIT_TIMER;
      fail_timer = PENDING_LOAD;
    end else if ((fail_status == LOOK_LOCK || fail_status == LOOK_CAPACITY) && !fail_seen) begin
      fail_wait = WAIT_EVENT;
    end
  end

  // pool group failure
  logic [10:0] hold_index;
  logic [3:0] hold_bank;
  logic hold_seen;
  logic [1:0] pool_fail_wait;

  assign hold_index = rec_index[LAST] + 11'(hold_lane);
  assign hold_bank = bank_of(hold_index);
  assign hold_seen = seen_events_3[hold_bank] || rel_event[hold_bank];

  always_comb begin
    pool_fail_wait = WAIT_NONE;
    if (hold_any && !hold_seen) begin
      pool_fail_wait = WAIT_EVENT;
    end else if (!hold_any && pending_any) begin
      pool_fail_wait = WAIT_TIMER;
    end
  end

  // grants and decisions
  logic chain_grant;
  logic current_grant;
  logic held_grant;
  logic held_fail;
  logic pool_grant;
  logic [LANES-1:0] commit_next;
  logic [LANE_BITS:0] commit_count;

  assign chain_grant = live_chain && all_ok && rec_last[LAST];
  assign current_grant = chain_grant && !owner_held;
  assign held_grant = chain_grant && owner_held;
  assign held_fail = chain_fail && owner_held;
  assign pool_grant = live_pool && all_ok;
  assign grant_valid = chain_grant || pool_grant;

  always_comb begin
    if (rec_pool[LAST]) begin
      grant_tag = pool_tag[rec_entry[LAST]];
      grant_seq = pool_seq[rec_entry[LAST]];
    end else if (owner_held) begin
      grant_tag = held_tag;
      grant_seq = held_seq;
    end else begin
      grant_tag = cur_tag;
      grant_seq = cur_seq;
    end
  end

  always_comb begin
    commit_count = '0;
    for (int k = 0; k < LANES; k++) begin
      commit_next[k] = rec_mask[LAST][k] && ((live_chain && prefix_ok[k]) || (live_pool && all_ok));
      commit_count = commit_count + (LANE_BITS + 1)'(commit_next[k]);
    end
  end

  // decision registers and events
  logic [LANES-1:0] conflict_lanes;
  logic [LANES-1:0] capacity_lanes;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      conflict_lanes[k] = rec_valid[LAST] && rec_mask[LAST][k] && status[k] == LOOK_LOCK;
      capacity_lanes[k] = rec_valid[LAST] && rec_mask[LAST][k] && status[k] == LOOK_CAPACITY;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_commit <= '0;
      ev_locked <= '0;
      ev_conflict <= 1'b0;
      ev_capacity <= 1'b0;
      ev_replay <= 1'b0;
    end else begin
      dec_commit <= commit_next;
      ev_locked <= commit_count;
      ev_conflict <= |conflict_lanes;
      ev_capacity <= |capacity_lanes;
      ev_replay <= (issue_pool && pool_replay) || (issue_cur && cur_failed);
    end
  end

  // next group of the acquisition queue
  // the next group starts behind the last full batch of the current one, which then finishes as the held group
  // nothing issues behind a current group that has failed since it became current, until its GRANT, so that no
  // squashed lookups of the next group keep winning banks from the other port's current group
  // a next group that is older than the current group (it left the pool for the queue) takes the current group's
  // stamp, so that the next group's lookups never win a bank that the current group would lose
  // a group that waits in the held registers after a failure starts again only when there is no current group
  logic next_waiting;
  logic current_issued;
  logic start;
  logic advance;
  logic from_held;
  logic cur_load;
  logic [31:0] next_first;
  logic [7:0] next_last_offset;
  logic [31:0] dec_first;
  logic [7:0] dec_last_offset;
  logic dec_single;
  logic fail_single;
  logic [15:0] stamp_gap;
  logic next_older;

  assign next_waiting = held_valid && !held_finishing;
  assign current_issued = cur_remaining == '0 || (issue_cur && cur_remaining <= cur_step);
  assign start = issue_enable && !current_valid && (next_waiting || head_valid);
  assign advance = issue_enable && current_valid && !cur_rewound && current_issued && !chain_fail && !current_grant && !owner_held && (next_waiting || head_valid);
  assign from_held = next_waiting;
  assign head_pop = (start || advance) && !from_held;
  assign cur_load = start || advance || held_fail;
  assign next_first = from_held ? held_first : head_first;
  assign next_last_offset = from_held ? held_last_offset : head_last_offset;
  assign dec_first = owner_held ? held_first : cur_first;
  assign dec_last_offset = owner_held ? held_last_offset : cur_last_offset;
  assign dec_single = owner_held ? held_single : cur_single;
  assign fail_single = dec_single || fail_status != LOOK_LOST;
  assign stamp_gap = head_stamp - cur_stamp;
  assign next_older = stamp_gap[15];

  // current group and lock cursor
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      current_valid <= 1'b0;
      held_valid <= 1'b0;
      held_finishing <= 1'b0;
      cur_epoch <= 1'b0;
      cur_wait <= WAIT_NONE;
      cur_fresh <= 1'b0;
      wait_fresh <= 1'b0;
      cur_failed <= 1'b0;
      cur_single <= 1'b0;
      cur_rewound <= 1'b0;
      cur_offset <= '0;
      cur_timer <= '0;
    end else begin
      cur_fresh <= cur_load;
      wait_fresh <= (chain_fail && fail_single) || (issue_cur && cur_single);

      // a failed finishing group is the current group again, and the group behind it waits
      if (chain_fail) begin
        current_valid <= 1'b1;
        cur_epoch <= !cur_epoch;
        cur_offset <= fail_offset;
        cur_wait <= fail_wait;
        cur_timer <= fail_timer;
        cur_failed <= 1'b1;
        cur_rewound <= 1'b1;
        cur_single <= fail_single;
        if (held_fail) begin
          held_valid <= current_valid;
          held_finishing <= 1'b0;
        end
      end else if (start || advance) begin
        current_valid <= 1'b1;
        cur_offset <= '0;
        cur_wait <= WAIT_NONE;
        cur_failed <= 1'b0;
        cur_single <= 1'b0;
        cur_rewound <= 1'b0;
        held_valid <= advance;
        held_finishing <= advance;
      end else if (current_grant) begin
        current_valid <= 1'b0;
        cur_wait <= WAIT_NONE;
        cur_single <= 1'b0;
      end else begin
        if (cur_timer != '0) begin
          cur_timer <= cur_timer - 16'd1;
        end
        if (issue_cur) begin
          cur_offset <= cur_offset + cur_step;
          cur_failed <= 1'b0;
        end

        // probe committed, full batches again from the next cycle
        if (live_chain && cur_wait == WAIT_FLIGHT) begin
          cur_wait <= WAIT_NONE;
          cur_single <= 1'b0;
        end else if (issue_cur && cur_single) begin
          cur_wait <= WAIT_FLIGHT;
        end else if (cur_wait == WAIT_EVENT && rel_event[cur_wait_bank]) begin
          cur_wait <= WAIT_NONE;
        end else if ((cur_wait == WAIT_TIMER || cur_wait == WAIT_EVENT) && cur_timer == '0) begin
          cur_wait <= WAIT_NONE;
        end

        if (held_grant) begin
          held_valid <= 1'b0;
          held_finishing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (held_fail || ((start || advance) && from_held)) begin
      cur_tag <= held_tag;
      cur_first <= held_first;
      cur_last <= held_last;
      cur_last_offset <= held_last_offset;
      cur_seq <= held_seq;
      cur_stamp <= held_stamp;
    end else if (head_pop) begin
      cur_tag <= head_tag;
      cur_first <= head_first;
      cur_last <= head_last;
      cur_last_offset <= head_last_offset;
      cur_seq <= head_seq;
      cur_stamp <= head_stamp;
    end
    if (advance && next_older) begin
      cur_stamp <= cur_stamp;
    end
    if (held_fail || advance) begin
      held_tag <= cur_tag;
      held_first <= cur_first;
      held_last <= cur_last;
      held_last_offset <= cur_last_offset;
      held_seq <= cur_seq;
      held_stamp <= cur_stamp;
      held_single <= cur_single;
    end

    if (chain_fail) begin
      cur_remaining <= 9'(dec_last_offset) + 9'd1 - fail_offset;
      cur_next <= dec_first + 32'(fail_offset);
      cur_wait_bank <= fail_bank;
      cur_wait_index <= fail_index;
    end else if (start || advance) begin
      cur_remaining <= 9'(next_last_offset) + 9'd1;
      cur_next <= next_first;
    end else if (issue_cur) begin
      cur_remaining <= (cur_remaining > cur_step) ? cur_remaining - cur_step : '0;
      cur_next <= cur_next + 32'(cur_step);
    end
  end

  // pool entries
  for (genvar i = 0; i < POOL; i++) begin : g_pool
    logic insert;
    logic decided;
    logic [10:0] wait_distance;

    logic leave;

    assign insert = new_valid && free_entry == POOL_BITS'(i);
    assign leave = leave_go && leave_entry == POOL_BITS'(i);
    assign decided = live_pool && rec_entry[LAST] == POOL_BITS'(i);
    assign wait_distance = cur_wait_index - pool_first[i][10:0];

    always_ff @(posedge clk) begin
      if (reset || clear) begin
        pool_valid[i] <= 1'b0;
        pool_flight[i] <= 1'b0;
        pool_wait[i] <= WAIT_NONE;
        pool_failed[i] <= 1'b0;
        pool_pended[i] <= 1'b0;
        pool_leaving[i] <= 1'b0;
        pool_overlap[i] <= 1'b0;
        pool_index_hit[i] <= 1'b0;
        pool_timer[i] <= '0;
      end else if (insert) begin
        pool_valid[i] <= 1'b1;
        pool_flight[i] <= issue_new;
        pool_wait[i] <= WAIT_NONE;
        pool_failed[i] <= 1'b0;
        pool_pended[i] <= 1'b0;
        pool_leaving[i] <= 1'b0;
        pool_overlap[i] <= new_overlap;
        pool_index_hit[i] <= new_index_hit;
      end else begin
        pool_overlap[i] <= current_valid && pool_first[i] <= cur_last && cur_first <= pool_last[i];
        pool_index_hit[i] <= index_held && wait_distance <= 11'(pool_span[i]);

        if ((decided && all_ok) || leave) begin
          pool_valid[i] <= 1'b0;
        end

        if (leave) begin
          pool_leaving[i] <= 1'b0;
        end else if (decided && !all_ok && pending_any) begin
          pool_leaving[i] <= pool_pended[i];
          pool_pended[i] <= 1'b1;
        end

        if (issue_pool && pool_pick[i]) begin
          pool_flight[i] <= 1'b1;
          pool_failed[i] <= 1'b0;
        end else if (decided) begin
          pool_flight[i] <= 1'b0;
          pool_failed[i] <= !all_ok;
        end

        if (decided && !all_ok) begin
          pool_timer[i] <= PENDING_LOAD;
        end else if (pool_timer[i] != '0) begin
          pool_timer[i] <= pool_timer[i] - 16'd1;
        end

        if (decided && !all_ok) begin
          pool_wait[i] <= pool_fail_wait;
        end else if (pool_wait[i] == WAIT_EVENT && rel_event[pool_wait_bank[i]]) begin
          pool_wait[i] <= WAIT_NONE;
        end else if (pool_wait[i] == WAIT_TIMER && pool_timer[i] == '0) begin
          pool_wait[i] <= WAIT_NONE;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (insert) begin
        pool_tag[i] <= new_tag;
        pool_first[i] <= new_first;
        pool_last[i] <= new_last;
        pool_span[i] <= new_span;
        pool_mask[i] <= new_mask;
        pool_seq[i] <= new_seq;
        pool_stamp[i] <= new_stamp;
      end
      if (decided && !all_ok) begin
        pool_wait_bank[i] <= hold_bank;
      end
    end

    // a new entry is younger than every other
    always_ff @(posedge clk) begin
      for (int j = 0; j < POOL; j++) begin
        if (insert) begin
          pool_older[i][j] <= j != i;
          pool_meets[i][j] <= new_meets[j] && j != i;
        end else if (new_valid && free_entry == POOL_BITS'(j)) begin
          pool_older[i][j] <= 1'b0;
          pool_meets[i][j] <= new_meets[i];
        end
      end
    end
  end

endmodule
