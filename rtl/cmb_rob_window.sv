// ----------------------------------------------------------------------------
// cmb_rob_window.sv
// Oldest multi-line requests and their next pieces
// ----------------------------------------------------------------------------

module cmb_rob_window
  import cmb_pkg::*;
#(
  parameter int RING_SLOTS = 248
) (
  input  logic                   clk,
  input  logic                   rst,

  // Request state reads, in slot order
  input  logic                   state_avail,
  output logic                   state_req,
  output logic [SLOT_BITS-1:0]   state_slot,
  input  logic                   state_grant,
  input  logic                   state_valid,
  input  logic [HTAG_BITS-1:0]   state_tag,
  input  logic [2:0]             state_attr,
  input  logic [2:0]             state_tc,
  input  logic [6:0]             state_lower,
  input  logic [LEN_BITS-1:0]    state_len,
  input  logic [3:0]             state_lines,

  // Lines landing in the ring
  input  logic                   snoop_valid,
  input  logic [SLOT_BITS-1:0]   snoop_slot,
  input  logic                   snoop_error,

  // A landing line that alone is the next piece of its request
  output logic                   pass_valid,
  output logic                   pass_last,
  output logic [HTAG_BITS-1:0]   pass_tag,
  output logic [2:0]             pass_attr,
  output logic [2:0]             pass_tc,
  output logic [6:0]             pass_lower,
  output logic [BCOUNT_BITS-1:0] pass_bcount,
  input  logic                   pass_take,

  // Present probes
  output logic [SLOT_BITS-1:0]   probe0_slot,
  output logic [SLOT_BITS-1:0]   probe1_slot,
  input  logic                   probe0_present,
  input  logic                   probe0_error,
  input  logic                   probe1_present,
  input  logic                   probe1_error,

  // Slots of an aborted request
  output logic                   drain_valid,
  output logic [SLOT_BITS-1:0]   drain_slot,
  input  logic                   drain_grant,

  // Next piece of each request, oldest request at the head. A piece has two
  // lines (two), and emits beat 0 of its first line (a0), beat 1 of its first
  // line (a1) and beat 1 of its second line (b1); a second line always
  // emits its beat 0. Its beat count is one-hot.
  output logic [3:0]                  piece_ready,
  output logic [3:0]                  piece_error,
  output logic [3:0]                  piece_two,
  output logic [3:0]                  piece_a0,
  output logic [3:0]                  piece_a1,
  output logic [3:0]                  piece_b1,
  output logic [3:0]                  piece_last,
  output logic [3:0][4:0]             piece_beats,
  output logic [3:0][SLOT_BITS-1:0]   piece_slot0,
  output logic [3:0][SLOT_BITS-1:0]   piece_slot1,
  output logic [3:0][HTAG_BITS-1:0]   piece_tag,
  output logic [3:0][2:0]             piece_attr,
  output logic [3:0][2:0]             piece_tc,
  output logic [3:0][6:0]             piece_lower,
  output logic [3:0][BCOUNT_BITS-1:0] piece_bcount,
  output logic [1:0]                  head,
  input  logic                        start,
  input  logic [3:0]                  start_sel,

  // Slots handed back to the splitter
  output logic                   reclaim_valid,
  output logic [3:0]             reclaim_lines,

  output logic                   idle
);

  localparam int ENTRIES = 4;
  localparam int EB      = 2;

  localparam logic [1:0] ACTIVE = 2'd0;
  localparam logic [1:0] DRAIN  = 2'd1;
  localparam logic [1:0] DONE   = 2'd2;

  function automatic logic [SLOT_BITS-1:0] ring_add(input logic [SLOT_BITS-1:0] slot,
                                                    input logic [3:0] step);
    logic [SLOT_BITS:0] sum;
    sum = {1'b0, slot} + (SLOT_BITS+1)'(step);
    if (sum >= (SLOT_BITS+1)'(RING_SLOTS)) begin
      sum = sum - (SLOT_BITS+1)'(RING_SLOTS);
    end
    return SLOT_BITS'(sum);
  endfunction

  // Request
  logic [ENTRIES-1:0]   valid_q;
  logic [1:0]           mode_q      [ENTRIES];
  logic [SLOT_BITS-1:0] first_q     [ENTRIES];
  logic [3:0]           lines_q     [ENTRIES];
  logic [HTAG_BITS-1:0] tag_q       [ENTRIES];
  logic [2:0]           attr_q      [ENTRIES];
  logic [2:0]           tc_q        [ENTRIES];

  // Progress
  logic [6:0]           lower_q     [ENTRIES];
  logic [LEN_BITS-1:0]  remain_q    [ENTRIES];
  logic [3:0]           line_q      [ENTRIES];
  logic [ENTRIES-1:0]   calc_q;

  // Next piece; a draining request keeps the slot to clear next in slot0
  logic [ENTRIES-1:0]   piece_q;
  logic [ENTRIES-1:0]   probed_q;
  logic [ENTRIES-1:0]   probing_q;
  logic [ENTRIES-1:0]   stale_q;
  logic [SLOT_BITS-1:0] slot0_q     [ENTRIES];
  logic [SLOT_BITS-1:0] slot1_q     [ENTRIES];
  logic [ENTRIES-1:0]   two_q;
  logic [ENTRIES-1:0]   a0_q;
  logic [ENTRIES-1:0]   a1_q;
  logic [ENTRIES-1:0]   b1_q;
  logic [4:0]           beats_q     [ENTRIES];
  logic [ENTRIES-1:0]   plast_q;
  logic [LEN_BITS-1:0]  after_q     [ENTRIES];
  logic [3:0]           nline_q     [ENTRIES];
  logic [ENTRIES-1:0]   ready0_q;
  logic [ENTRIES-1:0]   ready1_q;
  logic [ENTRIES-1:0]   error0_q;
  logic [ENTRIES-1:0]   error1_q;

  logic [EB-1:0]        head_q;
  logic [EB:0]          count_q;
  logic [EB-1:0]        tail;
  logic                 load_wait_q;
  logic [SLOT_BITS-1:0] load_slot_q;

  // ===========================================================================
  // Loader
  // ===========================================================================

  assign tail       = EB'(head_q + EB'(count_q));
  assign state_req  = state_avail & ~load_wait_q & (count_q < (EB+1)'(ENTRIES));
  assign state_slot = load_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_wait_q <= 1'b0;
      load_slot_q <= '0;
    end else begin
      if (state_grant) begin
        load_wait_q <= 1'b1;
      end else if (state_valid) begin
        load_wait_q <= 1'b0;
      end
      if (state_valid) begin
        load_slot_q <= ring_add(load_slot_q, state_lines);
      end
    end
  end

  // ===========================================================================
  // Piece calculator: takes a request in one cycle, writes its piece in the
  // next
  // ===========================================================================

  logic [EB-1:0]        calc_pick;
  logic                 calc_go;
  logic                 cv_q;
  logic [EB-1:0]        ce_q;
  logic [SLOT_BITS-1:0] c_slot0_q;
  logic [SLOT_BITS-1:0] c_slot1_q;
  logic [3:0]           c_line_q;
  logic [6:0]           c_lower_q;
  logic [LEN_BITS-1:0]  c_remain_q;
  logic [LEN_BITS:0]    calc_sum;
  logic                 calc_last;
  logic [1:0]           calc_end;
  logic [LEN_BITS-1:0]  calc_after;
  logic                 calc_two;
  logic                 calc_a0;
  logic                 calc_a1;
  logic                 calc_b1;

  always_comb begin
    calc_pick = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (valid_q[e] && calc_q[e]) begin
        calc_pick = EB'(e);
      end
    end
  end

  assign calc_go = |(valid_q & calc_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      cv_q <= 1'b0;
    end else begin
      cv_q <= calc_go;
    end
  end

  always_ff @(posedge clk) begin
    ce_q       <= calc_pick;
    c_slot0_q  <= ring_add(first_q[calc_pick], line_q[calc_pick]);
    c_slot1_q  <= ring_add(first_q[calc_pick], line_q[calc_pick] + 4'd1);
    c_line_q   <= line_q[calc_pick];
    c_lower_q  <= lower_q[calc_pick];
    c_remain_q <= remain_q[calc_pick];
  end

  // The piece runs to the next 128-byte boundary or to the end of the
  // request, whichever comes first: the end of the request relative to the
  // block decides both
  assign calc_sum   = (LEN_BITS+1)'(c_lower_q) + (LEN_BITS+1)'(c_remain_q);
  assign calc_last  = (calc_sum <= (LEN_BITS+1)'(128));
  assign calc_end   = ~calc_last ? 2'd3 : (calc_sum[4:0] == 5'd0) ? 2'(calc_sum[6:5] - 2'd1) :
                                                                  calc_sum[6:5];
  assign calc_after = calc_last ? '0 : LEN_BITS'(calc_sum - (LEN_BITS+1)'(128));
  assign calc_two   = ~c_lower_q[6] & calc_end[1];
  assign calc_a0    = ~c_lower_q[5];
  assign calc_a1    = calc_two | calc_end[0];
  assign calc_b1    = calc_two & calc_end[0];

  // ===========================================================================
  // Probe of the present bits: issue, read, apply
  // ===========================================================================

  logic [ENTRIES-1:0]   probe_want;
  logic [EB-1:0]        probe_pick;
  logic                 probe_go;
  logic                 pa_q;
  logic [EB-1:0]        pa_entry_q;
  logic                 pa_drain_q;
  logic [SLOT_BITS-1:0] pa_slot0_q;
  logic [SLOT_BITS-1:0] pa_slot1_q;
  logic                 pb_q;
  logic [EB-1:0]        pb_entry_q;
  logic                 pb_drain_q;
  logic                 pb_present0_q;
  logic                 pb_error0_q;
  logic                 pb_present1_q;
  logic                 pb_error1_q;
  logic [SLOT_BITS-1:0] pb_slot0_q;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      probe_want[e] = valid_q[e] & ~probing_q[e] &
                      (((mode_q[e] == ACTIVE) & piece_q[e] & ~probed_q[e]) | (mode_q[e] == DRAIN));
    end
    probe_pick = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (probe_want[e]) begin
        probe_pick = EB'(e);
      end
    end
  end

  assign probe_go = |probe_want;

  always_ff @(posedge clk) begin
    if (rst) begin
      pa_q <= 1'b0;
      pb_q <= 1'b0;
    end else begin
      pa_q <= probe_go;
      pb_q <= pa_q;
    end
  end

  always_ff @(posedge clk) begin
    pa_entry_q    <= probe_pick;
    pa_drain_q    <= (mode_q[probe_pick] == DRAIN);
    pa_slot0_q    <= slot0_q[probe_pick];
    pa_slot1_q    <= slot1_q[probe_pick];
    pb_entry_q    <= pa_entry_q;
    pb_drain_q    <= pa_drain_q;
    pb_present0_q <= probe0_present;
    pb_error0_q   <= probe0_error;
    pb_present1_q <= probe1_present;
    pb_error1_q   <= probe1_error;
    pb_slot0_q    <= pa_slot0_q;
  end

  assign probe0_slot = pa_slot0_q;
  assign probe1_slot = pa_slot1_q;

  // A draining request clears each of its slots once its line has landed
  assign drain_valid = pb_q & pb_drain_q & pb_present0_q;
  assign drain_slot  = pb_slot0_q;

  // ===========================================================================
  // Pieces offered to the scheduler
  // ===========================================================================

  logic [ENTRIES-1:0] ready;
  logic               start_q;
  logic [ENTRIES-1:0] start_sel_q;
  logic               pass_q;
  logic [EB-1:0]      pass_entry_q;
  logic [ENTRIES-1:0] taken;

  // A piece taken in one cycle advances its request in the next, and the
  // request offers nothing meanwhile
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      taken[e] = (start_q & start_sel_q[e]) | (pass_q & (pass_entry_q == EB'(e)));
      ready[e] = valid_q[e] & (mode_q[e] == ACTIVE) & piece_q[e] & probed_q[e] & ~taken[e] &
                 ready0_q[e] & (~two_q[e] | ready1_q[e]);
      piece_ready[e]  = ready[e];
      piece_error[e]  = error0_q[e] | (two_q[e] & error1_q[e]);
      piece_two[e]    = two_q[e];
      piece_a0[e]     = a0_q[e];
      piece_a1[e]     = a1_q[e];
      piece_b1[e]     = b1_q[e];
      piece_last[e]   = plast_q[e];
      piece_beats[e]  = beats_q[e];
      piece_slot0[e]  = slot0_q[e];
      piece_slot1[e]  = slot1_q[e];
      piece_tag[e]    = tag_q[e];
      piece_attr[e]   = attr_q[e];
      piece_tc[e]     = tc_q[e];
      piece_lower[e]  = lower_q[e];
      piece_bcount[e] = BCOUNT_BITS'(remain_q[e]);
    end
  end

  assign head = head_q;

  // ===========================================================================
  // Pass: a landing line that alone makes up its request's next piece
  // ===========================================================================

  logic [ENTRIES-1:0] pass_hit;
  logic [EB-1:0]      pass_entry;

  always_comb begin
    pass_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pass_hit[e] = snoop_valid & ~snoop_error & valid_q[e] & (mode_q[e] == ACTIVE) & piece_q[e] &
                    ~taken[e] & ~two_q[e] & (snoop_slot == slot0_q[e]);
      if (pass_hit[e]) begin
        pass_entry = EB'(e);
      end
    end
  end

  assign pass_valid  = |pass_hit;
  assign pass_last   = plast_q[pass_entry];
  assign pass_tag    = tag_q[pass_entry];
  assign pass_attr   = attr_q[pass_entry];
  assign pass_tc     = tc_q[pass_entry];
  assign pass_lower  = lower_q[pass_entry];
  assign pass_bcount = BCOUNT_BITS'(remain_q[pass_entry]);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      pass_q  <= 1'b0;
    end else begin
      start_q <= start;
      pass_q  <= pass_take;
    end
  end

  always_ff @(posedge clk) begin
    start_sel_q  <= start_sel;
    pass_entry_q <= pass_entry;
  end

  // ===========================================================================
  // Entries
  // ===========================================================================

  logic reclaim;

  assign reclaim       = valid_q[head_q] & (mode_q[head_q] == DONE) & (count_q != '0);
  assign reclaim_valid = reclaim;
  assign reclaim_lines = lines_q[head_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      head_q  <= '0;
      count_q <= '0;
    end else begin
      if (reclaim) begin
        valid_q[head_q] <= 1'b0;
        head_q          <= head_q + EB'(1);
      end
      if (state_valid) begin
        valid_q[tail] <= 1'b1;
      end
      count_q <= count_q + (EB+1)'(state_valid) - (EB+1)'(reclaim);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic loaded;
    logic issued;
    logic calced;
    logic applied;
    logic drained;
    logic failed;
    logic hit0;
    logic hit1;

    assign loaded  = state_valid & (tail == EB'(e));
    assign issued  = calc_go & (calc_pick == EB'(e));
    assign calced  = cv_q & (ce_q == EB'(e));
    assign applied = pb_q & (pb_entry_q == EB'(e));
    assign drained = drain_valid & drain_grant & (pb_entry_q == EB'(e));
    assign failed  = start_q & start_sel_q[e] & piece_error[e];
    assign hit0    = snoop_valid & (snoop_slot == slot0_q[e]);
    assign hit1    = snoop_valid & two_q[e] & (snoop_slot == slot1_q[e]);

    // Request fields
    always_ff @(posedge clk) begin
      if (loaded) begin
        first_q[e] <= load_slot_q;
        lines_q[e] <= state_lines;
        tag_q[e]   <= state_tag;
        attr_q[e]  <= state_attr;
        tc_q[e]    <= state_tc;
      end
    end

    // Mode and piece state
    always_ff @(posedge clk) begin
      if (rst) begin
        mode_q[e]    <= ACTIVE;
        calc_q[e]    <= 1'b0;
        piece_q[e]   <= 1'b0;
        probed_q[e]  <= 1'b0;
        probing_q[e] <= 1'b0;
        stale_q[e]   <= 1'b0;
      end else if (loaded) begin
        mode_q[e]    <= ACTIVE;
        calc_q[e]    <= 1'b1;
        piece_q[e]   <= 1'b0;
        probed_q[e]  <= 1'b0;
        probing_q[e] <= 1'b0;
        stale_q[e]   <= 1'b0;
      end else begin
        if (issued) begin
          calc_q[e] <= 1'b0;
        end

        // A probe in flight when the piece changes is stale
        if (probe_go && probe_pick == EB'(e)) begin
          probing_q[e] <= 1'b1;
          stale_q[e]   <= taken[e];
        end else if (probing_q[e] && (calced || taken[e])) begin
          stale_q[e] <= 1'b1;
        end
        if (applied) begin
          probing_q[e] <= 1'b0;
          if (!pb_drain_q && !stale_q[e] && !taken[e] && !calced) begin
            probed_q[e] <= 1'b1;
          end
        end

        if (calced) begin
          piece_q[e]  <= 1'b1;
          probed_q[e] <= 1'b0;
        end

        if (taken[e]) begin
          piece_q[e] <= 1'b0;
          if (failed) begin
            mode_q[e] <= DRAIN;
          end else if (plast_q[e]) begin
            mode_q[e] <= DONE;
          end else begin
            calc_q[e] <= 1'b1;
          end
        end
        if (drained && line_q[e] + 4'd1 == lines_q[e]) begin
          mode_q[e] <= DONE;
        end
      end
    end

    // Progress
    always_ff @(posedge clk) begin
      if (loaded) begin
        lower_q[e]  <= state_lower;
        remain_q[e] <= state_len;
        line_q[e]   <= '0;
      end else if (taken[e] && !failed) begin
        lower_q[e]  <= '0;
        remain_q[e] <= after_q[e];
        line_q[e]   <= nline_q[e];
      end else if (drained) begin
        line_q[e]   <= line_q[e] + 4'd1;
      end
    end

    // Piece fields
    always_ff @(posedge clk) begin
      if (calced) begin
        slot0_q[e]  <= c_slot0_q;
        slot1_q[e]  <= c_slot1_q;
        two_q[e]    <= calc_two;
        a0_q[e]     <= calc_a0;
        a1_q[e]     <= calc_a1;
        b1_q[e]     <= calc_b1;
        beats_q[e]  <= 5'b1 << (3'(calc_a0) + 3'(calc_a1) + 3'(calc_two) + 3'(calc_b1));
        plast_q[e]  <= calc_last;
        after_q[e]  <= calc_after;
        nline_q[e]  <= c_line_q + 4'd1 + 4'(calc_two);
      end else if (drained) begin
        slot0_q[e]  <= ring_add(slot0_q[e], 4'd1);
      end
    end

    // Lines of the piece seen landing or found present
    always_ff @(posedge clk) begin
      if (calced) begin
        ready0_q[e] <= 1'b0;
        ready1_q[e] <= 1'b0;
        error0_q[e] <= 1'b0;
        error1_q[e] <= 1'b0;
      end else if (piece_q[e]) begin
        if (hit0 || (applied && !pb_drain_q && !stale_q[e] && pb_present0_q)) begin
          ready0_q[e] <= 1'b1;
          error0_q[e] <= hit0 ? snoop_error : pb_error0_q;
        end
        if (hit1 || (applied && !pb_drain_q && !stale_q[e] && pb_present1_q)) begin
          ready1_q[e] <= 1'b1;
          error1_q[e] <= hit1 ? snoop_error : pb_error1_q;
        end
      end
    end
  end

  assign idle = (count_q == '0) & ~load_wait_q;

endmodule
