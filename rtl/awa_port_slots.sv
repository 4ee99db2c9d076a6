module awa_port_slots
  import awa_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // command decode
  input  logic [7:0] read_tag,
  output logic [2:0] read_state,
  input  logic front_open,
  input  logic front_commit,
  input  logic front_abort_acquiring,
  input  logic front_abort_granted,
  input  logic [7:0] front_tag,

  // group fully locked
  input  logic grant_valid,
  input  logic [7:0] grant_tag,
  output logic grant_released,

  // release finished
  input  logic done_valid,
  input  logic [7:0] done_tag,

  // recovery
  input  logic walk_valid,
  input  logic [7:0] walk_tag,
  input  logic prefix_valid,
  input  logic [7:0] prefix_tag,

  // group-table reads for releases
  input  logic fetch_valid,
  input  logic [7:0] fetch_tag,
  output logic fetch_pending,
  output logic [7:0] fetch_pending_tag,

  output logic busy
);

  logic [SLOTS-1:0][2:0] state;
  logic [SLOTS-1:0] abort;
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] not_free;

  assign read_state = state[read_tag];

  // an abort decoded in the cycle of the grant still counts
  assign grant_released = abort[grant_tag] || (front_abort_acquiring && front_tag == grant_tag);

  // new state of each source, shared by all slots
  logic front_changes;
  logic [2:0] front_state;
  logic [2:0] grant_state;
  logic [2:0] walk_read;
  logic walk_changes;
  logic [2:0] walk_state;
  logic recovery_valid;
  logic [7:0] recovery_tag;
  logic [2:0] recovery_state;

  assign front_changes = front_open || front_commit || front_abort_granted;
  assign front_state = front_open ? SLOT_ACQUIRING : (front_commit ? SLOT_COMMITTED : SLOT_RELEASING);
  assign grant_state = grant_released ? SLOT_RELEASING : SLOT_GRANTED;
  assign walk_read = state[walk_tag];
  assign walk_changes = walk_read == SLOT_GRANTED || walk_read == SLOT_ACQUIRING;
  assign walk_state = (walk_read == SLOT_GRANTED) ? SLOT_RELEASING : SLOT_FREE;
  assign recovery_valid = prefix_valid || (walk_valid && walk_changes);
  assign recovery_tag = prefix_valid ? prefix_tag : walk_tag;
  assign recovery_state = prefix_valid ? SLOT_RELEASING : walk_state;

  // tag decoders
  logic [SLOTS-1:0] front_slot;
  logic [SLOTS-1:0] grant_slot;
  logic [SLOTS-1:0] done_slot;
  logic [SLOTS-1:0] recovery_slot;
  logic [SLOTS-1:0] fetch_slot;

  assign front_slot = SLOTS'(1) << front_tag;
  assign grant_slot = grant_valid ? SLOTS'(1) << grant_tag : '0;
  assign done_slot = done_valid ? SLOTS'(1) << done_tag : '0;
  assign recovery_slot = recovery_valid ? SLOTS'(1) << recovery_tag : '0;
  assign fetch_slot = fetch_valid ? SLOTS'(1) << fetch_tag : '0;

  // each slot meets at most one state change a cycle
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic front_hit;
    logic change;
    logic [2:0] value;
    logic range_owed;

    assign front_hit = front_changes && front_slot[s];
    assign change = front_hit || grant_slot[s] || done_slot[s] || recovery_slot[s];
    assign value = ({3{front_hit}} & front_state) | ({3{grant_slot[s]}} & grant_state) | ({3{recovery_slot[s]}} & recovery_state);
    assign range_owed = (front_abort_granted && front_slot[s]) || (grant_slot[s] && grant_state == SLOT_RELEASING) || (recovery_slot[s] && !prefix_valid && walk_read == SLOT_GRANTED);

    always_ff @(posedge clk) begin
      if (reset) begin
        state[s] <= SLOT_FREE;
      end else if (change) begin
        state[s] <= value;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        abort[s] <= 1'b0;
      end else if ((front_open || front_abort_acquiring) && front_slot[s]) begin
        abort[s] <= front_abort_acquiring;
      end
    end

    always_ff @(posedge clk) begin
      if (reset || fetch_slot[s]) begin
        pending[s] <= 1'b0;
      end else if (range_owed) begin
        pending[s] <= 1'b1;
      end
    end

    assign not_free[s] = state[s] != SLOT_FREE;
  end

  // lowest slot owed a range read, registered
  logic [SLOTS-1:0] lowest;
  logic [7:0] lowest_tag;

  assign lowest = pending & (~pending + 1'b1);

  always_comb begin
    lowest_tag = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (lowest[s]) begin
        lowest_tag = lowest_tag | 8'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_pending <= 1'b0;
      fetch_pending_tag <= '0;
    end else begin
      fetch_pending <= |pending;
      fetch_pending_tag <= lowest_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= |not_free;
    end
  end

endmodule
