module awa_recovery
  import awa_pkg::*;
#(
  parameter int DRAIN_CYCLES = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic request,
  input  logic hold,
  input  logic slots_busy,
  output logic running,
  output logic clear,
  output logic walk_valid,
  output logic [7:0] walk_slot,
  output logic recovering
);

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    CLEAR,
    WALK,
    HOLD
  } phase_t;

  phase_t phase;
  logic [3:0] drain_left;

  assign running = phase == RUN;
  assign recovering = phase != RUN;
  assign clear = phase == CLEAR;
  assign walk_valid = phase == WALK;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= RUN;
      drain_left <= '0;
      walk_slot <= '0;
    end else begin
      case (phase)
        RUN: begin
          if (request) begin
            phase <= DRAIN;
            drain_left <= 4'(DRAIN_CYCLES - 1);
          end
        end
        DRAIN: begin
          drain_left <= drain_left - 4'd1;
          if (drain_left == '0) begin
            phase <= CLEAR;
          end
        end
        CLEAR: begin
          phase <= WALK;
          walk_slot <= '0;
        end
        WALK: begin
          walk_slot <= walk_slot + 8'd1;
          if (walk_slot == 8'(SLOTS - 1)) begin
            phase <= HOLD;
          end
        end
        default: begin
          if (!hold && !slots_busy) begin
            phase <= RUN;
          end
        end
      endcase
    end
  end

endmodule
