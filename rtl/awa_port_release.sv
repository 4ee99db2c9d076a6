module awa_port_release
  import awa_pkg::*;
#(
  parameter int QUEUE = 4
) (
  input  logic clk,
  input  logic reset,

  // committed groups from the back-end sender
  input  logic relq_push,
  input  logic [7:0] relq_tag,
  input  logic [10:0] relq_index,
  input  logic [7:0] relq_last_offset,
  output logic relq_ready,

  // ranges read from the group table
  input  logic fetch_valid,
  input  logic [7:0] fetch_tag,
  input  logic [10:0] fetch_index,
  input  logic [7:0] fetch_last_offset,
  output logic fetch_room,

  // locked prefix of the current group at a port reset
  input  logic prefix_valid,
  input  logic [7:0] prefix_tag,
  input  logic [10:0] prefix_index,
  input  logic [7:0] prefix_last_offset,

  // releases to the banks
  output logic [LANES-1:0] rel_valid,
  output logic [LANES-1:0][3:0] rel_bank,
  output logic [LANES-1:0][6:0] rel_row,
  output logic [1:0] rel_drain,
  input  logic [BANKS-1:0] rel_done,
  input  logic [BANKS-1:0][1:0] rel_done_drain,

  // group released
  input  logic done_room,
  output logic done_valid,
  output logic [7:0] done_tag
);

  localparam int WIDTH = 27;
  localparam int DRAIN_BITS = $clog2(DRAINS);

  // holding registers ahead of the queue
  logic prefix_held;
  logic [WIDTH-1:0] prefix_entry;
  logic fetch_held;
  logic [WIDTH-1:0] fetch_entry;

  // release queue
  logic queue_push;
  logic [WIDTH-1:0] queue_data;
  logic queue_pop;
  logic [WIDTH-1:0] queue_head;
  logic queue_valid;
  logic [$clog2(QUEUE):0] queue_count;
  logic queue_room;
  logic take_prefix;
  logic take_sender;
  logic take_fetch;

  assign queue_room = queue_count != ($clog2(QUEUE) + 1)'(QUEUE);
  assign relq_ready = queue_room && !prefix_held;
  assign fetch_room = !fetch_held;
  assign take_prefix = prefix_held && queue_room;
  assign take_sender = relq_push && relq_ready;
  assign take_fetch = fetch_held && queue_room && !prefix_held && !take_sender;
  assign queue_push = take_prefix || take_sender || take_fetch;

  always_comb begin
    if (take_prefix) begin
      queue_data = prefix_entry;
    end else if (take_sender) begin
      queue_data = {relq_tag, relq_index, relq_last_offset};
    end else begin
      queue_data = fetch_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prefix_held <= 1'b0;
      fetch_held <= 1'b0;
    end else begin
      if (prefix_valid) begin
        prefix_held <= 1'b1;
      end else if (take_prefix) begin
        prefix_held <= 1'b0;
      end
      if (fetch_valid) begin
        fetch_held <= 1'b1;
      end else if (take_fetch) begin
        fetch_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefix_valid) begin
      prefix_entry <= {prefix_tag, prefix_index, prefix_last_offset};
    end
    if (fetch_valid) begin
      fetch_entry <= {fetch_tag, fetch_index, fetch_last_offset};
    end
  end

  awa_port_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(QUEUE)
  ) u_queue (
    .clk(clk),
    .reset(reset),
    .flush(1'b0),
    .push(queue_push),
    .push_data(queue_data),
    .pop(queue_pop),
    .head(queue_head),
    .not_empty(queue_valid),
    .count(queue_count)
  );

  // drains
  logic [DRAINS-1:0] drain_busy;
  logic [DRAINS-1:0] drain_issued;
  logic [DRAINS-1:0][7:0] drain_tag;
  logic [DRAINS-1:0][8:0] drain_count;
  logic [DRAIN_BITS-1:0] free_drain;
  logic drain_free;

  always_comb begin
    free_drain = '0;
    drain_free = 1'b0;
    for (int d = DRAINS - 1; d >= 0; d--) begin
      if (!drain_busy[d]) begin
        free_drain = DRAIN_BITS'(d);
        drain_free = 1'b1;
      end
    end
  end

  // group being issued
  logic active;
  logic [10:0] active_index;
  logic [8:0] active_left;
  logic [DRAIN_BITS-1:0] active_drain;
  logic load;

  assign load = !active && queue_valid && drain_free;
  assign queue_pop = load;

  // prefix of lanes whose banks hold a credit
  logic [BANKS-1:0][1:0] credit;
  logic [BANKS-1:0] credit_ok;
  logic [LANES-1:0][3:0] lane_bank;
  logic [LANES-1:0] lane_go;
  logic [LANE_BITS:0] issued;
  logic [BANKS-1:0] bank_taken;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_ok[b] = credit[b] != 2'd0;
    end
  end

  always_comb begin
    issued = '0;
    bank_taken = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_go[k] = active && 9'(k) < active_left && credit_ok[lane_bank[k]];
      if (k > 0) begin
        lane_go[k] = lane_go[k] && lane_go[k-1];
      end
      issued = issued + (LANE_BITS + 1)'(lane_go[k]);
      if (lane_go[k]) begin
        bank_taken[lane_bank[k]] = 1'b1;
      end
    end
  end

  // banks of the next batch, picked from a window so that the bank fold stays off the credit path
  localparam int AHEAD = 2 * LANES;

  logic [AHEAD-1:0][3:0] ahead_bank;
  logic [LANES-1:0][3:0] head_bank;
  logic [LANES-1:0][3:0] next_bank;

  always_comb begin
    for (int j = 0; j < AHEAD; j++) begin
      ahead_bank[j] = bank_of(active_index + 11'(j));
    end
    for (int k = 0; k < LANES; k++) begin
      head_bank[k] = bank_of(queue_head[18:8] + 11'(k));
      next_bank[k] = ahead_bank[32'(issued) + k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      lane_bank[k] <= load ? head_bank[k] : next_bank[k];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rel_valid <= '0;
      rel_bank <= '0;
      rel_row <= '0;
      rel_drain <= '0;
    end else begin
      rel_valid <= lane_go;
      for (int k = 0; k < LANES; k++) begin
        rel_bank[k] <= lane_bank[k];
        rel_row[k] <= row_of(active_index + 11'(k));
      end
      rel_drain <= 2'(active_drain);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (active && 9'(issued) == active_left) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      active_index <= queue_head[18:8];
      active_left <= 9'(queue_head[7:0]) + 9'd1;
      active_drain <= free_drain;
    end else begin
      active_index <= active_index + 11'(issued);
      active_left <= active_left - 9'(issued);
    end
  end

  // credits, two releases outstanding per bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        credit[b] <= 2'd2;
      end else if (bank_taken[b] && !rel_done[b]) begin
        credit[b] <= credit[b] - 2'd1;
      end else if (!bank_taken[b] && rel_done[b]) begin
        credit[b] <= credit[b] + 2'd1;
      end
    end
  end

  // completion of each drain
  // the acknowledgements come from every bank, so they are registered before they are counted
  logic [BANKS-1:0] done_seen;
  logic [BANKS-1:0][1:0] done_seen_drain;
  logic [DRAINS-1:0][LANE_BITS:0] returned;
  logic [DRAINS-1:0] drain_done;
  logic [DRAIN_BITS-1:0] done_drain;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_seen <= '0;
    end else begin
      done_seen <= rel_done;
    end
  end

  always_ff @(posedge clk) begin
    done_seen_drain <= rel_done_drain;
  end

  always_comb begin
    for (int d = 0; d < DRAINS; d++) begin
      returned[d] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (done_seen[b] && done_seen_drain[b] == 2'(d)) begin
          returned[d] = returned[d] + (LANE_BITS + 1)'(1);
        end
      end
      drain_done[d] = drain_busy[d] && drain_issued[d] && drain_count[d] == '0;
    end
  end

  always_comb begin
    done_drain = '0;
    for (int d = DRAINS - 1; d >= 0; d--) begin
      if (drain_done[d]) begin
        done_drain = DRAIN_BITS'(d);
      end
    end
  end

  assign done_valid = |drain_done && done_room;
  assign done_tag = drain_tag[done_drain];

  for (genvar d = 0; d < DRAINS; d++) begin : g_drain
    logic started;
    logic finished;
    logic [8:0] added;

    logic finished_seen;
    logic [8:0] added_seen;

    assign started = load && free_drain == DRAIN_BITS'(d);
    assign finished = active && active_drain == DRAIN_BITS'(d) && 9'(issued) == active_left;
    assign added = (active && active_drain == DRAIN_BITS'(d)) ? 9'(issued) : '0;

    // the issued count ends a long credit path, so it reaches the drain a cycle later
    always_ff @(posedge clk) begin
      if (reset) begin
        finished_seen <= 1'b0;
        added_seen <= '0;
      end else begin
        finished_seen <= finished;
        added_seen <= added;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        drain_busy[d] <= 1'b0;
        drain_issued[d] <= 1'b0;
        drain_count[d] <= '0;
      end else begin
        if (started) begin
          drain_busy[d] <= 1'b1;
          drain_issued[d] <= 1'b0;
        end else if (done_valid && done_drain == DRAIN_BITS'(d)) begin
          drain_busy[d] <= 1'b0;
        end
        if (finished_seen) begin
          drain_issued[d] <= 1'b1;
        end
        drain_count[d] <= drain_count[d] + added_seen - 9'(returned[d]);
      end
    end

    always_ff @(posedge clk) begin
      if (started) begin
        drain_tag[d] <= queue_head[WIDTH-1 -: 8];
      end
    end
  end

endmodule
