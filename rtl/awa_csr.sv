module awa_csr
  import awa_pkg::*;
(
  input  logic clk,
  input  logic core_reset,
  input  logic hresetn,
  input  logic test_mode,

  // register crossing
  input  logic xreq,
  input  logic xwrite,
  input  logic [5:0] xaddr,
  input  logic [31:0] xwdata,
  output logic xack,
  output logic [31:0] xrdata,
  output logic xerr,

  // control
  output logic port_enable_a,
  output logic port_enable_b,
  output logic link_reset_a,
  output logic link_reset_b,
  output logic [15:0] retry_interval,

  // status and events
  input  logic init_busy,
  input  logic recovering_a,
  input  logic recovering_b,
  input  logic [10:0] log_count,
  input  logic [LANE_BITS:0] ev_locked_a,
  input  logic [LANE_BITS:0] ev_locked_b,
  input  logic ev_conflict_a,
  input  logic ev_conflict_b,
  input  logic ev_capacity_a,
  input  logic ev_capacity_b,
  input  logic ev_replay_a,
  input  logic ev_replay_b,
  input  logic [1:0] ev_commit,
  input  logic err_valid_a,
  input  logic err_valid_b,
  input  logic [7:0] err_tag_a,
  input  logic [7:0] err_tag_b,
  input  logic [7:0] err_code_a,
  input  logic [7:0] err_code_b
);

  // register offsets, haddr[7:2]
  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_RETRY = 6'h01;
  localparam logic [5:0] REG_STATUS = 6'h02;
  localparam logic [5:0] REG_ERROR_A = 6'h03;
  localparam logic [5:0] REG_ERROR_B = 6'h04;
  localparam logic [5:0] REG_ID = 6'h05;
  localparam logic [5:0] REG_LOCKS_A = 6'h08;
  localparam logic [5:0] REG_LOCKS_B = 6'h09;
  localparam logic [5:0] REG_CONFL_A = 6'h0a;
  localparam logic [5:0] REG_CONFL_B = 6'h0b;
  localparam logic [5:0] REG_CAPAC_A = 6'h0c;
  localparam logic [5:0] REG_CAPAC_B = 6'h0d;
  localparam logic [5:0] REG_REPLAY_A = 6'h0e;
  localparam logic [5:0] REG_REPLAY_B = 6'h0f;
  localparam logic [5:0] REG_COMMITS = 6'h10;

  localparam logic [31:0] ID_VALUE = {8'd0, 8'(SCAN_CHAINS), 8'(BANKS), 8'(LANES)};

  // crossing reset, from either domain
  logic ahb_reset;
  logic unused_ahb_quiet;
  logic cross_reset;
  logic unused_ahb_asserted;

  awa_reset_sync u_rst_ahb (
    .clk(clk),
    .rst_pin_n(hresetn),
    .test_mode(test_mode),
    .asserted(unused_ahb_asserted),
    .quiet(unused_ahb_quiet),
    .reset(ahb_reset)
  );

  assign cross_reset = core_reset | ahb_reset;

  // request synchronizer
  logic request;

  awa_sync u_sync_req (
    .clk(clk),
    .d(xreq),
    .q(request)
  );

  // a request must be seen low once after a reset before it is served, because the other half may leave its
  // reset later and still hold the request of a dropped access
  logic armed;
  logic access;

  assign access = armed & request & ~xack;

  always_ff @(posedge clk) begin
    if (cross_reset) begin
      armed <= 1'b0;
    end else if (!request) begin
      armed <= 1'b1;
    end
  end

  // address decode
  logic mapped;
  logic write;

  always_comb begin
    case (xaddr)
      REG_CTRL,
      REG_RETRY,
      REG_STATUS,
      REG_ERROR_A,
      REG_ERROR_B,
      REG_ID,
      REG_LOCKS_A,
      REG_LOCKS_B,
      REG_CONFL_A,
      REG_CONFL_B,
      REG_CAPAC_A,
      REG_CAPAC_B,
      REG_REPLAY_A,
      REG_REPLAY_B,
      REG_COMMITS: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  assign write = access & xwrite & mapped;

  logic unused_wdata;

  assign unused_wdata = ^xwdata[31:16];

  // control register
  logic link_started_a;
  logic link_started_b;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_enable_a <= 1'b1;
      port_enable_b <= 1'b1;
    end else if (write && xaddr == REG_CTRL) begin
      port_enable_a <= xwdata[0];
      port_enable_b <= xwdata[1];
    end
  end

  // a link reset bit stays set until the port has entered and left recovery
  always_ff @(posedge clk) begin
    if (core_reset) begin
      link_reset_a <= 1'b0;
      link_started_a <= 1'b0;
    end else if (!link_reset_a) begin
      link_reset_a <= write && xaddr == REG_CTRL && xwdata[4];
      link_started_a <= 1'b0;
    end else if (recovering_a) begin
      link_started_a <= 1'b1;
    end else if (link_started_a) begin
      link_reset_a <= 1'b0;
      link_started_a <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      link_reset_b <= 1'b0;
      link_started_b <= 1'b0;
    end else if (!link_reset_b) begin
      link_reset_b <= write && xaddr == REG_CTRL && xwdata[5];
      link_started_b <= 1'b0;
    end else if (recovering_b) begin
      link_started_b <= 1'b1;
    end else if (link_started_b) begin
      link_reset_b <= 1'b0;
      link_started_b <= 1'b0;
    end
  end

  // retry interval
  always_ff @(posedge clk) begin
    if (core_reset) begin
      retry_interval <= 16'd64;
    end else if (write && xaddr == REG_RETRY) begin
      retry_interval <= xwdata[15:0];
    end
  end

  // first error of each port
  logic error_valid_a;
  logic error_valid_b;
  logic [7:0] error_tag_a;
  logic [7:0] error_tag_b;
  logic [7:0] error_code_a;
  logic [7:0] error_code_b;
  logic clear_a;
  logic clear_b;

  assign clear_a = write && xaddr == REG_ERROR_A;
  assign clear_b = write && xaddr == REG_ERROR_B;

  // an error in the cycle of the clearing write is kept, since it comes after the error that was read
  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_valid_a <= 1'b0;
      error_tag_a <= '0;
      error_code_a <= '0;
    end else if (clear_a || !error_valid_a) begin
      error_valid_a <= err_valid_a;
      error_tag_a <= err_valid_a ? err_tag_a : 8'd0;
      error_code_a <= err_valid_a ? err_code_a : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_valid_b <= 1'b0;
      error_tag_b <= '0;
      error_code_b <= '0;
    end else if (clear_b || !error_valid_b) begin
      error_valid_b <= err_valid_b;
      error_tag_b <= err_valid_b ? err_tag_b : 8'd0;
      error_code_b <= err_valid_b ? err_code_b : 8'd0;
    end
  end

  // event counters
  logic [31:0] locks_a;
  logic [31:0] locks_b;
  logic [31:0] conflicts_a;
  logic [31:0] conflicts_b;
  logic [31:0] capacity_a;
  logic [31:0] capacity_b;
  logic [31:0] replays_a;
  logic [31:0] replays_b;
  logic [31:0] commits;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      locks_a <= '0;
      locks_b <= '0;
      conflicts_a <= '0;
      conflicts_b <= '0;
      capacity_a <= '0;
      capacity_b <= '0;
      replays_a <= '0;
      replays_b <= '0;
      commits <= '0;
    end else begin
      locks_a <= locks_a + 32'(ev_locked_a);
      locks_b <= locks_b + 32'(ev_locked_b);
      conflicts_a <= conflicts_a + 32'(ev_conflict_a);
      conflicts_b <= conflicts_b + 32'(ev_conflict_b);
      capacity_a <= capacity_a + 32'(ev_capacity_a);
      capacity_b <= capacity_b + 32'(ev_capacity_b);
      replays_a <= replays_a + 32'(ev_replay_a);
      replays_b <= replays_b + 32'(ev_replay_b);
      commits <= commits + 32'(ev_commit);
    end
  end

  // read mux
  logic [31:0] read_data;

  always_comb begin
    case (xaddr)
      REG_CTRL: read_data = {26'd0, link_reset_b, link_reset_a, 2'd0, port_enable_b, port_enable_a};
      REG_RETRY: read_data = {16'd0, retry_interval};
      REG_STATUS: read_data = {5'd0, log_count, 13'd0, recovering_b, recovering_a, ~init_busy};
      REG_ERROR_A: read_data = {error_valid_a, 15'd0, error_tag_a, error_code_a};
      REG_ERROR_B: read_data = {error_valid_b, 15'd0, error_tag_b, error_code_b};
      REG_ID: read_data = ID_VALUE;
      REG_LOCKS_A: read_data = locks_a;
      REG_LOCKS_B: read_data = locks_b;
      REG_CONFL_A: read_data = conflicts_a;
      REG_CONFL_B: read_data = conflicts_b;
      REG_CAPAC_A: read_data = capacity_a;
      REG_CAPAC_B: read_data = capacity_b;
      REG_REPLAY_A: read_data = replays_a;
      REG_REPLAY_B: read_data = replays_b;
      REG_COMMITS: read_data = commits;
      default: read_data = '0;
    endcase
  end

  // acknowledge, held until the request falls
  always_ff @(posedge clk) begin
    if (cross_reset) begin
      xack <= 1'b0;
    end else if (access) begin
      xack <= 1'b1;
    end else if (xack && !request) begin
      xack <= 1'b0;
    end
  end

  // the reply is not reset, because the other half may still take it with an acknowledge synchronized earlier
  always_ff @(posedge clk) begin
    if (access) begin
      xrdata <= xwrite ? 32'd0 : read_data;
      xerr <= ~mapped;
    end
  end

endmodule
