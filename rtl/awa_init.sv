module awa_init (
  input  logic clk,
  input  logic reset,
  output logic busy,
  output logic we,
  output logic [6:0] row
);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b1;
      row <= '0;
    end else if (busy) begin
      busy <= (row != 7'd127);
      row <= row + 7'd1;
    end
  end

  assign we = busy;

endmodule
