// ----------------------------------------------------------------------------
// cmb_rob_slots.sv
// Present and error bits of reorder ring slots
// ----------------------------------------------------------------------------

module cmb_rob_slots
  import cmb_pkg::*;
#(
  parameter int RING_SLOTS = 248
) (
  input  logic                 clk,
  input  logic                 rst,

  // Line landed
  input  logic                 set_valid,
  input  logic [SLOT_BITS-1:0] set_slot,
  input  logic                 set_error,

  // Line read or drained
  input  logic                 clear_valid,
  input  logic [SLOT_BITS-1:0] clear_slot,

  // Probes
  input  logic [SLOT_BITS-1:0] probe0_slot,
  input  logic [SLOT_BITS-1:0] probe1_slot,
  output logic                 probe0_present,
  output logic                 probe0_error,
  output logic                 probe1_present,
  output logic                 probe1_error,

  output logic                 empty
);

  logic [RING_SLOTS-1:0] present_q;
  logic [RING_SLOTS-1:0] error_q;
  logic [SLOTS-1:0]      present_all;
  logic [SLOTS-1:0]      error_all;

  always_ff @(posedge clk) begin
    if (rst) begin
      present_q <= '0;
    end else begin
      for (int i = 0; i < RING_SLOTS; i++) begin
        if (set_valid && set_slot == SLOT_BITS'(i)) begin
          present_q[i] <= 1'b1;
        end else if (clear_valid && clear_slot == SLOT_BITS'(i)) begin
          present_q[i] <= 1'b0;
        end
      end
    end
  end

  // An error bit is only read while its present bit is set
  always_ff @(posedge clk) begin
    for (int i = 0; i < RING_SLOTS; i++) begin
      if (set_valid && set_slot == SLOT_BITS'(i)) begin
        error_q[i] <= set_error;
      end
    end
  end

  // Slots above the ring read as empty
  assign present_all = {{(SLOTS-RING_SLOTS){1'b0}}, present_q};
  assign error_all   = {{(SLOTS-RING_SLOTS){1'b0}}, error_q};

  assign probe0_present = present_all[probe0_slot];
  assign probe0_error   = error_all[probe0_slot];
  assign probe1_present = present_all[probe1_slot];
  assign probe1_error   = error_all[probe1_slot];

  assign empty = ~|present_q;

  // Checks run from the first reset cycle on. The flag starts at 0 even
  // where the simulator fills every register with random values or ones.
  bit reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  // Slot checks
  always_ff @(posedge clk) begin
    if (reset_seen_q && !rst) begin
      assert (!(set_valid && (set_slot >= SLOT_BITS'(RING_SLOTS))))
        else $error("line landed outside the ring");
      assert (!(set_valid && present_q[set_slot]))
        else $error("line landed on an occupied slot");
      assert (!(clear_valid && !present_q[clear_slot]))
        else $error("empty slot cleared");
    end
  end

endmodule
