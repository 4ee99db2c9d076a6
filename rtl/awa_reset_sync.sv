module awa_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic asserted,
  output logic quiet,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic pin_asserted;
  logic functional;
  logic settling;

  // assertion is synchronized as well as release, because every register behind it resets synchronously
  always_ff @(posedge clk) begin
    stage1 <= ~rst_pin_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // scan takes the reset from the pin
  // The bypass muxes are kit cells, because synthesis otherwise may add the redundant term of the pin and
  // stage3, which leaves the raw pin a path to every register behind the synchronizer in functional mode.
  assign pin_asserted = ~rst_pin_n;
  assign functional = ~test_mode;
  assign settling = stage2 | stage3;

  AO22x1_ASAP7_75t_R u_asserted_bypass (
    .A1(test_mode),
    .A2(pin_asserted),
    .B1(functional),
    .B2(stage1),
    .Y(asserted)
  );

  AO22x1_ASAP7_75t_R u_quiet_bypass (
    .A1(test_mode),
    .A2(pin_asserted),
    .B1(functional),
    .B2(settling),
    .Y(quiet)
  );

  AO22x1_ASAP7_75t_R u_reset_bypass (
    .A1(test_mode),
    .A2(pin_asserted),
    .B1(functional),
    .B2(stage3),
    .Y(reset)
  );

endmodule
