// ----------------------------------------------------------------------------
// cmb_counters.sv
// Hit, miss and merge event counters
// ----------------------------------------------------------------------------

module cmb_counters
  import cmb_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_trst,

  // Slice events
  input  logic [SLICES-1:0] evt_hit,
  input  logic [SLICES-1:0] evt_miss,
  input  logic [SLICES-1:0] evt_merge,

  // Snapshot handshake
  input  logic              snap_req,
  output logic              snap_ack,
  output logic [31:0]       snap_hits,
  output logic [31:0]       snap_misses,
  output logic [31:0]       snap_merges
);

  localparam int KINDS    = 3;
  localparam int SUM_BITS = $clog2(SLICES + 1);
  localparam int LOW_BITS = 16;

  logic [KINDS-1:0][SLICES-1:0]   event_q;
  logic [KINDS-1:0][SUM_BITS-1:0] event_sum;
  logic [KINDS-1:0][SUM_BITS-1:0] event_sum_q;
  logic [KINDS-1:0][LOW_BITS-1:0] count_low;
  logic [KINDS-1:0][31:LOW_BITS]  count_high;
  logic [KINDS-1:0]               low_carry;
  logic [KINDS-1:0][31:0]         snapshot;
  logic                           snap_req_seen;
  logic                           low_taken;

  // ---------------------------------------------------------------------------
  // Event pipeline
  // ---------------------------------------------------------------------------

  // Input register
  always_ff @(posedge core_clk) begin
    if (core_trst) begin
      event_q <= '0;
    end else begin
      event_q[0] <= evt_hit;
      event_q[1] <= evt_miss;
      event_q[2] <= evt_merge;
    end
  end

  // Population count
  always_comb begin
    for (int k = 0; k < KINDS; k++) begin
      event_sum[k] = '0;
      for (int s = 0; s < SLICES; s++) begin
        event_sum[k] = event_sum[k] + SUM_BITS'(event_q[k][s]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_trst) begin
      event_sum_q <= '0;
    end else begin
      event_sum_q <= event_sum;
    end
  end

  // The upper half takes the lower half's carry one cycle later, so no
  // stage carries through more than 16 bits.
  always_ff @(posedge core_clk) begin
    if (core_trst) begin
      count_low  <= '0;
      low_carry  <= '0;
      count_high <= '0;
    end else begin
      for (int k = 0; k < KINDS; k++) begin
        {low_carry[k], count_low[k]} <= {1'b0, count_low[k]} + (LOW_BITS + 1)'(event_sum_q[k]);
        count_high[k]                <= count_high[k] + (32 - LOW_BITS)'(low_carry[k]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------

  cmb_sync u_req_sync (
    .clk (core_clk),
    .rst (core_trst),
    .d   (snap_req),
    .q   (snap_req_seen)
  );

  // The lower halves are copied one cycle before the upper halves, which then
  // include the carry still on its way.
  always_ff @(posedge core_clk) begin
    if (core_trst) begin
      low_taken <= 1'b0;
      snap_ack  <= 1'b0;
    end else begin
      low_taken <= snap_req_seen & ~snap_ack & ~low_taken;
      snap_ack  <= snap_req_seen & (snap_ack | low_taken);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_trst) begin
      snapshot <= '0;
    end else begin
      for (int k = 0; k < KINDS; k++) begin
        if (snap_req_seen & ~snap_ack & ~low_taken) begin
          snapshot[k][LOW_BITS-1:0] <= count_low[k];
        end
        if (low_taken) begin
          snapshot[k][31:LOW_BITS] <= count_high[k];
        end
      end
    end
  end

  assign snap_hits   = snapshot[0];
  assign snap_misses = snapshot[1];
  assign snap_merges = snapshot[2];

endmodule
