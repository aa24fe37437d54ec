// ----------------------------------------------------------------------------
// cmb_slice_ret.sv
// Slice read data capture, return buffer and register
// ----------------------------------------------------------------------------

module cmb_slice_ret
  import cmb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Line read reservation, with the macro read issued in the same cycle
  input  logic                  reserve,
  input  logic [SLOT_BITS-1:0]  reserve_slot,
  input  logic [1:0]            reserve_beats,
  input  logic [META_BITS-1:0]  reserve_meta,
  input  logic                  reserve_error,
  output logic                  room,

  // Macro read data
  input  logic [HALF_BITS-1:0]  mem0_rdata,
  input  logic [HALF_BITS-1:0]  mem1_rdata,

  // Line returns
  output logic                  ret_avail,
  output logic                  ret_two,
  input  logic                  ret_grant,
  output logic                  ret_valid,
  output logic                  ret_beat,
  output logic [BEAT_BITS-1:0]  ret_data,
  output logic [SLOT_BITS-1:0]  ret_slot,
  output logic [META_BITS-1:0]  ret_meta,
  output logic                  ret_error,

  output logic                  empty
);

  // Three lines keep one beat a cycle flowing when the grant comes one cycle
  // after avail: a line is held from its reservation until the cycle after
  // its grant, six cycles in all.
  localparam int LINES     = 3;
  localparam int DESC_W    = 2 + SLOT_BITS + META_BITS + 1;
  localparam int BEATS_LSB = DESC_W - 2;

  logic [BEAT_BITS-1:0] rdata_q;
  logic [LINES-1:0]     alloc_q;
  logic [LINES-1:0]     head_q;
  logic [LINES-1:0]     head_next;
  logic [1:0]           reserved_q;
  logic [1:0]           reserved_next;
  logic                 room_q;
  logic [1:0]           ready_q;
  logic [2:0]           ready_sum;
  logic                 avail_next;
  logic                 avail_q;
  logic [LINES-1:0]     line_two;
  logic [LINES-1:0]     after_next;
  logic                 two_next;
  logic                 two_q;
  logic                 granted_q;
  logic                 valid_q;
  logic                 beat_q;
  logic [LINES-1:0]     token_q [1:4];
  logic                 bypass_first_q;
  logic                 bypass_second_q;
  logic                 bypass;
  logic [BEAT_BITS-1:0] beat_data;
  logic [DESC_W-1:0]    line_desc [LINES];
  logic [DESC_W-1:0]    head_desc;
  logic                 head_first;
  logic [BEAT_BITS-1:0] line_beat [LINES][2];
  logic [BEAT_BITS-1:0] data_q;
  logic [DESC_W-1:0]    out_desc_q;
  logic                 out_two;
  logic                 data_clk;
  logic                 desc_clk;

  // ---------------------------------------------------------------------------
  // Read data capture
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    rdata_q <= {mem1_rdata, mem0_rdata};
  end

  // ---------------------------------------------------------------------------
  // Reservation and read tokens
  // ---------------------------------------------------------------------------

  // A token follows each line read: stage 3 sees beat 0 in rdata_q and
  // stage 4 beat 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q    <= LINES'(1);
      reserved_q <= '0;
      room_q     <= 1'b0;
      for (int i = 1; i <= 4; i++) begin
        token_q[i] <= '0;
      end
    end else begin
      if (reserve) begin
        alloc_q <= {alloc_q[LINES-2:0], alloc_q[LINES-1]};
      end
      reserved_q <= reserved_next;
      room_q     <= (reserved_next < 2'(LINES));
      token_q[1] <= reserve ? alloc_q : '0;
      token_q[2] <= token_q[1];
      token_q[3] <= token_q[2];
      token_q[4] <= token_q[3];
    end
  end

  assign reserved_next = reserved_q + 2'(reserve) - 2'(granted_q);
  assign room          = room_q;

  for (genvar k = 0; k < LINES; k++) begin : g_line
    logic                 line_desc_clk;
    logic                 first_clk;
    logic                 second_clk;
    logic [DESC_W-1:0]    desc_q;
    logic [BEAT_BITS-1:0] first_q;
    logic [BEAT_BITS-1:0] second_q;

    cmb_clock_gate u_desc_gate (
      .clk     (clk),
      .enable  (reserve & alloc_q[k]),
      .scan_en (scan_en),
      .gclk    (line_desc_clk)
    );

    always_ff @(posedge line_desc_clk) begin
      desc_q <= {reserve_beats, reserve_error, reserve_slot, reserve_meta};
    end

    assign line_desc[k] = desc_q;
    assign line_two[k]  = &desc_q[BEATS_LSB +: 2];

    cmb_clock_gate u_first_gate (
      .clk     (clk),
      .enable  (token_q[3][k]),
      .scan_en (scan_en),
      .gclk    (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_q <= rdata_q;
    end

    cmb_clock_gate u_second_gate (
      .clk     (clk),
      .enable  (token_q[4][k] & line_two[k]),
      .scan_en (scan_en),
      .gclk    (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_q <= rdata_q;
    end

    assign line_beat[k][0] = first_q;
    assign line_beat[k][1] = second_q;
  end

  // ---------------------------------------------------------------------------
  // Avail and head
  // ---------------------------------------------------------------------------

  // A line counts as ready from the cycle its first beat is in rdata_q. The
  // line under grant leaves the count in the cycle after the grant.
  assign ready_sum  = 3'(ready_q) + 3'(|token_q[2]) - 3'(granted_q);
  assign head_next  = granted_q ? {head_q[LINES-2:0], head_q[LINES-1]} : head_q;
  assign after_next = {head_next[LINES-2:0], head_next[LINES-1]};
  assign avail_next = ret_grant ? (ready_sum >= 3'd2) : (ready_sum != 3'd0);

  // Beat count of the line that the next grant sends, held at 0 without
  // avail so that the descriptors need no reset
  assign two_next = ret_grant ? |(after_next & line_two) : |(head_next & line_two);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q         <= '0;
      head_q          <= LINES'(1);
      granted_q       <= 1'b0;
      valid_q         <= 1'b0;
      beat_q          <= 1'b0;
      avail_q         <= 1'b0;
      two_q           <= 1'b0;
      bypass_first_q  <= 1'b0;
      bypass_second_q <= 1'b0;
    end else begin
      ready_q         <= ready_sum[1:0];
      head_q          <= head_next;
      granted_q       <= ret_grant;
      valid_q         <= ret_grant | (granted_q & out_two);
      beat_q          <= ret_grant ? head_first : granted_q;
      avail_q         <= avail_next;
      two_q           <= avail_next & two_next;
      bypass_first_q  <= |(token_q[2] & head_next);
      bypass_second_q <= |(token_q[3] & head_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Return register
  // ---------------------------------------------------------------------------

  // A line granted in the cycle its first beat reaches rdata_q is sent from
  // rdata_q for both beats, and from the buffer otherwise.
  assign bypass = granted_q ? bypass_second_q : bypass_first_q;

  always_comb begin
    beat_data = '0;
    head_desc = '0;
    for (int k = 0; k < LINES; k++) begin
      if (head_q[k]) begin
        beat_data = beat_data | line_beat[k][granted_q];
        head_desc = head_desc | line_desc[k];
      end
    end
  end

  // A one-beat line of beat 1 sends beat 1 first
  assign head_first = ~head_desc[BEATS_LSB];

  cmb_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (ret_grant | (granted_q & out_two)),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= bypass ? rdata_q : beat_data;
  end

  cmb_clock_gate u_desc_gate (
    .clk     (clk),
    .enable  (ret_grant),
    .scan_en (scan_en),
    .gclk    (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    out_desc_q <= head_desc;
  end

  assign out_two = &out_desc_q[BEATS_LSB +: 2];

  assign ret_avail = avail_q;
  assign ret_two   = two_q;
  assign ret_valid = valid_q;
  assign ret_beat  = beat_q;
  assign ret_data  = data_q;
  assign {ret_error, ret_slot, ret_meta} = out_desc_q[BEATS_LSB-1:0];

  assign empty = (reserved_q == 2'd0) & ~granted_q & ~valid_q;

  // Checks run from the first reset cycle on. The flag is two-state, so it
  // starts at 0 in every simulator, also with a random start.
  bit reset_seen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  // Grant protocol checks
  always_ff @(posedge clk) begin
    if (reset_seen_q && !rst) begin
      assert (!(ret_grant && !avail_q))
        else $error("return grant without avail");
      assert (!(ret_grant && granted_q))
        else $error("return grants in consecutive cycles");
      assert (!(reserve && !room_q))
        else $error("return buffer reserved while full");
    end
  end

endmodule
