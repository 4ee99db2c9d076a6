module awa_ram_256x128 (
  input  logic clk,
  input  logic test_enable,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // the macro charges its clock pin on every edge, so it sees only the edges of its accesses
  logic ram_clk;

  awa_clock_gate u_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(test_enable),
    .gclk(ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk(ram_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
