`timescale 1ns / 1ps

module awa_scan_tb;

  localparam int CHAINS = 16;
  localparam int WALK_BITS = 64;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_SHIFTS = 2 * MAX_LENGTH + WALK_BITS;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // functional inputs held quiet, resets released
  logic [127:0] cmd_data = '0;
  wire pa_cmd_ready;
  wire pa_gnt_valid;
  wire [63:0] pa_gnt_data;
  wire pb_cmd_ready;
  wire pb_gnt_valid;
  wire [63:0] pb_gnt_data;
  wire be_valid;
  wire [95:0] be_data;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;

  awa dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(1'b1),
    .rst_pa_n(1'b1),
    .rst_pb_n(1'b1),
    .hresetn(1'b1),
    .pa_cmd_valid(1'b0),
    .pa_cmd_ready(pa_cmd_ready),
    .pa_cmd_data(cmd_data),
    .pa_gnt_valid(pa_gnt_valid),
    .pa_gnt_ready(1'b0),
    .pa_gnt_data(pa_gnt_data),
    .pb_cmd_valid(1'b0),
    .pb_cmd_ready(pb_cmd_ready),
    .pb_cmd_data(cmd_data),
    .pb_gnt_valid(pb_gnt_valid),
    .pb_gnt_ready(1'b0),
    .pb_gnt_data(pb_gnt_data),
    .be_valid(be_valid),
    .be_ready(1'b0),
    .be_data(be_data),
    .hsel(1'b0),
    .haddr(32'h0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hburst(3'd0),
    .hprot(4'b0011),
    .hwdata(32'h0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain table: bit 16 inversion, bits 15:0 length
  logic [31:0] table_words [CHAINS];
  int length [CHAINS];
  bit inverting [CHAINS];
  bit stream [CHAINS][MAX_SHIFTS];
  int errors [CHAINS];
  int checked [CHAINS];
  int shifts;

  // A walking one and a walking zero lead, then a pseudo-random stream of each chain's own.
  function automatic bit stream_bit(int index, ref bit [31:0] state);
    if (index < WALK_BITS / 2) begin
      return index == 0;
    end
    if (index < WALK_BITS) begin
      return index != WALK_BITS / 2;
    end
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  initial begin
    string table_file;
    int longest;
    bit [31:0] state;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "SCAN FAIL no chain table (+chains=FILE)");
    end
    $readmemh(table_file, table_words);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[chain]) || table_words[chain][15:0] == 0) begin
        $fatal(1, "SCAN FAIL chain %0d missing from %s", chain, table_file);
      end
      length[chain] = table_words[chain][15:0];
      inverting[chain] = table_words[chain][16];
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (longest > MAX_LENGTH) begin
      $fatal(1, "SCAN FAIL chain of %0d flops, bench limit %0d", longest, MAX_LENGTH);
    end
    shifts = 2 * longest + WALK_BITS;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
      for (int index = 0; index < shifts; index++) begin
        stream[chain][index] = stream_bit(index, state);
      end
    end
  end

  // both clocks at the shift period, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  // Each bit is driven and each output read at the falling edge, half a period from the shifting edge.
  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream[chain][0];
    end
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          bit expected;
          expected = stream[chain][edge_count - length[chain]] ^ inverting[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("mismatch chain %0d shift %0d: scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = stream[chain][edge_count];
      end
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d length %4d %s checked %4d errors %0d", chain, length[chain],
                 inverting[chain] ? "inverting" : "true", checked[chain], errors[chain]);
        failed += errors[chain] != 0;
      end
      if (failed != 0) begin
        $error("SCAN FAIL %0d of %0d chains after %0d shifts", failed, CHAINS, shifts);
      end else begin
        $display("SCAN PASS %0d chains, %0d shifts", CHAINS, shifts);
      end
    end
    $finish;
  end

endmodule
