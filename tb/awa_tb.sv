`timescale 1ns / 1ps

module awa_tb;

  import awa_pkg::*;
  import awa_ref::*;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_DROPPED = 2;

  localparam bit [7:0] REG_CTRL = 8'h00;
  localparam bit [7:0] REG_RETRY = 8'h04;
  localparam bit [7:0] REG_STATUS = 8'h08;
  localparam bit [7:0] REG_ERROR_A = 8'h0c;
  localparam bit [7:0] REG_ERROR_B = 8'h10;
  localparam bit [7:0] REG_ID = 8'h14;
  localparam bit [7:0] REG_LOCKS_A = 8'h20;
  localparam bit [7:0] REG_CONFL_A = 8'h28;
  localparam bit [7:0] REG_CAPAC_A = 8'h30;
  localparam bit [7:0] REG_REPLAY_A = 8'h38;
  localparam bit [7:0] REG_COMMITS = 8'h40;

  // clocks
  real period = 0.952;
  real hperiod = 2.5;
  real drive_delay = 0.238;
  real hdrive = 0.6;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  // resets, index 0 is port a
  logic rst_n = 1'b0;
  logic [1:0] rst_port_n = 2'b00;
  logic hresetn = 1'b0;

  // host ports and back end
  logic [1:0] cmd_valid = 2'b00;
  logic [1:0] cmd_ready;
  logic [127:0] cmd_data [2];
  logic [1:0] gnt_valid;
  logic [1:0] gnt_ready = 2'b00;
  logic [63:0] gnt_data [2];
  logic be_valid;
  logic be_ready = 1'b0;
  logic [95:0] be_data;

  // ahb-lite
  logic hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  wire hready = hreadyout;

  // test pins
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  awa dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .rst_pa_n(rst_port_n[0]),
    .rst_pb_n(rst_port_n[1]),
    .hresetn(hresetn),
    .pa_cmd_valid(cmd_valid[0]),
    .pa_cmd_ready(cmd_ready[0]),
    .pa_cmd_data(cmd_data[0]),
    .pa_gnt_valid(gnt_valid[0]),
    .pa_gnt_ready(gnt_ready[0]),
    .pa_gnt_data(gnt_data[0]),
    .pb_cmd_valid(cmd_valid[1]),
    .pb_cmd_ready(cmd_ready[1]),
    .pb_cmd_data(cmd_data[1]),
    .pb_gnt_valid(gnt_valid[1]),
    .pb_gnt_ready(gnt_ready[1]),
    .pb_gnt_data(gnt_data[1]),
    .be_valid(be_valid),
    .be_ready(be_ready),
    .be_data(be_data),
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  model sb = new();
  string test_name = "workload";
  int seed = 1;

  // random numbers of the bench's own, so that a run repeats on every simulator
  bit [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // command encoding
  function automatic bit [127:0] open_bytes(int tag, bit [43:0] address, int length, bit [31:0] buffer);
    command_t command = '0;
    command.op = OP_OPEN;
    command.tag = 8'(tag);
    command.address = address;
    command.length = 21'(length);
    command.buffer = buffer;
    return command;
  endfunction

  function automatic bit [127:0] open_command(int tag, bit [31:0] first, int count);
    return open_bytes(tag, {first, 12'h000}, count * 4096, {first[15:0], 8'(tag), 8'(count)});
  endfunction

  function automatic bit [127:0] short_command(bit [1:0] op, int tag);
    command_t command = '0;
    command.op = op;
    command.tag = 8'(tag);
    return command;
  endfunction

  // command drivers
  typedef struct {
    bit [127:0] data;
    int limit;
    bit figure;
  } command_entry_t;

  command_entry_t command_queue [2][$];
  int cmd_limit [2] = '{0, 0};
  bit [1:0] cmd_figure = 2'b00;
  bit [1:0] cmd_taken = 2'b00;
  bit [1:0] abandon = 2'b00;
  bit [1:0] random_mode = 2'b00;
  bit [1:0] hold_port = 2'b00;
  bit [1:0] auto_commit = 2'b00;
  bit [1:0] last_was_open = 2'b00;
  int gnt_ready_percent [2] = '{100, 100};
  int be_ready_percent = 100;
  int random_window = 1500;
  int random_limit = 16;
  bit [31:0] random_base [2] = '{32'h0010_0000, 32'h0010_0000};

  // streams of equal groups
  bit [1:0] stream_mode = 2'b00;
  bit [31:0] stream_next [2];
  int stream_left [2] = '{0, 0};
  int stream_size [2] = '{1, 1};
  bit [1:0] stream_alternate = 2'b00;
  int stream_limit [2] = '{0, 0};
  bit [1:0] stream_figure = 2'b00;
  int stream_tag [2] = '{0, 0};

  function automatic int find_tag(int port, host_state_e state, int start);
    for (int i = 0; i < SLOTS; i++) begin
      int tag = (start + i) % SLOTS;
      if (sb.slots[port][tag].state == state)
        return tag;
    end
    return -1;
  endfunction

  function automatic int pick_tag(int port, host_state_e state);
    return find_tag(port, state, random_range(0, SLOTS - 1));
  endfunction

  function automatic int oldest_granted(int port);
    int best = -1;
    for (int t = 0; t < SLOTS; t++)
      if (sb.slots[port][t].state == HOST_GRANTED)
        if (best < 0 || sb.slots[port][t].accepted < sb.slots[port][best].accepted)
          best = t;
    return best;
  endfunction

  function automatic bit [127:0] scramble_reserved(bit [127:0] data);
    command_t command = data;
    if (chance(30)) begin
      command.reserved0 = 6'(random_word());
      command.reserved1 = 4'(random_word());
      command.reserved2 = 11'(random_word());
    end
    if (command.op != OP_OPEN && chance(50)) begin
      command.address = {random_word(), random_word()};
      command.length = 21'(random_word());
      command.buffer = random_word();
    end
    return command;
  endfunction

  function automatic bit [127:0] random_malformed(int tag);
    return malformed_command(random_range(0, 4), tag);
  endfunction

  function automatic bit [127:0] malformed_command(int kind, int tag);
    bit [43:0] address = {12'(random_word()), random_word()};
    case (kind)
      0: return scramble_reserved({random_word(), random_word(), random_word(), random_word()} & ~128'hff03 | 128'(tag) << 8);
      1: return open_bytes(tag, address, 0, random_word());
      2: return open_bytes(tag, address, random_range(1048577, 2097151), random_word());
      3: begin
        int offset = random_range(1, 4095);
        return open_bytes(tag, {address[43:12], 12'(offset)}, random_range(1048577 - offset, 1048576), random_word());
      end
      default: return open_bytes(tag, 44'hfff_ffff_f000 + 44'(random_range(0, 4095)), random_range(8192, 20000), random_word());
    endcase
  endfunction

  function automatic bit [127:0] random_open(int port, int tag);
    int count;
    int roll = random_range(0, 99);
    bit [31:0] first;
    int start_offset;
    int end_offset;
    bit [43:0] address;
    int length;
    if (roll < 50)
      count = random_range(1, LANES);
    else if (roll < 80)
      count = random_range(LANES + 1, 32);
    else if (roll < 95)
      count = random_range(33, 128);
    else
      count = random_range(129, 256);
    first = random_base[port] + 32'(random_range(0, random_window));
    if (chance(10))
      first += 32'(2048 * random_range(1, 2));
    start_offset = chance(50) ? 0 : random_range(0, 4095);
    end_offset = chance(50) ? 4095 : random_range(0, 4095);
    if (count == 1 && end_offset < start_offset)
      end_offset = start_offset;
    address = {first, 12'(start_offset)};
    length = (count - 1) * 4096 + end_offset - start_offset + 1;
    return scramble_reserved(open_bytes(tag, address, length, random_word()));
  endfunction

  // random host: granted groups are committed or aborted without waiting for another grant
  function automatic bit generate_command(int port, output bit [127:0] data);
    int roll = random_range(0, 99);
    int tag;
    int granted = sb.count_state(port, HOST_GRANTED);
    data = '0;
    if (granted > 0 && (roll < 40 || sb.outstanding(port) >= random_limit)) begin
      tag = pick_tag(port, HOST_GRANTED);
      data = scramble_reserved(short_command(chance(85) ? OP_COMMIT : OP_ABORT, tag));
      return 1;
    end
    if (chance(2)) begin
      tag = pick_tag(port, HOST_ACQUIRING);
      if (tag >= 0) begin
        data = scramble_reserved(short_command(OP_ABORT, tag));
        return 1;
      end
    end
    if (chance(6)) begin
      int kind = random_range(0, 5);
      tag = random_range(0, SLOTS - 1);
      case (kind)
        0: data = random_malformed(tag);
        1: begin
          tag = pick_tag(port, chance(50) ? HOST_ACQUIRING : HOST_GRANTED);
          if (tag < 0)
            return 0;
          data = random_open(port, tag);
        end
        2, 3: begin
          host_state_e state;
          case (random_range(0, 3))
            0: state = HOST_FREE;
            1: state = HOST_COMMITTED;
            2: state = HOST_RELEASING;
            default: state = HOST_ABORTING;
          endcase
          tag = pick_tag(port, state);
          if (tag < 0)
            return 0;
          data = scramble_reserved(short_command(OP_COMMIT, tag));
        end
        default: begin
          host_state_e state;
          case (random_range(0, 2))
            0: state = HOST_FREE;
            1: state = HOST_COMMITTED;
            default: state = HOST_RELEASING;
          endcase
          tag = pick_tag(port, state);
          if (tag < 0)
            return 0;
          data = scramble_reserved(short_command(OP_ABORT, tag));
        end
      endcase
      return 1;
    end
    if (sb.outstanding(port) < random_limit) begin
      tag = pick_tag(port, HOST_FREE);
      if (tag >= 0) begin
        data = random_open(port, tag);
        return 1;
      end
    end
    return 0;
  endfunction

  // next group of a stream
  function automatic bit stream_command(int port, output command_entry_t entry);
    int tag;
    int count = stream_size[port];
    entry.data = '0;
    entry.limit = stream_limit[port];
    entry.figure = stream_figure[port];
    if (stream_left[port] == 0)
      return 0;
    tag = find_tag(port, HOST_FREE, stream_tag[port]);
    if (tag < 0)
      return 0;
    if (stream_alternate[port] && stream_left[port] % 2 == 1)
      count = 1;
    stream_tag[port] = (tag + 1) % SLOTS;
    entry.data = open_command(tag, stream_next[port], count);
    stream_next[port] += 32'(count);
    stream_left[port]--;
    return 1;
  endfunction

  task automatic drive_commands(int port);
    command_entry_t entry;
    bit [127:0] data;
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (cmd_taken[port]) begin
        cmd_taken[port] = 1'b0;
        cmd_valid[port] = 1'b0;
      end
      if (abandon[port]) begin
        abandon[port] = 1'b0;
        cmd_valid[port] = 1'b0;
      end
      if (!cmd_valid[port] && !hold_port[port]) begin
        int granted = auto_commit[port] ? oldest_granted(port) : -1;
        bit next_open = command_queue[port].size() > 0 || stream_left[port] > 0;
        if (granted >= 0 && (last_was_open[port] || !next_open)) begin
          entry.data = short_command(OP_COMMIT, granted);
          entry.limit = 0;
          entry.figure = 0;
          last_was_open[port] = 1'b0;
          present(port, entry);
        end
        else if (command_queue[port].size() > 0) begin
          entry = command_queue[port].pop_front();
          last_was_open[port] = 1'b1;
          present(port, entry);
        end
        else if (stream_command(port, entry)) begin
          last_was_open[port] = 1'b1;
          present(port, entry);
        end
        else if (random_mode[port] && generate_command(port, data)) begin
          entry.data = data;
          entry.limit = 0;
          entry.figure = 0;
          present(port, entry);
        end
        else
          cmd_data[port] = {random_word(), random_word(), random_word(), random_word()};
      end
      gnt_ready[port] = chance(gnt_ready_percent[port]);
      if (port == 0)
        be_ready = chance(be_ready_percent);
    end
  endtask

  function automatic void present(int port, command_entry_t entry);
    cmd_valid[port] = 1'b1;
    cmd_data[port] = entry.data;
    cmd_limit[port] = entry.limit;
    cmd_figure[port] = entry.figure;
  endfunction

  function automatic void send(int port, bit [127:0] data, int limit = 0, bit figure = 0);
    command_entry_t entry;
    entry.data = data;
    entry.limit = limit;
    entry.figure = figure;
    command_queue[port].push_back(entry);
  endfunction

  // monitor: every output is sampled at the rising edge
  longint cycle = 0;
  int core_low = 0;
  int port_low [2] = '{0, 0};
  bit checking = 1'b0;
  int init_guard = 0;
  bit [1:0] recovering = 2'b00;
  bit [1:0] link_reset_active = 2'b00;
  bit [1:0] port_up = 2'b00;
  int enable_state [2] = '{1, 1};
  int errors_quiet [2] = '{0, 0};
  bit [1:0] last_gnt_valid = 2'b00;
  bit [1:0] last_gnt_ready = 2'b00;
  logic [63:0] last_gnt_data [2];
  bit last_be_valid = 1'b0;
  bit last_be_ready = 1'b0;
  logic [95:0] last_be_data = '0;
  int port_resets_seen [2] = '{0, 0};
  longint recovery_end [2] = '{0, 0};
  longint last_transfer [2] = '{0, 0};
  bit [1:0] other_port_watch = 2'b00;

  // known register contents
  bit [15:0] retry_value = 16'h40;
  bit retry_known = 1'b1;
  bit [1:0] enables = 2'b11;
  bit ahb_active = 1'b0;
  bit [1:0] port_quiet = 2'b00;

  // the slave answers idle once its synchronized reset has arrived, counted at the falling edge to avoid a race
  int ahb_low = 0;

  always @(negedge hclk) begin
    ahb_low = hresetn ? 0 : ahb_low + 1;
    if (ahb_low >= 5 && (hreadyout !== 1'b1 || hresp !== 1'b0))
      sb.fail($sformatf("ahb: hreadyout %b hresp %b with hresetn low for %0d cycles", hreadyout, hresp, ahb_low));
  end

  always @(posedge clk) begin
    cycle++;
    sb.cycle = cycle;
    core_low = rst_n ? 0 : core_low + 1;
    for (int p = 0; p < 2; p++)
      port_low[p] = rst_port_n[p] ? 0 : port_low[p] + 1;
    if (checking)
      monitor_edge();
    for (int p = 0; p < 2; p++)
      port_quiet[p] = !recovering[p] && !link_reset_active[p] && port_low[p] == 0 && core_low == 0 && cycle > recovery_end[p] + 10;
    if (core_low == 4) begin
      checking = 1'b1;
      sb.core_reset();
      init_guard = 128;
      retry_value = 16'h40;
      retry_known = !ahb_active;
      enables = 2'b11;
      sb.counter_floor.delete();
      for (int p = 0; p < 2; p++) begin
        port_up[p] = 1'b0;
        recovering[p] = 1'b0;
        link_reset_active[p] = 1'b0;
        enable_state[p] = 1;
        abandon[p] = 1'b1;
      end
    end
    if (checking && core_low == 0 && init_guard > 0)
      init_guard--;
    for (int p = 0; p < 2; p++)
      if (checking && port_low[p] == 4 && core_low < 4) begin
        sb.port_reset(p);
        recovering[p] = 1'b1;
        abandon[p] = 1'b1;
        port_resets_seen[p]++;
      end
  end

  function automatic void monitor_edge();
    for (int p = 0; p < 2; p++) begin
      bit exempt = core_low > 0 || port_low[p] > 0 || link_reset_active[p];
      bit in_reset = core_low >= 4 || port_low[p] >= 4 || (core_low == 0 && init_guard > 0);
      grant_t message = gnt_data[p];

      // reset gating
      if (in_reset && (cmd_ready[p] !== 1'b0 || gnt_valid[p] !== 1'b0))
        sb.fail($sformatf("port %0d ready %b or grant valid %b during reset or initialization", p, cmd_ready[p], gnt_valid[p]));
      if (recovering[p] && gnt_valid[p] !== 1'b0)
        sb.fail($sformatf("port %0d grant valid during recovery", p));
      if (recovering[p] && cmd_ready[p] === 1'b1 && core_low == 0) begin
        if (sb.detached_waiting(p) > 0)
          sb.fail($sformatf("port %0d left recovery with %0d logged groups not sent", p, sb.detached_waiting(p)));
        recovering[p] = 1'b0;
        link_reset_active[p] = 1'b0;
        recovery_end[p] = cycle;
      end
      if (!port_up[p] && !recovering[p] && cmd_ready[p] === 1'b1 && core_low == 0)
        port_up[p] = 1'b1;

      // ready whenever nothing holds it low
      errors_quiet[p] = sb.errors[p].size() == 0 ? errors_quiet[p] + 1 : 0;
      if (port_up[p] && !recovering[p] && !link_reset_active[p] && core_low == 0 && port_low[p] == 0 &&
          enable_state[p] == 1 && errors_quiet[p] >= 4 && sb.log.size() < 1000 && cmd_ready[p] !== 1'b1)
        sb.fail($sformatf("port %0d ready low with nothing holding it", p));
      if (enable_state[p] == 0 && cmd_ready[p] === 1'b1)
        sb.fail($sformatf("port %0d ready while its enable is 0", p));
      if (other_port_watch[p] && cmd_ready[p] !== 1'b1)
        sb.fail($sformatf("port %0d ready dropped while the other port was in reset", p));

      // valid holds with its data until the transfer
      if (last_gnt_valid[p] && !last_gnt_ready[p] && !exempt) begin
        if (gnt_valid[p] !== 1'b1)
          sb.fail($sformatf("port %0d grant valid dropped without a transfer", p));
        else if (gnt_data[p] !== last_gnt_data[p])
          sb.fail($sformatf("port %0d grant data changed from %h to %h while waiting", p, last_gnt_data[p], gnt_data[p]));
      end
      if (port_up[p] && !in_reset && $isunknown({cmd_ready[p], gnt_valid[p]}))
        sb.fail($sformatf("port %0d ready or valid unknown", p));

      // transfers
      if (gnt_valid[p] === 1'b1 && message.kind == GNT_GRANT)
        sb.grant_visible(p, gnt_data[p]);
      if (gnt_valid[p] === 1'b1 && gnt_ready[p]) begin
        sb.grant_message(p, gnt_data[p]);
        last_transfer[p] = cycle;
      end
      if (cmd_valid[p] && cmd_ready[p] === 1'b1) begin
        sb.command(p, cmd_data[p], cmd_limit[p], cmd_figure[p]);
        cmd_taken[p] = 1'b1;
        last_transfer[p] = cycle;
      end
      last_gnt_valid[p] = gnt_valid[p] === 1'b1;
      last_gnt_ready[p] = gnt_ready[p];
      last_gnt_data[p] = gnt_data[p];
    end

    // back end
    if (core_low >= 6 && be_valid !== 1'b0)
      sb.fail("back-end valid during core reset");
    if (last_be_valid && !last_be_ready && core_low == 0) begin
      if (be_valid !== 1'b1)
        sb.fail("back-end valid dropped without a transfer");
      else if (be_data !== last_be_data)
        sb.fail($sformatf("back-end data changed from %h to %h while waiting", last_be_data, be_data));
    end
    if (core_low == 0 && init_guard == 0 && $isunknown(be_valid))
      sb.fail("back-end valid unknown");
    if (be_valid === 1'b1 && be_ready)
      sb.backend(be_data);
    last_be_valid = be_valid === 1'b1;
    last_be_ready = be_ready;
    last_be_data = be_data;
    sb.tick();
  endfunction

  // test pacing: tests act half a drive delay after the edge, ahead of the drivers
  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #(drive_delay * 0.5);
  endtask

  function automatic bit commands_idle();
    return command_queue[0].size() == 0 && command_queue[1].size() == 0 && !cmd_valid[0] && !cmd_valid[1] &&
           stream_left[0] == 0 && stream_left[1] == 0;
  endfunction

  task automatic wait_granted(int port, int tag, int limit = 3000, longint since = -1);
    int waited = 0;
    if (since < 0)
      since = cycle;
    while (!sb.slots[port][tag].granted && sb.grant_cycle[port][tag] < since) begin
      step();
      if (++waited > limit) begin
        sb.fail($sformatf("port %0d tag %0d not granted within %0d cycles", port, tag, limit));
        return;
      end
    end
  endtask

  task automatic wait_state(int port, int tag, host_state_e state, int limit = 3000);
    int waited = 0;
    while (sb.slots[port][tag].state != state) begin
      step();
      if (++waited > limit) begin
        sb.fail($sformatf("port %0d tag %0d not %s within %0d cycles", port, tag, state.name(), limit));
        return;
      end
    end
  endtask

  task automatic wait_sent(int port, int tag, int limit = 3000);
    int waited = 0;
    while (sb.slots[port][tag].state == HOST_COMMITTED && !sb.slots[port][tag].sent) begin
      step();
      if (++waited > limit) begin
        sb.fail($sformatf("port %0d tag %0d not sent within %0d cycles", port, tag, limit));
        return;
      end
    end
  endtask

  task automatic wait_commands(int limit = 5000);
    int waited = 0;
    while (!commands_idle()) begin
      step();
      if (++waited > limit) begin
        sb.fail("commands not accepted in time");
        return;
      end
    end
  endtask

  // the host commits every granted group until nothing is open
  task automatic drain(int limit = 20000);
    int waited = 0;
    bit [1:0] saved_random = random_mode;
    random_mode = 2'b00;
    gnt_ready_percent = '{100, 100};
    be_ready_percent = 100;
    while (!(sb.quiet() && commands_idle() && recovering == 2'b00)) begin
      for (int p = 0; p < 2; p++)
        if (!auto_commit[p] && command_queue[p].size() == 0 && !cmd_valid[p] && stream_left[p] == 0)
          for (int t = 0; t < SLOTS; t++)
            if (sb.slots[p][t].state == HOST_GRANTED)
              send(p, short_command(OP_COMMIT, t));
      step();
      if (++waited > limit) begin
        sb.fail("drain did not finish");
        sb.describe(0);
        sb.describe(1);
        break;
      end
    end
    step(4);
    random_mode = saved_random;
  endtask

  // ahb-lite master
  int ahb_accesses = 0;

  int last_access_cycles = 0;

  // every access goes through one master process, which keeps the simulator from copying the transfer into each caller
  typedef struct {
    bit write;
    bit [7:0] address;
    bit [31:0] wdata;
    bit [2:0] size;
    bit immediate;
  } ahb_request_t;

  ahb_request_t ahb_request;
  int ahb_posted = 0;
  int ahb_served = 0;
  bit [31:0] ahb_rdata;
  int ahb_response;

  task automatic ahb_access(bit write, bit [7:0] address, bit [31:0] wdata, bit [2:0] size,
                            output bit [31:0] rdata, output int response, input bit immediate = 1'b0);
    int ticket = ahb_posted;
    ahb_request.write = write;
    ahb_request.address = address;
    ahb_request.wdata = wdata;
    ahb_request.size = size;
    ahb_request.immediate = immediate;
    ahb_posted++;
    wait (ahb_served > ticket);
    rdata = ahb_rdata;
    response = ahb_response;
  endtask

  initial
    forever begin
      ahb_request_t request;
      wait (ahb_posted > ahb_served);
      request = ahb_request;
      ahb_transfer(request.write, request.address, request.wdata, request.size, ahb_rdata, ahb_response, request.immediate);
      ahb_served++;
    end

  task automatic ahb_transfer(bit write, bit [7:0] address, bit [31:0] wdata, bit [2:0] size,
                              output bit [31:0] rdata, output int response, input bit immediate);
    int waited = 0;
    bit error_first = 0;
    ahb_active = 1'b1;
    rdata = '0;
    response = RESPONSE_DROPPED;
    if (!immediate) begin
      @(posedge hclk);
      #(hdrive);
    end
    hsel = 1'b1;
    haddr = {24'(random_word()), address};
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    hburst = 3'd0;
    hprot = 4'(random_word());
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        idle_bus();
        return;
      end
      if (hreadyout === 1'b1)
        break;
      if (++waited > 100) begin
        sb.fail("ahb: hreadyout low before the address phase");
        idle_bus();
        return;
      end
    end
    #(hdrive);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = random_word();
    hwdata = wdata;
    waited = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        response = RESPONSE_DROPPED;
        break;
      end
      if (hreadyout === 1'b1) begin
        response = hresp === 1'b1 ? RESPONSE_ERROR : RESPONSE_OKAY;
        if (hresp === 1'b1 && !error_first)
          sb.fail("ahb: ERROR response without its first cycle");
        if (hresp !== 1'b1 && error_first)
          sb.fail("ahb: hresp fell within an ERROR response");
        rdata = hrdata;
        break;
      end
      if (hresp === 1'b1)
        error_first = 1'b1;
      else if (error_first)
        sb.fail("ahb: ERROR response longer than two cycles");
      if (++waited > 200) begin
        sb.fail("ahb: transfer did not finish in 200 cycles");
        break;
      end
    end
    ahb_accesses++;
    last_access_cycles = waited;
    idle_bus();
  endtask

  task automatic idle_bus();
    #(hdrive);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = random_word();
    ahb_active = 1'b0;
  endtask


  function automatic register_view_t register_view();
    return sb.view({enable_state[1] != 2, enable_state[0] != 2}, port_quiet);
  endfunction

  task automatic read_register(bit [7:0] address, output bit [31:0] data);
    int response;
    register_view_t at_start = register_view();
    ahb_access(1'b0, address, '0, 3'd2, data, response);
    if (response != RESPONSE_OKAY)
      sb.fail($sformatf("ahb: read of %02h answered %0d", address, response));
    else
      sb.compare_read(address, data, at_start, register_view(), retry_known, retry_value, enables);
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    int response;
    if (address == REG_RETRY)
      retry_known = 1'b0;
    ahb_access(1'b1, address, data, 3'd2, unused, response);
    if (response != RESPONSE_OKAY)
      sb.fail($sformatf("ahb: write of %02h answered %0d", address, response));
    else if (address == REG_RETRY) begin
      retry_value = data[15:0];
      retry_known = 1'b1;
    end
  endtask

  task automatic check_register(bit [7:0] address, bit [31:0] expected, bit [31:0] mask = 32'hffff_ffff);
    bit [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      sb.fail($sformatf("register %02h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic check_error_response(bit write, bit [7:0] address, bit [2:0] size);
    bit [31:0] data;
    int response;
    ahb_access(write, address, 32'h0, size, data, response);
    if (response != RESPONSE_ERROR)
      sb.fail($sformatf("ahb: %s of %02h size %0d answered %0d, expected ERROR", write ? "write" : "read", address, size, response));
  endtask

  // control writes keep the monitor's view of enables and link resets
  task automatic write_control(bit [1:0] enable, bit [1:0] link_reset);
    for (int p = 0; p < 2; p++)
      if (link_reset[p]) begin
        hold_port[p] = 1'b1;
        for (int i = 0; i < 2000 && cmd_valid[p]; i++)
          step();
      end
    for (int p = 0; p < 2; p++) begin
      if (enable[p] != enables[p])
        enable_state[p] = 2;
      if (link_reset[p])
        link_reset_active[p] = 1'b1;
    end
    write_register(REG_CTRL, {26'(random_word()) & ~26'h3, link_reset, 2'(random_word()), enable});
    for (int p = 0; p < 2; p++) begin
      enable_state[p] = enable[p];
      if (link_reset[p]) begin
        sb.port_reset(p);
        recovering[p] = 1'b1;
        abandon[p] = 1'b1;
        port_resets_seen[p]++;
        hold_port[p] = 1'b0;
      end
    end
    enables = enable;
  endtask

  // counters and status against the reference model, in a quiet state
  task automatic check_counters();
    bit [31:0] data;
    for (int p = 0; p < 2; p++) begin
      read_register(8'(REG_LOCKS_A + 4 * p), data);
      if (data < 32'(sb.locks[p]) || data > 32'(sb.locks[p] + sb.locks_unsure[p]))
        sb.fail($sformatf("LOCKS of port %0d reads %0d, expected %0d to %0d", p, data, sb.locks[p], sb.locks[p] + sb.locks_unsure[p]));
      if (sb.first_error_known[p])
        check_register(8'(REG_ERROR_A + 4 * p), sb.first_error_valid[p] ? {1'b1, 15'd0, 8'(sb.first_error_tag[p]), 8'(sb.first_error_code[p])} : 32'h0);
    end
    check_register(REG_COMMITS, 32'(sb.commits));
    check_register(REG_STATUS, 32'h1, 32'h07ff_0007);
  endtask

  task automatic check_reset_values();
    check_register(REG_CTRL, 32'h3, 32'h33);
    check_register(REG_RETRY, 32'h40, 32'hffff);
    check_register(REG_STATUS, 32'h1, 32'h07ff_0007);
    check_register(REG_ERROR_A, 32'h0);
    check_register(REG_ERROR_B, 32'h0);
    check_register(REG_ID, {8'd0, 8'(SCAN_CHAINS), 8'(BANKS), 8'(LANES)});
    for (int offset = 8'h20; offset <= 8'h40; offset += 4)
      check_register(8'(offset), 32'h0);
  endtask

  // resets
  task automatic power_on();
    rst_n = 1'b0;
    rst_port_n = 2'b00;
    hresetn = 1'b0;
    #(20.0);
    rst_n = 1'b1;
    rst_port_n = 2'b11;
    hresetn = 1'b1;
    wait_initialized();
    wait_register_access();
  endtask

  task automatic wait_initialized(int limit = 1000);
    int waited = 0;
    step();
    while (!(port_up == 2'b11)) begin
      step();
      if (++waited > limit) begin
        sb.fail("ports not ready after initialization");
        return;
      end
    end
  endtask

  task automatic wait_recovered(int port, int limit = 5000);
    int waited = 0;
    step();
    while (recovering[port] || port_low[port] > 0) begin
      step();
      if (++waited > limit) begin
        sb.fail($sformatf("port %0d did not leave recovery", port));
        sb.describe(port);
        return;
      end
    end
  endtask

  // the pin falls the given fraction of a period before an edge
  task automatic port_reset_pulse(int port, int cycles, real before_edge = 0.5);
    @(posedge clk);
    #(period * (1.0 - before_edge));
    rst_port_n[port] = 1'b0;
    #(period * cycles);
    rst_port_n[port] = 1'b1;
  endtask

  task automatic core_reset_pulse(real length = 10.0);
    @(posedge clk);
    #(period * 0.37);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // tests
  int tag_cursor [2] = '{0, 0};

  function automatic int next_tag(int port);
    int tag = find_tag(port, HOST_FREE, tag_cursor[port]);
    if (tag < 0) begin
      sb.fail($sformatf("port %0d has no free tag", port));
      return 0;
    end
    tag_cursor[port] = (tag + 1) % SLOTS;
    return tag;
  endfunction

  // granule of a row in a bank
  function automatic bit [31:0] granule_in_bank(bit [31:0] row_start, int bank);
    for (int n = 0; n < 16; n++)
      if (bank_of(11'(row_start + 32'(n))) == 4'(bank))
        return row_start + 32'(n);
    sb.fail($sformatf("no granule of bank %0d in the row at %h", bank, row_start));
    return row_start;
  endfunction

  function automatic real window_rate(int port, int tags, int window);
    longint start = -1;
    int granules = 0;
    foreach (sb.grant_events[port][i])
      if (sb.grant_events[port][i].tag < tags && (start < 0 || sb.grant_events[port][i].cycle < start))
        start = sb.grant_events[port][i].cycle;
    foreach (sb.grant_events[port][i])
      if (sb.grant_events[port][i].tag < tags && sb.grant_events[port][i].cycle < start + window)
        granules += sb.grant_events[port][i].count;
    return real'(granules) / real'(window);
  endfunction

  task automatic read_counter(bit [7:0] address, output longint value);
    bit [31:0] data;
    read_register(address, data);
    value = data;
  endtask

  // a stream of one OPEN a cycle for groups of LANES granules on free banks, while earlier groups release
  task automatic lock_rate_run(bit [1:0] ports, output real rates [2]);
    int stream_groups = 140;
    int early = (2048 - (stream_groups + 4) * LANES) / LANES;
    bit [31:0] stream_base [2];
    if (early > 100)
      early = 100;
    auto_commit = 2'b00;
    for (int p = 0; p < 2; p++) begin
      rates[p] = 0.0;
      stream_base[p] = 32'h0040_0000 + 32'(p * (2048 * 8 + 8));
      if (ports[p])
        for (int i = 0; i < early; i++)
          send(p, open_command(SLOTS - 1 - i, stream_base[p] + 32'((stream_groups + 4 + i) * LANES), LANES));
    end
    for (int p = 0; p < 2; p++)
      if (ports[p])
        for (int i = 0; i < early; i++)
          wait_granted(p, SLOTS - 1 - i);
    wait_commands();
    for (int p = 0; p < 2; p++)
      sb.grant_events[p].delete();
    for (int p = 0; p < 2; p++)
      if (ports[p]) begin
        for (int i = 0; i < early; i++)
          send(p, short_command(OP_COMMIT, SLOTS - 1 - i));
        for (int i = 0; i < stream_groups; i++)
          send(p, open_command(i, stream_base[p] + 32'(i * LANES), LANES));
      end
    for (int p = 0; p < 2; p++)
      if (ports[p])
        for (int i = 0; i < stream_groups; i++)
          wait_granted(p, i);
    for (int p = 0; p < 2; p++)
      if (ports[p])
        rates[p] = window_rate(p, stream_groups, 128);
    drain();
  endtask

  // lane-fitting groups across row boundaries, behind large groups and behind a waiting group
  task automatic latency_scenarios(int limit, bit all_sizes);
    int sizes [$];
    auto_commit = 2'b11;
    if (all_sizes)
      for (int n = 1; n <= LANES; n++)
        sizes.push_back(n);
    else begin
      sizes.push_back(1);
      sizes.push_back((LANES + 1) / 2);
      sizes.push_back(LANES);
    end
    for (int p = 0; p < 2; p++) begin
      int q = 1 - p;
      int placed = 0;
      int waiting_tag;
      int blocker_tag;
      bit [31:0] base = 32'h0200_0000 + 32'(p) * 32'h0010_0000;

      // every start offset across a row boundary, row 127 to row 0 included
      foreach (sizes[s])
        for (int k = 0; k <= sizes[s]; k++) begin
          int row = 2 * (placed % 64);
          send(p, open_command(next_tag(p), base + 32'(2048 * 4 + 16 * row - k), sizes[s]), limit, 1);
          placed++;
          step(3);
        end
      drain();

      // behind one group of 256 granules
      send(p, open_command(next_tag(p), base + 32'h1_0000, 256));
      send(p, open_command(next_tag(p), base + 32'h1_0000 + 600, 1), limit, 1);
      step(20);
      send(p, open_command(next_tag(p), base + 32'h1_8000, 256));
      send(p, open_command(next_tag(p), base + 32'h1_8000 + 600, LANES), limit, 1);
      drain();

      // behind two groups of 256 granules
      send(p, open_command(next_tag(p), base + 32'h2_0000, 256));
      send(p, open_command(next_tag(p), base + 32'h2_0000 + 512, 256));
      send(p, open_command(next_tag(p), base + 32'h2_0000 + 1024, LANES), limit, 1);
      send(p, open_command(next_tag(p), base + 32'h2_0000 + 1200, 1), limit, 1);
      drain();

      // four small groups one a cycle behind a large one
      send(p, open_command(next_tag(p), base + 32'h3_0000, 256));
      send(p, open_command(next_tag(p), base + 32'h3_0000 + 400, 1), limit, 1);
      send(p, open_command(next_tag(p), base + 32'h3_0000 + 500, LANES), limit, 1);
      send(p, open_command(next_tag(p), base + 32'h3_0000 + 600, 2), limit, 1);
      send(p, open_command(next_tag(p), base + 32'h3_0000 + 700, LANES - 1), limit, 1);
      drain();

      // behind a group that waits for the other port
      auto_commit[q] = 1'b0;
      blocker_tag = next_tag(q);
      send(q, open_command(blocker_tag, base + 32'h4_0000 + 100, 1));
      wait_granted(q, blocker_tag);
      waiting_tag = next_tag(p);
      send(p, open_command(waiting_tag, base + 32'h4_0000 + 90, 3 * LANES));
      step(12);
      send(p, open_command(next_tag(p), base + 32'h4_0000 + 400, LANES), limit, 1);
      send(p, open_command(next_tag(p), base + 32'h4_0000 + 700, 1), limit, 1);
      step(40);
      if (sb.slots[p][waiting_tag].granted)
        sb.fail("a group was granted while the other port owned one of its granules");
      auto_commit[q] = 1'b1;
      drain();
    end
  endtask

  // equal groups on free banks, OPEN and COMMIT alternating on both ports
  task automatic stream_run(bit [1:0] ports, int cycles, bit alternate, int limit, bit figure, output real rate);
    longint start;
    int granules = 0;
    int active = ports[0] + ports[1];
    auto_commit = 2'b11;
    for (int p = 0; p < 2; p++) begin
      stream_next[p] = 32'h0500_0000 + 32'(p * (2048 * 64 + 8));
      stream_size[p] = LANES;
      stream_alternate[p] = alternate;
      stream_limit[p] = limit;
      stream_figure[p] = figure;
      sb.grant_events[p].delete();
    end
    start = cycle;
    for (int p = 0; p < 2; p++)
      stream_left[p] = ports[p] ? 1000000 : 0;
    step(cycles);
    stream_left = '{0, 0};
    for (int p = 0; p < 2; p++)
      foreach (sb.grant_events[p][i])
        if (sb.grant_events[p][i].cycle < start + cycles)
          granules += sb.grant_events[p][i].count;
    rate = real'(granules) / real'(active) / real'(cycles);
    drain();
    for (int p = 0; p < 2; p++) begin
      stream_limit[p] = 0;
      stream_figure[p] = 0;
      stream_alternate[p] = 0;
    end
  endtask

  task automatic test_workload();
    real rates [2];
    real lock_rate;
    real lock_rate_both;
    real sustained;
    longint value;
    lock_rate_run(2'b01, rates);
    lock_rate = rates[0];
    lock_rate_run(2'b10, rates);
    if (rates[1] < lock_rate)
      lock_rate = rates[1];
    lock_rate_run(2'b11, rates);
    lock_rate_both = rates[0] < rates[1] ? rates[0] : rates[1];
    for (int p = 0; p < 2; p++) begin
      read_counter(8'(REG_CONFL_A + 4 * p), value);
      if (value != 0)
        sb.fail($sformatf("port %0d met %0d lock conflicts on free banks", p, value));
      read_counter(8'(REG_CAPAC_A + 4 * p), value);
      if (value != 0)
        sb.fail($sformatf("port %0d met %0d capacity conflicts on free banks", p, value));
    end
    sb.max_latency = 0;
    sb.latency_count = 0;
    latency_scenarios(0, 0);
    if (sb.latency_count == 0)
      sb.fail("no grant latency was measured");
    stream_run(2'b11, 4096, 0, 0, 0, sustained);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE lock_rate %0.3f", lock_rate);
    $display("FIGURE grant_latency %0d", sb.max_latency);
    $display("FIGURE lock_rate_both %0.3f", lock_rate_both);
    $display("FIGURE sustained_rate %0.3f", sustained);
  endtask

  // replay: conflicts at the first, middle and last granule of a group of 4N+8
  task automatic replay_group(int middle, bit capacity);
    int count = 4 * LANES + 8;
    bit [31:0] first = 32'h0600_0000 + 32'(middle * 4096 + 100);
    int offsets [3] = '{0, middle, count - 1};
    int holders [3];
    int group_tag;
    longint locks_before;
    longint locks_after;
    longint conflicts_before;
    longint conflicts_after;
    longint capacity_before;
    longint capacity_after;
    longint replays_before;
    longint replays_after;
    int holder_port = capacity ? 0 : 1;
    auto_commit = 2'b00;
    for (int i = 0; i < 3; i++) begin
      holders[i] = next_tag(holder_port);
      send(holder_port, open_command(holders[i], first + 32'(offsets[i]) + (capacity ? 32'd2048 : 32'd0), 1));
      wait_granted(holder_port, holders[i]);
    end
    step(4);
    read_counter(REG_LOCKS_A, locks_before);
    read_counter(REG_CONFL_A, conflicts_before);
    read_counter(REG_CAPAC_A, capacity_before);
    read_counter(REG_REPLAY_A, replays_before);
    group_tag = next_tag(0);
    send(0, open_command(group_tag, first, count));
    step(120);
    for (int i = 0; i < 3; i++) begin
      if (sb.slots[0][group_tag].granted)
        sb.fail("group granted while a conflicting granule was owned");
      send(holder_port, short_command(OP_COMMIT, holders[i]));
      step(50);
    end
    wait_granted(0, group_tag);
    step(4);
    read_counter(REG_LOCKS_A, locks_after);
    read_counter(REG_CONFL_A, conflicts_after);
    read_counter(REG_CAPAC_A, capacity_after);
    read_counter(REG_REPLAY_A, replays_after);
    if (locks_after - locks_before != count)
      sb.fail($sformatf("group of %0d granules counted %0d locks", count, locks_after - locks_before));
    if (!capacity && (conflicts_after - conflicts_before < 3 || capacity_after != capacity_before))
      sb.fail($sformatf("lock conflicts counted %0d, capacity conflicts %0d", conflicts_after - conflicts_before, capacity_after - capacity_before));
    if (capacity && (capacity_after - capacity_before < 3 || conflicts_after != conflicts_before))
      sb.fail($sformatf("capacity conflicts counted %0d, lock conflicts %0d", capacity_after - capacity_before, conflicts_after - conflicts_before));
    if (replays_after - replays_before < 1)
      sb.fail("no replay counted after a failed lane");
    drain();
  endtask

  // a release and a lock of the same index a few cycles apart
  task automatic release_then_lock(int gap, int locker, bit alias_index);
    bit [31:0] first = 32'h0700_0000 + 32'(gap * 64 + locker * 16 + alias_index * 8);
    int holder = next_tag(0);
    int tag;
    auto_commit = 2'b00;
    send(0, open_command(holder, first, 1));
    wait_granted(0, holder);
    send(0, short_command(OP_COMMIT, holder));
    wait_sent(0, holder);
    if (gap > 0)
      step(gap);
    tag = next_tag(locker);
    send(locker, open_command(tag, first + (alias_index ? 32'd2048 : 32'd0), 1), 60);
    wait_granted(locker, tag);
    drain();
  endtask

  // capacity conflict in one lane of every bank
  task automatic capacity_round(int port, int lane, int count);
    int other = 1 - port;
    int holders [16];
    int groups [16];
    int watchers [16];
    bit [31:0] granules [16];
    bit [31:0] base = 32'h0a80_0000 + 32'(port) * 32'h10_0000 + 32'(lane) * 32'h1000;
    auto_commit = 2'b00;
    for (int b = 0; b < 16; b++) begin
      granules[b] = granule_in_bank(base + 32'(b * 32 + 64), b);
      holders[b] = next_tag(port);
      send(port, open_command(holders[b], granules[b], 1));
    end
    foreach (holders[b])
      wait_granted(port, holders[b]);

    // aliased granule and the other port
    for (int b = 0; b < 16; b++) begin
      groups[b] = next_tag(port);
      send(port, open_command(groups[b], granules[b] + 32'd2048 - 32'(lane), count));
      watchers[b] = next_tag(other);
      send(other, open_command(watchers[b], granules[b], 1));
    end
    wait_commands();
    step(60);
    for (int b = 0; b < 16; b++)
      if (sb.slots[port][groups[b]].granted || sb.slots[other][watchers[b]].granted)
        sb.fail($sformatf("port %0d bank %0d lane %0d: granted while port %0d held granule %h", port, b, lane, port, granules[b]));

    // release by ABORT and COMMIT
    for (int b = 0; b < 16; b++)
      send(port, short_command(b % 2 == 0 ? OP_ABORT : OP_COMMIT, holders[b]));
    for (int b = 0; b < 16; b++) begin
      wait_granted(port, groups[b]);
      wait_granted(other, watchers[b]);
      wait_state(port, holders[b], HOST_FREE);
      if (sb.release_cycle[port][holders[b]] < 0 || sb.grant_cycle[port][groups[b]] <= sb.release_cycle[port][holders[b]])
        sb.fail($sformatf("port %0d tag %0d granted at cycle %0d, its index held by tag %0d until its release at cycle %0d",
                          port, groups[b], sb.grant_cycle[port][groups[b]], holders[b], sb.release_cycle[port][holders[b]]));
    end
    drain();
  endtask

  // large groups queued behind each other, each waiting on a lock in another bank
  task automatic wait_bank_round(int port);
    int other = 1 - port;
    int holders [16];
    int groups [16];
    bit [31:0] granules [16];
    bit [31:0] base = 32'h0b80_0000 + 32'(port) * 32'h10_0000;
    longint since;
    write_register(REG_RETRY, 32'hffff);
    auto_commit = 2'b00;
    for (int b = 0; b < 16; b++) begin
      granules[b] = granule_in_bank(base + 32'(b * 64 + 32), (b * 7 + port * 5) % 16);
      holders[b] = next_tag(other);
      send(other, open_command(holders[b], granules[b], 1));
    end
    foreach (holders[b])
      wait_granted(other, holders[b]);
    auto_commit[port] = 1'b1;
    for (int b = 0; b < 16; b++) begin
      groups[b] = next_tag(port);
      send(port, open_command(groups[b], granules[b] - 32'd10, 3 * LANES));
    end
    for (int b = 0; b < 16; b++) begin
      step(30);
      if (sb.slots[port][groups[b]].granted)
        sb.fail($sformatf("port %0d tag %0d granted while port %0d held granule %h", port, groups[b], other, granules[b]));
      send(other, short_command(b % 2 == 0 ? OP_COMMIT : OP_ABORT, holders[b]));
      since = cycle;
      wait_granted(port, groups[b], 150, since);
    end
    auto_commit = 2'b11;
    drain();
    write_register(REG_RETRY, 32'h40);
  endtask

  // overlapping lane-fitting groups of one port over eight granules, opened in successive cycles and committed
  // at their GRANTs: a failed batch leaves pending writes that the next batches meet, and none may lock out the rest
  task automatic pool_pending_case();
    int offsets [12] = '{1, 2, 1, 5, 3, 5, 0, 5, 1, 5, 1, 3};
    int counts [12] = '{2, 2, 3, 1, 1, 1, 3, 3, 3, 1, 2, 1};
    int tags [12];
    bit [31:0] base = 32'h1d00_0000 + 32'd179;
    longint start = cycle;
    write_register(REG_RETRY, 32'd8);
    auto_commit = 2'b00;
    for (int i = 0; i < 12; i++) begin
      tags[i] = next_tag(0);
      send(0, open_command(tags[i], base + 32'(offsets[i]), counts[i]));
    end
    wait_commands();
    auto_commit = 2'b01;
    foreach (tags[i])
      wait_granted(0, tags[i], 3000, start);
    auto_commit = 2'b11;
    drain();
    write_register(REG_RETRY, 32'h40);
  endtask

  // large groups of both ports while a port's next queue group is older than the other port's current group: port A's
  // lane-fitting group y gives up its pool place to a new OPEN and waits in the queue behind port A's large group x,
  // which is younger than port B's large groups z and w
  task automatic next_group_case(int b_delay);
    bit [31:0] base = 32'h3d76_0000;
    bit [31:0] x = base + 32'h13de;
    bit [31:0] y = base + 32'h0bd6;
    bit [31:0] z = base + 32'h03d7;
    bit [31:0] w = base + 32'h0bdb;
    int hold_y;
    int hold_x;
    int hold_z;
    int tag_y;
    int tag_z;
    int tag_w;
    int tag_x;
    int tag_e;
    longint start;
    auto_commit = 2'b00;

    // one-granule groups that hold y in the pool, x at offset 7 and z at offset 15
    hold_y = next_tag(1);
    send(1, open_command(hold_y, y, 1));
    wait_granted(1, hold_y);
    hold_x = next_tag(0);
    send(0, open_command(hold_x, x + 32'd7, 1));
    wait_granted(0, hold_x);
    hold_z = next_tag(1);
    send(1, open_command(hold_z, z + 32'd15, 1));
    wait_granted(1, hold_z);

    // y, z, w and x in that order
    tag_y = next_tag(0);
    send(0, open_command(tag_y, y, 7));
    wait_commands();
    tag_z = next_tag(1);
    send(1, open_command(tag_z, z, 24));
    wait_commands();
    tag_w = next_tag(1);
    send(1, open_command(tag_w, w, 23));
    wait_commands();
    tag_x = next_tag(0);
    send(0, open_command(tag_x, x, 28));
    wait_commands();
    step(20);

    // seven groups over the locked part of x fill the pool, and a new OPEN takes y's place
    for (int i = 0; i < 7; i++) begin
      send(0, open_command(next_tag(0), x + 32'(i), 1));
      wait_commands();
    end
    tag_e = next_tag(0);
    send(0, open_command(tag_e, base + 32'h3200, 1));
    wait_granted(0, tag_e);
    send(0, short_command(OP_COMMIT, tag_e));
    send(1, short_command(OP_COMMIT, hold_y));
    step(30);

    // x and z resume together
    send(0, short_command(OP_COMMIT, hold_x));
    step(b_delay);
    send(1, short_command(OP_COMMIT, hold_z));
    start = cycle;
    auto_commit = 2'b11;
    wait_granted(0, tag_x, 3000, start);
    wait_granted(0, tag_y, 3000, start);
    wait_granted(1, tag_z, 3000, start);
    wait_granted(1, tag_w, 3000, start);
    drain();
  endtask

  task automatic test_replay();
    int holder_tag;
    int waiting_tag;
    int small_tags [$];
    bit [31:0] first;
    longint released;

    // failures at the first, middle and last granule
    replay_group(2 * LANES + 3, 0);
    replay_group(2 * LANES, 0);
    replay_group(LANES + 1, 1);

    // two ports streaming 2048 granules apart
    begin
      longint start = cycle;
      int groups = 64;
      auto_commit = 2'b11;
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < groups; i++)
          send(p, open_command(i, 32'h0680_0000 + 32'(p * 2048 + i * LANES), LANES));
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < groups; i++)
          wait_granted(p, i, groups * LANES + 200, start);
      if (cycle - start > groups * LANES + 64)
        sb.fail($sformatf("two streams on shared banks took %0d cycles for %0d granules each", cycle - start, groups * LANES));
      drain();
    end

    // release and lock of one index 0 to 12 cycles apart, with a long retry interval
    write_register(REG_RETRY, 32'd2000);
    for (int gap = 0; gap <= 12; gap++) begin
      release_then_lock(gap, 1, 0);
      release_then_lock(gap, 0, 0);
      release_then_lock(gap, 0, 1);
    end

    // a partly locked group waits for an index of its own port while small groups keep asking for it
    auto_commit = 2'b00;
    first = 32'h0800_0000 + 32'd300;
    holder_tag = next_tag(0);
    send(0, open_command(holder_tag, first, 1));
    wait_granted(0, holder_tag);
    waiting_tag = next_tag(0);
    send(0, open_command(waiting_tag, first + 2048 - 10, 30));
    step(20);
    for (int i = 0; i < 4; i++) begin
      small_tags.push_back(next_tag(0));
      send(0, open_command(small_tags[i], first + 4096, 1));
    end
    step(20);
    send(0, short_command(OP_COMMIT, holder_tag));
    wait_sent(0, holder_tag);
    released = cycle;
    for (int i = 0; i < 12; i++) begin
      for (int t = 0; t < SLOTS; t++)
        if (t != waiting_tag && sb.slots[0][t].state == HOST_GRANTED)
          send(0, short_command(OP_COMMIT, t));
      if (i < 8) begin
        small_tags.push_back(next_tag(0));
        send(0, open_command(small_tags[small_tags.size() - 1], first + 4096 * (1 + i % 2), 1));
      end
      step(8);
      if (sb.slots[0][waiting_tag].granted)
        break;
    end
    wait_granted(0, waiting_tag, 200);
    if (cycle - released > 150)
      sb.fail($sformatf("partly locked group granted %0d cycles after its index was released", cycle - released));
    drain();

    // a failing retry of the current group squashes no lane-fitting group
    write_register(REG_RETRY, 32'd1);
    auto_commit = 2'b01;
    holder_tag = next_tag(1);
    send(1, open_command(holder_tag, 32'h0900_0000 + 50, 1));
    wait_granted(1, holder_tag);
    send(0, open_command(next_tag(0), 32'h0900_0000 + 48, 3 * LANES));
    step(10);
    for (int i = 0; i < 40; i++) begin
      send(0, open_command(next_tag(0), 32'h0900_0000 + 32'(400 + 16 * i), 1 + i % LANES), 8, 1);
      step(1 + i % 4);
    end
    step(20);
    auto_commit = 2'b11;
    drain();
    write_register(REG_RETRY, 32'h40);

    // capacity conflicts
    for (int round = 0; round < 2 * (LANES + 1); round++) begin
      int lane = round % (LANES + 1);
      capacity_round(round / (LANES + 1), lane == LANES ? LANES + 3 : lane, lane == LANES ? 3 * LANES : LANES);
    end

    // wake-up at a release
    for (int port = 0; port < 2; port++)
      wait_bank_round(port);

    // retry after PENDING
    for (int port = 0; port < 2; port++)
      pending_retry(port);

    // pool groups that keep meeting each other's pending writes
    pool_pending_case();

    // a next group older than the other port's current group
    next_group_case(0);
    next_group_case(1);
  endtask

  // the other port's batch looks up a granule and fails on the next one, so a lookup of the same granule a few
  // cycles behind it meets PENDING and locks on its retry
  task automatic pending_retry(int port);
    int other = 1 - port;
    int latency [10];
    int shortest = 1000;
    auto_commit = 2'b00;
    for (int delay = 0; delay < 10; delay++) begin
      bit [31:0] base = 32'h1c00_0000 + 32'(port) * 32'h1_0000 + 32'(delay * 64);
      int holder = next_tag(port);
      int blocked = next_tag(other);
      int follower = next_tag(port);
      send(port, open_command(holder, base + 32'd1, 1));
      wait_granted(port, holder);
      step(4);
      send(other, open_command(blocked, base, 2));
      step(delay);
      send(port, open_command(follower, base, 1));
      wait_granted(port, follower, 100);
      latency[delay] = sb.slots[port][follower].latency;
      if (latency[delay] < shortest)
        shortest = latency[delay];
      send(port, short_command(OP_COMMIT, holder));
      drain();
    end
    $display("port %0d: grant latency %p behind a failing batch of port %0d", port, latency, other);

    // the retry waits for the decision and then 4 cycles
    foreach (latency[d])
      if (latency[d] > shortest && latency[d] < shortest + 8)
        sb.fail($sformatf("port %0d: group %0d cycles behind a failing lookup granted after %0d cycles, unhindered %0d", port, d, latency[d], shortest));

    // the same in every pool entry, the lower ones held by groups that wait for a lock
    for (int fill = 1; fill < 8; fill++) begin
      bit [31:0] base = 32'h1c80_0000 + 32'(port) * 32'h1_0000 + 32'(fill * 64);
      int blocker = next_tag(other);
      int holder;
      int blocked;
      int follower;
      int waited;
      send(other, open_command(blocker, base + 32'd32, 1));
      wait_granted(other, blocker);
      for (int f = 0; f < fill; f++)
        send(port, open_command(next_tag(port), base + 32'd32, 1));
      wait_commands();
      step(10);
      holder = next_tag(port);
      blocked = next_tag(other);
      follower = next_tag(port);
      send(port, open_command(holder, base + 32'd1, 1));
      wait_granted(port, holder);
      step(4);
      send(other, open_command(blocked, base, 2));
      step(1);
      send(port, open_command(follower, base, 1));
      wait_granted(port, follower, 100);
      waited = sb.slots[port][follower].latency;
      if (waited < shortest + 8)
        sb.fail($sformatf("port %0d: group behind a failing lookup, %0d entries below it, granted after %0d cycles, unhindered %0d",
                          port, fill, waited, shortest));
      send(port, short_command(OP_COMMIT, holder));
      send(other, short_command(OP_COMMIT, blocker));
      drain();
    end
  endtask

  // release of many committed groups
  task automatic release_rate(int port, int groups, output longint elapsed);
    int tags [$];
    longint start;
    longint last = 0;
    bit [31:0] base = 32'h1900_0000 + 32'(port) * 32'h1_0000;
    auto_commit = 2'b00;
    be_ready_percent = 0;
    for (int i = 0; i < groups; i++) begin
      tags.push_back(next_tag(port));
      send(port, open_command(tags[i], base + 32'(i * LANES), LANES));
    end
    foreach (tags[i])
      wait_granted(port, tags[i]);
    foreach (tags[i])
      send(port, short_command(OP_COMMIT, tags[i]));
    wait_commands();
    step(5);
    be_ready_percent = 100;
    start = cycle;
    foreach (tags[i]) begin
      wait_state(port, tags[i], HOST_FREE);
      if (sb.complete_cycle[port][tags[i]] > last)
        last = sb.complete_cycle[port][tags[i]];
    end
    elapsed = last - start;
    drain();
  endtask

  // releases with the grant link stalled, watched through locks of the other port
  task automatic release_link_stalled(int port, output int released);
    int other = 1 - port;
    int groups = 16;
    int tags [$];
    int watchers [$];
    bit [31:0] base = 32'h1a00_0000 + 32'(port) * 32'h1_0000;
    auto_commit = 2'b00;
    be_ready_percent = 0;
    for (int i = 0; i < groups; i++) begin
      tags.push_back(next_tag(port));
      send(port, open_command(tags[i], base + 32'(i * 16), 1));
    end
    foreach (tags[i])
      wait_granted(port, tags[i]);
    foreach (tags[i])
      send(port, short_command(OP_COMMIT, tags[i]));
    for (int i = 0; i < groups; i++) begin
      watchers.push_back(next_tag(other));
      send(other, open_command(watchers[i], base + 32'(i * 16), 1));
    end
    wait_commands();
    step(20);
    foreach (watchers[i])
      if (sb.slots[other][watchers[i]].granted)
        sb.fail($sformatf("port %0d tag %0d granted while port %0d held its granule", other, watchers[i], port));

    gnt_ready_percent[port] = 0;
    step(2);
    be_ready_percent = 100;
    step(300);
    released = 0;
    foreach (watchers[i])
      if (sb.slots[other][watchers[i]].granted)
        released++;
    gnt_ready_percent[port] = 100;
    drain();
  endtask

  // lane-fitting groups on banks that no other group asks for, opened while older groups of their port retry
  // after losing their banks to the other port
  task automatic bypass_after_contention();
    int free_index [8] = '{4, 5, 6, 7, 12, 13, 14, 15};
    for (int round = 0; round < 4; round++) begin
      bit [31:0] base_a = 32'h1e00_0000 + 32'(round) * 32'h1_0000;
      bit [31:0] base_b = base_a + 32'd2048 * 32'd100;
      auto_commit = 2'b00;
      for (int i = 0; i < 4; i++) begin
        send(0, open_command(next_tag(0), base_a + 32'(8 * i), 1 + i));
        send(1, open_command(next_tag(1), base_b + 32'(8 * i), 2));
      end
      foreach (free_index[i])
        send(1, open_command(next_tag(1), base_b + 32'd2048 * 32'(10 + i) + 32'(free_index[i]), 1), 8, 1);
      wait_commands();
      step(60);
      auto_commit = 2'b11;
      drain();
    end
  endtask

  // one port locks 128 KiB groups on free banks and commits each at its GRANT
  task automatic large_group_stream(int port, int cycles, output real rate);
    longint start;
    int granules = 0;
    auto_commit = 2'b00;
    auto_commit[port] = 1'b1;
    stream_next[port] = 32'h1f00_0000 + 32'(port) * 32'h10_0000;
    stream_size[port] = 32;
    stream_limit[port] = 0;
    stream_figure[port] = 0;
    stream_alternate[port] = 0;
    sb.grant_events[port].delete();
    stream_left[port] = 1000000;
    step(100);
    start = cycle;
    step(cycles);
    stream_left[port] = 0;
    foreach (sb.grant_events[port][i])
      if (sb.grant_events[port][i].cycle >= start && sb.grant_events[port][i].cycle < start + cycles)
        granules += sb.grant_events[port][i].count;
    rate = real'(granules) / real'(cycles);
    auto_commit = 2'b11;
    drain();
  endtask

  task automatic test_bypass();
    real rate;
    longint elapsed;
    for (int p = 0; p < 2; p++) begin
      release_rate(p, 64, elapsed);
      $display("port %0d: 64 groups of %0d granules released in %0d cycles", p, LANES, elapsed);

      // the back end's one record a cycle for both ports leaves a port one group every two cycles
      if (elapsed > 2 * 64 + 32)
        sb.fail($sformatf("port %0d took %0d cycles to release 64 committed groups", p, elapsed));
    end

    // one COMPLETE on the link, eight queued and one in each of the four drains
    for (int p = 0; p < 2; p++) begin
      int released;
      longint complete_delay [2] = sb.max_complete_delay;
      release_link_stalled(p, released);
      sb.max_complete_delay = complete_delay;
      $display("port %0d: %0d groups released with its grant link stalled", p, released);
      if (released < 1 + 8 + DRAINS)
        sb.fail($sformatf("port %0d released %0d groups with its grant link stalled, expected %0d", p, released, 1 + 8 + DRAINS));
    end
    latency_scenarios(8, 1);
    stream_run(2'b01, 10000, 1, 8, 1, rate);
    $display("alternating stream of port A: %0.3f granules per cycle", rate);
    stream_run(2'b10, 2000, 1, 8, 1, rate);
    for (int p = 0; p < 2; p++)
      if (sb.max_complete_delay[p] > 64)
        sb.fail($sformatf("port %0d COMPLETE came %0d cycles after its release began", p, sb.max_complete_delay[p]));
    $display("alternating stream of port B: %0.3f granules per cycle, latest grant %0d cycles", rate, sb.max_latency);

    // uncontended groups behind retries of their own port
    bypass_after_contention();

    // a group of 32 granules locks in ceil(32 / LANES) cycles on free banks, and the next may start one cycle later
    for (int p = 0; p < 2; p++) begin
      int pace = (32 + LANES - 1) / LANES + 1;
      large_group_stream(p, 1000, rate);
      $display("port %0d: 128 KiB groups committed at grant, %0.3f granules per cycle", p, rate);
      if (rate < 32.0 / real'(pace))
        sb.fail($sformatf("port %0d locked %0.3f granules per cycle in 128 KiB groups, below one group every %0d cycles", p, rate, pace));
    end
  endtask

  // one row of every bank from both ports a few cycles apart, to read a row on the edge that writes it
  task automatic same_row_round(int leader, int delay, bit [20:0] leader_tag, bit [20:0] flip);
    int follower = 1 - leader;
    int lead_tags [16];
    int follow_tags [16];
    bit [10:0] row_start = 11'(16 * (8 + delay + 16 * leader));
    longint conflicts_before [2];
    longint conflicts_after [2];
    auto_commit = 2'b00;
    for (int p = 0; p < 2; p++)
      read_counter(8'(REG_CONFL_A + 4 * p), conflicts_before[p]);
    for (int n = 0; n < 16; n++) begin
      lead_tags[n] = next_tag(leader);
      send(leader, open_command(lead_tags[n], {leader_tag, row_start + 11'(n)}, 1));
    end
    step(delay);
    for (int n = 0; n < 16; n++) begin
      bit [20:0] tag = leader_tag ^ (flip == 0 ? 21'd0 : 21'(1) << ((n + int'(flip)) % 21));
      follow_tags[n] = next_tag(follower);
      send(follower, open_command(follow_tags[n], {tag, row_start + 11'(n)}, 1));
    end
    wait_commands();
    step(40);

    // other tag in the other way
    if (flip != 0) begin
      for (int n = 0; n < 16; n++)
        if (!sb.slots[follower][follow_tags[n]].granted)
          sb.fail($sformatf("port %0d tag %0d not granted beside a lock of another tag", follower, follow_tags[n]));
      for (int p = 0; p < 2; p++) begin
        read_counter(8'(REG_CONFL_A + 4 * p), conflicts_after[p]);
        if (conflicts_after[p] != conflicts_before[p])
          sb.fail($sformatf("port %0d counted %0d lock conflicts on granules of other tags", p, conflicts_after[p] - conflicts_before[p]));
      end
    end
    drain();
  endtask

  // every start and lane count gives distinct banks, across row 127 to row 0 as well
  task automatic test_hash();
    int checked = 0;
    for (int x = 0; x < 2048; x++) begin
      bit [10:0] index = 11'(x);
      bit [2:0] row_low = index[6:4];
      bit [3:0] expected = {index[3], index[2:0] ^ (row_low ^ (row_low >> 1))};
      if (bank_of(index) != expected)
        sb.fail($sformatf("index %0d maps to bank %0d, expected %0d", x, bank_of(index), expected));
      if (row_of(index) != index[10:4])
        sb.fail($sformatf("index %0d maps to row %0d", x, row_of(index)));
    end
    for (int lanes = 3; lanes <= 10; lanes++)
      for (int start = 0; start < 2048; start++) begin
        bit [15:0] used = '0;
        for (int k = 0; k < lanes; k++) begin
          bit [3:0] bank = bank_of(11'((start + k) % 2048));
          if (used[bank])
            sb.fail($sformatf("%0d granules from index %0d share bank %0d", lanes, start, bank));
          used[bank] = 1'b1;
        end
        checked++;
      end
    if (checked != 8 * 2048)
      sb.fail("hash sweep incomplete");
    auto_commit = 2'b11;
    send(0, open_command(next_tag(0), 32'h0a00_0000 + 32'd2048 - 32'(LANES / 2), LANES), 8, 1);
    step(20);
    send(1, open_command(next_tag(1), 32'h0a00_0000 + 32'd4096 - 32'(LANES / 2), LANES), 8, 1);
    step(30);
    drain();

    // same granule, then one tag bit apart
    for (int round = 0; round < 56; round++) begin
      int delay = (round / 4) % 7;
      int kind = round % 4;
      same_row_round(round / 28, delay, kind % 2 == 0 ? 21'h1f_ffff : 21'h0, kind < 2 ? 21'd0 : 21'(kind == 2 ? 1 + delay : 9 + delay));
    end

    // one granule of the last bank, the second lookup on every cycle around the first one's lock write
    for (int round = 0; round < 40; round++)
      bypass_round(round / 20, (round / 2) % 10, round % 2 == 0 ? 21'd0 : 21'h200);
  endtask

  task automatic bypass_round(int leader, int delay, bit [20:0] flip);
    int follower = 1 - leader;
    bit [20:0] tag = 21'h1f_ffff;
    bit [31:0] granule = granule_in_bank({tag, 11'(16 * (96 + 16 * leader + delay))}, 15);
    int lead_tag = next_tag(leader);
    int follow_tag = next_tag(follower);
    auto_commit = 2'b00;
    send(leader, open_command(lead_tag, granule, 1));
    step(delay);
    send(follower, open_command(follow_tag, granule ^ {flip, 11'd0}, 1));
    step(40);
    if (flip == 0 && sb.slots[follower][follow_tag].granted && sb.slots[leader][lead_tag].granted)
      sb.fail($sformatf("granule %h granted to both ports", granule));
    if (flip != 0 && !sb.slots[follower][follow_tag].granted)
      sb.fail($sformatf("port %0d tag %0d not granted beside a lock of another tag", follower, follow_tag));
    drain();
  endtask

  // port resets
  task automatic random_traffic(int cycles);
    random_mode = 2'b11;
    step(cycles);
    random_mode = 2'b00;
  endtask

  task automatic set_random_stalls();
    gnt_ready_percent = '{70, 80};
    be_ready_percent = 60;
  endtask

  // a command and a grant handshake while the pin falls at a given point of the cycle
  task automatic reset_at_handshake(int port, real before_edge, int cycles);
    int committed = next_tag(port);
    int waiting = next_tag(port);
    auto_commit = 2'b00;
    gnt_ready_percent[port] = 100;
    send(port, open_command(committed, 32'h0b00_0000 + 32'(port * 4096 + 64 * random_range(0, 30)), LANES));
    wait_granted(port, committed);
    gnt_ready_percent[port] = 0;
    send(port, open_command(waiting, 32'h0b00_0000 + 32'(port * 4096 + 2000), 1));
    for (int i = 0; i < 40 && gnt_valid[port] !== 1'b1; i++)
      step();
    gnt_ready_percent[port] = 100;
    send(port, short_command(OP_COMMIT, committed));
    if (period * (1.0 - before_edge) > drive_delay * 0.5)
      #(period * (1.0 - before_edge) - drive_delay * 0.5);
    else
      #(period * (2.0 - before_edge) - drive_delay * 0.5);
    rst_port_n[port] = 1'b0;
    #(period * cycles);
    rst_port_n[port] = 1'b1;
    wait_recovered(port);
    drain();
  endtask

  // committed groups outstanding with the back end stalled, then the first OPEN after recovery
  task automatic reset_with_backend_stalled(int port, bit link, bit free_first);
    int committed [$];
    int blocker;
    int acquiring;
    int free_tag;
    bit [31:0] base = 32'h0c00_0000 + 32'(port) * 32'h1_0000;
    bit [31:0] status;
    auto_commit = 2'b00;
    be_ready_percent = 0;
    for (int i = 0; i < 10; i++) begin
      committed.push_back(next_tag(port));
      send(port, open_command(committed[i], base + 32'(i * 32), 1 + i % LANES));
    end
    foreach (committed[i])
      wait_granted(port, committed[i]);
    foreach (committed[i])
      send(port, short_command(OP_COMMIT, committed[i]));
    blocker = next_tag(1 - port);
    send(1 - port, open_command(blocker, base + 32'd1000, 1));
    wait_granted(1 - port, blocker);
    acquiring = next_tag(port);
    send(port, open_command(acquiring, base + 32'd990, 3 * LANES));
    wait_commands();
    step(20);
    if (link)
      write_control(2'b11, 2'(1 << port));
    else
      port_reset_pulse(port, 4, 0.3);
    step(150);
    if (!recovering[port])
      sb.fail($sformatf("port %0d left recovery with logged groups held by the back end", port));
    read_register(REG_STATUS, status);
    if (status[1 + port] !== 1'b1 || status[26:16] != 11'(sb.log.size()))
      sb.fail($sformatf("STATUS %h with port %0d recovering and %0d records logged", status, port, sb.log.size()));
    if (link)
      check_register(REG_CTRL, 32'h3 | (32'h10 << port), 32'h33);
    free_tag = (committed[0] + 128) % SLOTS;
    if (free_first)
      send(port, open_command(free_tag, base + 32'd2000, 2));
    send(port, open_command(committed[3], base + 32'd2100, 1));
    if (!free_first)
      send(port, open_command(free_tag, base + 32'd2000, 2));
    step(5);
    be_ready_percent = 100;
    wait_recovered(port);
    step();
    if (sb.slots[port][free_first ? free_tag : committed[3]].accepted != recovery_end[port])
      sb.fail($sformatf("port %0d: first OPEN after recovery not accepted in its first cycle", port));
    wait_granted(port, committed[3]);
    wait_granted(port, free_tag);
    if (sb.slots[port][free_first ? free_tag : committed[3]].sequence_number != 0)
      sb.fail("sequence numbers do not restart after a port reset");
    auto_commit = 2'b11;
    drain();
  endtask

  // an aborted group's tag and range reused at once
  task automatic reset_then_reuse(int port, bit link);
    int large_tag = next_tag(port);
    int partial = next_tag(port);
    int blocker;
    int watcher;
    bit [31:0] base = 32'h0d00_0000 + 32'(port) * 32'h1_0000;
    auto_commit = 2'b00;
    send(port, open_command(large_tag, base, 256));
    wait_granted(port, large_tag);
    blocker = next_tag(1 - port);
    send(1 - port, open_command(blocker, base + 32'd600, 1));
    wait_granted(1 - port, blocker);
    send(port, open_command(partial, base + 32'd400, 256));
    wait_commands();
    step(30);
    if (link)
      write_control(2'b11, 2'(1 << port));
    else
      port_reset_pulse(port, 6, 0.8);
    send(port, open_command(large_tag, base, 256));
    send(port, open_command(partial, base + 32'd400, 256));
    wait_recovered(port);
    wait_granted(port, large_tag);
    watcher = next_tag(1 - port);
    send(1 - port, open_command(watcher, base + 32'd100, 4));
    step(60);
    send(port, short_command(OP_COMMIT, large_tag));
    auto_commit = 2'b11;
    drain();
  endtask

  task automatic test_port_reset();
    // pins and link reset bits alone in mid-traffic
    set_random_stalls();
    random_traffic(400);
    for (int i = 0; i < 4; i++) begin
      int port = i % 2;
      random_mode = 2'b11;
      step(random_range(50, 150));
      if (i < 2)
        port_reset_pulse(port, 5 + i, 0.4);
      else
        write_control(2'b11, 2'(1 << port));
      step(random_range(50, 150));
      wait_recovered(port);
      random_mode = 2'b00;
    end
    drain();

    // at several points of the cycle, at minimum length and longer
    for (int port = 0; port < 2; port++)
      for (int k = 0; k < 5; k++) begin
        real offsets [5] = '{0.05, 0.3, 0.55, 0.8, 0.97};
        reset_at_handshake(port, offsets[k], k % 2 == 0 ? 4 : 7);
      end

    // logged groups held by a stalled back end
    reset_with_backend_stalled(0, 0, 0);
    reset_with_backend_stalled(1, 0, 1);
    reset_with_backend_stalled(0, 1, 1);
    reset_with_backend_stalled(1, 1, 0);

    // tag reuse after an abort by reset
    reset_then_reuse(0, 0);
    reset_then_reuse(1, 1);

    // the other port streams lane-fitting groups through a reset and its releases
    for (int port = 0; port < 2; port++) begin
      int other = 1 - port;
      int held = next_tag(port);
      auto_commit = 2'b00;
      send(port, open_command(held, 32'h0e80_0000 + 32'(port) * 32'h1_0000, 256));
      wait_granted(port, held);
      held = next_tag(port);
      send(port, open_command(held, 32'h0e80_0000 + 32'(port) * 32'h1_0000 + 300, 64));
      wait_granted(port, held);
      step(10);
      auto_commit[other] = 1'b1;
      stream_next[other] = 32'h0e00_0000 + 32'(port) * 32'h1_0000;
      stream_size[other] = LANES;
      stream_alternate[other] = 1'b1;
      stream_limit[other] = 8;
      stream_left[other] = 100000;
      step(60);
      other_port_watch[other] = 1'b1;
      if (port == 0)
        port_reset_pulse(port, 4, 0.5);
      else
        write_control(2'b11, 2'(1 << port));
      wait_recovered(port);
      other_port_watch[other] = 1'b0;
      step(40);
      stream_left[other] = 0;
      stream_limit[other] = 0;
      stream_alternate[other] = 1'b0;
      auto_commit = 2'b11;
      drain();
    end
  endtask

  // core reset
  longint ready_since [2] = '{0, 0};

  task automatic wait_register_access(int limit = 200);
    bit [31:0] data;
    int response = RESPONSE_ERROR;
    for (int i = 0; i < limit && response != RESPONSE_OKAY; i++)
      ahb_access(1'b0, REG_STATUS, '0, 3'd2, data, response, 1'b0);
    if (response != RESPONSE_OKAY)
      sb.fail("register access refused long after initialization");
  endtask

  task automatic core_reset_case(real length, bit all_four, int traffic);
    bit [31:0] data;
    int response;
    int first_tags [2];
    write_register(REG_RETRY, 32'h77);
    set_random_stalls();
    random_mode = 2'b11;
    step(traffic);
    @(posedge clk);
    #(period * (0.2 + 0.6 * real'(random_range(0, 9)) / 10.0));
    random_mode = 2'b00;
    rst_n = 1'b0;
    if (all_four) begin
      hresetn = 1'b0;
      rst_port_n = 2'b00;
      #(period * 4);
      rst_port_n = 2'b11;
      #(length - period * 4);
      hresetn = 1'b1;
    end
    else
      #(length);
    rst_n = 1'b1;
    ahb_access(1'b0, REG_STATUS, '0, 3'd2, data, response, 1'b1);
    if (response != RESPONSE_ERROR)
      sb.fail($sformatf("register access in the first cycle after a core reset answered %0d", response));
    for (int p = 0; p < 2; p++) begin
      first_tags[p] = random_range(0, SLOTS - 1);
      send(p, open_command(first_tags[p], 32'h1000_0000 + 32'(p * 512), LANES));
    end
    wait_initialized();
    for (int p = 0; p < 2; p++) begin
      wait_granted(p, first_tags[p]);
      if (sb.slots[p][first_tags[p]].sequence_number != 0)
        sb.fail("first group after a core reset has a nonzero sequence");
    end
    wait_register_access();
    check_register(REG_CTRL, 32'h3, 32'h33);
    check_register(REG_RETRY, 32'h40, 32'hffff);
    check_register(REG_ERROR_A, 32'h0);
    check_register(REG_ERROR_B, 32'h0);
    check_counters();
    auto_commit = 2'b11;
    drain();
    auto_commit = 2'b00;
  endtask

  task automatic test_core_reset();
    core_reset_case(30.0, 0, 400);
    core_reset_case(10.0, 0, 300);
    core_reset_case(10.0, 1, 300);
    core_reset_case(10.0, 0, 20);
  endtask

  // control and status registers
  task automatic retry_case(bit [31:0] retry, int port);
    int holder = next_tag(1 - port);
    int waiting = next_tag(port);
    longint earlier;
    longint later;
    longint start;
    longint elapsed;
    int effective = retry < 4 ? 4 : int'(retry);
    bit [31:0] granule = 32'h1100_0000 + 32'(retry * 64 + port * 16);
    auto_commit = 2'b00;
    write_register(REG_RETRY, retry);
    send(1 - port, open_command(holder, granule, 1));
    wait_granted(1 - port, holder);
    send(port, open_command(waiting, granule - 32'd3, 2 * LANES));
    step(30);
    read_counter(8'(REG_CONFL_A + 4 * port), earlier);
    start = cycle;
    step(400);
    read_counter(8'(REG_CONFL_A + 4 * port), later);
    elapsed = cycle - start;
    if (later - earlier > elapsed / effective + 2 || later - earlier < elapsed / (effective + 14) - 1)
      sb.fail($sformatf("port %0d retry interval %0d: %0d lock conflicts in %0d cycles", port, retry, later - earlier, elapsed));
    auto_commit = 2'b11;
    drain();
    write_register(REG_RETRY, 32'h40);
  endtask

  // reads at slower hclk periods as well, because the crossing is asynchronous
  task automatic register_sweep();
    bit [15:0] values [6] = '{16'h0010, 16'h1234, 16'hffef, 16'h0030, 16'h7f1f, 16'h0044};
    real periods [4] = '{2.5, 3.0, 3.7, 4.4};
    foreach (periods[k]) begin
      hperiod = periods[k];
      repeat (4) @(posedge hclk);
      foreach (values[i]) begin
        write_register(REG_RETRY, {16'(random_word()), values[i]});
        repeat (3)
          check_register(REG_RETRY, 32'(values[i]), 32'hffff);
      end
      check_register(REG_ID, {8'd0, 8'(SCAN_CHAINS), 8'(BANKS), 8'(LANES)});
      check_register(REG_CTRL, 32'h3, 32'h33);
      check_counters();
    end
    hperiod = 2.5;
    repeat (4) @(posedge hclk);
    write_register(REG_RETRY, 32'h40);
  endtask

  task automatic conflict_counters();
    int holder = next_tag(0);
    longint earlier [6];
    longint later [6];
    bit [7:0] counters [6] = '{REG_CONFL_A, REG_CONFL_A + 8'h4, REG_CAPAC_A, REG_CAPAC_A + 8'h4, REG_REPLAY_A, REG_REPLAY_A + 8'h4};
    auto_commit = 2'b00;
    send(0, open_command(holder, 32'h1200_0000, 1));
    wait_granted(0, holder);
    foreach (counters[i])
      read_counter(counters[i], earlier[i]);
    send(0, open_command(next_tag(0), 32'h1200_0000 + 32'd2048, 2 * LANES));
    send(1, open_command(next_tag(1), 32'h1200_0000, 2 * LANES));
    step(200);
    foreach (counters[i])
      read_counter(counters[i], later[i]);
    if (later[0] != earlier[0] || later[1] == earlier[1])
      sb.fail("lock conflict counters do not follow a conflict of port B alone");
    if (later[2] == earlier[2] || later[3] != earlier[3])
      sb.fail("capacity conflict counters do not follow a capacity conflict of port A alone");
    if (later[4] == earlier[4] || later[5] == earlier[5])
      sb.fail("replay counters do not follow the replays of both ports");
    auto_commit = 2'b11;
    drain();
  endtask

  task automatic idle_and_busy();
    @(posedge hclk);
    #(hdrive);
    hsel = 1'b1;
    haddr = {24'h0, REG_CTRL};
    hwrite = 1'b1;
    hsize = 3'd2;
    for (int i = 0; i < 8; i++) begin
      htrans = i < 4 ? 2'b00 : 2'b01;
      hwdata = '0;
      @(posedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        sb.fail($sformatf("%s transfer answered hreadyout %b hresp %b", i < 4 ? "IDLE" : "BUSY", hreadyout, hresp));
      #(hdrive);
    end
    idle_bus();
    check_register(REG_CTRL, 32'h3, 32'h33);
  endtask

  // a reset in one cycle of a register access, then an access in the first cycle after it
  task automatic reset_in_access(bit core, bit write, bit odd, int offset);
    bit [31:0] data;
    bit [31:0] first_value;
    bit [31:0] old_value = 32'(16'h100 + offset * 4 + odd * 2 + write);
    bit [31:0] new_value = old_value + 32'h4000;
    int response;
    if (ahb_accesses % 2 != int'(odd))
      check_register(REG_ID, {8'd0, 8'(SCAN_CHAINS), 8'(BANKS), 8'(LANES)});
    write_register(REG_RETRY, old_value);
    if (write)
      retry_known = 1'b0;
    fork
      ahb_access(write, write ? REG_RETRY : REG_ID, new_value, 3'd2, data, response);
      begin
        @(posedge hclk);
        repeat (offset) @(posedge hclk);
        #(hperiod * 0.5);
        if (core)
          rst_n = 1'b0;
        else
          hresetn = 1'b0;
        #(10.0);
        if (core)
          rst_n = 1'b1;
        else
          hresetn = 1'b1;
      end
    join
    if (!write && response == RESPONSE_OKAY && data !== {8'd0, 8'(SCAN_CHAINS), 8'(BANKS), 8'(LANES)})
      sb.fail($sformatf("ID read cut by a reset returned %h", data));
    if (core ? rst_n !== 1'b1 : hresetn !== 1'b1)
      wait (core ? rst_n === 1'b1 : hresetn === 1'b1);
    ahb_access(1'b0, REG_RETRY, '0, 3'd2, first_value, response, 1'b1);
    if (core) begin
      if (response != RESPONSE_ERROR)
        sb.fail($sformatf("access in the first cycle after a core reset answered %0d", response));
      wait_initialized();
      wait_register_access();
      check_register(REG_RETRY, 32'h40, 32'hffff);
      repeat (20) @(posedge hclk);
      check_register(REG_RETRY, 32'h40, 32'hffff);
      check_register(REG_COMMITS, 32'h0);
    end
    else begin
      if (response != RESPONSE_OKAY) begin
        sb.fail($sformatf("access in the first cycle after an AHB reset answered %0d", response));
        read_register(REG_RETRY, first_value);
      end
      if (first_value[15:0] != old_value[15:0] && !(write && first_value[15:0] == new_value[15:0]))
        sb.fail($sformatf("RETRY reads %h after an AHB reset, expected %h%s", first_value, old_value, write ? " or the cut write" : ""));
      retry_value = first_value[15:0];
      retry_known = 1'b1;
      check_register(REG_ID, {8'd0, 8'(SCAN_CHAINS), 8'(BANKS), 8'(LANES)});
      repeat (20) @(posedge hclk);
      check_register(REG_RETRY, first_value, 32'hffff);
    end
  endtask

  // hresetn low again soon after an access opened in the first cycle after release
  task automatic reset_in_tail(bit write, int offset);
    bit [31:0] data;
    bit [31:0] first_value;
    bit [31:0] old_value = 32'(16'h200 + offset * 2 + write);
    bit [31:0] new_value = old_value + 32'h4000;
    int response;
    write_register(REG_RETRY, old_value);
    @(posedge hclk);
    #(hperiod * 0.5);
    hresetn = 1'b0;
    #(10.0);
    hresetn = 1'b1;
    if (write)
      retry_known = 1'b0;
    fork
      ahb_access(write, REG_RETRY, new_value, 3'd2, data, response, 1'b1);
      begin
        repeat (offset + 1) @(posedge hclk);
        #(hperiod * 0.5);
        hresetn = 1'b0;
        #(hperiod * 8);
        hresetn = 1'b1;
      end
    join
    if (response != RESPONSE_DROPPED)
      sb.fail($sformatf("access cut by a reset %0d cycles after it opened answered %0d", offset, response));
    ahb_access(1'b0, REG_RETRY, '0, 3'd2, first_value, response, 1'b1);
    if (response != RESPONSE_OKAY) begin
      sb.fail($sformatf("access in the first cycle after a repeated AHB reset answered %0d", response));
      read_register(REG_RETRY, first_value);
    end
    if (first_value[15:0] != old_value[15:0] && !(write && first_value[15:0] == new_value[15:0]))
      sb.fail($sformatf("RETRY reads %h after a repeated AHB reset, expected %h%s", first_value, old_value, write ? " or the cut write" : ""));
    retry_value = first_value[15:0];
    retry_known = 1'b1;
    repeat (20) @(posedge hclk);
    check_register(REG_RETRY, first_value, 32'hffff);
  endtask

  task automatic test_ahb();
    bit [31:0] data;
    bit [31:0] status;
    int response;
    int length;
    int blocked;
    bit [7:0] read_only [12] = '{REG_STATUS, REG_ID, 8'h20, 8'h24, 8'h28, 8'h2c, 8'h30, 8'h34, 8'h38, 8'h3c, 8'h40, 8'h40};
    bit [7:0] unmapped [8] = '{8'h18, 8'h1c, 8'h44, 8'h48, 8'h7c, 8'h80, 8'hc0, 8'hfc};

    // read and write, read-only registers ignore writes
    write_register(REG_RETRY, 32'habcd_1234);
    check_register(REG_RETRY, 32'h1234, 32'hffff);
    write_register(REG_RETRY, 32'h0000_ffff);
    check_register(REG_RETRY, 32'hffff, 32'hffff);
    write_register(REG_RETRY, 32'h40);
    foreach (read_only[i]) begin
      bit [31:0] earlier;
      read_register(read_only[i], earlier);
      write_register(read_only[i], 32'hffff_ffff);
      check_register(read_only[i], earlier, read_only[i] == REG_STATUS ? 32'h0000_0007 : 32'hffff_ffff);
    end

    // port enables
    for (int p = 0; p < 2; p++) begin
      int tag = next_tag(p);
      auto_commit = 2'b11;
      write_control(2'(2'b11 & ~(1 << p)), 2'b00);
      check_register(REG_CTRL, 32'(2'b11 & ~(1 << p)), 32'h33);
      send(p, open_command(tag, 32'h1300_0000, 2));
      send(1 - p, open_command(next_tag(1 - p), 32'h1300_0100, 2));
      step(40);
      if (sb.slots[p][tag].state != HOST_FREE)
        sb.fail($sformatf("port %0d accepted a command while disabled", p));
      write_control(2'b11, 2'b00);
      wait_granted(p, tag);
      drain();
    end

    // first error of each port
    for (int p = 0; p < 2; p++) begin
      write_register(8'(REG_ERROR_A + 4 * p), 32'h0);
      sb.clear_first_error(p);
    end
    for (int p = 0; p < 2; p++) begin
      int granted_tag = next_tag(p);
      auto_commit = 2'b00;
      send(p, open_command(granted_tag, 32'h1400_0000 + 32'(p * 64), 1));
      wait_granted(p, granted_tag);
      send(p, open_bytes(8'h5a + p, 44'h100_0000_0000, 0, 0));
      send(p, open_command(granted_tag, 32'h1400_1000, 1));
      wait_commands();
      step(30);
      check_register(8'(REG_ERROR_A + 4 * p), {1'b1, 15'd0, 8'(8'h5a + p), 8'd1});
      write_register(8'(REG_ERROR_A + 4 * p), 32'h0);
      sb.clear_first_error(p);
      check_register(8'(REG_ERROR_A + 4 * p), 32'h0);
      send(p, short_command(OP_ABORT, (granted_tag + 7) % SLOTS));
      wait_commands();
      step(30);
      check_register(8'(REG_ERROR_A + 4 * p), {1'b1, 15'd0, 8'((granted_tag + 7) % SLOTS), 8'd4});
      check_register(8'(REG_ERROR_A + 4 * (1 - p)), 32'h0);
      write_register(8'(REG_ERROR_A + 4 * p), 32'h8000_0000);
      sb.clear_first_error(p);
      auto_commit = 2'b11;
      drain();
    end

    // counters, retry interval
    conflict_counters();
    for (int i = 0; i < 5; i++) begin
      bit [31:0] intervals [5] = '{1, 20, 200, 7, 90};
      retry_case(intervals[i], i / 3);
    end

    // known values at several hclk periods
    register_sweep();

    // commit-log occupancy
    auto_commit = 2'b11;
    be_ready_percent = 0;
    for (int i = 0; i < 8; i++)
      send(i % 2, open_command(next_tag(i % 2), 32'h1500_0000 + 32'(i * 16), 1 + i));
    for (int i = 0; i < 200 && sb.log.size() < 8; i++)
      step();
    auto_commit = 2'b00;
    step(10);
    read_register(REG_STATUS, status);
    if (status[26:16] != 11'd8 || status[0] !== 1'b1)
      sb.fail($sformatf("STATUS %h with eight records logged", status));
    check_register(REG_COMMITS, 32'(sb.commits));
    be_ready_percent = 100;
    drain();
    check_counters();

    // error responses
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        check_error_response(1'b0, REG_CTRL, 3'(size));
        check_error_response(1'b1, REG_CTRL, 3'(size));
      end
    foreach (unmapped[i]) begin
      check_error_response(1'b0, unmapped[i], 3'd2);
      check_error_response(1'b1, unmapped[i], 3'd2);
    end
    check_register(REG_CTRL, 32'h3, 32'h33);
    check_register(REG_RETRY, 32'h40, 32'hffff);
    idle_and_busy();

    // resets in each cycle of an access
    check_register(REG_ID, {8'd0, 8'(SCAN_CHAINS), 8'(BANKS), 8'(LANES)});
    length = last_access_cycles;
    for (int core = 0; core < 2; core++)
      for (int write = 0; write < 2; write++)
        for (int odd = 0; odd < 2; odd++)
          for (int offset = 0; offset <= length + 1; offset++)
            reset_in_access(core == 1, write == 1, odd == 1, offset);
    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset < 4; offset++)
        reset_in_tail(write == 1, offset);

    // the AHB reset alone leaves the core running
    write_register(REG_RETRY, 32'h55);
    set_random_stalls();
    random_mode = 2'b11;
    for (int i = 0; i < 3; i++) begin
      step(random_range(100, 300));
      #(random_range(1, 9) * 0.1);
      hresetn = 1'b0;
      #(10.0 + i * 7.3);
      hresetn = 1'b1;
      check_register(REG_RETRY, 32'h55, 32'hffff);
    end
    random_mode = 2'b00;
    drain();

    // test mode with scan_en low, where each synchronized reset follows its pin
    repeat (4) @(posedge hclk);
    test_mode = 1'b1;
    repeat (4) @(posedge hclk);
    check_register(REG_ID, {8'd0, 8'(SCAN_CHAINS), 8'(BANKS), 8'(LANES)});
    write_register(REG_RETRY, 32'h1357);
    check_register(REG_RETRY, 32'h1357, 32'hffff);
    @(posedge hclk);
    #(hdrive);
    hresetn = 1'b0;
    #(hperiod * 2);
    hresetn = 1'b1;
    check_register(REG_RETRY, 32'h1357, 32'hffff);
    check_register(REG_CTRL, 32'h3, 32'h33);
    repeat (4) @(posedge hclk);
    test_mode = 1'b0;
    repeat (4) @(posedge hclk);
    write_register(REG_RETRY, 32'h40);
  endtask

  // commands that are refused, aborts and message order
  task automatic test_errors();
    int holder;
    int blocked;
    int granted_tag;
    int committed;
    int free_tag;
    int pending;
    bit [31:0] y = 32'h1600_0000 + 32'd500;
    auto_commit = 2'b00;
    gnt_ready_percent = '{100, 100};
    be_ready_percent = 100;

    // malformed commands carry their tag
    for (int p = 0; p < 2; p++)
      for (int kind = 0; kind < 5; kind++)
        for (int i = 0; i < 3; i++)
          send(p, malformed_command(kind, random_range(0, 255)));
    wait_commands();

    // limits of a valid range
    auto_commit = 2'b11;
    send(0, open_bytes(next_tag(0), 44'hfff_ffff_f000, 4096, 32'h1));
    send(0, open_bytes(next_tag(0), {32'h1700_0000, 12'h001}, 1048575, 32'h2));
    send(0, open_bytes(next_tag(0), {32'h1700_1000, 12'hfff}, 2, 32'h3));
    send(1, open_bytes(next_tag(1), {32'h1700_2000, 12'h000}, 1048576, 32'h4));
    send(1, open_bytes(next_tag(1), 44'h000_0000_0000, 1, 32'h5));
    send(1, open_bytes(next_tag(1), {32'h1700_3000, 12'h800}, 4097, 32'h6));
    drain();
    auto_commit = 2'b00;

    // busy tags: acquiring, granted, committed
    holder = next_tag(1);
    send(1, open_command(holder, y, 1));
    wait_granted(1, holder);
    blocked = next_tag(0);
    send(0, open_command(blocked, y - 2, 7));
    granted_tag = next_tag(0);
    send(0, open_command(granted_tag, y + 100, 3));
    wait_granted(0, granted_tag);
    be_ready_percent = 0;
    committed = next_tag(0);
    send(0, open_command(committed, y + 200, 2));
    wait_granted(0, committed);
    send(0, short_command(OP_COMMIT, committed));
    wait_commands();
    send(0, open_command(blocked, y + 300, 1));
    send(0, open_command(granted_tag, y + 300, 1));
    send(0, open_command(committed, y + 300, 1));

    // COMMIT and ABORT refused
    free_tag = next_tag(0);
    send(0, short_command(OP_COMMIT, free_tag));
    send(0, short_command(OP_COMMIT, blocked));
    send(0, short_command(OP_COMMIT, committed));
    send(0, short_command(OP_ABORT, free_tag));
    send(0, short_command(OP_ABORT, committed));

    // ABORT of a granted group, then commands on the releasing tag
    send(0, short_command(OP_ABORT, granted_tag));
    send(0, short_command(OP_COMMIT, granted_tag));
    send(0, short_command(OP_ABORT, granted_tag));

    // ABORT of an acquiring group: it completes only after it could lock every granule
    send(0, short_command(OP_ABORT, blocked));
    send(0, short_command(OP_COMMIT, blocked));
    wait_commands();
    step(100);
    if (sb.slots[0][blocked].state != HOST_ABORTING)
      sb.fail("aborted group completed while another port owned one of its granules");
    be_ready_percent = 100;
    send(1, short_command(OP_COMMIT, holder));
    wait_state(0, blocked, HOST_FREE);
    wait_state(0, committed, HOST_FREE);

    // a tag is reused in the cycle after its COMPLETE
    wait_state(0, granted_tag, HOST_FREE);
    send(0, open_command(granted_tag, y + 400, 2));
    wait_granted(0, granted_tag);
    send(0, short_command(OP_COMMIT, granted_tag));
    wait_state(0, granted_tag, HOST_FREE);
    send(0, open_command(granted_tag, y + 400, 2));
    send(0, short_command(OP_ABORT, granted_tag));
    wait_state(0, granted_tag, HOST_FREE);

    // waiting messages leave as GRANT, ERROR, COMPLETE behind the one already on the link
    for (int p = 0; p < 2; p++) begin
      pending = next_tag(p);
      send(p, open_command(pending, y + 600 + 32'(p * 50), 2));
      wait_granted(p, pending);
      gnt_ready_percent[p] = 0;
      step(2);
      sb.message_kinds[p].delete();
      send(p, malformed_command(2, 76));
      step(20);
      send(p, short_command(OP_ABORT, pending));
      step(30);
      send(p, malformed_command(1, 77));
      step(30);
      send(p, open_command(next_tag(p), y + 700 + 32'(p * 50), 1));
      step(40);
      gnt_ready_percent[p] = 100;
      step(20);
      if (sb.message_kinds[p].size() < 4 || sb.message_kinds[p][0] != GNT_ERROR || sb.message_kinds[p][1] != GNT_GRANT ||
          sb.message_kinds[p][2] != GNT_ERROR || sb.message_kinds[p][3] != GNT_COMPLETE)
        sb.fail($sformatf("port %0d waiting messages left as %p", p, sb.message_kinds[p]));
      auto_commit = 2'b11;
      drain();
      auto_commit = 2'b00;
    end

    // errors pile up behind a stalled grant link
    gnt_ready_percent = '{0, 0};
    for (int i = 0; i < 48; i++)
      send(i % 2, malformed_command(i % 5, i));
    step(150);
    gnt_ready_percent = '{100, 100};
    wait_commands();
    drain();

    // aborts on every tag
    for (int port = 0; port < 2; port++)
      abort_every_tag(port);

    // a table read for an ABORT while the record queue is full
    for (int port = 0; port < 2; port++)
      abort_behind_records(port);
  endtask

  // four committed groups wait for the back end, three of them as formed records, while an ABORT reads the table
  task automatic abort_behind_records(int port);
    int committed [4];
    int aborted;
    bit [31:0] base = 32'h1b00_0000 + 32'(port) * 32'h1_0000;
    auto_commit = 2'b00;
    be_ready_percent = 0;
    for (int i = 0; i < 4; i++) begin
      committed[i] = next_tag(port);
      send(port, open_command(committed[i], base + 32'(i * 32), 1 + i));
    end
    aborted = next_tag(port);
    send(port, open_command(aborted, base + 32'd1000, LANES));
    foreach (committed[i])
      wait_granted(port, committed[i]);
    wait_granted(port, aborted);
    foreach (committed[i])
      send(port, short_command(OP_COMMIT, committed[i]));
    wait_commands();
    step(20);
    send(port, short_command(OP_ABORT, aborted));
    wait_commands();
    step(20);
    be_ready_percent = 100;
    drain();
  endtask

  // every tag aborted while acquiring, then reused
  task automatic abort_every_tag(int port);
    int other = 1 - port;
    int blocker = next_tag(other);
    bit [31:0] base = 32'h1680_0000 + 32'(port) * 32'h1_0000;
    longint start;
    auto_commit = 2'b00;
    send(other, open_command(blocker, base, SLOTS));
    wait_granted(other, blocker);
    for (int t = 0; t < SLOTS; t++) begin
      send(port, open_command(t, base + 32'(t), 1));
      send(port, short_command(OP_ABORT, t));
    end
    wait_commands();
    step(20);
    for (int t = 0; t < SLOTS; t++)
      if (sb.slots[port][t].state != HOST_ABORTING)
        sb.fail($sformatf("port %0d tag %0d is %s after its ABORT", port, t, sb.slots[port][t].state.name()));
    send(other, short_command(OP_COMMIT, blocker));
    for (int t = 0; t < SLOTS; t++)
      wait_state(port, t, HOST_FREE);
    start = cycle;
    auto_commit[port] = 1'b1;
    for (int t = 0; t < SLOTS; t++)
      send(port, open_command(t, base + 32'h1000 + 32'(t * 3), 2));
    for (int t = 0; t < SLOTS; t++)
      wait_granted(port, t, 3000, start);
    auto_commit = 2'b11;
    drain();
  endtask

  // two ports, two groups each, neighbours overlapping by one granule
  task automatic collide_case(int index);
    int ports [4] = '{0, 1, 0, 1};
    int tags [4];
    int action [4];
    int order [4];
    bit [3:0] handled = '0;
    longint granted_at [4];
    int remaining [$] = '{0, 1, 2, 3};
    int code = index % 24;
    int reset_kind = (index / 4) % 6;
    int reset_delay = (index * 5) % 11;
    bit [31:0] first = 32'h1800_0000 + 32'(index * 32);
    auto_commit = 2'b00;

    // the order of the OPENs and each group's end
    for (int i = 4; i > 0; i--) begin
      int pick = code % i;
      code /= i;
      order[4 - i] = remaining[pick];
      remaining.delete(pick);
    end
    for (int i = 0; i < 4; i++) begin
      action[i] = (index / 24 + i * (1 + index % 3)) % 4;
      tags[i] = next_tag(ports[i]);
      granted_at[i] = 0;
    end
    for (int j = 0; j < 4; j++) begin
      int i = order[j];
      send(ports[i], open_command(tags[i], first + 32'(i), 2));
      if (action[i] == 2)
        send(ports[i], short_command(OP_ABORT, tags[i]));
      if ((index >> j) & 1)
        step();
    end
    fork
      begin
        step(reset_delay);
        case (reset_kind)
          1: port_reset_pulse(0, 4, 0.5);
          2: port_reset_pulse(1, 5, 0.2);
          3: write_control(2'b11, 2'b01);
          4: write_control(2'b11, 2'b10);
          default: ;
        endcase
      end
      for (int t = 0; t < 120; t++) begin
        for (int i = 0; i < 4; i++) begin
          group g = sb.slots[ports[i]][tags[i]];
          if (handled[i] || g.state != HOST_GRANTED)
            continue;
          if (granted_at[i] == 0)
            granted_at[i] = cycle;
          if (action[i] == 3 && cycle - granted_at[i] < 20)
            continue;
          send(ports[i], short_command(action[i] == 1 ? OP_ABORT : OP_COMMIT, tags[i]));
          handled[i] = 1'b1;
        end
        step();
      end
    join
    auto_commit = 2'b11;
    drain();
  endtask

  task automatic test_models();
    for (int index = 0; index < 96; index++)
      collide_case(index);
  endtask

  // random traffic on both ports, with register reads and, for a long run, port and link resets
  task automatic test_random(int cycles, bit with_resets);
    longint stop = cycle + cycles;
    longint commits_seen = 0;
    set_random_stalls();
    random_mode = 2'b11;
    while (cycle < stop) begin
      step(random_range(80, 250));
      if (with_resets && chance(35)) begin
        int port = random_range(0, 1);
        if (chance(50)) begin
          @(posedge clk);
          #(period * real'(random_range(1, 9)) / 10.0);
          rst_port_n[port] = 1'b0;
          #(period * random_range(4, 12));
          rst_port_n[port] = 1'b1;
        end
        else
          write_control(2'b11, 2'(1 << port));
      end
      else begin
        longint earlier = sb.commits;
        bit [31:0] data;
        check_register(REG_ID, {8'd0, 8'(SCAN_CHAINS), 8'(BANKS), 8'(LANES)});
        read_register(REG_STATUS, data);
        if (data[0] !== 1'b1)
          sb.fail($sformatf("STATUS %h during traffic", data));
        read_register(REG_COMMITS, data);
        if (data > 32'(sb.commits) || data + 4 < 32'(earlier) || data < 32'(commits_seen))
          sb.fail($sformatf("COMMITS reads %0d, expected %0d to %0d", data, earlier, sb.commits));
        commits_seen = data;
      end
    end
    random_mode = 2'b00;
  endtask

  task automatic run_test();
    power_on();
    check_reset_values();
    case (test_name)
      "workload": test_workload();
      "random": test_random(seed == 3 ? 12000 : 5000, seed == 3);
      "replay": test_replay();
      "bypass": test_bypass();
      "hash": test_hash();
      "port_reset": test_port_reset();
      "core_reset": test_core_reset();
      "ahb": test_ahb();
      "errors": test_errors();
      "models": test_models();
      default: sb.fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic finish_test();
    drain();
    check_counters();
    $display("cycles %0d, grants %0d and %0d, completes %0d and %0d, records %0d, errors %0d and %0d, port resets %0d and %0d",
             cycle, sb.grants[0], sb.grants[1], sb.completes[0], sb.completes[1], sb.records, sb.error_messages[0],
             sb.error_messages[1], port_resets_seen[0], port_resets_seen[1]);
    if (sb.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d failures", sb.failures);
    $finish;
  endtask

  // watchdog
  real time_limit_ns = 80000.0;

  initial begin
    #(time_limit_ns);
    $display("BENCH FAIL watchdog at %0t, cycle %0d", $time, cycle);
    sb.describe(0);
    sb.describe(1);
    $display("BENCH FAIL");
    $finish;
  end

  // clocks, the first one from the period on the command line
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period = text.atoreal();
    drive_delay = period * 0.25;
    forever #(period / 2.0) clk = ~clk;
  end

  initial begin
    #(0.31);
    forever #(hperiod / 2.0) hclk = ~hclk;
  end

  initial begin
    cmd_data[0] = '0;
    cmd_data[1] = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    sb.verbose = $test$plusargs("verbose");
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d);
    repeat (4) void'(random_word());
    fork
      drive_commands(0);
      drive_commands(1);
    join_none
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period);
    run_test();
    finish_test();
  end

endmodule
