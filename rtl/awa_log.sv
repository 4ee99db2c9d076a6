module awa_log
  import awa_pkg::*;
(
  input  logic clk,
  input  logic core_reset,
  input  logic core_quiet,
  input  logic scan_en,

  // appends from the ports
  output logic log_room,
  input  logic log_req_a,
  input  logic [7:0] log_tag_a,
  input  logic log_req_b,
  input  logic [7:0] log_tag_b,

  // group-table reads
  output logic gt_req_a,
  output logic [7:0] gt_tag_a,
  input  logic gt_ack_a,
  input  logic [127:0] gt_data_a,
  output logic gt_req_b,
  output logic [7:0] gt_tag_b,
  input  logic gt_ack_b,
  input  logic [127:0] gt_data_b,

  // release queues
  output logic relq_push_a,
  output logic [7:0] relq_tag_a,
  output logic [31:0] relq_first_a,
  output logic [7:0] relq_last_offset_a,
  input  logic relq_ready_a,
  output logic relq_push_b,
  output logic [7:0] relq_tag_b,
  output logic [31:0] relq_first_b,
  output logic [7:0] relq_last_offset_b,
  input  logic relq_ready_b,

  // back end
  output logic be_valid,
  input  logic be_ready,
  output logic [95:0] be_data,

  // status
  output logic [10:0] log_count,
  output logic [1:0] ev_commit
);

  localparam int BANKS_LOG = 4;
  localparam int FETCH_DEPTH = 3;
  localparam int RECORD_DEPTH = 3;
  localparam int RELEASE_DEPTH = 3;

  typedef struct packed {
    logic port;
    logic [7:0] tag;
  } fetch_t;

  typedef struct packed {
    logic port;
    logic [7:0] tag;
    logic [31:0] first;
    logic [7:0] last_offset;
  } release_t;

  // ring pointers carry a wrap bit, so a full ring and an empty one differ
  logic [10:0] tail;
  logic [10:0] written;
  logic [10:0] read_pointer;

  // append registers, one write per bank
  logic [1:0] appends;
  logic [10:0] tail_plus1;
  logic [10:0] tail_plus2;
  logic [9:0] slot_a;
  logic [9:0] slot_b;
  logic [BANKS_LOG-1:0] write_valid;
  logic [BANKS_LOG-1:0][7:0] write_row;
  fetch_t [BANKS_LOG-1:0] write_word;

  assign appends = 2'(log_req_a) + 2'(log_req_b);
  assign tail_plus1 = tail + 11'd1;
  assign tail_plus2 = tail + 11'd2;
  assign slot_a = tail[9:0];
  assign slot_b = log_req_a ? tail_plus1[9:0] : tail[9:0];

  // appends are written one edge later from flops, and the written pointer follows on that edge
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS_LOG; b++) begin
      if (core_reset) begin
        write_valid[b] <= 1'b0;
      end else if (log_req_a && slot_a[1:0] == 2'(b)) begin
        write_valid[b] <= 1'b1;
        write_row[b] <= slot_a[9:2];
        write_word[b] <= '{port: 1'b0, tag: log_tag_a};
      end else if (log_req_b && slot_b[1:0] == 2'(b)) begin
        write_valid[b] <= 1'b1;
        write_row[b] <= slot_b[9:2];
        write_word[b] <= '{port: 1'b1, tag: log_tag_b};
      end else begin
        write_valid[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tail <= '0;
      written <= '0;
      ev_commit <= '0;
    end else begin
      case (appends)
        2'd1: tail <= tail_plus1;
        2'd2: tail <= tail_plus2;
        default: tail <= tail;
      endcase
      written <= tail;
      ev_commit <= appends;
    end
  end

  // occupancy lasts until the back end takes the record
  // appends and transfers are counted a cycle late, because both arrive late in the cycle
  // room therefore leaves two more records for the appends not yet counted
  logic transfer;
  logic transfer_seen;
  logic [10:0] count_minus1;
  logic [10:0] count_plus1;
  logic [10:0] count_plus2;

  assign count_minus1 = log_count - 11'd1;
  assign count_plus1 = log_count + 11'd1;
  assign count_plus2 = log_count + 11'd2;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      transfer_seen <= 1'b0;
    end else begin
      transfer_seen <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      log_count <= '0;
      log_room <= 1'b1;
    end else begin
      case ({ev_commit, transfer_seen})
        3'b001: begin
          log_count <= count_minus1;
          log_room <= log_count <= 11'(LOG_RECORDS - 5);
        end
        3'b010,
        3'b101: begin
          log_count <= count_plus1;
          log_room <= log_count <= 11'(LOG_RECORDS - 7);
        end
        3'b100: begin
          log_count <= count_plus2;
          log_room <= log_count <= 11'(LOG_RECORDS - 8);
        end
        default: begin
          log_count <= log_count;
          log_room <= log_count <= 11'(LOG_RECORDS - 6);
        end
      endcase
    end
  end

  // head reads
  logic [1:0] fetch_count;
  logic read_pending;
  logic [1:0] read_bank;
  logic read_go;

  assign read_go = read_pointer != written
                 && !write_valid[read_pointer[1:0]]
                 && 3'(fetch_count) + 3'(read_pending) < 3'(FETCH_DEPTH);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pointer <= '0;
      read_pending <= 1'b0;
      read_bank <= '0;
    end else begin
      read_pointer <= read_pointer + 11'(read_go);
      read_pending <= read_go;
      read_bank <= read_pointer[1:0];
    end
  end

  // log memories
  logic [BANKS_LOG-1:0][63:0] ram_rdata;
  logic unused_rdata;

  assign unused_rdata = ^{ram_rdata[0][63:9], ram_rdata[1][63:9], ram_rdata[2][63:9], ram_rdata[3][63:9]};

  for (genvar b = 0; b < BANKS_LOG; b++) begin : u_ram
    logic read_here;

    assign read_here = read_go && read_pointer[1:0] == 2'(b);

    awa_ram_256x64 u_ram (
      .clk(clk),
      .test_enable(scan_en),
      .ce(write_valid[b] | read_here),
      .we(write_valid[b]),
      .addr(write_valid[b] ? write_row[b] : read_pointer[9:2]),
      .wdata({55'd0, write_word[b]}),
      .rdata(ram_rdata[b])
    );
  end

  // fetched records
  logic [FETCH_DEPTH-1:0] fetch_valid;
  fetch_t [FETCH_DEPTH-1:0] fetch_word;
  logic [FETCH_DEPTH-1:0] fetch_valid_hold;
  logic [FETCH_DEPTH-1:0] fetch_valid_pop;
  fetch_t [FETCH_DEPTH-1:0] fetch_word_hold;
  fetch_t [FETCH_DEPTH-1:0] fetch_word_pop;
  fetch_t fetched;
  logic grant;

  assign fetched = fetch_t'(ram_rdata[read_bank][8:0]);

  // both outcomes of the pop are prepared, so the late acknowledge only selects
  always_comb begin
    for (int i = 0; i < FETCH_DEPTH; i++) begin
      logic above_valid;
      logic take_hold;
      logic take_pop;
      above_valid = i + 1 < FETCH_DEPTH && fetch_valid[(i + 1) % FETCH_DEPTH];
      take_hold = read_pending && !fetch_valid[i] && (i == 0 || fetch_valid[(i + FETCH_DEPTH - 1) % FETCH_DEPTH]);
      take_pop = read_pending && !above_valid && (i == 0 || fetch_valid[i]);
      fetch_valid_hold[i] = fetch_valid[i] || take_hold;
      fetch_valid_pop[i] = above_valid || take_pop;
      fetch_word_hold[i] = take_hold ? fetched : fetch_word[i];
      fetch_word_pop[i] = take_pop ? fetched : fetch_word[(i + 1) % FETCH_DEPTH];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= grant ? fetch_valid_pop : fetch_valid_hold;
    end
    fetch_word <= grant ? fetch_word_pop : fetch_word_hold;
  end

  always_comb begin
    fetch_count = '0;
    for (int i = 0; i < FETCH_DEPTH; i++) begin
      fetch_count = fetch_count + 2'(fetch_valid[i]);
    end
  end

  // group-table request for the oldest fetched record
  logic data_valid;
  logic data_port;
  logic [7:0] data_tag;
  logic [1:0] record_count;
  logic admit;

  // room is counted without the records leaving this cycle, so the request depends on flops alone
  assign admit = 3'(data_valid) + 3'(record_count) < 3'(RECORD_DEPTH);

  assign gt_req_a = fetch_valid[0] && !fetch_word[0].port && admit;
  assign gt_req_b = fetch_valid[0] && fetch_word[0].port && admit;
  assign gt_tag_a = fetch_word[0].tag;
  assign gt_tag_b = fetch_word[0].tag;
  assign grant = (gt_req_a && gt_ack_a) || (gt_req_b && gt_ack_b);

  // group-table word on the cycle after the acknowledge
  always_ff @(posedge clk) begin
    if (core_reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= grant;
    end
    if (grant) begin
      data_port <= fetch_word[0].port;
      data_tag <= fetch_word[0].tag;
    end
  end

  group_entry_t entry;
  record_t formed;
  logic unused_entry;

  assign entry = data_port ? gt_data_b : gt_data_a;
  assign unused_entry = ^{entry.zero1, entry.stamp, entry.zero0};

  always_comb begin
    formed.buffer = entry.buffer;
    formed.first = entry.first;
    formed.last_offset = entry.last_offset;
    formed.tag = data_tag;
    formed.port = data_port;
    formed.sequence_number = entry.sequence_number;
  end

  // record queue, the head drives the back-end link
  logic [RECORD_DEPTH-1:0] record_valid;
  record_t record_word [RECORD_DEPTH];
  logic [RECORD_DEPTH-1:0] record_valid_hold;
  logic [RECORD_DEPTH-1:0] record_valid_pop;
  logic [RECORD_DEPTH-1:0] record_load_hold;
  logic [RECORD_DEPTH-1:0] record_load_pop;
  logic [RECORD_DEPTH-1:0] record_shift;
  logic [RECORD_DEPTH-1:0] record_load;
  record_t record_next [RECORD_DEPTH];
  logic offer;
  logic offer_hold;
  logic offer_pop;
  logic [1:0] release_count;

  assign be_valid = offer && !core_quiet;
  assign be_data = record_word[0];
  assign transfer = be_valid && be_ready;

  // be_ready reaches the clock gates but not the data inputs, because an entry that loads without a pop is
  // empty and so is the one above it
  always_comb begin
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      logic above_valid;
      logic take_hold;
      logic take_pop;
      above_valid = i + 1 < RECORD_DEPTH && record_valid[(i + 1) % RECORD_DEPTH];
      take_hold = data_valid && !record_valid[i] && (i == 0 || record_valid[(i + RECORD_DEPTH - 1) % RECORD_DEPTH]);
      take_pop = data_valid && !above_valid && (i == 0 || record_valid[i]);
      record_valid_hold[i] = record_valid[i] || take_hold;
      record_valid_pop[i] = above_valid || take_pop;
      record_load_hold[i] = take_hold;
      record_load_pop[i] = take_pop || above_valid;
      record_shift[i] = above_valid;
    end
  end

  always_comb begin
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      record_load[i] = transfer ? record_load_pop[i] : record_load_hold[i];
      record_next[i] = record_shift[i] ? record_word[(i + 1) % RECORD_DEPTH] : formed;
    end
  end

  always_comb begin
    record_count = '0;
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      record_count = record_count + 2'(record_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      record_valid <= '0;
    end else begin
      record_valid <= transfer ? record_valid_pop : record_valid_hold;
    end
  end

  for (genvar i = 0; i < RECORD_DEPTH; i++) begin : g_record
    logic gated_clk;
    record_t word;

    awa_clock_gate u_gate (
      .clk(clk),
      .enable(record_load[i]),
      .test_enable(scan_en),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= record_next[i];
    end

    assign record_word[i] = word;
  end

  // a record is offered only with a release slot kept for it, because be_valid cannot fall before the transfer
  assign offer_hold = offer || (record_valid_hold[0] && release_count < 2'(RELEASE_DEPTH));
  assign offer_pop = record_valid_pop[0] && release_count < 2'(RELEASE_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      offer <= 1'b0;
    end else begin
      offer <= transfer ? offer_pop : offer_hold;
    end
  end

  // release queue, pushed to the record's port when it is ready
  logic [RELEASE_DEPTH-1:0] release_valid;
  release_t [RELEASE_DEPTH-1:0] release_word;
  logic [3:0][RELEASE_DEPTH-1:0] release_valid_case;
  logic [3:0][RELEASE_DEPTH-1:0] release_load_case;
  logic [RELEASE_DEPTH-1:0] release_load;
  release_t [RELEASE_DEPTH-1:0] release_next;
  release_t released;
  logic release_pop;

  always_comb begin
    released.port = record_word[0].port;
    released.tag = record_word[0].tag;
    released.first = record_word[0].first;
    released.last_offset = record_word[0].last_offset;
  end

  // the push waits for ready, so a port that takes every push high sees each group once
  assign relq_push_a = release_valid[0] && !release_word[0].port && relq_ready_a;
  assign relq_push_b = release_valid[0] && release_word[0].port && relq_ready_b;
  assign relq_tag_a = release_word[0].tag;
  assign relq_tag_b = release_word[0].tag;
  assign relq_first_a = release_word[0].first;
  assign relq_first_b = release_word[0].first;
  assign relq_last_offset_a = release_word[0].last_offset;
  assign relq_last_offset_b = release_word[0].last_offset;
  assign release_pop = relq_push_a || relq_push_b;

  // neighbours in the queue
  logic [RELEASE_DEPTH-1:0] release_above;
  logic [RELEASE_DEPTH-1:0] release_below;

  assign release_above = RELEASE_DEPTH'(release_valid >> 1);
  assign release_below = RELEASE_DEPTH'({release_valid, 1'b1});

  // the four cases of push and pop, selected by the transfer and the port's ready
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < RELEASE_DEPTH; i++) begin
        logic pop;
        logic push;
        logic kept;
        logic take;
        pop = c[1];
        push = c[0];
        kept = pop ? release_above[i] : release_valid[i];
        take = push && !kept && (pop ? release_valid[i] : release_below[i]);
        release_valid_case[c][i] = kept || take;
        release_load_case[c][i] = take || (pop && release_above[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < RELEASE_DEPTH; i++) begin
      release_load[i] = release_load_case[{release_pop, transfer}][i];
      release_next[i] = release_above[i] ? release_word[(i + 1) % RELEASE_DEPTH] : released;
    end
  end

  always_comb begin
    release_count = '0;
    for (int i = 0; i < RELEASE_DEPTH; i++) begin
      release_count = release_count + 2'(release_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_valid <= '0;
    end else begin
      release_valid <= release_valid_case[{release_pop, transfer}];
    end
  end

  for (genvar i = 0; i < RELEASE_DEPTH; i++) begin : g_release
    logic gated_clk;
    release_t word;

    awa_clock_gate u_gate (
      .clk(clk),
      .enable(release_load[i]),
      .test_enable(scan_en),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= release_next[i];
    end

    assign release_word[i] = word;
  end

endmodule
