module awa_port_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic clk,
  input  logic reset,
  input  logic flush,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic not_empty,
  output logic [POINTER_BITS:0] count
);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  assign head = storage[read_pointer];
  assign not_empty = count != '0;

  // storage holds no reset because only entries below count are read
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

endmodule
