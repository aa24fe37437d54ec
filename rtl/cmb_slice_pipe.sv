// ----------------------------------------------------------------------------
// cmb_slice_pipe.sv
// Slice lookup and fill pipeline with macro port
// ----------------------------------------------------------------------------

module cmb_slice_pipe
  import cmb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       cfg_enable,

  // Input queue
  input  logic                       look_valid,
  input  logic                       look_notify,
  input  logic [SLICE_LINE_BITS-1:0] look_line,
  input  logic [SLOT_BITS-1:0]       look_slot,
  input  logic [1:0]                 look_beats,
  input  logic [META_BITS-1:0]       look_meta,
  output logic                       second_next,
  output logic                       pop,

  // Tag array
  input  logic [WAYS-1:0]            look_hit,
  input  logic [WAYS-1:0]            look_pending,
  input  logic [WAY_BITS-1:0]        look_victim_start,
  output logic                       tag_wr_en,
  output logic [SET_BITS-1:0]        tag_wr_set,
  output logic [WAY_BITS-1:0]        tag_wr_way,
  output logic                       tag_wr_valid,
  output logic                       tag_wr_pending,
  output logic                       tag_wr_tag_en,
  output logic [TAG_BITS-1:0]        tag_wr_tag,
  output logic                       tag_clear,

  // Miss entries
  input  logic [MISS_ENTRIES-1:0]    look_match,
  input  logic [MISS_ENTRIES-1:0]    entry_stale,
  input  logic [MISS_ENTRIES-1:0]    entry_done,
  input  logic [MISS_ENTRIES-1:0]    entry_full,
  input  logic                       free_any,
  input  logic [MISS_ENTRIES-1:0]    free_entry,
  input  logic [ENTRY_BITS-1:0]      free_index,
  output logic                       alloc,
  output logic [SLICE_LINE_BITS-1:0] alloc_line,
  output logic [WAY_BITS-1:0]        alloc_way,
  output logic                       alloc_stale,
  output logic                       merge,
  output logic [MISS_ENTRIES-1:0]    merge_entry,
  output logic [SLOT_BITS-1:0]       reader_slot,
  output logic [1:0]                 reader_beats,
  output logic [META_BITS-1:0]       reader_meta,
  output logic                       mark_stale,
  output logic [MISS_ENTRIES-1:0]    mark_entry,
  output logic                       stale_all,
  output logic [MISS_ENTRIES-1:0]    fill_entry,
  output logic                       set_done,
  output logic                       release_entry,
  output logic [1:0]                 read_reader,
  input  logic [SET_BITS-1:0]        read_set,
  input  logic [WAY_BITS-1:0]        read_way,
  input  logic [2:0]                 read_count,
  input  logic [SLOT_BITS-1:0]       read_slot,
  input  logic [1:0]                 read_beats,
  input  logic [META_BITS-1:0]       read_meta,

  // Completed fills
  input  logic                       done_valid,
  input  logic [ENTRY_BITS-1:0]      done_entry,
  input  logic                       done_error,
  output logic                       done_pop,
  output logic                       buffer_beat,
  input  logic [BEAT_BITS-1:0]       buffer_data,

  // Miss requests
  output logic                       ar_push,
  output logic [SLICE_LINE_BITS-1:0] ar_line,
  output logic [ENTRY_BITS-1:0]      ar_entry,
  input  logic                       ar_ready,

  // Return buffer
  output logic                       ret_reserve,
  output logic [SLOT_BITS-1:0]       ret_slot,
  output logic [1:0]                 ret_beats,
  output logic [META_BITS-1:0]       ret_meta,
  output logic                       ret_error,
  input  logic                       room_one,
  input  logic                       room_two,

  // Data macros
  output logic                       mem0_ce,
  output logic                       mem0_we,
  output logic [SRAM_ADDR_BITS-1:0]  mem0_addr,
  output logic [HALF_BITS-1:0]       mem0_wdata,
  output logic                       mem1_ce,
  output logic                       mem1_we,
  output logic [SRAM_ADDR_BITS-1:0]  mem1_addr,
  output logic [HALF_BITS-1:0]       mem1_wdata,

  // Events and status
  output logic                       evt_hit,
  output logic                       evt_miss,
  output logic                       evt_merge,
  output logic                       idle
);

  localparam int ENTRIES = MISS_ENTRIES;

  typedef enum logic [1:0] {
    OP_LOOKUP,
    OP_INSTALL,
    OP_READER
  } op_t;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_INSTALL,
    FILL_READER
  } fill_state_t;

  // Configuration
  logic                       enable_q;
  logic                       enable_prev_q;
  logic                       enable_rise;
  logic                       enable_fall;

  // Scheduling
  logic                       fill_wait;
  logic                       fill_room;
  logic                       fill_request;
  logic                       start_fill;
  logic                       may_start;
  logic                       start_lookup;
  logic                       look_one;
  logic                       look_second_q;
  logic                       keep_lookup;

  // Decision stage registers
  logic                       d_valid_q;
  op_t                        d_op_q;
  logic                       d_notify_q;
  logic [TAG_BITS-1:0]        d_tag_q;
  logic [SET_BITS-1:0]        d_set_q;
  logic [WAY_BITS-1:0]        d_way_q;
  logic [SLOT_BITS-1:0]       d_slot_q;
  logic [1:0]                 d_beats_q;
  logic [META_BITS-1:0]       d_meta_q;
  logic                       d_error_q;
  logic                       d_last_q;
  logic [WAYS-1:0]            d_hit_q;
  logic [WAYS-1:0]            d_pending_q;
  logic [WAY_BITS-1:0]        d_victim_start_q;
  logic [ENTRIES-1:0]         d_match_q;

  // Writes of the previous decision that the registered results missed
  logic                       same_set;
  logic                       same_line;
  logic [WAYS-1:0]            fix_hit_clear_q;
  logic [WAYS-1:0]            fix_pending_q;
  logic                       fix_victim_q;
  logic [WAY_BITS-1:0]        fix_victim_start_q;
  logic [ENTRIES-1:0]         fix_match_q;
  logic [WAYS-1:0]            hit_ways;
  logic [WAYS-1:0]            pending_ways;
  logic [WAY_BITS-1:0]        victim_start;
  logic [ENTRIES-1:0]         match_entries;

  // Decision
  logic                       is_lookup;
  logic                       is_install;
  logic                       is_reader;
  logic                       hit;
  logic                       pending;
  logic [WAY_BITS-1:0]        hit_way;
  logic [WAY_BITS-1:0]        victim;
  logic                       match_stale;
  logic                       match_done;
  logic                       match_full;
  logic                       fill_stale;
  logic                       hit_room;
  logic                       hit_ok;
  logic                       merge_ok;
  logic                       miss_ok;
  logic                       do_hit;
  logic                       do_merge;
  logic                       do_miss;
  logic                       do_invalidate;
  logic                       do_stale;
  logic                       do_finish;

  // Fill sequence
  fill_state_t                fill_state_q;
  logic [ENTRIES-1:0]         fill_entry_q;
  logic                       fill_error_q;
  logic [1:0]                 fill_reader_q;
  logic                       fill_last;

  // Macro port
  logic                       mem_start;
  logic                       mem_write;
  logic                       mem_two;
  logic                       mem_first;
  logic [WAY_BITS-1:0]        mem_way;
  logic                       second_q;
  logic                       second_write_q;
  logic                       mem0_ce_q;
  logic                       mem1_ce_q;
  logic                       mem0_we_q;
  logic                       mem1_we_q;
  logic [SRAM_ADDR_BITS-1:0]  mem0_addr_q;
  logic [SRAM_ADDR_BITS-1:0]  mem1_addr_q;
  logic [BEAT_BITS-1:0]       wdata_q;
  logic                       wdata_clk;

  // Events
  logic                       evt_hit_q;
  logic                       evt_miss_q;
  logic                       evt_merge_q;

  // ---------------------------------------------------------------------------
  // Enable edges
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q      <= 1'b0;
      enable_prev_q <= 1'b0;
    end else begin
      enable_q      <= cfg_enable;
      enable_prev_q <= enable_q;
    end
  end

  assign enable_rise = enable_q & ~enable_prev_q;
  assign enable_fall = ~enable_q & enable_prev_q;

  assign tag_clear = enable_rise;
  assign stale_all = enable_fall;

  // ---------------------------------------------------------------------------
  // Scheduling
  // ---------------------------------------------------------------------------

  // An operation started in cycle s uses the data pair in s+2 and s+3, so a
  // lookup may start behind a one-beat read or a notify, from the second
  // entry. It is dropped at the end of the cycle if the one deciding waits.
  // A fill in progress stops lookups, so return room frees up for its
  // readers, and no lookup starts in the cycle of an enable rise.
  assign fill_wait    = (fill_state_q != FILL_IDLE);
  assign fill_room    = room_two | (room_one & ~&read_beats);
  assign fill_request = (fill_state_q == FILL_INSTALL) |
                        ((fill_state_q == FILL_READER) & fill_room);

  assign start_fill   = ~d_valid_q & fill_request;
  assign may_start    = (~d_valid_q | look_second_q) & ~fill_wait & ~enable_rise;
  assign start_lookup = may_start & look_valid;

  assign look_one    = look_notify | ~&look_beats;
  assign keep_lookup = ~look_second_q | pop;
  assign second_next = start_lookup & keep_lookup & look_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      look_second_q <= 1'b0;
    end else begin
      look_second_q <= second_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill sequence
  // ---------------------------------------------------------------------------

  // A completed fill is written into its way once, and then read back for
  // each merged reader, with only the beats of that reader's mask. The way
  // stays pending until the last read, so it is never chosen as a victim
  // while readers still need it.
  assign done_pop  = (fill_state_q == FILL_IDLE) & done_valid;
  assign fill_last = ({1'b0, fill_reader_q} + 3'd1) == read_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_state_q  <= FILL_IDLE;
      fill_entry_q  <= '0;
      fill_error_q  <= 1'b0;
      fill_reader_q <= '0;
    end else begin
      case (fill_state_q)
        FILL_IDLE: begin
          if (done_valid) begin
            fill_state_q <= FILL_INSTALL;
            for (int e = 0; e < ENTRIES; e++) begin
              fill_entry_q[e] <= (done_entry == ENTRY_BITS'(e));
            end
            fill_error_q <= done_error;
          end
        end
        FILL_INSTALL: begin
          if (start_fill) begin
            fill_state_q  <= FILL_READER;
            fill_reader_q <= '0;
          end
        end
        FILL_READER: begin
          if (start_fill) begin
            if (fill_last) begin
              fill_state_q <= FILL_IDLE;
            end
            fill_reader_q <= fill_reader_q + 2'd1;
          end
        end
        default: begin
          fill_state_q <= FILL_IDLE;
        end
      endcase
    end
  end

  assign fill_entry  = fill_entry_q;
  assign read_reader = fill_reader_q;

  // ---------------------------------------------------------------------------
  // Decision stage registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid_q <= 1'b0;
    end else begin
      d_valid_q <= start_fill | (start_lookup & keep_lookup);
    end
  end

  always_ff @(posedge clk) begin
    if (start_fill) begin
      d_op_q     <= (fill_state_q == FILL_INSTALL) ? OP_INSTALL : OP_READER;
      d_notify_q <= 1'b0;
      d_set_q    <= read_set;
      d_way_q    <= read_way;
      d_slot_q   <= read_slot;
      d_beats_q  <= (fill_state_q == FILL_INSTALL) ? 2'b11 : read_beats;
      d_meta_q   <= read_meta;
      d_error_q  <= fill_error_q;
      d_last_q   <= fill_last;
    end else if (start_lookup) begin
      d_op_q           <= OP_LOOKUP;
      d_notify_q       <= look_notify;
      d_tag_q          <= look_line[SLICE_LINE_BITS-1:SET_BITS];
      d_set_q          <= look_line[SET_BITS-1:0];
      d_slot_q         <= look_slot;
      d_beats_q        <= look_beats;
      d_meta_q         <= look_meta;
      d_error_q        <= 1'b0;
      d_last_q         <= 1'b0;
    end
  end

  // The compare results load in every cycle with no enable, which keeps the
  // lookup path short. They are used only in the cycle after a lookup start.
  always_ff @(posedge clk) begin
    d_hit_q          <= look_hit;
    d_pending_q      <= look_pending;
    d_victim_start_q <= look_victim_start;
    d_match_q        <= look_match;
  end

  // A lookup started behind another read the tags and entries before that
  // decision's writes. The set and line compare is made in the start cycle
  // and registered with the outcome, so the correction is a few gates.
  assign same_set  = look_second_q & (look_line[SET_BITS-1:0] == d_set_q);
  assign same_line = same_set & (look_line[SLICE_LINE_BITS-1:SET_BITS] == d_tag_q);

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      fix_hit_clear_q[w] <= same_set & (do_miss | do_invalidate) & (tag_wr_way == WAY_BITS'(w));
      fix_pending_q[w]   <= same_set & do_miss & (victim == WAY_BITS'(w));
    end
    fix_victim_q       <= same_set & do_miss;
    fix_victim_start_q <= victim + 1'b1;
    fix_match_q        <= (same_line & do_miss) ? free_entry : '0;
  end

  assign hit_ways      = d_hit_q & ~fix_hit_clear_q;
  assign pending_ways  = d_pending_q | fix_pending_q;
  assign victim_start  = fix_victim_q ? fix_victim_start_q : d_victim_start_q;
  assign match_entries = d_match_q | fix_match_q;

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  assign is_lookup  = d_valid_q & (d_op_q == OP_LOOKUP);
  assign is_install = d_valid_q & (d_op_q == OP_INSTALL);
  assign is_reader  = d_valid_q & (d_op_q == OP_READER);

  assign hit     = |hit_ways;
  assign pending = |match_entries;
  assign hit_way = {hit_ways[3] | hit_ways[2], hit_ways[3] | hit_ways[1]};

  // Round robin over the ways with no fill outstanding
  always_comb begin
    logic [WAY_BITS-1:0] way;
    logic                found;
    victim = victim_start;
    found  = 1'b0;
    for (int i = 0; i < WAYS; i++) begin
      way = victim_start + WAY_BITS'(i);
      if (!found && !pending_ways[way]) begin
        victim = way;
        found  = 1'b1;
      end
    end
  end

  assign match_stale = |(match_entries & entry_stale);
  assign match_done  = |(match_entries & entry_done);
  assign match_full  = |(match_entries & entry_full);
  assign fill_stale  = |(fill_entry_q & entry_stale);

  // A read waits when its line is pending in a stale or completing entry,
  // when the entry has four readers, or when no entry, way or return room
  // for its beats is free.
  assign hit_room = (&d_beats_q) ? room_two : room_one;
  assign hit_ok   = hit & hit_room;
  assign merge_ok = ~hit & pending & ~match_stale & ~match_done & ~match_full;
  assign miss_ok  = ~hit & ~pending & free_any & ~&pending_ways & ar_ready;

  assign do_hit        = is_lookup & ~d_notify_q & hit_ok;
  assign do_merge      = is_lookup & ~d_notify_q & merge_ok;
  assign do_miss       = is_lookup & ~d_notify_q & miss_ok;
  assign do_invalidate = is_lookup & d_notify_q & hit;
  assign do_stale      = is_lookup & d_notify_q & pending;
  assign do_finish     = is_reader & d_last_q;

  assign pop = is_lookup & (d_notify_q | hit_ok | merge_ok | miss_ok);

  // Tag array update
  assign tag_wr_en      = do_miss | do_invalidate | do_finish;
  assign tag_wr_set     = d_set_q;
  assign tag_wr_way     = do_miss ? victim : (do_invalidate ? hit_way : d_way_q);
  assign tag_wr_valid   = do_finish & ~fill_stale & ~d_error_q;
  assign tag_wr_pending = do_miss;
  assign tag_wr_tag_en  = do_miss;
  assign tag_wr_tag     = d_tag_q;

  // Miss entry update
  assign alloc         = do_miss;
  assign alloc_line    = {d_tag_q, d_set_q};
  assign alloc_way     = victim;
  // A miss taken while disabled is stale from the start, so no line is
  // installed before the enable rise has cleared the array
  assign alloc_stale   = ~enable_q;
  assign merge         = do_merge;
  assign merge_entry   = match_entries;
  assign reader_slot   = d_slot_q;
  assign reader_beats  = d_beats_q;
  assign reader_meta   = d_meta_q;
  assign mark_stale    = do_stale;
  assign mark_entry    = match_entries;
  assign set_done      = is_install;
  assign release_entry = do_finish;

  // Miss request
  assign ar_push  = do_miss;
  assign ar_line  = {d_tag_q, d_set_q};
  assign ar_entry = free_index;

  // Return line
  assign ret_reserve = do_hit | is_reader;
  assign ret_slot    = d_slot_q;
  assign ret_beats   = d_beats_q;
  assign ret_meta    = d_meta_q;
  assign ret_error   = is_reader & d_error_q;

  // ---------------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------------

  // The first needed beat is addressed in the cycle after the decision and
  // beat 1 of a two-beat access in the next, so a one-beat read of beat 1
  // returns as early as one of beat 0. An error fill is not written.
  assign mem_start = do_hit | is_reader | (is_install & ~d_error_q);
  assign mem_write = is_install;
  assign mem_two   = &d_beats_q;
  assign mem_first = ~d_beats_q[0];
  assign mem_way   = is_lookup ? hit_way : d_way_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_q       <= 1'b0;
      second_write_q <= 1'b0;
      mem0_ce_q      <= 1'b0;
      mem1_ce_q      <= 1'b0;
      mem0_we_q      <= 1'b0;
      mem1_we_q      <= 1'b0;
    end else begin
      second_q       <= mem_start & mem_two;
      second_write_q <= mem_start & mem_write;
      mem0_ce_q      <= mem_start | second_q;
      mem1_ce_q      <= mem_start | second_q;
      mem0_we_q      <= mem_start ? mem_write : (second_q & second_write_q);
      mem1_we_q      <= mem_start ? mem_write : (second_q & second_write_q);
    end
  end

  always_ff @(posedge clk) begin
    if (mem_start) begin
      mem0_addr_q <= {mem_way, d_set_q, mem_first};
      mem1_addr_q <= {mem_way, d_set_q, mem_first};
    end else if (second_q) begin
      mem0_addr_q[0] <= 1'b1;
      mem1_addr_q[0] <= 1'b1;
    end
  end

  // Write data comes from the fabric-clocked fill buffer. The entry number
  // crossed through the completed-fill queue after the buffer was written,
  // so these paths are timed only as a crossing.
  assign buffer_beat = second_q;

  cmb_clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  ((mem_start & mem_write) | second_write_q),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= buffer_data;
  end

  // Chip enables are held low during scan shift
  assign mem0_ce    = mem0_ce_q & ~scan_en;
  assign mem1_ce    = mem1_ce_q & ~scan_en;
  assign mem0_we    = mem0_we_q;
  assign mem1_we    = mem1_we_q;
  assign mem0_addr  = mem0_addr_q;
  assign mem1_addr  = mem1_addr_q;
  assign mem0_wdata = wdata_q[HALF_BITS-1:0];
  assign mem1_wdata = wdata_q[BEAT_BITS-1:HALF_BITS];

  // ---------------------------------------------------------------------------
  // Events and status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_hit_q   <= 1'b0;
      evt_miss_q  <= 1'b0;
      evt_merge_q <= 1'b0;
    end else begin
      evt_hit_q   <= do_hit;
      evt_miss_q  <= do_miss;
      evt_merge_q <= do_merge;
    end
  end

  assign evt_hit   = evt_hit_q;
  assign evt_miss  = evt_miss_q;
  assign evt_merge = evt_merge_q;

  assign idle = ~d_valid_q & (fill_state_q == FILL_IDLE) & ~done_valid & ~second_q;

  // Checks run once the reset has held for 15 cycles in a row. The random
  // start of a gate-level run can pulse the reset for a cycle or two before
  // the first real reset reaches the slice, and must arm none of them.
  bit [3:0] reset_cycles_q = '0;
  bit       reset_seen_q   = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_cycles_q <= '0;
    end else if (reset_cycles_q != 4'd15) begin
      reset_cycles_q <= reset_cycles_q + 4'd1;
    end
    if (reset_cycles_q == 4'd15) begin
      reset_seen_q <= 1'b1;
    end
  end

  // Pipeline checks
  always_ff @(posedge clk) begin
    if (reset_seen_q && !rst) begin
      assert (!(d_valid_q && start_fill))
        else $error("fill started behind an operation in its decision cycle");
      assert (!(d_valid_q && start_lookup && !(is_lookup && (d_notify_q || !(&d_beats_q)))))
        else $error("lookup started behind an operation that holds the data pair");
      assert (!(look_second_q && !is_lookup))
        else $error("second lookup started with no lookup deciding");
      assert (!(mem_start && second_q))
        else $error("data pair addressed by two operations in one cycle");
      assert (!(ar_push && !ar_ready))
        else $error("miss request queue overflow");
      assert (!(do_hit && pending))
        else $error("line both valid and pending");
      assert (!(do_hit && |(hit_ways & pending_ways)))
        else $error("hit in a way with a fill outstanding");
      assert (!(do_miss && pending_ways[victim]))
        else $error("victim with a fill outstanding");
      assert (!(is_lookup && !$onehot0(hit_ways)))
        else $error("line valid in two ways");
    end
  end

endmodule
