module awa_regfile_128x64 (
  input  logic clk,
  input  logic test_enable,
  input  logic ren,
  input  logic [6:0] raddr,
  output logic [63:0] rdata,
  input  logic wen,
  input  logic [6:0] waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // the macro charges each clock pin on every edge, so each port sees only the edges of its accesses
  logic read_clk;
  logic write_clk;

  awa_clock_gate u_read_gate (
    .clk(clk),
    .enable(ren),
    .test_enable(test_enable),
    .gclk(read_clk)
  );

  awa_clock_gate u_write_gate (
    .clk(clk),
    .enable(wen),
    .test_enable(test_enable),
    .gclk(write_clk)
  );

  fakeregfile_128x64 u_ram (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(ren),
    .raddr_in(raddr),
    .rdata_out(rdata),
    .wen_in(wen),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in(wmask)
  );

endmodule
