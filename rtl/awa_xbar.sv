module awa_xbar
  import awa_pkg::*;
(
  input  logic clk,
  input  logic reset,
  output logic [15:0] stamp_now,
  output logic prio_b,

  // lane registers of both ports
  input  logic [LANES-1:0] lane_valid_a,
  input  logic [LANES-1:0][3:0] lane_bank_a,
  input  logic [15:0] lane_stamp_a,
  input  logic [LANES-1:0] lane_valid_b,
  input  logic [LANES-1:0][3:0] lane_bank_b,
  input  logic [15:0] lane_stamp_b,

  // request crossing
  output logic [BANKS-1:0][LANES-1:0] req_hit_a,
  output logic [BANKS-1:0][LANES-1:0] req_hit_b,

  // result crossing
  input  logic [BANKS-1:0] res_valid,
  input  logic [BANKS-1:0] res_port,
  input  logic [BANKS-1:0][LANE_BITS-1:0] res_lane,
  input  logic [BANKS-1:0][2:0] res_status,
  output logic [LANES-1:0][2:0] lane_status_a,
  output logic [LANES-1:0][2:0] lane_status_b,

  // release crossing
  input  logic [LANES-1:0] rel_valid_a,
  input  logic [LANES-1:0][3:0] rel_bank_a,
  input  logic [LANES-1:0][6:0] rel_row_a,
  input  logic [1:0] rel_drain_a,
  input  logic [LANES-1:0] rel_valid_b,
  input  logic [LANES-1:0][3:0] rel_bank_b,
  input  logic [LANES-1:0][6:0] rel_row_b,
  input  logic [1:0] rel_drain_b,
  output logic [BANKS-1:0] bank_rel_valid_a,
  output logic [BANKS-1:0][6:0] bank_rel_row_a,
  output logic [BANKS-1:0][1:0] bank_rel_drain_a,
  output logic [BANKS-1:0] bank_rel_valid_b,
  output logic [BANKS-1:0][6:0] bank_rel_row_b,
  output logic [BANKS-1:0][1:0] bank_rel_drain_b
);

  // cycle stamp
  always_ff @(posedge clk) begin
    if (reset) begin
      stamp_now <= '0;
    end else begin
      stamp_now <= stamp_now + 16'd1;
    end
  end

  // port priority
  // the sign of the wrapped difference orders stamps up to 32767 cycles apart
  logic signed [15:0] stamp_difference;

  assign stamp_difference = lane_stamp_b - lane_stamp_a;
  assign prio_b = ~|lane_valid_a | (stamp_difference < 0);

  // request decode
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        req_hit_a[b][l] = lane_valid_a[l] & (lane_bank_a[l] == 4'(b));
        req_hit_b[b][l] = lane_valid_b[l] & (lane_bank_b[l] == 4'(b));
      end
    end
  end

  // lane copies for results
  logic [LANES-1:0] read_valid_a;
  logic [LANES-1:0][3:0] read_bank_a;
  logic [LANES-1:0] read_valid_b;
  logic [LANES-1:0][3:0] read_bank_b;
  logic [LANES-1:0] result_valid_a;
  logic [LANES-1:0][3:0] result_bank_a;
  logic [LANES-1:0] result_valid_b;
  logic [LANES-1:0][3:0] result_bank_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_a <= '0;
      read_valid_b <= '0;
      result_valid_a <= '0;
      result_valid_b <= '0;
    end else begin
      read_valid_a <= lane_valid_a;
      read_valid_b <= lane_valid_b;
      result_valid_a <= read_valid_a;
      result_valid_b <= read_valid_b;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_a <= lane_bank_a;
    read_bank_b <= lane_bank_b;
    result_bank_a <= read_bank_a;
    result_bank_b <= read_bank_b;
  end

  // results addressed to each lane
  logic [BANKS-1:0][LANES-1:0] served_a;
  logic [BANKS-1:0][LANES-1:0] served_b;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        served_a[b][l] = res_valid[b] & ~res_port[b] & (res_lane[b] == LANE_BITS'(l));
        served_b[b][l] = res_valid[b] & res_port[b] & (res_lane[b] == LANE_BITS'(l));
      end
    end
  end

  // result select
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic hit_a;
      logic hit_b;
      logic [2:0] status_a;
      logic [2:0] status_b;
      hit_a = 1'b0;
      hit_b = 1'b0;
      status_a = '0;
      status_b = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (result_bank_a[l] == 4'(b)) begin
          hit_a = hit_a | served_a[b][l];
          status_a = status_a | res_status[b];
        end
        if (result_bank_b[l] == 4'(b)) begin
          hit_b = hit_b | served_b[b][l];
          status_b = status_b | res_status[b];
        end
      end
      if (!result_valid_a[l]) begin
        lane_status_a[l] = LOOK_OK;
      end else if (hit_a) begin
        lane_status_a[l] = status_a;
      end else begin
        lane_status_a[l] = LOOK_LOST;
      end
      if (!result_valid_b[l]) begin
        lane_status_b[l] = LOOK_OK;
      end else if (hit_b) begin
        lane_status_b[l] = status_b;
      end else begin
        lane_status_b[l] = LOOK_LOST;
      end
    end
  end

  // release routing
  logic [BANKS-1:0][LANES-1:0] release_hit_a;
  logic [BANKS-1:0][LANES-1:0] release_hit_b;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_rel_row_a[b] = '0;
      bank_rel_row_b[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        release_hit_a[b][l] = rel_valid_a[l] & (rel_bank_a[l] == 4'(b));
        release_hit_b[b][l] = rel_valid_b[l] & (rel_bank_b[l] == 4'(b));
        bank_rel_row_a[b] = bank_rel_row_a[b] | (release_hit_a[b][l] ? rel_row_a[l] : 7'd0);
        bank_rel_row_b[b] = bank_rel_row_b[b] | (release_hit_b[b][l] ? rel_row_b[l] : 7'd0);
      end
      bank_rel_valid_a[b] = |release_hit_a[b];
      bank_rel_valid_b[b] = |release_hit_b[b];
      bank_rel_drain_a[b] = rel_drain_a;
      bank_rel_drain_b[b] = rel_drain_b;
    end
  end

endmodule
