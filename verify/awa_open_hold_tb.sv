`timescale 1ns / 1ps

// Directed bench of the hold rules of a lane-fitting OPEN against a waiting current group (Specification, sections
// "Lane issue" and "Ordering and replay"). It drives and reads only the ports of awa.
//
// Port B locks granule H and keeps it. Port A then opens a large group G1 of 64 granules from F, which fails at H
// and waits on index W = H[10:0] as the current group. While it waits, port A opens three one-granule groups:
//   tag 2, granule F - 1: ends just below G1, meets no index of it, so it issues in cycle 1 (GRANT latency 7);
//   tag 3, index 2048 - W: meets neither G1's range nor W, so it issues in cycle 1 (GRANT latency 7);
//   tag 4, granule H + 2048: needs index W, so it is held until G1 has taken W, and is granted after G1.
// Port B then commits H, and G1 must be granted before tag 4. Port A commits each of its groups once granted, and
// every group must reach the back end and complete.

module awa_open_hold_tb;

  import awa_pkg::*;

  localparam bit [31:0] FIRST = 32'h0010_0200;  // F, G1's first granule
  localparam int G1_COUNT = 64;
  localparam bit [31:0] HELD = FIRST + 32'd30;  // H, locked by port B
  localparam bit [10:0] WAIT_INDEX = HELD[10:0];  // W
  localparam bit [31:0] BELOW = FIRST - 32'd1;
  localparam bit [31:0] MIRROR = {FIRST[31:11], 11'(-WAIT_INDEX)};
  localparam bit [31:0] ALIAS = HELD + 32'd2048;
  localparam int LIMIT_CYCLES = 20000;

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

  // link monitor: every value is taken at the rising edge of clk, before the design's registers change. seen holds
  // the cycle of each OPEN's acceptance, first GRANT and COMPLETE, by port and tag, and -1 before it.
  localparam int ACCEPTED = 0;
  localparam int GRANTED = 1;
  localparam int COMPLETED = 2;
  localparam string EVENT_NAME [3] = '{"accepted", "granted", "completed"};
  longint cycle = 0;
  longint seen [3][2][256];
  int failures = 0;
  int records = 0;
  bit [1:0] taken = 2'b00;

  // commands: each port's driver presents its queue in order; valid rises a drive delay after an edge and falls
  // after the edge that takes the command. Port A commits each group as soon as its GRANT is on the link, as the
  // host must; port B's group is committed by the test.
  bit [127:0] queue [2][$];
  bit [1:0] auto_commit = 2'b01;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL cycle=%0d %s", cycle, text);
  endfunction

  initial begin
    foreach (seen[e, p, t])
      seen[e][p][t] = -1;
  end

  always @(posedge clk) begin
    cycle++;
    for (int p = 0; p < 2; p++) begin
      if (rst_n && cmd_valid[p] && cmd_ready[p] === 1'b1) begin
        taken[p] = 1'b1;
        if (cmd_data[p][1:0] == OP_OPEN)
          seen[ACCEPTED][p][cmd_data[p][15:8]] = cycle;
      end
      if (rst_n && gnt_valid[p] === 1'b1 && gnt_ready[p]) begin
        case (gnt_data[p][1:0])
          GNT_GRANT: begin
            if (seen[GRANTED][p][gnt_data[p][15:8]] < 0)
              seen[GRANTED][p][gnt_data[p][15:8]] = cycle;
            if (auto_commit[p])
              queue[p].push_back(command(OP_COMMIT, gnt_data[p][15:8]));
          end
          GNT_COMPLETE: seen[COMPLETED][p][gnt_data[p][15:8]] = cycle;
          default: fail($sformatf("port %0d: unexpected grant-link message %h", p, gnt_data[p]));
        endcase
      end
    end
    if (rst_n && be_valid === 1'b1 && be_ready)
      records++;
  end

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

  task automatic drive(int port);
    forever begin
      int waited = 0;
      @(posedge clk);
      #(drive_delay);
      if (queue[port].size() == 0)
        continue;
      taken[port] = 1'b0;
      cmd_data[port] = queue[port].pop_front();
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

  // the wait for an event of the link monitor
  task automatic wait_seen(int event_kind, int port, bit [7:0] tag, int limit);
    int waited = 0;
    while (seen[event_kind][port][tag] < 0) begin
      step(1);
      if (++waited > limit) begin
        fail($sformatf("port %0d tag %0d not %s within %0d cycles", port, tag, EVENT_NAME[event_kind], limit));
        break;
      end
    end
  endtask

  // an OPEN, and the wait until it is accepted
  task automatic open(int port, bit [7:0] tag, bit [31:0] first, int count);
    queue[port].push_back(command(OP_OPEN, tag, first, count, port));
    wait_seen(ACCEPTED, port, tag, 1000);
  endtask

  function automatic void check_latency(int port, bit [7:0] tag, int expected, string why);
    longint latency = seen[GRANTED][port][tag] - seen[ACCEPTED][port][tag];
    if (seen[ACCEPTED][port][tag] < 0 || seen[GRANTED][port][tag] < 0)
      fail($sformatf("port %0d tag %0d: no GRANT (%s)", port, tag, why));
    else if (latency != expected)
      fail($sformatf("port %0d tag %0d: GRANT after %0d cycles, expected %0d (%s)", port, tag, latency, expected,
                     why));
    else
      $display("CHECK pass port %0d tag %0d: GRANT after %0d cycles (%s)", port, tag, latency, why);
  endfunction

  function automatic void check_not_granted(int port, bit [7:0] tag, string why);
    if (seen[GRANTED][port][tag] >= 0)
      fail($sformatf("port %0d tag %0d: granted at cycle %0d (%s)", port, tag, seen[GRANTED][port][tag], why));
    else
      $display("CHECK pass port %0d tag %0d: not granted at cycle %0d (%s)", port, tag, cycle, why);
  endfunction

  initial begin
    longint g1_accepted;
    int waited;
    void'($value$plusargs("period_ns=%f", period));
    $display("F %h, H %h, W %h, tag 2 at %h, tag 3 at %h, tag 4 at %h", FIRST, HELD, WAIT_INDEX, BELOW, MIRROR,
             ALIAS);

    waited = 0;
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

    // port B locks H
    open(1, 8'd1, HELD, 1);
    wait_seen(GRANTED, 1, 8'd1, 100);
    check_latency(1, 8'd1, 7, "uncontended group");

    // G1 fails at H and waits on W; its first wait lasts RETRY + 4 cycles from its failure, about cycle 12
    open(0, 8'd1, FIRST, G1_COUNT);
    g1_accepted = seen[ACCEPTED][0][1];
    step(int'(g1_accepted + 24 - cycle));
    check_not_granted(0, 8'd1, "G1 meets port B's lock at H");
    open(0, 8'd2, BELOW, 1);
    open(0, 8'd3, MIRROR, 1);
    open(0, 8'd4, ALIAS, 1);
    step(10);
    check_latency(0, 8'd2, 7, "ends one granule below the current group's first granule");
    check_latency(0, 8'd3, 7, "index 2048 - W, which the current group does not wait on");
    check_not_granted(0, 8'd1, "G1 still waits on W");
    check_not_granted(0, 8'd4, "needs W, on which the current group waits");

    // port B gives H back; G1 takes W before tag 4 of its own port can
    queue[1].push_back(command(OP_COMMIT, 8'd1));
    wait_seen(GRANTED, 0, 8'd1, 2000);
    if (seen[GRANTED][0][1] < 0)
      fail("G1 has no GRANT, so the order of G1 and tag 4 is not known");
    else if (seen[GRANTED][0][4] >= 0 && seen[GRANTED][0][4] < seen[GRANTED][0][1])
      fail($sformatf("port 0 tag 4 granted at cycle %0d, before G1 at cycle %0d", seen[GRANTED][0][4],
                     seen[GRANTED][0][1]));
    else
      $display("CHECK pass port 0 tag 1 (G1) granted at cycle %0d, tag 4 not before it", seen[GRANTED][0][1]);

    // everything else finishes
    wait_seen(GRANTED, 0, 8'd4, 2000);
    for (int t = 1; t <= 4; t++)
      wait_seen(COMPLETED, 0, 8'(t), 2000);
    wait_seen(COMPLETED, 1, 8'd1, 2000);
    if (records != 5)
      fail($sformatf("%0d records reached the back end, expected 5", records));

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
