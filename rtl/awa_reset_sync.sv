module awa_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic quiet,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic stage3;

  // assertion is synchronized as well as release, because every register behind it resets synchronously
  always_ff @(posedge clk) begin
    stage1 <= ~rst_pin_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // scan takes the reset from the pin
  assign quiet = test_mode ? ~rst_pin_n : (stage2 | stage3);
  assign reset = test_mode ? ~rst_pin_n : stage3;

endmodule
