module awa_bank
  import awa_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic init_we,
  input  logic [6:0] init_row,
  input  logic prio_b,

  // lookup requests
  input  logic [LANES-1:0] req_hit_a,
  input  logic [LANES-1:0] req_hit_b,
  input  logic [LANES-1:0][6:0] lane_row_a,
  input  logic [LANES-1:0][20:0] lane_tag_a,
  input  logic [7:0] lane_group_a,
  input  logic [LANES-1:0][6:0] lane_row_b,
  input  logic [LANES-1:0][20:0] lane_tag_b,
  input  logic [7:0] lane_group_b,

  // lookup result
  output logic res_valid,
  output logic res_port,
  output logic [LANE_BITS-1:0] res_lane,
  output logic [2:0] res_status,

  // decisions
  input  logic [LANES-1:0] dec_commit_a,
  input  logic [LANES-1:0] dec_commit_b,

  // releases
  input  logic rel_valid_a,
  input  logic [6:0] rel_row_a,
  input  logic [1:0] rel_drain_a,
  input  logic rel_valid_b,
  input  logic [6:0] rel_row_b,
  input  logic [1:0] rel_drain_b,
  output logic rel_done_a,
  output logic [1:0] rel_done_drain_a,
  output logic rel_done_b,
  output logic [1:0] rel_done_drain_b,
  output logic rel_event
);

  // lowest lane of each port
  logic [LANES-1:0] first_a;
  logic [LANES-1:0] first_b;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [LANES-1:0] lower;
      lower = (LANES'(1) << l) - LANES'(1);
      first_a[l] = req_hit_a[l] & ~|(req_hit_a & lower);
      first_b[l] = req_hit_b[l] & ~|(req_hit_b & lower);
    end
  end

  // request of each port
  logic [6:0] row_a;
  logic [6:0] row_b;
  logic [20:0] tag_a;
  logic [20:0] tag_b;
  logic [LANE_BITS-1:0] lane_a;
  logic [LANE_BITS-1:0] lane_b;

  always_comb begin
    row_a = '0;
    row_b = '0;
    tag_a = '0;
    tag_b = '0;
    lane_a = '0;
    lane_b = '0;
    for (int l = 0; l < LANES; l++) begin
      row_a = row_a | (first_a[l] ? lane_row_a[l] : 7'd0);
      row_b = row_b | (first_b[l] ? lane_row_b[l] : 7'd0);
      tag_a = tag_a | (first_a[l] ? lane_tag_a[l] : 21'd0);
      tag_b = tag_b | (first_b[l] ? lane_tag_b[l] : 21'd0);
      lane_a = lane_a | (first_a[l] ? LANE_BITS'(l) : '0);
      lane_b = lane_b | (first_b[l] ? LANE_BITS'(l) : '0);
    end
  end

  // port arbitration
  logic any_a;
  logic any_b;
  logic grant_b;
  logic read_enable;
  logic [6:0] read_row;

  assign any_a = |req_hit_a;
  assign any_b = |req_hit_b;
  assign grant_b = any_b & (prio_b | ~any_a);
  assign read_enable = any_a | any_b;
  assign read_row = grant_b ? row_b : row_a;

  // request register
  logic req_valid;
  logic req_port;
  logic [LANE_BITS-1:0] req_lane;
  logic [6:0] req_row;
  logic [20:0] req_tag;
  logic [7:0] req_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= read_enable;
    end
  end

  // request, pending and bypass fields load only with their valid bit, which every use of them checks
  always_ff @(posedge clk) begin
    if (read_enable) begin
      req_port <= grant_b;
      req_lane <= grant_b ? lane_b : lane_a;
      req_row <= read_row;
      req_tag <= grant_b ? tag_b : tag_a;
      req_group <= grant_b ? lane_group_b : lane_group_a;
    end
  end

  // lock table
  logic write_enable;
  logic [6:0] write_row;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] read_data;

  awa_regfile_128x64 u_ram (
    .clk(clk),
    .test_enable(scan_en),
    .ren(read_enable),
    .raddr(read_row),
    .rdata(read_data),
    .wen(write_enable),
    .waddr(write_row),
    .wdata(write_data),
    .wmask(write_mask)
  );

  // write taken with the read
  logic [1:0] bypass_valid;
  logic bypass_locked;
  logic [6:0] bypass_row;
  logic [20:0] bypass_tag;

  // pending writes by age
  logic [2:0] pending_valid;
  logic [2:0] pending_port;
  logic [1:0][LANE_BITS-1:0] pending_lane;
  logic [2:0][6:0] pending_row;
  logic [2:0][20:0] pending_tag;
  logic [2:0][7:0] pending_group;
  logic [LANES-1:0] decide_a;
  logic [LANES-1:0] decide_b;

  // way compare
  // bypass and pending matches use registers only and settle during the
  // SRAM access, and only the final selects wait for the read data
  way_t [1:0] read_way;
  logic [1:0] bypass_hit;
  logic bypass_same;
  logic [1:0] way_locked;
  logic [1:0] way_same;

  assign read_way = read_data;
  assign bypass_same = (bypass_tag == req_tag);

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      bypass_hit[w] = bypass_valid[w] & (bypass_row == req_row);
      if (bypass_hit[w]) begin
        way_locked[w] = bypass_locked;
        way_same[w] = bypass_same;
      end else begin
        way_locked[w] = (read_way[w].state != WAY_FREE);
        way_same[w] = (read_way[w].tag == req_tag);
      end
    end
  end

  // pending compare
  logic [2:0] pending_match;
  logic pending_conflict;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      pending_match[e] = pending_valid[e] & (pending_row[e] == req_row)
                       & ((pending_tag[e] == req_tag) | (pending_port[e] == req_port));
    end
  end

  assign pending_conflict = |pending_match;

  // lookup outcome
  logic lock_conflict;
  logic capacity_conflict;
  logic [2:0] status;

  assign lock_conflict = |(way_locked & way_same);
  assign capacity_conflict = way_locked[req_port];

  always_comb begin
    if (!req_valid) begin
      status = LOOK_OK;
    end else if (lock_conflict) begin
      status = LOOK_LOCK;
    end else if (capacity_conflict) begin
      status = LOOK_CAPACITY;
    end else if (pending_conflict) begin
      status = LOOK_PENDING;
    end else begin
      status = LOOK_OK;
    end
  end

  // result register
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      res_port <= req_port;
      res_lane <= req_lane;
      res_status <= status;
    end
  end

  // pending-write buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= '0;
      decide_a <= '0;
      decide_b <= '0;
    end else begin
      pending_valid <= {pending_valid[1:0], req_valid & (status == LOOK_OK)};
      for (int l = 0; l < LANES; l++) begin
        decide_a[l] <= pending_valid[1] & ~pending_port[1] & (pending_lane[1] == LANE_BITS'(l));
        decide_b[l] <= pending_valid[1] & pending_port[1] & (pending_lane[1] == LANE_BITS'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      pending_port[0] <= req_port;
      pending_lane[0] <= req_lane;
      pending_row[0] <= req_row;
      pending_tag[0] <= req_tag;
      pending_group[0] <= req_group;
    end
    if (pending_valid[0]) begin
      pending_port[1] <= pending_port[0];
      pending_lane[1] <= pending_lane[0];
      pending_row[1] <= pending_row[0];
      pending_tag[1] <= pending_tag[0];
      pending_group[1] <= pending_group[0];
    end
    if (pending_valid[1]) begin
      pending_port[2] <= pending_port[1];
      pending_row[2] <= pending_row[1];
      pending_tag[2] <= pending_tag[1];
      pending_group[2] <= pending_group[1];
    end
  end

  // decision of the oldest entry
  logic commit;
  logic lock_write;
  logic release_slot;

  assign commit = |(decide_a & dec_commit_a) | |(decide_b & dec_commit_b);
  assign lock_write = commit & ~init_we;
  assign release_slot = ~commit & ~init_we;

  // release queues
  logic [1:0] queue_push;
  logic [1:0][6:0] queue_push_row;
  logic [1:0][1:0] queue_push_drain;
  logic [1:0][1:0] queue_count;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [1:0][1:0][6:0] queue_row;
  logic [1:0][1:0][1:0] queue_drain;
  logic [1:0] queue_wait;
  logic [1:0] queue_pop;
  logic [1:0][6:0] head_row;
  logic [1:0][1:0] head_drain;
  logic turn_b;
  logic take_b;

  assign queue_push = {rel_valid_b, rel_valid_a};
  assign queue_push_row = {rel_row_b, rel_row_a};
  assign queue_push_drain = {rel_drain_b, rel_drain_a};

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      queue_wait[p] = (queue_count[p] != 2'd0);
      head_row[p] = queue_row[p][queue_head[p]];
      head_drain[p] = queue_drain[p][queue_head[p]];
    end
  end

  // ports alternate when both wait
  assign take_b = queue_wait[1] & (turn_b | ~queue_wait[0]);
  assign queue_pop[0] = release_slot & queue_wait[0] & ~take_b;
  assign queue_pop[1] = release_slot & take_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      turn_b <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        queue_count[p] <= queue_count[p] + 2'(queue_push[p]) - 2'(queue_pop[p]);
        queue_head[p] <= queue_head[p] ^ queue_pop[p];
        queue_tail[p] <= queue_tail[p] ^ queue_push[p];
      end
      if (queue_pop[0]) begin
        turn_b <= 1'b1;
      end else if (queue_pop[1]) begin
        turn_b <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (queue_push[p]) begin
        queue_row[p][queue_tail[p]] <= queue_push_row[p];
        queue_drain[p][queue_tail[p]] <= queue_push_drain[p];
      end
    end
  end

  // lock-table write
  // both halves carry the lock word and the mask picks the way
  way_t [1:0] lock_way;
  logic [6:0] release_row;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      lock_way[w].state = WAY_LOCKED;
      lock_way[w].group = pending_group[2];
      lock_way[w].owner = w[0];
      lock_way[w].tag = pending_tag[2];
    end
  end

  assign release_row = take_b ? head_row[1] : head_row[0];
  assign write_enable = init_we | lock_write | (|queue_pop);
  assign write_data = lock_write ? lock_way : '0;

  always_comb begin
    if (init_we) begin
      write_row = init_row;
      write_mask = '1;
    end else if (commit) begin
      write_row = pending_row[2];
      write_mask = pending_port[2] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end else begin
      write_row = release_row;
      write_mask = take_b ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bypass_valid <= '0;
    end else begin
      bypass_valid <= {write_enable & write_mask[32], write_enable & write_mask[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      bypass_locked <= lock_write;
      bypass_row <= write_row;
      bypass_tag <= pending_tag[2];
    end
  end

  // release completion
  always_ff @(posedge clk) begin
    if (reset) begin
      rel_done_a <= 1'b0;
      rel_done_b <= 1'b0;
      rel_event <= 1'b0;
    end else begin
      rel_done_a <= queue_pop[0];
      rel_done_b <= queue_pop[1];
      rel_event <= |queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop[0]) begin
      rel_done_drain_a <= head_drain[0];
    end
    if (queue_pop[1]) begin
      rel_done_drain_b <= head_drain[1];
    end
  end

endmodule
