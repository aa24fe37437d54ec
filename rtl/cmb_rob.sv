// ----------------------------------------------------------------------------
// cmb_rob.sv
// Reorder buffer and completion scheduler
// ----------------------------------------------------------------------------

module cmb_rob
  import cmb_pkg::*;
#(
  parameter int CPL_DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst,

  // Reorder ring in use
  input  logic                     ring_active,

  // Return chain
  output logic                     land_ok,
  input  logic                     line_grant,
  input  logic                     arrive_valid,
  input  logic                     arrive_beat,
  input  logic                     arrive_two,
  input  logic [SLOT_BITS-1:0]     arrive_slot,
  input  logic [META_BITS-1:0]     arrive_meta,
  input  logic                     arrive_error,
  input  logic                     land_valid,
  input  logic [BEAT_BITS-1:0]     land_data,
  input  logic [BEAT_BITS-1:0]     land_prev,

  // Request state of multi-line reads
  input  logic                     state_avail,
  output logic                     state_req,
  output logic [SLOT_BITS-1:0]     state_slot,
  input  logic                     state_grant,
  input  logic                     state_valid,
  input  logic [HTAG_BITS-1:0]     state_tag,
  input  logic [2:0]               state_attr,
  input  logic [2:0]               state_tc,
  input  logic [6:0]               state_lower,
  input  logic [LEN_BITS-1:0]      state_len,
  input  logic [3:0]               state_lines,
  output logic                     reclaim_valid,
  output logic [3:0]               reclaim_lines,

  // Unsupported requests
  input  logic                     ur_valid,
  output logic                     ur_ready,
  input  logic [HTAG_BITS-1:0]     ur_tag,
  input  logic [2:0]               ur_attr,
  input  logic [2:0]               ur_tc,
  input  logic [6:0]               ur_lower,
  input  logic [BCOUNT_BITS-1:0]   ur_bcount,

  // Busy tag release
  output logic                     busy_clear,
  output logic [HTAG_BITS-1:0]     busy_tag,

  // Reorder macros: ram0 holds beat 0 of each slot, ram1 beat 1
  output logic                     ram0_ce,
  output logic                     ram0_we,
  output logic [SRAM_ADDR_BITS-1:0] ram0_addr,
  output logic [BEAT_BITS-1:0]     ram0_wdata,
  input  logic [BEAT_BITS-1:0]     ram0_rdata,
  output logic                     ram1_ce,
  output logic                     ram1_we,
  output logic [SRAM_ADDR_BITS-1:0] ram1_addr,
  output logic [BEAT_BITS-1:0]     ram1_wdata,
  input  logic [BEAT_BITS-1:0]     ram1_rdata,

  // Completion FIFO
  output logic                     cpl_valid,
  output logic [BEAT_BITS-1:0]     cpl_data,
  output logic [HTAG_BITS-1:0]     cpl_tag,
  output logic [2:0]               cpl_status,
  output logic [2:0]               cpl_attr,
  output logic [2:0]               cpl_tc,
  output logic [6:0]               cpl_lower,
  output logic [BCOUNT_BITS-1:0]   cpl_bcount,
  output logic                     cpl_sop,
  output logic                     cpl_eop,
  output logic                     cpl_last,
  input  logic                     cpl_credit,

  output logic                     idle
);

  localparam int RING_SLOTS   = 248;
  localparam int DEFER        = 8;
  localparam int DB           = 3;

  // Reads start on odd phases while the ring is in use; lines land on even
  localparam logic READ_PHASE = 1'b1;

  localparam int ENTRIES = 4;

  // Completion fields shared by every beat of a piece
  typedef struct packed {
    logic [HTAG_BITS-1:0]   tag;
    logic [2:0]             status;
    logic [2:0]             attr;
    logic [2:0]             tc;
    logic [6:0]             lower;
    logic [BCOUNT_BITS-1:0] bcount;
  } header_t;

  // Beat flags of one line: emit, sop, eop, last for beat 0 and beat 1 of a
  // slot, or for the first and second beat of a line passing the buffer
  typedef struct packed {
    logic out0;
    logic sop0;
    logic eop0;
    logic last0;
    logic out1;
    logic sop1;
    logic eop1;
    logic last1;
  } flags_t;

  // One macro operation: ram0 in its cycle, ram1 in the next. A landing line
  // writes the beats it brings, its second beat from the landing register and
  // a lone beat 1 from the register's copy.
  typedef struct packed {
    logic                 valid;
    logic                 write;
    logic                 has0;
    logic                 has1;
    logic                 two;
    logic                 clear;
    logic [SLOT_BITS-1:0] slot;
    header_t              header;
    flags_t               flags;
  } op_t;

  // A line passing the buffer from the landing register
  typedef struct packed {
    logic    valid;
    header_t header;
    flags_t  flags;
  } land_t;

  // A deferred one-line read
  typedef struct packed {
    logic                 error;
    logic                 has0;
    logic                 has1;
    logic [HTAG_BITS-1:0] tag;
    logic [2:0]           attr;
    logic [2:0]           tc;
    logic [6:0]           lower;
    logic [6:0]           bcount;
  } defer_t;

  // A status-only beat
  typedef struct packed {
    logic    valid;
    header_t header;
  } status_t;

  logic              phase_q;
  logic [3:1]        op_busy_q;
  logic [4:1]        out_busy_q;
  logic [4:3]        op_set;
  logic [5:2]        out_set;
  logic [CPL_DEPTH:0] credit_q;
  logic [CPL_DEPTH+6:0] credit_ret;
  logic [2:0]         land_sel;
  logic [CPL_DEPTH:0] credit_next;
  logic [2:0]         spend_land;
  logic [4:0]         spend_read;
  logic [2:0]         flight_q;
  logic               credit_short;
  logic               credit_short_q;

  // Completion credits as a thermometer, bit k set while at least k credits
  // are left, so every check is one bit

  // ===========================================================================
  // Landing decision, one cycle before a line lands
  // ===========================================================================

  logic                   arrive_single;
  logic                   arrive_has1;
  logic                   second;
  logic [1:0]             beats;
  logic                   fits;
  logic                   pass_valid;
  logic                   pass_last;
  logic [HTAG_BITS-1:0]   pass_tag;
  logic [2:0]             pass_attr;
  logic [2:0]             pass_tc;
  logic [6:0]             pass_lower;
  logic [BCOUNT_BITS-1:0] pass_bcount;
  logic                   pass;
  logic                   bypass;
  logic                   defer;
  logic                   ring_line;
  header_t                arrive_header;
  defer_t                 arrive_defer;
  land_t                  land_next;
  land_t                  land_q;
  land_t                  land2_q;

  defer_t                 defer_q [DEFER];
  defer_t                 defer_head_q;
  logic [DB-1:0]          defer_wr_q;
  logic [DB-1:0]          defer_rd_q;
  logic [DB:0]            defer_count_q;

  assign arrive_single = arrive_meta[META_SINGLE];
  assign arrive_has1   = arrive_beat | arrive_two;

  assign arrive_header.tag    = arrive_meta[META_TAG_LSB +: HTAG_BITS];
  assign arrive_header.status = arrive_error ? CPL_CA : CPL_SC;
  assign arrive_header.attr   = arrive_meta[META_ATTR_LSB +: 3];
  assign arrive_header.tc     = arrive_meta[META_TC_LSB +: 3];
  assign arrive_header.lower  = arrive_meta[META_LOWER_LSB +: 7];
  assign arrive_header.bcount = arrive_meta[META_BCOUNT_LSB +: BCOUNT_BITS];

  // A one-line read passes straight to the completion FIFO when its beats find
  // the FIFO input free, else it waits in a deferred slot. A failed one leaves
  // as one status beat. A line of a longer read passes too when it alone is
  // its request's next piece, and is otherwise written to its slot.
  assign second    = arrive_two & ~arrive_error;
  assign beats     = 2'd1 + 2'(second);
  assign fits      = ~out_busy_q[1] & (~second | ~out_busy_q[2]) & credit_q[5'(beats)] & ~credit_short_q;
  assign pass      = arrive_valid & ~arrive_single & pass_valid & fits;
  assign ring_line = arrive_valid & ~arrive_single & ~pass;
  assign bypass    = (arrive_valid & arrive_single & fits) | pass;
  assign defer     = arrive_valid & arrive_single & ~fits;

  assign spend_land = bypass ? 3'(beats) : '0;

  always_comb begin
    land_next             = '0;
    land_next.valid       = bypass;
    land_next.header      = arrive_header;
    land_next.flags.out0  = 1'b1;
    land_next.flags.sop0  = 1'b1;
    land_next.flags.eop0  = ~second;
    land_next.flags.last0 = ~second;
    land_next.flags.out1  = second;
    land_next.flags.sop1  = 1'b0;
    land_next.flags.eop1  = 1'b1;
    land_next.flags.last1 = 1'b1;
    if (!arrive_single) begin
      land_next.header.tag    = pass_tag;
      land_next.header.attr   = pass_attr;
      land_next.header.tc     = pass_tc;
      land_next.header.lower  = pass_lower;
      land_next.header.bcount = pass_bcount;
      land_next.flags.last0   = ~second & pass_last;
      land_next.flags.last1   = pass_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      land_q.valid  <= 1'b0;
      land2_q.valid <= 1'b0;
    end else begin
      land_q.valid  <= land_next.valid;
      land2_q.valid <= land_q.valid;
    end
  end

  always_ff @(posedge clk) begin
    land_q.header  <= land_next.header;
    land_q.flags   <= land_next.flags;
    land2_q.header <= land_q.header;
    land2_q.flags  <= land_q.flags;
  end

  // Deferred one-line reads wait in the slots above the ring
  assign arrive_defer.error  = arrive_error;
  assign arrive_defer.has0   = ~arrive_beat;
  assign arrive_defer.has1   = arrive_has1;
  assign arrive_defer.tag    = arrive_meta[META_TAG_LSB +: HTAG_BITS];
  assign arrive_defer.attr   = arrive_meta[META_ATTR_LSB +: 3];
  assign arrive_defer.tc     = arrive_meta[META_TC_LSB +: 3];
  assign arrive_defer.lower  = arrive_meta[META_LOWER_LSB +: 7];
  assign arrive_defer.bcount = arrive_meta[META_BCOUNT_LSB +: 7];

  always_ff @(posedge clk) begin
    if (defer) begin
      defer_q[defer_wr_q] <= arrive_defer;
    end
  end

  // ===========================================================================
  // Ring bits and request window
  // ===========================================================================

  logic                               probe0_present;
  logic                               probe0_error;
  logic                               probe1_present;
  logic                               probe1_error;
  logic [SLOT_BITS-1:0]               probe0_slot;
  logic [SLOT_BITS-1:0]               probe1_slot;
  logic                               drain_valid;
  logic [SLOT_BITS-1:0]               drain_slot;
  logic                               drain_grant;
  logic [ENTRIES-1:0]                 piece_ready;
  logic [ENTRIES-1:0]                 piece_error;
  logic [ENTRIES-1:0]                 piece_two;
  logic [ENTRIES-1:0]                 piece_a0;
  logic [ENTRIES-1:0]                 piece_a1;
  logic [ENTRIES-1:0]                 piece_b1;
  logic [ENTRIES-1:0]                 piece_last;
  logic [ENTRIES-1:0][4:0]            piece_beats;
  logic [ENTRIES-1:0][SLOT_BITS-1:0]  piece_slot0;
  logic [ENTRIES-1:0][SLOT_BITS-1:0]  piece_slot1;
  logic [ENTRIES-1:0][HTAG_BITS-1:0]  piece_tag;
  logic [ENTRIES-1:0][2:0]            piece_attr;
  logic [ENTRIES-1:0][2:0]            piece_tc;
  logic [ENTRIES-1:0][6:0]            piece_lower;
  logic [ENTRIES-1:0][BCOUNT_BITS-1:0] piece_bcount;
  logic [1:0]                         head;
  logic [ENTRIES-1:0]                 piece_sel;
  logic                               window_start;
  logic                               window_idle;
  logic                               slots_empty;
  op_t                                op_q;

  // Present bits are set in the landing cycle; the window learns of the line
  // a cycle earlier from the arrival itself
  logic                 set_q;
  logic [SLOT_BITS-1:0] set_slot_q;
  logic                 set_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_q <= 1'b0;
    end else begin
      set_q <= ring_line;
    end
  end

  always_ff @(posedge clk) begin
    set_slot_q  <= arrive_slot;
    set_error_q <= arrive_error;
  end

  assign drain_grant = ~(op_q.valid & op_q.clear);

  cmb_rob_slots #(
    .RING_SLOTS (RING_SLOTS)
  ) u_slots (
    .clk            (clk),
    .rst            (rst),
    .set_valid      (set_q),
    .set_slot       (set_slot_q),
    .set_error      (set_error_q),
    .clear_valid    ((op_q.valid & op_q.clear) | drain_valid),
    .clear_slot     ((op_q.valid & op_q.clear) ? op_q.slot : drain_slot),
    .probe0_slot    (probe0_slot),
    .probe1_slot    (probe1_slot),
    .probe0_present (probe0_present),
    .probe0_error   (probe0_error),
    .probe1_present (probe1_present),
    .probe1_error   (probe1_error),
    .empty          (slots_empty)
  );

  cmb_rob_window #(
    .RING_SLOTS (RING_SLOTS)
  ) u_window (
    .clk            (clk),
    .rst            (rst),
    .state_avail    (state_avail),
    .state_req      (state_req),
    .state_slot     (state_slot),
    .state_grant    (state_grant),
    .state_valid    (state_valid),
    .state_tag      (state_tag),
    .state_attr     (state_attr),
    .state_tc       (state_tc),
    .state_lower    (state_lower),
    .state_len      (state_len),
    .state_lines    (state_lines),
    .snoop_valid    (arrive_valid & ~arrive_single),
    .snoop_slot     (arrive_slot),
    .snoop_error    (arrive_error),
    .pass_valid     (pass_valid),
    .pass_last      (pass_last),
    .pass_tag       (pass_tag),
    .pass_attr      (pass_attr),
    .pass_tc        (pass_tc),
    .pass_lower     (pass_lower),
    .pass_bcount    (pass_bcount),
    .pass_take      (pass),
    .probe0_slot    (probe0_slot),
    .probe1_slot    (probe1_slot),
    .probe0_present (probe0_present),
    .probe0_error   (probe0_error),
    .probe1_present (probe1_present),
    .probe1_error   (probe1_error),
    .drain_valid    (drain_valid),
    .drain_slot     (drain_slot),
    .drain_grant    (drain_grant),
    .piece_ready    (piece_ready),
    .piece_error    (piece_error),
    .piece_two      (piece_two),
    .piece_a0       (piece_a0),
    .piece_a1       (piece_a1),
    .piece_b1       (piece_b1),
    .piece_last     (piece_last),
    .piece_beats    (piece_beats),
    .piece_slot0    (piece_slot0),
    .piece_slot1    (piece_slot1),
    .piece_tag      (piece_tag),
    .piece_attr     (piece_attr),
    .piece_tc       (piece_tc),
    .piece_lower    (piece_lower),
    .piece_bcount   (piece_bcount),
    .head           (head),
    .start          (window_start),
    .start_sel      (piece_sel),
    .reclaim_valid  (reclaim_valid),
    .reclaim_lines  (reclaim_lines),
    .idle           (window_idle)
  );

  // ===========================================================================
  // Unsupported request queue
  // ===========================================================================

  header_t    ur_in;
  header_t    ur_q [2];
  logic       ur_wr_q;
  logic       ur_rd_q;
  logic [1:0] ur_count_q;
  logic       ur_pop;

  assign ur_in.tag    = ur_tag;
  assign ur_in.status = CPL_UR;
  assign ur_in.attr   = ur_attr;
  assign ur_in.tc     = ur_tc;
  assign ur_in.lower  = ur_lower;
  assign ur_in.bcount = ur_bcount;
  assign ur_ready     = (ur_count_q != 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      ur_count_q <= '0;
      ur_wr_q    <= 1'b0;
      ur_rd_q    <= 1'b0;
    end else begin
      ur_count_q <= ur_count_q + 2'(ur_valid) - 2'(ur_pop);
      ur_wr_q    <= ur_wr_q ^ ur_valid;
      ur_rd_q    <= ur_rd_q ^ ur_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (ur_valid) begin
      ur_q[ur_wr_q] <= ur_in;
    end
  end

  // ===========================================================================
  // Read scheduler: a ring piece, a deferred line or a status beat
  // ===========================================================================

  localparam int PIECE = 0;
  localparam int LINE  = 1;
  localparam int UNSUP = 2;

  logic [4:1]         out_taken;
  logic [4:0]         credit_ge;
  logic [ENTRIES-1:0] piece_fits;
  logic [ENTRIES-1:0] piece_credit;
  logic [ENTRIES-1:0] piece_can;
  logic               line_credit;
  logic [ENTRIES-1:0] older_can;
  logic [2:0]         can;
  logic [2:0]         choose;
  logic [1:0]         turn_q;
  logic               next_odd;
  defer_t             defer_head;
  logic [1:0]         defer_beats;
  logic               sel_error;
  logic               sel_two;
  logic               sel_a0;
  logic               sel_a1;
  logic               sel_b1;
  logic               sel_last;
  logic [4:0]         sel_beats;
  logic [SLOT_BITS-1:0] sel_slot0;
  logic [SLOT_BITS-1:0] sel_slot1;
  header_t            sel_header;
  header_t            defer_header;
  op_t                piece_op;
  op_t                line_op;
  op_t                read_op;
  op_t                second_op;
  op_t                second_q1;
  op_t                second_q2;
  status_t            status_next;
  status_t            status_q;

  assign next_odd = (~phase_q == READ_PHASE);

  // A line landing next cycle may pass the buffer, so reads keep off its
  // beats' cycles whatever the landing decision is, and leave two credits
  assign out_taken = out_busy_q | {2'b00, arrive_valid & arrive_two, arrive_valid};

  always_comb begin
    for (int k = 0; k <= 4; k++) begin
      credit_ge[k] = credit_q[k + 2];
    end
  end

  // Each request's next piece is checked against the free cycles on its own;
  // a two-line piece reads its lines two cycles apart on read phases
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (piece_error[e]) begin
        piece_credit[e] = credit_ge[1];
        piece_fits[e]   = ~out_taken[1] & piece_credit[e];
      end else begin
        piece_credit[e] = |(credit_ge & piece_beats[e]);
        piece_fits[e]   = ~op_busy_q[1] &
                          (~piece_two[e] | (next_odd & ~op_busy_q[3])) &
                          (~piece_a0[e] | ~out_taken[2]) &
                          (~piece_a1[e] | ~out_taken[3]) &
                          (~piece_two[e] | ~out_taken[4]) &
                          piece_credit[e];
      end
      piece_can[e] = piece_ready[e] & piece_fits[e];
    end
  end

  // The oldest request with a piece that can go
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      older_can[e] = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (((2'(e) - head) > (2'(i) - head)) && piece_can[i]) begin
          older_can[e] = 1'b1;
        end
      end
      piece_sel[e] = piece_can[e] & ~older_can[e];
    end
  end

  // Fields of the chosen piece
  always_comb begin
    sel_error  = 1'b0;
    sel_two    = 1'b0;
    sel_a0     = 1'b0;
    sel_a1     = 1'b0;
    sel_b1     = 1'b0;
    sel_last   = 1'b0;
    sel_beats  = '0;
    sel_slot0  = '0;
    sel_slot1  = '0;
    sel_header = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (piece_sel[e]) begin
        sel_error         = sel_error | piece_error[e];
        sel_two           = sel_two | piece_two[e];
        sel_a0            = sel_a0 | piece_a0[e];
        sel_a1            = sel_a1 | piece_a1[e];
        sel_b1            = sel_b1 | piece_b1[e];
        sel_last          = sel_last | piece_last[e];
        sel_beats         = sel_beats | piece_beats[e];
        sel_slot0         = sel_slot0 | piece_slot0[e];
        sel_slot1         = sel_slot1 | piece_slot1[e];
        sel_header.tag    = sel_header.tag | piece_tag[e];
        sel_header.attr   = sel_header.attr | piece_attr[e];
        sel_header.tc     = sel_header.tc | piece_tc[e];
        sel_header.lower  = sel_header.lower | piece_lower[e];
        sel_header.bcount = sel_header.bcount | piece_bcount[e];
      end
    end
    sel_header.status = sel_error ? CPL_CA : CPL_SC;
  end

  // Head of the deferred lines, kept in its own register: the line behind it
  // after a read, or the line written now into an empty queue
  assign defer_head  = defer_head_q;

  always_ff @(posedge clk) begin
    if (choose[LINE]) begin
      if (defer_count_q == (DB+1)'(1) || DB'(defer_rd_q + DB'(1)) == defer_wr_q) begin
        defer_head_q <= arrive_defer;
      end else begin
        defer_head_q <= defer_q[DB'(defer_rd_q + DB'(1))];
      end
    end else if (defer_count_q == '0) begin
      defer_head_q <= arrive_defer;
    end
  end
  assign defer_beats = 2'(defer_head.has0) + 2'(defer_head.has1);

  assign defer_header.tag    = defer_head.tag;
  assign defer_header.status = defer_head.error ? CPL_CA : CPL_SC;
  assign defer_header.attr   = defer_head.attr;
  assign defer_header.tc     = defer_head.tc;
  assign defer_header.lower  = defer_head.lower;
  assign defer_header.bcount = BCOUNT_BITS'(defer_head.bcount);

  // Credit reservation. The paths need from three to six free credits, and
  // credits come back one at a time below the port's full rate, so a path
  // that needs few could take every credit as it returns. While any waiting
  // piece, line or status beat lacks its credits, no path spends, and from
  // the next cycle on a landing line is deferred or written to its slot
  // instead of passing, until all of them have theirs; the rotation then
  // serves each path in turn.
  assign line_credit  = defer_head.error ? credit_ge[1] : credit_ge[3'(defer_beats)];
  assign credit_short = |(piece_ready & ~piece_credit) |
                        ((defer_count_q != '0) & ~line_credit) |
                        ((ur_count_q != '0) & ~credit_ge[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_short_q <= 1'b0;
    end else begin
      credit_short_q <= credit_short;
    end
  end

  always_comb begin
    can[PIECE] = |piece_can & ~credit_short;
    can[LINE]  = 1'b0;
    if (defer_count_q != '0) begin
      if (defer_head.error) begin
        can[LINE] = ~out_taken[1] & line_credit & ~credit_short;
      end else begin
        can[LINE] = ~op_busy_q[1] &
                    (~defer_head.has0 | ~out_taken[2]) &
                    (~defer_head.has1 | ~out_taken[3]) &
                    line_credit & ~credit_short;
      end
    end
    can[UNSUP] = (ur_count_q != '0) & ~out_taken[1] & credit_ge[1] & ~credit_short;
  end

  // Rotating priority
  always_comb begin
    choose = '0;
    for (int step = 3; step >= 1; step--) begin
      if (can[(32'(turn_q) + step) % 3]) begin
        choose = '0;
        choose[(32'(turn_q) + step) % 3] = 1'b1;
      end
    end
  end

  assign window_start = choose[PIECE];
  assign ur_pop       = choose[UNSUP];

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_q <= '0;
    end else if (|choose) begin
      turn_q <= choose[PIECE] ? 2'(PIECE) : (choose[LINE] ? 2'(LINE) : 2'(UNSUP));
    end
  end

  // Reads of the chosen piece: its first line now, its second two cycles on
  always_comb begin
    piece_op             = '0;
    piece_op.valid       = ~sel_error;
    piece_op.clear       = 1'b1;
    piece_op.slot        = sel_slot0;
    piece_op.header      = sel_header;
    piece_op.flags.out0  = sel_a0;
    piece_op.flags.sop0  = 1'b1;
    piece_op.flags.eop0  = ~sel_a1;
    piece_op.flags.last0 = ~sel_a1 & sel_last;
    piece_op.flags.out1  = sel_a1;
    piece_op.flags.sop1  = ~sel_a0;
    piece_op.flags.eop1  = ~sel_two;
    piece_op.flags.last1 = ~sel_two & sel_last;

    second_op             = '0;
    second_op.valid       = choose[PIECE] & sel_two & ~sel_error;
    second_op.clear       = 1'b1;
    second_op.slot        = sel_slot1;
    second_op.header      = sel_header;
    second_op.flags.out0  = 1'b1;
    second_op.flags.sop0  = 1'b0;
    second_op.flags.eop0  = ~sel_b1;
    second_op.flags.last0 = ~sel_b1 & sel_last;
    second_op.flags.out1  = sel_b1;
    second_op.flags.sop1  = 1'b0;
    second_op.flags.eop1  = 1'b1;
    second_op.flags.last1 = sel_last;

    line_op             = '0;
    line_op.valid       = ~defer_head.error;
    line_op.slot        = SLOT_BITS'(RING_SLOTS) | SLOT_BITS'(defer_rd_q);
    line_op.header      = defer_header;
    line_op.flags.out0  = defer_head.has0;
    line_op.flags.sop0  = 1'b1;
    line_op.flags.eop0  = ~defer_head.has1;
    line_op.flags.last0 = ~defer_head.has1;
    line_op.flags.out1  = defer_head.has1;
    line_op.flags.sop1  = ~defer_head.has0;
    line_op.flags.eop1  = 1'b1;
    line_op.flags.last1 = 1'b1;

    read_op       = choose[LINE] ? line_op : piece_op;
    read_op.valid = (choose[PIECE] & piece_op.valid) | (choose[LINE] & line_op.valid);
  end

  // Status-only beats: a failed piece, a failed deferred line, an
  // unsupported request
  always_comb begin
    status_next.valid  = (choose[PIECE] & sel_error) | (choose[LINE] & defer_head.error) |
                         choose[UNSUP];
    status_next.header = choose[UNSUP] ? ur_q[ur_rd_q] : (choose[LINE] ? defer_header : sel_header);
  end

  // Reservations and spending
  always_comb begin
    op_set     = '0;
    out_set    = '0;
    spend_read = 5'b00001;
    out_set[2] = bypass & second;
    if (status_next.valid) begin
      spend_read = 5'b00010;
    end
    if (choose[PIECE] && !sel_error) begin
      spend_read = sel_beats;
      op_set[3]  = sel_two;
      out_set[2] = out_set[2] | sel_a0;
      out_set[3] = sel_a1;
      out_set[4] = sel_two;
      out_set[5] = sel_b1;
    end
    if (choose[LINE] && !defer_head.error) begin
      spend_read = 5'b1 << defer_beats;
      out_set[2] = out_set[2] | defer_head.has0;
      out_set[3] = defer_head.has1;
    end
    op_set[4] = line_grant;
  end

  // ===========================================================================
  // Reservations, credits, lines in flight and deferred slots
  // ===========================================================================

  // Spending k credits moves the thermometer down by k and a returned credit
  // moves it up by one. The return is taken first. The read spend and the
  // landing spend both come late, the landing spend from the slot compare of
  // a line that crossed the spine in this cycle, so each pair of them picks
  // one shifted copy in a single AND-OR.
  assign land_sel = {spend_land == 3'd2, spend_land == 3'd1, spend_land == 3'd0};

  always_comb begin
    for (int i = 0; i <= CPL_DEPTH + 6; i++) begin
      if (i == 0) begin
        credit_ret[i] = 1'b1;
      end else if (cpl_credit) begin
        credit_ret[i] = (i - 1 <= CPL_DEPTH) ? credit_q[i - 1] : 1'b0;
      end else begin
        credit_ret[i] = (i <= CPL_DEPTH) ? credit_q[i] : 1'b0;
      end
    end
    for (int k = 0; k <= CPL_DEPTH; k++) begin
      credit_next[k] = (k == 0);
      for (int s = 0; s < 3; s++) begin
        for (int n = 0; n <= 4; n++) begin
          if (k + n <= CPL_DEPTH) begin
            credit_next[k] = credit_next[k] | (land_sel[s] & spend_read[n] & credit_ret[k + n + s]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q       <= 1'b0;
      op_busy_q     <= '0;
      out_busy_q    <= '0;
      credit_q      <= '1;
      flight_q      <= '0;
      defer_wr_q    <= '0;
      defer_rd_q    <= '0;
      defer_count_q <= '0;
    end else begin
      phase_q       <= ~phase_q;
      op_busy_q     <= {op_set[4], op_busy_q[3] | op_set[3], op_busy_q[2]};
      out_busy_q    <= {out_set[5], out_busy_q[4] | out_set[4], out_busy_q[3] | out_set[3],
                        out_busy_q[2] | out_set[2]};
      credit_q      <= credit_next;
      flight_q      <= flight_q + 3'(line_grant) - 3'(arrive_valid);
      defer_wr_q    <= defer_wr_q + DB'(defer);
      defer_rd_q    <= defer_rd_q + DB'(choose[LINE]);
      defer_count_q <= defer_count_q + (DB+1)'(defer) - (DB+1)'(choose[LINE]);
    end
  end

  // Grants: every line in flight may still need a deferred slot, and lines
  // are let in no faster than completion credits come back
  logic [DB+1:0] defer_used;
  logic          room;

  assign defer_used = (DB+2)'(defer_count_q) + (DB+2)'(flight_q);
  assign room       = (defer_used < (DB+2)'(DEFER)) & credit_q[32'(flight_q) + 1];

  // A grant lands in four cycles, so it keeps off the read phase while the
  // ring is in use
  assign land_ok = room & ~(ring_active & (phase_q == READ_PHASE));

  // ===========================================================================
  // Macro operations
  // ===========================================================================

  op_t                  land_op;
  op_t                  op_next;
  logic                 ram1_valid_q;
  logic                 ram1_write_q;
  logic                 ram1_has1_q;
  logic                 ram1_two_q;
  logic [SLOT_BITS-1:0] ram1_slot_q;
  header_t              ram1_header_q;
  flags_t               ram1_flags_q;
  logic                 beat1_valid_q;
  header_t              beat1_header_q;
  logic [2:0]           beat1_flags_q;

  // A landing ring line or deferred line is written in the cycle it lands
  always_comb begin
    land_op       = '0;
    land_op.valid = ring_line | defer;
    land_op.write = 1'b1;
    land_op.has0  = ~arrive_beat;
    land_op.has1  = arrive_has1;
    land_op.two   = arrive_two;
    land_op.slot  = ring_line ? arrive_slot : (SLOT_BITS'(RING_SLOTS) | SLOT_BITS'(defer_wr_q));
  end

  always_comb begin
    op_next = '0;
    if (land_op.valid) begin
      op_next = land_op;
    end else if (read_op.valid) begin
      op_next = read_op;
    end else if (second_q2.valid) begin
      op_next = second_q2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_q.valid      <= 1'b0;
      ram1_valid_q    <= 1'b0;
      beat1_valid_q   <= 1'b0;
      second_q1.valid <= 1'b0;
      second_q2.valid <= 1'b0;
      status_q.valid  <= 1'b0;
    end else begin
      op_q.valid      <= op_next.valid;
      ram1_valid_q    <= op_q.valid;
      beat1_valid_q   <= ram1_valid_q & ~ram1_write_q & ram1_flags_q.out1;
      second_q1.valid <= second_op.valid;
      second_q2.valid <= second_q1.valid;
      status_q.valid  <= status_next.valid;
    end
  end

  always_ff @(posedge clk) begin
    op_q.write        <= op_next.write;
    op_q.has0         <= op_next.has0;
    op_q.has1         <= op_next.has1;
    op_q.two          <= op_next.two;
    op_q.clear        <= op_next.clear;
    op_q.slot         <= op_next.slot;
    op_q.header       <= op_next.header;
    op_q.flags        <= op_next.flags;
    ram1_write_q      <= op_q.write;
    ram1_has1_q       <= op_q.has1;
    ram1_two_q        <= op_q.two;
    ram1_slot_q       <= op_q.slot;
    ram1_header_q     <= op_q.header;
    ram1_flags_q      <= op_q.flags;
    beat1_header_q    <= ram1_header_q;
    beat1_flags_q     <= {ram1_flags_q.sop1, ram1_flags_q.eop1, ram1_flags_q.last1};
    second_q1.write   <= second_op.write;
    second_q1.has0    <= second_op.has0;
    second_q1.has1    <= second_op.has1;
    second_q1.two     <= second_op.two;
    second_q1.clear   <= second_op.clear;
    second_q1.slot    <= second_op.slot;
    second_q1.header  <= second_op.header;
    second_q1.flags   <= second_op.flags;
    second_q2.write   <= second_q1.write;
    second_q2.has0    <= second_q1.has0;
    second_q2.has1    <= second_q1.has1;
    second_q2.two     <= second_q1.two;
    second_q2.clear   <= second_q1.clear;
    second_q2.slot    <= second_q1.slot;
    second_q2.header  <= second_q1.header;
    second_q2.flags   <= second_q1.flags;
    status_q.header   <= status_next.header;
  end

  assign ram0_ce    = op_q.valid & (~op_q.write | op_q.has0);
  assign ram0_we    = op_q.write;
  assign ram0_addr  = op_q.slot;
  assign ram0_wdata = land_data;
  assign ram1_ce    = ram1_valid_q & (~ram1_write_q | ram1_has1_q);
  assign ram1_we    = ram1_write_q;
  assign ram1_addr  = ram1_slot_q;
  assign ram1_wdata = ram1_two_q ? land_data : land_prev;

  // ===========================================================================
  // Completion beats
  // ===========================================================================

  logic    emit_land0;
  logic    emit_land1;
  logic    emit_read0;
  logic    emit_read1;
  header_t out_header;

  assign emit_land0 = land_q.valid & land_q.flags.out0;
  assign emit_land1 = land2_q.valid & land2_q.flags.out1;
  assign emit_read0 = ram1_valid_q & ~ram1_write_q & ram1_flags_q.out0;
  assign emit_read1 = beat1_valid_q;

  always_comb begin
    cpl_valid  = 1'b1;
    cpl_data   = '0;
    out_header = '0;
    cpl_sop    = 1'b0;
    cpl_eop    = 1'b0;
    cpl_last   = 1'b0;
    if (emit_land0) begin
      cpl_data   = land_data;
      out_header = land_q.header;
      cpl_sop    = land_q.flags.sop0;
      cpl_eop    = land_q.flags.eop0;
      cpl_last   = land_q.flags.last0;
    end else if (emit_land1) begin
      cpl_data   = land_data;
      out_header = land2_q.header;
      cpl_sop    = land2_q.flags.sop1;
      cpl_eop    = land2_q.flags.eop1;
      cpl_last   = land2_q.flags.last1;
    end else if (status_q.valid) begin
      out_header = status_q.header;
      cpl_sop    = 1'b1;
      cpl_eop    = 1'b1;
      cpl_last   = 1'b1;
    end else if (emit_read0) begin
      cpl_data   = ram0_rdata;
      out_header = ram1_header_q;
      cpl_sop    = ram1_flags_q.sop0;
      cpl_eop    = ram1_flags_q.eop0;
      cpl_last   = ram1_flags_q.last0;
    end else if (emit_read1) begin
      cpl_data   = ram1_rdata;
      out_header = beat1_header_q;
      {cpl_sop, cpl_eop, cpl_last} = beat1_flags_q;
    end else begin
      cpl_valid  = 1'b0;
    end
  end

  assign cpl_tag    = out_header.tag;
  assign cpl_status = out_header.status;
  assign cpl_attr   = out_header.attr;
  assign cpl_tc     = out_header.tc;
  assign cpl_lower  = out_header.lower;
  assign cpl_bcount = out_header.bcount;

  assign busy_clear = cpl_valid & cpl_last;
  assign busy_tag   = out_header.tag;

  assign idle = ~land_q.valid & ~land2_q.valid & ~op_q.valid & ~ram1_valid_q &
                ~beat1_valid_q & ~second_q1.valid & ~second_q2.valid & ~status_q.valid &
                (defer_count_q == '0) & (ur_count_q == '0) & (flight_q == '0) &
                ~set_q & window_idle & slots_empty;

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Checks run from the first reset cycle on. The flag starts at 0 even
  // where the simulator fills every register with random values or ones.
  bit reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen_q && !rst) begin
      assert ($countones({land_op.valid, read_op.valid, second_q2.valid}) <= 1)
        else $error("two reorder macro operations in one cycle");
      assert ($countones({emit_land0, emit_land1, status_q.valid, emit_read0, emit_read1}) <= 1)
        else $error("two completion beats in one cycle");
      assert (!(op_q.valid && op_q.write && !land_valid))
        else $error("reorder write without a landing beat");
      assert ($countones(piece_sel) <= 1)
        else $error("two pieces chosen");
      assert (!(cpl_credit && credit_q[CPL_DEPTH] && spend_land == '0 && spend_read[0]))
        else $error("completion credit overflow");
      assert ($countones(spend_read) == 1)
        else $error("read spend not one-hot");
    end
  end

endmodule
