module awa_port_link
  import awa_pkg::*;
#(
  parameter int GRANTS = 16,
  parameter int ERRORS = 8,
  parameter int COMPLETES = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic flush,

  input  logic grant_push,
  input  logic [7:0] grant_tag,
  input  logic [14:0] grant_seq,
  input  logic error_push,
  input  logic [7:0] error_tag,
  input  logic [7:0] error_code,
  input  logic complete_push,
  input  logic [7:0] complete_tag,

  input  logic send_enable,
  output logic gnt_valid,
  input  logic gnt_ready,
  output logic [63:0] gnt_data,

  output logic [$clog2(GRANTS):0] grant_count,
  output logic [$clog2(ERRORS):0] error_count,
  output logic complete_room
);

  logic [22:0] grant_head;
  logic grant_waiting;
  logic grant_pop;
  logic [15:0] error_head;
  logic error_waiting;
  logic error_pop;
  logic [7:0] complete_head;
  logic complete_waiting;
  logic complete_pop;
  logic [$clog2(COMPLETES):0] complete_count;

  awa_port_fifo #(
    .WIDTH(23),
    .DEPTH(GRANTS)
  ) u_grants (
    .clk(clk),
    .reset(reset),
    .flush(flush),
    .push(grant_push),
    .push_data({grant_tag, grant_seq}),
    .pop(grant_pop),
    .head(grant_head),
    .not_empty(grant_waiting),
    .count(grant_count)
  );

  awa_port_fifo #(
    .WIDTH(16),
    .DEPTH(ERRORS)
  ) u_errors (
    .clk(clk),
    .reset(reset),
    .flush(flush),
    .push(error_push),
    .push_data({error_tag, error_code}),
    .pop(error_pop),
    .head(error_head),
    .not_empty(error_waiting),
    .count(error_count)
  );

  awa_port_fifo #(
    .WIDTH(8),
    .DEPTH(COMPLETES)
  ) u_completes (
    .clk(clk),
    .reset(reset),
    .flush(flush),
    .push(complete_push),
    .push_data(complete_tag),
    .pop(complete_pop),
    .head(complete_head),
    .not_empty(complete_waiting),
    .count(complete_count)
  );

  assign complete_room = complete_count != ($clog2(COMPLETES) + 1)'(COMPLETES);

  // output register, grant first, then error, then complete
  logic message_valid;
  grant_t message;
  grant_t next_message;
  logic load;

  assign gnt_valid = message_valid && send_enable;
  assign gnt_data = message;
  assign load = !message_valid || (gnt_valid && gnt_ready);
  assign grant_pop = load && grant_waiting;
  assign error_pop = load && !grant_waiting && error_waiting;
  assign complete_pop = load && !grant_waiting && !error_waiting && complete_waiting;

  always_comb begin
    next_message = '0;
    if (grant_waiting) begin
      next_message.kind = GNT_GRANT;
      next_message.tag = grant_head[22:15];
      next_message.sequence_number = grant_head[14:0];
    end else if (error_waiting) begin
      next_message.kind = GNT_ERROR;
      next_message.tag = error_head[15:8];
      next_message.code = error_head[7:0];
    end else begin
      next_message.kind = GNT_COMPLETE;
      next_message.tag = complete_head;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      message_valid <= 1'b0;
      message <= '0;
    end else if (load) begin
      message_valid <= grant_waiting || error_waiting || complete_waiting;
      if (grant_waiting || error_waiting || complete_waiting) begin
        message <= next_message;
      end
    end
  end

endmodule
