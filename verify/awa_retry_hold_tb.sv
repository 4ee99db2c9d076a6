`timescale 1ns / 1ps

// Directed bench of the hold on the index of the current group's failed granule at the cycles in which the current
// group's retry falls due (Specification, sections "Lane issue" and "Ordering and replay"). It drives and reads only
// the ports of awa, from an idle block, with RETRY at its reset value, every message taken at once.
//
// In every case a current group G1 of port X fails on one granule, whose index W a younger lane-fitting group N of
// port X also needs, and G1 must be granted before N. Each case is run for each port as X, at every cycle of a range
// for one command, so that the retry's due cycle lies inside the range:
//   timer-pool:   the other port holds H; G1 = H - 7, 23 granules, waits on W = H[10:0] until its RETRY time is up;
//                 N = H + 4 x 2048, 7 granules, waits in the pool; an unrelated OPEN is accepted at each cycle of the
//                 range, so that it takes the lanes in the retry's due cycle at one point;
//   timer-open:   the same without the unrelated OPEN; N itself is accepted at each cycle of the range, so that it
//                 sits in the command register in the retry's due cycle at one point;
//   event-pool:   a granted group X1 of port X holds g; G1 = g + 2045, 14 granules, fails at g + 2048 on capacity;
//                 N = g + 4096, 3 granules, waits in the pool; X1 is aborted, and the release event of its bank makes
//                 the retry due; an unrelated OPEN is accepted at each cycle of the range;
//   event-open:   the same, with N accepted at each cycle of the range and no unrelated OPEN;
//   seen-open:    the other port holds H and commits it at each cycle of one range, so that at one point the release
//                 event falls where G1's failure already counts it and the retry is due at once; N = H + 2048, one
//                 granule, is accepted at each cycle of a second range, from G1's failure on;
// Every group that the bench commits must reach the back end and complete.

module awa_retry_hold_tb;

  import awa_pkg::*;

  localparam int LIMIT_CYCLES = 400000;
  localparam int CASE_CYCLES = 1500;

  real period = 0.952;
  real hperiod = 2.5;
  real drive_delay = 0.238;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  logic rst_n = 1'b0;
  logic [1:0] rst_port_n = 2'b00;
  logic hresetn = 1'b0;

  logic [1:0] cmd_valid = 2'b00;
  logic [1:0] cmd_ready;
  logic [127:0] cmd_data [2];
  logic [1:0] gnt_valid;
  logic [1:0] gnt_ready = 2'b11;
  logic [63:0] gnt_data [2];
  logic be_valid;
  logic be_ready = 1'b1;
  logic [95:0] be_data;

  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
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
    .hsel(1'b0),
    .haddr(32'h0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hburst(3'd0),
    .hprot(4'b0011),
    .hwdata(32'h0),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(period / 2.0) clk = !clk;
  always #(hperiod / 2.0) hclk = !hclk;

  // link monitor: every value is taken at the rising edge of clk, before the design's registers change. granted and
  // completed hold the cycle of each group's first GRANT and its COMPLETE, by port and tag, and -1 before it; the
  // acceptance of every command is logged.
  typedef struct {
    int port;
    bit [1:0] op;
    bit [7:0] tag;
    longint at;
  } planned_t;

  typedef struct {
    bit [127:0] data;
    longint at;
  } queued_t;

  longint cycle = 0;
  longint granted [2][256];
  longint completed [2][256];
  planned_t accepted [$];
  planned_t plan [$];
  queued_t queue [2][$];
  bit keep [2][256];
  int failures = 0;
  int case_failures = 0;
  bit [1:0] taken = 2'b00;

  function automatic void fail(string text);
    failures++;
    case_failures++;
    $display("BENCH FAIL cycle=%0d %s", cycle, text);
  endfunction

  function automatic bit [127:0] command(bit [1:0] op, bit [7:0] tag, bit [31:0] first = 0, int count = 0,
                                         int port = 0);
    bit [127:0] data = '0;
    data[1:0] = op;
    data[15:8] = tag;
    if (op == OP_OPEN) begin
      data[59:16] = {first, 12'h000};
      data[84:64] = 21'(count * 4096);
      data[127:96] = {8'h00, 8'(port), tag, 8'h5a};
    end
    return data;
  endfunction

  always @(posedge clk) begin
    cycle++;
    for (int p = 0; p < 2; p++) begin
      if (rst_n && cmd_valid[p] && cmd_ready[p] === 1'b1) begin
        taken[p] = 1'b1;
        accepted.push_back('{p, cmd_data[p][1:0], cmd_data[p][15:8], cycle});
      end
      if (rst_n && gnt_valid[p] === 1'b1 && gnt_ready[p]) begin
        case (gnt_data[p][1:0])
          GNT_GRANT: begin
            if (granted[p][gnt_data[p][15:8]] < 0) begin
              granted[p][gnt_data[p][15:8]] = cycle;
              if (!keep[p][gnt_data[p][15:8]])
                queue[p].push_back('{command(OP_COMMIT, gnt_data[p][15:8]), 0});
            end
          end
          GNT_COMPLETE: completed[p][gnt_data[p][15:8]] = cycle;
          default: fail($sformatf("port %0d: unexpected grant-link message %h", p, gnt_data[p]));
        endcase
      end
    end
  end

  // each port's driver presents one queued command at a time: valid rises a drive delay after an edge and falls after
  // the edge that takes the command, so a command planned for cycle c is accepted at c when the port is free and ready
  task automatic drive(int port);
    forever begin
      int waited = 0;
      int pick = -1;
      bit planned_near;
      @(posedge clk);
      #(drive_delay);
      // a planned command in its cycle; a COMMIT on a GRANT only when no planned command is due in the next two
      planned_near = 1'b0;
      for (int i = 0; i < queue[port].size(); i++) begin
        if (queue[port][i].at > 0 && queue[port][i].at <= cycle + 2) begin
          planned_near = 1'b1;
          if (queue[port][i].at <= cycle + 1 && pick < 0)
            pick = i;
        end
      end
      for (int i = 0; i < queue[port].size() && pick < 0 && !planned_near; i++)
        if (queue[port][i].at == 0)
          pick = i;
      if (pick < 0)
        continue;
      taken[port] = 1'b0;
      cmd_data[port] = queue[port][pick].data;
      queue[port].delete(pick);
      cmd_valid[port] = 1'b1;
      do begin
        @(posedge clk);
        #(drive_delay);
        if (++waited > 1000) begin
          fail($sformatf("port %0d: command %h not taken", port, cmd_data[port]));
          break;
        end
      end while (!taken[port]);
      cmd_valid[port] = 1'b0;
    end
  endtask

  initial fork
    drive(0);
    drive(1);
  join_none

  task automatic step(int count);
    repeat (count) @(posedge clk);
    #(drive_delay);
  endtask

  // a command planned for acceptance at cycle at
  task automatic send(int port, bit [127:0] data, longint at);
    queue[port].push_back('{data, at});
    plan.push_back('{port, data[1:0], data[15:8], at});
  endtask

  task automatic open_at(int port, bit [7:0] tag, bit [31:0] first, int count, longint at, bit hold = 1'b0);
    keep[port][tag] = hold;
    send(port, command(OP_OPEN, tag, first, count, port), at);
  endtask

  // the wait for a tag's COMPLETE
  task automatic wait_complete(int port, bit [7:0] tag, int limit);
    int waited = 0;
    while (completed[port][tag] < 0) begin
      step(1);
      if (++waited > limit) begin
        fail($sformatf("port %0d tag %0d not completed within %0d cycles", port, tag, limit));
        break;
      end
    end
  endtask

  task automatic start_case();
    foreach (granted[p, t]) begin
      granted[p][t] = -1;
      completed[p][t] = -1;
      keep[p][t] = 1'b0;
    end
    accepted.delete();
    plan.delete();
    case_failures = 0;
  endtask

  // every planned command was accepted in its cycle, the current group G1 (tag 1 of port x) was granted before the
  // younger group N (tag 2), and every committed group completed
  task automatic end_case(string name, int x, string point, int committed []);
    foreach (committed[i])
      wait_complete(committed[i] >> 8, 8'(committed[i]), CASE_CYCLES);
    foreach (plan[i]) begin
      bit found = 1'b0;
      foreach (accepted[j])
        if (accepted[j].port == plan[i].port && accepted[j].op == plan[i].op && accepted[j].tag == plan[i].tag &&
            accepted[j].at == plan[i].at)
          found = 1'b1;
      if (!found)
        fail($sformatf("%s port %0d %s: command %0d of tag %0d on port %0d not accepted at its cycle %0d",
                       name, x, point, plan[i].op, plan[i].tag, plan[i].port, plan[i].at));
    end
    if (granted[x][1] < 0 || granted[x][2] < 0)
      fail($sformatf("%s port %0d %s: G1 or N has no GRANT", name, x, point));
    else if (granted[x][2] < granted[x][1])
      fail($sformatf("%s port %0d %s: N granted at cycle %0d, before G1 at cycle %0d", name, x, point,
                     granted[x][2], granted[x][1]));
    // idle before the next case: every release has reached the lock table
    step(64);
  endtask

  // the other port holds H; G1 waits on W until RETRY + 4 cycles after its failed issue
  task automatic timer_case(string name, int x, int point, bit [31:0] base);
    bit [31:0] held = base + 32'h0000_01ad;
    longint t0;
    int y = 1 - x;
    start_case();
    t0 = cycle + 20;
    open_at(y, 8'd1, held, 1, t0 - 9, 1'b1);
    open_at(x, 8'd1, held - 32'd7, 23, t0);
    if (name == "timer-pool") begin
      open_at(x, 8'd2, held + 32'd4 * 32'd2048, 7, t0 + 40);
      open_at(x, 8'd3, base + 32'h0000_3657, 5, t0 + point);
    end else begin
      open_at(x, 8'd2, held + 32'd4 * 32'd2048, 7, t0 + point);
    end
    send(y, command(OP_COMMIT, 8'd1), t0 + 120);
    if (name == "timer-pool")
      end_case(name, x, $sformatf("OPEN at %0d", point), '{x * 256 + 1, x * 256 + 2, x * 256 + 3, y * 256 + 1});
    else
      end_case(name, x, $sformatf("N at %0d", point), '{x * 256 + 1, x * 256 + 2, y * 256 + 1});
  endtask

  // a granted group X1 of port x holds g; G1 fails at g + 2048 on capacity; X1's abort makes the retry due
  task automatic event_case(string name, int x, int point, bit [31:0] base);
    bit [31:0] g = base + 32'h0000_ec67;
    longint t0;
    start_case();
    t0 = cycle + 20;
    open_at(x, 8'd4, g, 1, t0, 1'b1);
    open_at(x, 8'd1, g + 32'd2045, 14, t0 + 9);
    open_at(x, 8'd5, g + 32'h0000_10c8, 3, t0 + 24);
    if (name == "event-pool") begin
      open_at(x, 8'd2, g + 32'd4096, 3, t0 + 22);
      open_at(x, 8'd3, g + 32'h0000_1190, 1, t0 + point);
    end else begin
      open_at(x, 8'd2, g + 32'd4096, 3, t0 + point);
    end
    send(x, command(OP_ABORT, 8'd4), t0 + 49);
    if (name == "event-pool")
      end_case(name, x, $sformatf("OPEN at %0d", point), '{x * 256 + 1, x * 256 + 2, x * 256 + 3, x * 256 + 5});
    else
      end_case(name, x, $sformatf("N at %0d", point), '{x * 256 + 1, x * 256 + 2, x * 256 + 5});
  endtask

  // the other port holds H and gives it back near G1's failure; N needs W
  task automatic seen_case(string name, int x, int point, int late, bit [31:0] base);
    bit [31:0] held = base + 32'h0000_01ad;
    longint t0;
    int y = 1 - x;
    start_case();
    t0 = cycle + 50;
    open_at(y, 8'd1, held, 1, t0 - 40, 1'b1);
    open_at(x, 8'd1, held - 32'd7, 23, t0);
    open_at(x, 8'd2, held + 32'd2048, 1, t0 + late);
    send(y, command(OP_COMMIT, 8'd1), t0 + point);
    end_case(name, x, $sformatf("COMMIT of H at %0d, N at %0d", point, late),
             '{x * 256 + 1, x * 256 + 2, y * 256 + 1});
  endtask

  // +case=NAME and +port=X run one case on one port
  string only_case = "";
  int only_port = -1;

  function automatic bit selected(string name, int x);
    return (only_case == "" || only_case == name) && (only_port < 0 || only_port == x);
  endfunction

  function automatic void report(string name, int x, int runs, int failed);
    if (failed == 0)
      $display("CHECK pass %s port %0d: G1 granted before N at each of %0d points", name, x, runs);
    else
      $display("CHECK fail %s port %0d: %0d of %0d points failed", name, x, failed, runs);
  endfunction

  initial begin
    int waited;
    int runs;
    int failed;
    bit [31:0] base;
    waited = 0;
    base = 32'h0010_0000;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("case=%s", only_case));
    void'($value$plusargs("port=%d", only_port));

    #(20.0);
    rst_n = 1'b1;
    rst_port_n = 2'b11;
    hresetn = 1'b1;
    while (cmd_ready !== 2'b11) begin
      step(1);
      if (++waited > 1000) begin
        fail("ports not ready after initialization");
        break;
      end
    end
    step(8);

    for (int x = 0; x < 2; x++) begin
      // the retry of G1 falls due 72 cycles after G1's acceptance; the unrelated OPEN, or N, is accepted from 60
      // to 84 cycles after it
      for (int k = 0; k < 2; k++) begin
        string name;
        name = k == 0 ? "timer-pool" : "timer-open";
        if (!selected(name, x))
          continue;
        runs = 0;
        failed = 0;
        for (int point = 60; point <= 84; point++) begin
          timer_case(name, x, point, base);
          base += 32'h0010_0000;
          runs++;
          failed += case_failures != 0;
        end
        report(name, x, runs, failed);
      end
      // the release event of X1's bank comes 10 cycles after the abort at 49; the OPEN is accepted from 51 to 70
      for (int k = 0; k < 2; k++) begin
        string name;
        name = k == 0 ? "event-pool" : "event-open";
        if (!selected(name, x))
          continue;
        runs = 0;
        failed = 0;
        for (int point = 51; point <= 70; point++) begin
          event_case(name, x, point, base);
          base += 32'h0010_0000;
          runs++;
          failed += case_failures != 0;
        end
        report(name, x, runs, failed);
      end
      // the other port's COMMIT of H from 20 cycles before G1's acceptance to 12 after it
      runs = 0;
      failed = 0;
      for (int point = -20; point <= 12 && selected("seen-open", x); point++) begin
        for (int late = 9; late <= 20; late++) begin
          seen_case("seen-open", x, point, late, base);
          base += 32'h0010_0000;
          runs++;
          failed += case_failures != 0;
        end
      end
      if (runs > 0)
        report("seen-open", x, runs, failed);
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  initial begin
    #(period * LIMIT_CYCLES);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
