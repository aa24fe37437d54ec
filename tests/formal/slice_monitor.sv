// ----------------------------------------------------------------------------
// slice_monitor.sv
// Where slice mutants 15 and 27 could differ
// ----------------------------------------------------------------------------

// One copy of cmb_slice, with the fabric-side fill buffer and miss request
// queue cut to their core-side interfaces. Each mutant changes one net, so
// the mutant runs exactly as this copy for as long as the changed net agrees
// with the original wherever it reaches a flop. The checks below state that
// for every reachable state. Flops and the probed nets are on formal_state
// and formal_probe, laid out by state_map.svh.
module slice_monitor (
  input  logic                                clk,
  input  logic                                core_rst,
  input  logic                                sp_req_valid,
  input  logic                                sp_req_notify,
  input  logic [cmb_pkg::SLICE_LINE_BITS-1:0] sp_req_line,
  input  logic [cmb_pkg::SLOT_BITS-1:0]       sp_req_slot,
  input  logic [1:0]                          sp_req_beats,
  input  logic [cmb_pkg::META_BITS-1:0]       sp_req_meta,
  input  logic                                sp_ret_grant,
  input  logic                                sp_ar_ready,
  input  logic                                done_valid,
  input  logic [cmb_pkg::ENTRY_BITS-1:0]      done_entry,
  input  logic                                done_error,
  input  logic [cmb_pkg::BEAT_BITS-1:0]       buffer_data,
  input  logic                                sp_cfg_enable,
  input  logic [cmb_pkg::HALF_BITS-1:0]       mem0_rdata,
  input  logic [cmb_pkg::HALF_BITS-1:0]       mem1_rdata
);

  // Sizes
  localparam int MISS_ENTRIES = cmb_pkg::MISS_ENTRIES;
  localparam int ENTRY_BITS   = cmb_pkg::ENTRY_BITS;

`include "state_map.svh"

  localparam logic [1:0] FILL_IDLE   = 2'd0;
  localparam logic [1:0] FILL_READER = 2'd2;
  localparam logic [1:0] OP_LOOKUP   = 2'd0;

  // ---------------------------------------------------------------------------
  // Slice
  // ---------------------------------------------------------------------------

  logic                    ar_valid;
  logic [ENTRY_BITS-1:0]   ar_entry;
  logic [STATE_BITS-1:0]   state;
  logic [PROBE_BITS-1:0]   probe;

  cmb_slice_orig u_slice (
    .core_clk      (clk),
    .fab_clk       (clk),
    .core_rst      (core_rst),
    .fab_rst       (core_rst),
    .sp_req_valid  (sp_req_valid),
    .sp_req_notify (sp_req_notify),
    .sp_req_line   (sp_req_line),
    .sp_req_slot   (sp_req_slot),
    .sp_req_beats  (sp_req_beats),
    .sp_req_meta   (sp_req_meta),
    .sp_req_credit (),
    .sp_ret_ready  (),
    .sp_ret_grant  (sp_ret_grant),
    .sp_ret_valid  (),
    .sp_ret_beat   (),
    .sp_ret_data   (),
    .sp_ret_slot   (),
    .sp_ret_meta   (),
    .sp_ret_error  (),
    .sp_ar_valid   (ar_valid),
    .sp_ar_ready   (sp_ar_ready),
    .sp_ar_line    (),
    .sp_ar_entry   (ar_entry),
    .sp_fill_valid (done_valid),
    .sp_fill_entry (done_entry),
    .sp_fill_last  (1'b1),
    .sp_fill_error (done_error),
    .sp_fill_data  (buffer_data),
    .sp_evt_hit    (),
    .sp_evt_miss   (),
    .sp_evt_merge  (),
    .sp_cfg_enable (sp_cfg_enable),
    .sp_cfg_idle   (),
    .mem0_ce       (),
    .mem0_we       (),
    .mem0_addr     (),
    .mem0_wdata    (),
    .mem0_rdata    (mem0_rdata),
    .mem1_ce       (),
    .mem1_we       (),
    .mem1_addr     (),
    .mem1_wdata    (),
    .mem1_rdata    (mem1_rdata),
    .scan_en       (1'b0),  // functional mode (specification, section 1.3)
    .scan_in       (2'b00),
    .scan_out      (),
    .formal_state  (state),
    .formal_probe  (probe)
  );

  // ---------------------------------------------------------------------------
  // Fields
  // ---------------------------------------------------------------------------

  logic                    rst_q;
  logic [MISS_ENTRIES-1:0] busy;
  logic [MISS_ENTRIES-1:0] free;
  logic [2:0]              count [MISS_ENTRIES];
  logic [1:0]              fill_state;
  logic [MISS_ENTRIES-1:0] fill_entry;
  logic [1:0]              fill_reader;
  logic                    d_valid;
  logic [1:0]              d_op;
  logic                    second_q;
  logic [4:0]              used;

  assign rst_q       = state[S_core_rst_q];
  assign busy        = state[S_u_miss_busy_q +: MISS_ENTRIES];
  assign free        = state[S_u_miss_free_q +: MISS_ENTRIES];
  assign count[0]    = state[S_u_miss_count_q_0 +: 3];
  assign count[1]    = state[S_u_miss_count_q_1 +: 3];
  assign count[2]    = state[S_u_miss_count_q_2 +: 3];
  assign count[3]    = state[S_u_miss_count_q_3 +: 3];
  assign fill_state  = state[S_u_pipe_fill_state_q +: 2];
  assign fill_entry  = state[S_u_pipe_fill_entry_q +: MISS_ENTRIES];
  assign fill_reader = state[S_u_pipe_fill_reader_q +: 2];
  assign d_valid     = state[S_u_pipe_d_valid_q];
  assign d_op        = state[S_u_pipe_d_op_q +: 2];
  assign second_q    = state[S_u_pipe_second_q];
  assign used        = state[S_u_inq_used_q +: 5];

  logic                    queue_empty;
  logic                    ret_empty;
  logic                    pipe_idle;
  logic [MISS_ENTRIES-1:0] merge_sel;
  logic                    start_fill;
  logic                    start_lookup;
  logic                    alloc;
  logic                    merge;
  logic                    ret_reserve;

  assign queue_empty  = probe[P_queue_empty];
  assign ret_empty    = probe[P_ret_empty];
  assign pipe_idle    = probe[P_pipe_idle];
  assign merge_sel    = probe[P_u_miss_merge_sel +: MISS_ENTRIES];
  assign start_fill   = probe[P_u_pipe_start_fill];
  assign start_lookup = probe[P_u_pipe_start_lookup];
  assign alloc        = probe[P_alloc];
  assign merge        = probe[P_merge];
  assign ret_reserve  = probe[P_ret_reserve];

  // ---------------------------------------------------------------------------
  // Completed fills owed to the slice
  // ---------------------------------------------------------------------------

  // An entry owes a fill from the cycle after its AR push until the fill
  // engine takes its entry number. The slice's registered core reset drops
  // every owed fill, as a reset clears both ends of the fill path.
  logic [MISS_ENTRIES-1:0] owed_q;
  logic                    done_take;

  assign done_take = (fill_state == FILL_IDLE) & done_valid;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      owed_q <= '0;
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (ar_valid && ar_entry == ENTRY_BITS'(e)) begin
          owed_q[e] <= 1'b1;
        end else if (done_take && done_entry == ENTRY_BITS'(e)) begin
          owed_q[e] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Start in a reset cycle, because every port is defined only after a
  // reset (interface specification, sections 1 and 9)
  always @* begin
    if ($initstate) begin
      assume (rst_q);
      assume (owed_q == '0);
    end
  end

  // Completed fills only for owed entries. The AXI4 port returns beats only
  // for issued reads and reissues no ID before both beats are back, and the
  // read master drops beats of reads issued before a reset (interface
  // specification, sections 5, 9 and 10.3).
`ifndef DROP_FILL_RULE
  always @* begin
    if (!rst_q && done_valid) begin
      assume (done_entry < ENTRY_BITS'(MISS_ENTRIES));
      assume (owed_q[done_entry[1:0]]);
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Mutant 27
  // ---------------------------------------------------------------------------

  // The mutated idle drops the decision and fill terms. It reaches only the
  // slice's idle flop, through the queue, entry and return terms, and that
  // flop loads 1 while the registered reset is high.
`ifdef MUTANT_27
  always @* begin
    if (!rst_q && queue_empty && busy == '0 && ret_empty && !done_valid && !second_q) begin
      assert (pipe_idle);
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Mutant 15
  // ---------------------------------------------------------------------------

  // The mutated enable also writes reader slot 3 of entry 0 on a merge at
  // count 1. Those three flops may then differ from the original's until the
  // merge at count 3 writes them in both. They reach the rest of the slice
  // only through the entry read of the fill sequence, and the decision
  // registers loaded from it reach flops only through a lookup's allocation
  // or merge or a return reservation.
`ifdef MUTANT_15
  logic mutant_write;
  logic original_write;
  logic slot_differs_q;
  logic decision_differs_q;

  assign mutant_write   = merge_sel[0] & ((count[0] | 3'b010) == 3'd3);
  assign original_write = merge_sel[0] & (count[0] == 3'd3);

  always_ff @(posedge clk) begin
    if (original_write) begin
      slot_differs_q <= 1'b0;
    end else if (mutant_write) begin
      slot_differs_q <= 1'b1;
    end
    if (start_fill) begin
      decision_differs_q <= fill_entry[0] & (fill_reader == 2'd3) & slot_differs_q;
    end else if (start_lookup) begin
      decision_differs_q <= 1'b0;
    end
  end

  always @* begin
    if ($initstate) begin
      assume (!slot_differs_q);
      assume (!decision_differs_q);
    end
  end

  // A fill reader step never reads a slot that may differ, so its room
  // check and decision registers agree
  always @* begin
    assert (!(fill_state == FILL_READER && fill_entry[0] && fill_reader == 2'd3 && slot_differs_q));
  end

  // Decision registers that may differ, from an install step, are reloaded
  // before any use
  always @* begin
    assert (!(decision_differs_q && (alloc || merge || ret_reserve)));
  end


  // Reachability witnesses, each expected to fail after the first reset: a
  // merge at count 1 that leaves the slot differing, and a fill step that
  // reads slot 3 of entry 0
  logic settled_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      settled_q <= 1'b1;
    end
  end

  always @* begin
    if ($initstate) begin
      assume (!settled_q);
    end
  end

`ifdef WITNESS_SLOT_DIFFERS
  always @* begin
    assert (!(settled_q && mutant_write && !original_write));
  end
`endif
`ifdef WITNESS_SLOT_READ
  always @* begin
    assert (!(settled_q && fill_state == FILL_READER && fill_entry[0] && fill_reader == 2'd3));
  end
`endif
`endif

  // ---------------------------------------------------------------------------
  // Checks of the fill model
  // ---------------------------------------------------------------------------

  // These hold only with the fill rule, so they are left out where it is
  // dropped
`ifndef DROP_FILL_RULE
  always @* begin
    if (!rst_q) begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        assert (count[e] <= 3'd4);
        if (busy[e]) begin
          assert (count[e] != 3'd0);
        end
        if (owed_q[e]) begin
          assert (busy[e]);
          assert (!(fill_state != FILL_IDLE && fill_entry[e]));
        end
        if (fill_state == FILL_READER && fill_entry[e]) begin
          assert ({1'b0, fill_reader} < count[e]);
        end
      end
      assert ((free & busy) == '0);
      if (fill_state != FILL_IDLE) begin
        assert ((fill_entry & busy) != '0);
      end
      if (d_valid && d_op != OP_LOOKUP) begin
        assert ((fill_entry & busy) != '0);
      end
      if (d_valid && d_op == OP_LOOKUP) begin
        assert (used[0]);
      end
    end
  end
`endif

endmodule
