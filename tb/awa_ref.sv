package awa_ref;

  import awa_pkg::*;

  // slot state as the host sees it
  typedef enum int {
    HOST_FREE,
    HOST_ACQUIRING,
    HOST_ABORTING,
    HOST_GRANTED,
    HOST_COMMITTED,
    HOST_RELEASING
  } host_state_e;

  typedef struct {
    int tag;
    int code;
    longint cycle;
  } error_entry_t;

  typedef struct {
    int tag;
    int count;
    longint cycle;
  } grant_event_t;

  // model state at one end of a register access
  typedef struct {
    longint cycle;
    longint locks [2];
    longint locks_open [2];
    longint locks_unsure [2];
    longint commits;
    longint records;
    int log_size;
    bit [1:0] enables_stable;
    bit [1:0] port_quiet;
    bit [1:0] error_stable;
  } register_view_t;

  class group;
    int port;
    int tag;
    host_state_e state;
    bit silent;
    bit sent;
    bit granted;
    bit abort_blocked;
    bit [31:0] first;
    int count;
    bit [31:0] buffer;
    bit [14:0] sequence_number;
    longint accepted;
    longint released;
    int latency;
    int limit;
    bit figure;

    function new(int port, int tag);
      this.port = port;
      this.tag = tag;
      state = HOST_FREE;
      silent = 0;
      sent = 0;
      granted = 0;
      abort_blocked = 0;
      first = 0;
      count = 0;
      buffer = 0;
      sequence_number = 0;
      accepted = 0;
      released = 0;
      latency = -1;
      limit = 0;
      figure = 0;
    endfunction

    // a group certainly owns its granules from its GRANT until its release starts
    function bit holds();
      if (state == HOST_COMMITTED && !sent)
        return 1;
      return !silent && state == HOST_GRANTED;
    endfunction

    function bit busy();
      return state != HOST_FREE;
    endfunction
  endclass

  // granule ranges on the line and on the 2048-entry index circle
  function automatic bit ranges_overlap(bit [31:0] first_a, int count_a, bit [31:0] first_b, int count_b);
    longint start_a = first_a;
    longint start_b = first_b;
    return start_a < start_b + count_b && start_b < start_a + count_a;
  endfunction

  function automatic bit indices_overlap(bit [31:0] first_a, int count_a, bit [31:0] first_b, int count_b);
    int distance = int'((first_b - first_a) & 32'h7ff);
    return distance < count_a || distance + count_b > 2048;
  endfunction

  function automatic bit command_malformed(bit [127:0] data);
    command_t command = data;
    bit [44:0] last;
    bit [32:0] granules;
    if (command.op == 2'd0)
      return 1;
    if (command.op != OP_OPEN)
      return 0;
    if (command.length == 0 || command.length > 21'd1048576)
      return 1;
    last = {1'b0, command.address} + 45'(command.length) - 45'd1;
    if (last[44])
      return 1;
    granules = {1'b0, last[43:12]} - {1'b0, command.address[43:12]} + 33'd1;
    return granules > 33'd256;
  endfunction

  class model;
    group slots[2][SLOTS];
    group detached[$];
    group log[$];
    error_entry_t errors[2][$];
    bit [14:0] next_sequence[2];
    int failures;
    int failure_limit;
    bit verbose;
    longint cycle;

    // counters and first-error registers
    longint locks[2];
    longint locks_unsure[2];
    longint commits;
    bit first_error_known[2];
    longint last_error_cycle[2];
    longint counter_floor [bit [7:0]];
    bit first_error_valid[2];
    int first_error_tag[2];
    int first_error_code[2];

    // statistics for the tests
    int max_latency;
    int latency_count;
    longint granted_granules[2];
    int grants[2];
    int completes[2];
    int records;
    int error_messages[2];
    group bound_waiting[$];
    grant_event_t grant_events[2][$];
    int message_kinds[2][$];
    longint max_complete_delay[2];
    longint grant_cycle[2][SLOTS];
    longint complete_cycle[2][SLOTS];
    longint release_cycle[2][SLOTS];

    function new();
      failures = 0;
      failure_limit = 20;
      verbose = 0;
      cycle = 0;
      reset_all();
    endfunction

    function void fail(string message);
      failures++;
      if (failures <= failure_limit)
        $display("BENCH FAIL t=%0t cycle=%0d %s", $time, cycle, message);
    endfunction

    function void reset_all();
      for (int p = 0; p < 2; p++) begin
        for (int t = 0; t < SLOTS; t++)
          slots[p][t] = new(p, t);
        errors[p].delete();
        next_sequence[p] = 0;
        locks[p] = 0;
        locks_unsure[p] = 0;
        max_complete_delay[p] = 0;
        for (int t = 0; t < SLOTS; t++) begin
          grant_cycle[p][t] = -1;
          complete_cycle[p][t] = -1;
          release_cycle[p][t] = -1;
        end
        message_kinds[p].delete();
        grant_events[p].delete();
        first_error_known[p] = 1;
        first_error_valid[p] = 0;
        first_error_tag[p] = 0;
        first_error_code[p] = 0;
      end
      detached.delete();
      log.delete();
      bound_waiting.delete();
      commits = 0;
    endfunction

    // core reset clears every table, counter and the commit log
    function void core_reset();
      reset_all();
    endfunction

    // a port reset silences every group of the port
    function void port_reset(int port);
      for (int t = 0; t < SLOTS; t++) begin
        group g = slots[port][t];
        if (g.busy()) begin
          g.silent = 1;
          if (g.state == HOST_ACQUIRING || g.state == HOST_ABORTING)
            if (!g.granted)
              locks_unsure[port] += g.count;
          if (g.state == HOST_COMMITTED && !g.sent)
            detached.push_back(g);
        end
        slots[port][t] = new(port, t);
      end
      errors[port].delete();
      next_sequence[port] = 0;
      first_error_known[port] = 0;
      for (int i = bound_waiting.size() - 1; i >= 0; i--)
        if (bound_waiting[i].port == port)
          bound_waiting.delete(i);
    endfunction

    // logged groups of a reset port that have not reached the back end
    function int detached_waiting(int port);
      int count = 0;
      foreach (detached[i])
        if (detached[i].port == port && !detached[i].sent)
          count++;
      return count;
    endfunction

    function void expect_error(int port, int tag, int code);
      error_entry_t entry;
      entry.tag = tag;
      entry.code = code;
      entry.cycle = cycle;
      errors[port].push_back(entry);
      last_error_cycle[port] = cycle;
      if (first_error_known[port] && !first_error_valid[port]) begin
        first_error_valid[port] = 1;
        first_error_tag[port] = tag;
        first_error_code[port] = code;
      end
    endfunction

    function void clear_first_error(int port);
      first_error_known[port] = 1;
      first_error_valid[port] = 0;
    endfunction

    // the group can not be granted while another group owns one of its entries
    function bit blocked(group g);
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < SLOTS; t++) begin
          group other = slots[p][t];
          if (other == g || !other.holds())
            continue;
          if (p != g.port && ranges_overlap(g.first, g.count, other.first, other.count))
            return 1;
          if (p == g.port && indices_overlap(g.first, g.count, other.first, other.count))
            return 1;
        end
      return 0;
    endfunction

    // accepted command
    function void command(int port, bit [127:0] data, int limit, bit figure);
      command_t c = data;
      int tag = c.tag;
      group g = slots[port][tag];
      if (verbose)
        $display("cycle %0d port %0d command %h state %s", cycle, port, data, g.state.name());
      if (command_malformed(data)) begin
        expect_error(port, tag, ERR_MALFORMED);
        return;
      end
      case (c.op)
        OP_OPEN: begin
          if (g.state == HOST_FREE) begin
            bit [44:0] last = {1'b0, c.address} + 45'(c.length) - 45'd1;
            g.state = HOST_ACQUIRING;
            g.first = c.address[43:12];
            g.count = int'(last[43:12] - c.address[43:12]) + 1;
            g.buffer = c.buffer;
            g.sequence_number = next_sequence[port];
            next_sequence[port]++;
            g.accepted = cycle;
            g.limit = limit;
            g.figure = figure;
            if (limit > 0)
              bound_waiting.push_back(g);
          end
          else if (g.state == HOST_ACQUIRING || g.state == HOST_GRANTED || (g.state == HOST_COMMITTED && !g.sent))
            expect_error(port, tag, ERR_BUSY);
          else
            fail($sformatf("stimulus: OPEN on port %0d tag %0d in an uncertain state %s", port, tag, g.state.name()));
        end
        OP_COMMIT: begin
          if (g.state == HOST_GRANTED) begin
            g.state = HOST_COMMITTED;
            log.push_back(g);
            commits++;
          end
          else if (g.state == HOST_ACQUIRING && !blocked(g))
            fail($sformatf("stimulus: COMMIT on port %0d tag %0d that may be granted", port, tag));
          else
            expect_error(port, tag, ERR_NOT_GRANTED);
        end
        OP_ABORT: begin
          if (g.state == HOST_ACQUIRING) begin
            g.state = HOST_ABORTING;
            g.released = cycle;
            g.abort_blocked = blocked(g);
          end
          else if (g.state == HOST_GRANTED) begin
            g.state = HOST_RELEASING;
            g.released = cycle;
            release_cycle[port][tag] = cycle;
          end
          else if (g.state == HOST_ABORTING)
            fail($sformatf("stimulus: second ABORT on port %0d tag %0d", port, tag));
          else
            expect_error(port, tag, ERR_NOT_OPEN);
        end
        default: fail("command decode");
      endcase
    endfunction

    // first edge at which a GRANT is on the link
    function void grant_visible(int port, bit [63:0] data);
      grant_t message = data;
      group g = slots[port][message.tag];
      if (message.kind != GNT_GRANT || g.latency >= 0)
        return;
      if (g.state != HOST_ACQUIRING && g.state != HOST_ABORTING)
        return;
      g.latency = int'(cycle - g.accepted);
      if (g.figure) begin
        latency_count++;
        if (g.latency > max_latency)
          max_latency = g.latency;
      end
      begin
        grant_event_t event_entry;
        event_entry.tag = g.tag;
        event_entry.count = g.count;
        event_entry.cycle = cycle;
        grant_events[port].push_back(event_entry);
      end
      if (g.limit > 0 && g.latency > g.limit)
        fail($sformatf("port %0d tag %0d: %0d granules granted %0d cycles after acceptance, bound %0d", port, g.tag, g.count, g.latency, g.limit));
    endfunction

    // bounded groups that are still waiting
    function void tick();
      for (int i = bound_waiting.size() - 1; i >= 0; i--) begin
        group g = bound_waiting[i];
        if (g.latency >= 0 || g.silent || g.state == HOST_FREE)
          bound_waiting.delete(i);
        else if (cycle - g.accepted > g.limit) begin
          fail($sformatf("port %0d tag %0d: no GRANT within %0d cycles of acceptance", g.port, g.tag, g.limit));
          bound_waiting.delete(i);
        end
      end
    endfunction

    function void check_grant_owner(group g);
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < SLOTS; t++) begin
          group other = slots[p][t];
          if (other == g || !other.holds())
            continue;
          if (p != g.port && ranges_overlap(g.first, g.count, other.first, other.count))
            fail($sformatf("GRANT of port %0d tag %0d [%0h+%0d] while port %0d tag %0d [%0h+%0d] owns an overlapping granule",
                           g.port, g.tag, g.first, g.count, p, t, other.first, other.count));
          if (p == g.port && indices_overlap(g.first, g.count, other.first, other.count))
            fail($sformatf("GRANT of port %0d tag %0d [%0h+%0d] while its tag %0d [%0h+%0d] owns the same index",
                           g.port, g.tag, g.first, g.count, t, other.first, other.count));
        end
      foreach (detached[i]) begin
        group other = detached[i];
        if (!other.holds())
          continue;
        if (other.port != g.port && ranges_overlap(g.first, g.count, other.first, other.count))
          fail($sformatf("GRANT of port %0d tag %0d while a logged group of the reset port %0d owns a granule", g.port, g.tag, other.port));
        if (other.port == g.port && indices_overlap(g.first, g.count, other.first, other.count))
          fail($sformatf("GRANT of port %0d tag %0d while a logged group of its reset owns the same index", g.port, g.tag));
      end
    endfunction

    // grant-link transfer
    function void grant_message(int port, bit [63:0] data);
      grant_t message = data;
      group g = slots[port][message.tag];
      message_kinds[port].push_back(int'(message.kind));
      if (verbose)
        $display("cycle %0d port %0d message %h", cycle, port, data);
      if (message.zero0 != 0 || message.zero1 != 0 || message.zero2 != 0)
        fail($sformatf("port %0d grant-link message %h has nonzero reserved bits", port, data));
      case (message.kind)
        GNT_GRANT: begin
          grants[port]++;
          if (message.code != 0)
            fail($sformatf("port %0d GRANT tag %0d with code %0d", port, message.tag, message.code));
          if (!(g.state == HOST_ACQUIRING || (g.state == HOST_ABORTING && !g.granted))) begin
            fail($sformatf("port %0d GRANT for tag %0d in state %s", port, message.tag, g.state.name()));
            return;
          end
          // a group still blocked when its ABORT was taken had no GRANT yet and must complete without one
          if (g.abort_blocked)
            fail($sformatf("port %0d GRANT for tag %0d after its ABORT was taken while it was blocked", port, message.tag));
          if (data[46:32] != g.sequence_number)
            fail($sformatf("port %0d GRANT tag %0d sequence %0d, expected %0d", port, message.tag, data[46:32], g.sequence_number));
          check_grant_owner(g);
          g.granted = 1;
          grant_cycle[port][message.tag] = cycle;
          locks[port] += g.count;
          granted_granules[port] += g.count;
          if (g.state == HOST_ACQUIRING)
            g.state = HOST_GRANTED;
        end
        GNT_COMPLETE: begin
          completes[port]++;
          if (message.code != 0 || data[46:32] != 0)
            fail($sformatf("port %0d COMPLETE tag %0d with code or sequence set: %h", port, message.tag, data));
          if (g.state != HOST_RELEASING && g.state != HOST_ABORTING) begin
            fail($sformatf("port %0d COMPLETE for tag %0d in state %s", port, message.tag, g.state.name()));
            return;
          end
          if (g.state == HOST_ABORTING && !g.granted)
            locks[port] += g.count;
          if (cycle - g.released > max_complete_delay[port])
            max_complete_delay[port] = cycle - g.released;
          complete_cycle[port][message.tag] = cycle;
          slots[port][message.tag] = new(port, message.tag);
        end
        GNT_ERROR: begin
          error_entry_t expected;
          error_messages[port]++;
          if (data[46:32] != 0)
            fail($sformatf("port %0d ERROR with sequence %0d", port, data[46:32]));
          if (errors[port].size() == 0) begin
            fail($sformatf("port %0d unexpected ERROR tag %0d code %0d", port, message.tag, message.code));
            return;
          end
          expected = errors[port].pop_front();
          if (message.tag != expected.tag || message.code != expected.code)
            fail($sformatf("port %0d ERROR tag %0d code %0d, expected tag %0d code %0d",
                           port, message.tag, message.code, expected.tag, expected.code));
        end
        default: fail($sformatf("port %0d grant-link message of kind 0: %h", port, data));
      endcase
    endfunction

    // back-end transfer
    function void backend(bit [95:0] data);
      record_t record = data;
      group g;
      if (verbose)
        $display("cycle %0d record %h", cycle, data);
      if (log.size() == 0) begin
        fail($sformatf("unexpected back-end record %h", data));
        return;
      end
      g = log.pop_front();
      records++;
      if (record.port != 1'(g.port) || record.tag != 8'(g.tag) || data[14:0] != g.sequence_number ||
          record.first != g.first || record.last_offset != 8'(g.count - 1) || record.buffer != g.buffer)
        fail($sformatf("back-end record %h, expected port %0d tag %0d sequence %0d first %h last_offset %0d buffer %h",
                       data, g.port, g.tag, g.sequence_number, g.first, g.count - 1, g.buffer));
      g.sent = 1;
      g.released = cycle;
      if (!g.silent) begin
        g.state = HOST_RELEASING;
        release_cycle[g.port][g.tag] = cycle;
      end
    endfunction

    // registers
    function register_view_t view(bit [1:0] enables_stable, bit [1:0] port_quiet);
      register_view_t result;
      result.cycle = cycle;
      result.commits = commits;
      result.records = records;
      result.log_size = log.size();
      result.enables_stable = enables_stable;
      result.port_quiet = port_quiet;
      for (int p = 0; p < 2; p++) begin
        result.locks[p] = locks[p];
        result.locks_unsure[p] = locks_unsure[p];
        result.locks_open[p] = 0;
        for (int t = 0; t < SLOTS; t++)
          if ((slots[p][t].state == HOST_ACQUIRING || slots[p][t].state == HOST_ABORTING) && !slots[p][t].granted)
            result.locks_open[p] += slots[p][t].count;
        result.error_stable[p] = first_error_known[p] && errors[p].size() == 0 && cycle > last_error_cycle[p] + 30;
      end
      return result;
    endfunction

    function void compare_read(bit [7:0] address, bit [31:0] data, register_view_t at_start, register_view_t at_end,
                               bit retry_known, bit [15:0] retry_value, bit [1:0] enables);
      bit [31:0] expected = data;
      bit [31:0] mask = '0;
      case (address)
        8'h00: begin
          for (int p = 0; p < 2; p++) begin
            if (at_start.enables_stable[p] && at_end.enables_stable[p]) begin
              expected[p] = enables[p];
              mask[p] = 1'b1;
            end
            if (at_start.port_quiet[p] && at_end.port_quiet[p]) begin
              expected[4 + p] = 1'b0;
              mask[4 + p] = 1'b1;
            end
          end
        end
        8'h04: begin
          if (retry_known) begin
            expected[15:0] = retry_value;
            mask[15:0] = 16'hffff;
          end
        end
        8'h08: begin
          longint occupancy = data[26:16];
          longint low = at_start.log_size - (at_end.records - at_start.records) - 4;
          longint high = at_start.log_size + (at_end.commits - at_start.commits);
          expected[0] = 1'b1;
          mask[0] = 1'b1;
          for (int p = 0; p < 2; p++)
            if (at_start.port_quiet[p] && at_end.port_quiet[p]) begin
              expected[1 + p] = 1'b0;
              mask[1 + p] = 1'b1;
            end
          if (occupancy < low || occupancy > high)
            fail($sformatf("STATUS %h: log occupancy outside %0d to %0d", data, low, high));
        end
        8'h0c, 8'h10: begin
          int p = address == 8'h0c ? 0 : 1;
          if (at_start.error_stable[p] && at_end.error_stable[p]) begin
            expected = first_error_valid[p] ? {1'b1, 15'd0, 8'(first_error_tag[p]), 8'(first_error_code[p])} : 32'h0;
            mask = 32'hffff_ffff;
          end
          else if (data[31] && (data[7:0] == 0 || data[7:0] > 4))
            fail($sformatf("ERROR register %02h reads %h, an unknown code", address, data));
        end
        8'h14: begin
          expected = {8'd0, 8'(SCAN_CHAINS), 8'(BANKS), 8'(LANES)};
          mask = 32'hffff_ffff;
        end
        8'h20, 8'h24: begin
          int p = address == 8'h20 ? 0 : 1;
          longint low = at_start.locks[p];
          longint high = at_end.locks[p] + at_end.locks_open[p] + at_end.locks_unsure[p];
          if (data < low || data > high)
            fail($sformatf("LOCKS of port %0d reads %0d, expected %0d to %0d", p, data, low, high));
        end
        8'h40: begin
          if (data + 4 < at_start.commits || data > at_end.commits)
            fail($sformatf("COMMITS reads %0d, expected %0d to %0d", data, at_start.commits, at_end.commits));
        end
        default: ;
      endcase
      if ((data & mask) !== (expected & mask))
        fail($sformatf("register %02h reads %h, expected %h (mask %h)", address, data, expected, mask));

      // counters only rise
      if (address >= 8'h20 && address <= 8'h40) begin
        if (counter_floor.exists(address) && data < counter_floor[address])
          fail($sformatf("counter %02h fell from %0d to %0d", address, counter_floor[address], data));
        counter_floor[address] = data;
      end
    endfunction

    // queries for stimulus
    function int count_state(int port, host_state_e state);
      int count = 0;
      for (int t = 0; t < SLOTS; t++)
        if (slots[port][t].state == state)
          count++;
      return count;
    endfunction

    function int outstanding(int port);
      return SLOTS - count_state(port, HOST_FREE);
    endfunction

    function bit port_quiet(int port);
      return outstanding(port) == 0 && errors[port].size() == 0 && detached_waiting(port) == 0;
    endfunction

    function bit quiet();
      return port_quiet(0) && port_quiet(1) && log.size() == 0;
    endfunction

    function void describe(int port);
      for (int t = 0; t < SLOTS; t++)
        if (slots[port][t].busy())
          $display("  port %0d tag %0d %s first %h count %0d accepted %0d", port, t, slots[port][t].state.name(),
                   slots[port][t].first, slots[port][t].count, slots[port][t].accepted);
      $display("  port %0d errors waiting %0d, log %0d", port, errors[port].size(), log.size());
    endfunction
  endclass

endpackage
