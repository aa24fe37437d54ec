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

  // Line read reservation, with the macro read issued in the next cycle
  input  logic                  reserve,
  input  logic [SLOT_BITS-1:0]  reserve_slot,
  input  logic [1:0]            reserve_beats,
  input  logic [META_BITS-1:0]  reserve_meta,
  input  logic                  reserve_error,
  output logic                  room_one,
  output logic                  room_two,

  // Macro read data
  input  logic [HALF_BITS-1:0]  mem0_rdata,
  input  logic [HALF_BITS-1:0]  mem1_rdata,

  // Line returns
  output logic [1:0]            ret_ready,
  input  logic                  ret_grant,
  output logic                  ret_valid,
  output logic                  ret_beat,
  output logic [BEAT_BITS-1:0]  ret_data,
  output logic [SLOT_BITS-1:0]  ret_slot,
  output logic [META_BITS-1:0]  ret_meta,
  output logic                  ret_error,

  output logic                  empty
);

  // A reservation holds its beats until its grant, at least four cycles,
  // so four beats keep one-beat lines flowing. The fifth keeps a two-beat
  // line behind a one-beat one from waiting. The lines in the buffer never
  // exceed its beats.
  localparam int BEATS     = 5;
  localparam int LINES     = 5;
  localparam int DESC_W    = 2 + SLOT_BITS + META_BITS + 1;
  localparam int BEATS_LSB = DESC_W - 2;

  // Ready codes
  localparam logic [1:0] READY_NONE = 2'b00;
  localparam logic [1:0] READY_ONE  = 2'b01;
  localparam logic [1:0] READY_TWO  = 2'b10;
  localparam logic [1:0] READY_MORE = 2'b11;

  // Read tokens
  logic                 issue1_q;
  logic                 issue2_q;
  logic                 issue3_q;
  logic                 two1_q;
  logic                 two2_q;
  logic                 two3_q;
  logic                 second4_q;
  logic                 capture;

  // Beat store
  logic [BEAT_BITS-1:0] rdata_q;
  logic [BEATS-1:0]     write_q;
  logic [BEATS-1:0]     read_q;
  logic [2:0]           stored_q;
  logic [2:0]           stored_kept;
  logic [2:0]           stored_sent;
  logic                 bypass_q;
  logic [BEAT_BITS-1:0] store_beat [BEATS];
  logic [BEAT_BITS-1:0] read_beat;

  // Descriptors
  logic [LINES-1:0]     desc_write_q;
  logic [LINES-1:0]     head_q;
  logic [LINES-1:0]     head_after;
  logic [LINES-1:0]     line_two;
  logic [DESC_W-1:0]    line_desc [LINES];
  logic [DESC_W-1:0]    head_desc;
  logic                 head_two;
  logic                 head_first;

  // Room and ready lines
  logic [2:0]           reserve_count;
  logic [2:0]           held_q;
  logic [2:0]           held_kept;
  logic [2:0]           held_granted;
  logic                 room_one_q;
  logic                 room_two_q;
  logic [2:0]           ready_q;
  logic [2:0]           ready_kept;
  logic [2:0]           ready_granted;
  logic [1:0]           code_kept;
  logic [1:0]           code_granted;
  logic [1:0]           code_q;

  // Return register
  logic                 send;
  logic                 granted_q;
  logic                 valid_q;
  logic                 beat_q;
  logic [BEAT_BITS-1:0] data_q;
  logic [DESC_W-1:0]    out_desc_q;
  logic                 out_two;
  logic                 data_clk;
  logic                 desc_clk;

  // ---------------------------------------------------------------------------
  // Read tokens and data capture
  // ---------------------------------------------------------------------------

  // A reservation in cycle t reads the first beat in t+1 and the second in
  // t+2, so rdata_q holds them in t+3 and t+4.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue1_q  <= 1'b0;
      issue2_q  <= 1'b0;
      issue3_q  <= 1'b0;
      two1_q    <= 1'b0;
      two2_q    <= 1'b0;
      two3_q    <= 1'b0;
      second4_q <= 1'b0;
    end else begin
      issue1_q  <= reserve;
      issue2_q  <= issue1_q;
      issue3_q  <= issue2_q;
      two1_q    <= reserve & (&reserve_beats);
      two2_q    <= two1_q;
      two3_q    <= two2_q;
      second4_q <= two3_q;
    end
  end

  assign capture = issue3_q | second4_q;

  always_ff @(posedge clk) begin
    rdata_q <= {mem1_rdata, mem0_rdata};
  end

  // ---------------------------------------------------------------------------
  // Beat store
  // ---------------------------------------------------------------------------

  // Every captured beat is written in arrival order. A beat sent in the cycle
  // that it is captured goes straight from rdata_q.
  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    logic                 beat_clk;
    logic [BEAT_BITS-1:0] beat_q;

    cmb_clock_gate u_gate (
      .clk     (clk),
      .enable  (capture & write_q[b]),
      .scan_en (scan_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_q <= rdata_q;
    end

    assign store_beat[b] = beat_q;
  end

  always_comb begin
    read_beat = '0;
    for (int b = 0; b < BEATS; b++) begin
      if (read_q[b]) begin
        read_beat = read_beat | store_beat[b];
      end
    end
  end

  assign send = ret_grant | (granted_q & out_two);

  assign stored_kept = stored_q + 3'(capture);
  assign stored_sent = stored_q + 3'(capture) - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q  <= BEATS'(1);
      read_q   <= BEATS'(1);
      stored_q <= '0;
      bypass_q <= 1'b1;
    end else begin
      if (capture) begin
        write_q <= {write_q[BEATS-2:0], write_q[BEATS-1]};
      end
      if (send) begin
        read_q <= {read_q[BEATS-2:0], read_q[BEATS-1]};
      end
      stored_q <= send ? stored_sent : stored_kept;
      bypass_q <= send ? (stored_sent == 3'd0) : (stored_kept == 3'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < LINES; k++) begin : g_line
    logic              line_clk;
    logic [DESC_W-1:0] desc_q;

    cmb_clock_gate u_gate (
      .clk     (clk),
      .enable  (reserve & desc_write_q[k]),
      .scan_en (scan_en),
      .gclk    (line_clk)
    );

    always_ff @(posedge line_clk) begin
      desc_q <= {reserve_beats, reserve_error, reserve_slot, reserve_meta};
    end

    assign line_desc[k] = desc_q;
    assign line_two[k]  = &desc_q[BEATS_LSB +: 2];
  end

  always_comb begin
    head_desc = '0;
    for (int k = 0; k < LINES; k++) begin
      if (head_q[k]) begin
        head_desc = head_desc | line_desc[k];
      end
    end
  end

  assign head_after = {head_q[LINES-2:0], head_q[LINES-1]};
  assign head_two   = &head_desc[BEATS_LSB +: 2];

  // A one-beat line of beat 1 sends beat 1 first
  assign head_first = ~head_desc[BEATS_LSB];

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write_q <= LINES'(1);
      head_q       <= LINES'(1);
    end else begin
      if (reserve) begin
        desc_write_q <= {desc_write_q[LINES-2:0], desc_write_q[LINES-1]};
      end
      if (ret_grant) begin
        head_q <= head_after;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Room
  // ---------------------------------------------------------------------------

  // Beats are held from the reservation to the grant. Both outcomes of the
  // grant input are formed ahead, because it arrives late from the spine.
  assign reserve_count = reserve ? ((&reserve_beats) ? 3'd2 : 3'd1) : 3'd0;
  assign held_kept     = held_q + reserve_count;
  assign held_granted  = held_q + reserve_count - (head_two ? 3'd2 : 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q     <= '0;
      room_one_q <= 1'b0;
      room_two_q <= 1'b0;
    end else begin
      held_q     <= ret_grant ? held_granted : held_kept;
      room_one_q <= ret_grant ? (held_granted < 3'(BEATS)) : (held_kept < 3'(BEATS));
      room_two_q <= ret_grant ? (held_granted < 3'(BEATS - 1)) : (held_kept < 3'(BEATS - 1));
    end
  end

  assign room_one = room_one_q;
  assign room_two = room_two_q;

  // ---------------------------------------------------------------------------
  // Ready lines
  // ---------------------------------------------------------------------------

  // A line is offered from the cycle after its first beat is read, so that a
  // grant in the next cycle finds the beat in rdata_q. The code also tells
  // whether a one-beat line waits behind a one-beat head, which lets the top
  // grant the slice in two consecutive cycles.
  assign ready_kept    = ready_q + 3'(issue1_q);
  assign ready_granted = ready_q + 3'(issue1_q) - 3'd1;

  always_comb begin
    code_kept = READY_NONE;
    if (ready_kept != 3'd0) begin
      if (|(head_q & line_two)) begin
        code_kept = READY_TWO;
      end else if (ready_kept >= 3'd2 && !(|(head_after & line_two))) begin
        code_kept = READY_MORE;
      end else begin
        code_kept = READY_ONE;
      end
    end
  end

  always_comb begin
    logic [LINES-1:0] behind;
    behind       = {head_after[LINES-2:0], head_after[LINES-1]};
    code_granted = READY_NONE;
    if (ready_granted != 3'd0) begin
      if (|(head_after & line_two)) begin
        code_granted = READY_TWO;
      end else if (ready_granted >= 3'd2 && !(|(behind & line_two))) begin
        code_granted = READY_MORE;
      end else begin
        code_granted = READY_ONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= '0;
      code_q  <= READY_NONE;
    end else begin
      ready_q <= ret_grant ? ready_granted : ready_kept;
      code_q  <= ret_grant ? code_granted : code_kept;
    end
  end

  assign ret_ready = code_q;

  // ---------------------------------------------------------------------------
  // Return register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      granted_q <= 1'b0;
      valid_q   <= 1'b0;
      beat_q    <= 1'b0;
    end else begin
      granted_q <= ret_grant;
      valid_q   <= send;
      beat_q    <= ret_grant ? head_first : 1'b1;
    end
  end

  cmb_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (send),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= bypass_q ? rdata_q : read_beat;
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

  assign ret_valid = valid_q;
  assign ret_beat  = beat_q;
  assign ret_data  = data_q;
  assign {ret_error, ret_slot, ret_meta} = out_desc_q[BEATS_LSB-1:0];

  assign empty = (held_q == 3'd0) & ~granted_q & ~valid_q;

  // Checks run once the reset has held for 15 cycles in a row. The random
  // start of a gate-level run can pulse the reset for a cycle or two before
  // the first real reset reaches the slice, and must arm none of them.
  bit [3:0] reset_cycles_q = '0;
  bit       reset_seen_q   = 1'b0;
  bit       more_seen_q;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_cycles_q <= '0;
    end else if (reset_cycles_q != 4'd15) begin
      reset_cycles_q <= reset_cycles_q + 4'd1;
    end
    if (reset_cycles_q == 4'd15) begin
      reset_seen_q <= 1'b1;
    end
    more_seen_q <= (code_q == READY_MORE);
  end

  // Grant protocol checks
  always_ff @(posedge clk) begin
    if (reset_seen_q && !rst) begin
      assert (!(ret_grant && code_q == READY_NONE))
        else $error("return grant without a ready line");
      assert (!(ret_grant && granted_q && (out_two || !more_seen_q)))
        else $error("return grants in consecutive cycles without a second one-beat line");
      assert (!(reserve && !room_one_q))
        else $error("return buffer reserved while full");
      assert (!(reserve && (&reserve_beats) && !room_two_q))
        else $error("two beats reserved with room for one");
      assert (!(send && bypass_q && !capture))
        else $error("return beat sent before it was read");
      assert (!(capture && stored_q == 3'(BEATS) && !send))
        else $error("return beat store overflow");
    end
  end

endmodule
