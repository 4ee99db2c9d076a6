`timescale 1ns / 1ps

module awa_four_state_check #(
  parameter int SETTLE_CYCLES = 4,
  parameter int RESET_CYCLES = 4,
  parameter int CHAINS = 16
) (
  input logic clk,
  input logic hclk,
  input logic rst_n,
  input logic hresetn,
  input logic pa_cmd_ready,
  input logic pa_gnt_valid,
  input logic [63:0] pa_gnt_data,
  input logic pb_cmd_ready,
  input logic pb_gnt_valid,
  input logic [63:0] pb_gnt_data,
  input logic be_valid,
  input logic [95:0] be_data,
  input logic hreadyout,
  input logic hresp,
  input logic [CHAINS-1:0] scan_out
);

  // Each domain is armed once its reset has been held for its minimum time and released for a few cycles,
  // and it stays armed through later resets.
  int core_low;
  int core_high;
  bit core_armed;
  int bus_low;
  int bus_high;
  bit bus_armed;
  int core_checks;
  int bus_checks;
  int unknowns;
  int unknown_count [string];
  int check_limit;

  initial begin
    if (!$value$plusargs("four_state_cycles=%d", check_limit)) begin
      check_limit = 0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low++;
      core_high = 0;
    end else if (core_low >= RESET_CYCLES) begin
      core_high++;
    end
    if (core_high >= SETTLE_CYCLES) begin
      core_armed = 1'b1;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      bus_low++;
      bus_high = 0;
    end else if (bus_low >= RESET_CYCLES) begin
      bus_high++;
    end
    if (bus_high >= SETTLE_CYCLES) begin
      bus_armed = 1'b1;
    end
  end

  // the first unknown value of each output is printed, and all are counted
  task automatic report(string name);
    unknowns++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      $display("FOUR-STATE unknown %s from %0.1f ns", name, $realtime);
    end
    unknown_count[name]++;
  endtask

  // outputs are read half a cycle after their edge
  always @(negedge clk) begin
    if (core_armed) begin
      core_checks++;
      if ($isunknown(pa_cmd_ready)) report("pa_cmd_ready");
      if ($isunknown(pa_gnt_valid)) report("pa_gnt_valid");
      if ($isunknown(pb_cmd_ready)) report("pb_cmd_ready");
      if ($isunknown(pb_gnt_valid)) report("pb_gnt_valid");
      if ($isunknown(be_valid)) report("be_valid");
      if ($isunknown(scan_out)) report("scan_out");

      // data buses only while their valid is high
      if (pa_gnt_valid === 1'b1 && $isunknown(pa_gnt_data)) report("pa_gnt_data");
      if (pb_gnt_valid === 1'b1 && $isunknown(pb_gnt_data)) report("pb_gnt_data");
      if (be_valid === 1'b1 && $isunknown(be_data)) report("be_data");
    end
    if (check_limit > 0 && core_checks >= check_limit) begin
      $display("FOUR-STATE run ended after %0d clk checks", core_checks);
      $finish;
    end
  end

  always @(negedge hclk) begin
    if (bus_armed) begin
      bus_checks++;
      if ($isunknown(hreadyout)) report("hreadyout");
      if ($isunknown(hresp)) report("hresp");
    end
  end

  final begin
    if (core_checks == 0 || bus_checks == 0) begin
      $display("FOUR-STATE FAIL never armed: %0d clk and %0d hclk checks", core_checks, bus_checks);
    end else if (unknowns != 0) begin
      foreach (unknown_count[name]) begin
        $display("FOUR-STATE %s unknown in %0d checks", name, unknown_count[name]);
      end
      $display("FOUR-STATE FAIL %0d unknown values in %0d clk and %0d hclk checks", unknowns, core_checks, bus_checks);
    end else begin
      $display("FOUR-STATE PASS %0d clk and %0d hclk checks", core_checks, bus_checks);
    end
  end

endmodule
