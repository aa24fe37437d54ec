// ----------------------------------------------------------------------------
// cmb_slice_unit_tb.sv
// Self-checking unit testbench of the cache slice
// ----------------------------------------------------------------------------

module cmb_slice_unit_tb;
  import cmb_pkg::*;

  // ===========================================================================
  // Clocks and slice
  // ===========================================================================

  logic core_clk;
  logic fab_clk;

  initial begin
    core_clk = 1'b0;
    forever #444ps core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    forever #625ps fab_clk = ~fab_clk;
  end

  logic                       core_rst;
  logic                       fab_rst;
  logic                       sp_req_valid;
  logic                       sp_req_notify;
  logic [SLICE_LINE_BITS-1:0] sp_req_line;
  logic [SLOT_BITS-1:0]       sp_req_slot;
  logic [1:0]                 sp_req_beats;
  logic [META_BITS-1:0]       sp_req_meta;
  logic                       sp_req_credit;
  logic [1:0]                 sp_ret_ready;
  logic                       sp_ret_grant;
  logic                       sp_ret_valid;
  logic                       sp_ret_beat;
  logic [BEAT_BITS-1:0]       sp_ret_data;
  logic [SLOT_BITS-1:0]       sp_ret_slot;
  logic [META_BITS-1:0]       sp_ret_meta;
  logic                       sp_ret_error;
  logic                       sp_ar_valid;
  logic                       sp_ar_ready;
  logic [SLICE_LINE_BITS-1:0] sp_ar_line;
  logic [ENTRY_BITS-1:0]      sp_ar_entry;
  logic                       sp_fill_valid;
  logic [ENTRY_BITS-1:0]      sp_fill_entry;
  logic                       sp_fill_last;
  logic                       sp_fill_error;
  logic [BEAT_BITS-1:0]       sp_fill_data;
  logic                       sp_evt_hit;
  logic                       sp_evt_miss;
  logic                       sp_evt_merge;
  logic                       sp_cfg_enable;
  logic                       sp_cfg_idle;
  logic                       mem0_ce;
  logic                       mem0_we;
  logic [SRAM_ADDR_BITS-1:0]  mem0_addr;
  logic [HALF_BITS-1:0]       mem0_wdata;
  logic [HALF_BITS-1:0]       mem0_rdata;
  logic                       mem1_ce;
  logic                       mem1_we;
  logic [SRAM_ADDR_BITS-1:0]  mem1_addr;
  logic [HALF_BITS-1:0]       mem1_wdata;
  logic [HALF_BITS-1:0]       mem1_rdata;
  logic                       scan_en;
  logic [1:0]                 scan_in;
  logic [1:0]                 scan_out;

  cmb_slice dut (.*);

  cmb_sram_256x128 u_mem0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (mem0_ce),
    .we      (mem0_we),
    .addr    (mem0_addr),
    .wdata   (mem0_wdata),
    .rdata   (mem0_rdata)
  );

  cmb_sram_256x128 u_mem1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (mem1_ce),
    .we      (mem1_we),
    .addr    (mem1_addr),
    .wdata   (mem1_wdata),
    .rdata   (mem1_rdata)
  );

  // ===========================================================================
  // Checking
  // ===========================================================================

  int     errors;
  int     errors_at_start;
  int     tests_passed;
  int     tests_failed;
  longint cycle;

  initial begin
    errors       = 0;
    tests_passed = 0;
    tests_failed = 0;
    cycle        = 0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endfunction

  task automatic expect_eq(string what, int got, int expected);
    if (got != expected) begin
      fail($sformatf("%s: %0d, expected %0d", what, got, expected));
    end
  endtask

  task automatic begin_test(string name);
    $display("TEST %s", name);
    errors_at_start = errors;
  endtask

  task automatic end_test(string name);
    if (errors == errors_at_start) begin
      tests_passed++;
      $display("  pass %s", name);
    end else begin
      tests_failed++;
      $display("  FAIL %s", name);
    end
  endtask

  // ===========================================================================
  // Reference model
  // ===========================================================================

  // Line versions count the notifies. A fill returns the version current
  // when its miss read is taken.
  int      version [logic [SLICE_LINE_BITS-1:0]];
  realtime error_done_at [logic [SLICE_LINE_BITS-1:0]];

  function automatic int current_version(logic [SLICE_LINE_BITS-1:0] line);
    if (version.exists(line)) begin
      return version[line];
    end
    return 0;
  endfunction

  function automatic logic [BEAT_BITS-1:0] line_data(logic [SLICE_LINE_BITS-1:0] line, int line_version,
                                                     int beat);
    logic [BEAT_BITS-1:0] data;
    for (int i = 0; i < 8; i++) begin
      data[i*32 +: 32] = (32'(line) * 32'h9E3779B1) ^ (32'(line_version) * 32'h85EBCA6B) ^
                         (32'(beat) * 32'hC2B2AE35) ^ (32'(i) * 32'h27D4EB2F);
    end
    return data;
  endfunction

  function automatic logic [SLICE_LINE_BITS-1:0] make_line(int tag, int set);
    return {TAG_BITS'(tag), SET_BITS'(set)};
  endfunction

  typedef struct {
    logic [SLICE_LINE_BITS-1:0] line;
    logic [1:0]                 beats;
    int                         oldest_version;
    realtime                    sent_time;
    longint                     sent_cycle;
    longint                     return_cycle;
    int                         got_version;
    int                         got_first;
    bit                         got_error;
    bit                         done;
  } read_t;

  typedef struct packed {
    logic                       notify;
    logic [SLICE_LINE_BITS-1:0] line;
    logic [SLOT_BITS-1:0]       slot;
    logic [1:0]                 beats;
    logic [META_BITS-1:0]       meta;
  } request_t;

  read_t    reads [int];
  request_t requests [$];
  int       next_id;
  int       outstanding;

  initial begin
    next_id     = 1;
    outstanding = 0;
  end

  task automatic send_read(logic [SLICE_LINE_BITS-1:0] line, logic [1:0] beats, output int id);
    request_t request;
    id = next_id;
    next_id++;
    reads[id] = '{line: line, beats: beats, oldest_version: current_version(line), sent_time: 0,
                  sent_cycle: -1, return_cycle: -1, got_version: -1, got_first: -1, got_error: 0,
                  done: 0};
    outstanding++;
    request.notify = 1'b0;
    request.line   = line;
    request.slot   = SLOT_BITS'(id);
    request.beats  = beats;
    request.meta   = META_BITS'(id);
    requests.push_back(request);
  endtask

  task automatic send_notify(logic [SLICE_LINE_BITS-1:0] line);
    request_t request;
    version[line]  = current_version(line) + 1;
    request.notify = 1'b1;
    request.line   = line;
    request.slot   = '0;
    request.beats  = '0;
    request.meta   = '0;
    requests.push_back(request);
  endtask

  // ===========================================================================
  // Line requests with credits
  // ===========================================================================

  int       credits;
  int       out_of_reset;
  bit       hold_requests;
  request_t port_order [$];

  initial begin
    hold_requests = 0;
  end

  // No request in the first four cycles after the reset
  always @(posedge core_clk) begin
    if (core_rst) begin
      out_of_reset <= 0;
    end else if (out_of_reset < 4) begin
      out_of_reset <= out_of_reset + 1;
    end
  end

  always @(negedge core_clk) begin
    request_t request;
    if (core_rst) begin
      credits = REQ_QUEUE_DEPTH;
      sp_req_valid <= 1'b0;
    end else begin
      if (sp_req_credit) begin
        credits++;
      end
      if (credits > REQ_QUEUE_DEPTH) begin
        fail("credit returned beyond the queue depth");
      end
      if (out_of_reset == 4 && credits > 0 && requests.size() > 0 && !hold_requests) begin
        request = requests.pop_front();
        port_order.push_back(request);
        sp_req_valid  <= 1'b1;
        sp_req_notify <= request.notify;
        sp_req_line   <= request.line;
        sp_req_slot   <= request.slot;
        sp_req_beats  <= request.beats;
        sp_req_meta   <= request.meta;
        credits--;
        if (!request.notify) begin
          reads[int'(request.meta)].sent_time  = $realtime;
          reads[int'(request.meta)].sent_cycle = cycle;
        end
      end else begin
        sp_req_valid  <= 1'b0;
        sp_req_notify <= 1'bx;
        sp_req_line   <= 'x;
        sp_req_slot   <= 'x;
        sp_req_beats  <= 'x;
        sp_req_meta   <= 'x;
      end
    end
  end

  // ===========================================================================
  // Return grants and beat check
  // ===========================================================================

  localparam int GRANT_AT_ONCE = 0;
  localparam int GRANT_LATER   = 1;
  localparam int GRANT_RANDOM  = 2;

  int                   grant_mode;
  bit                   granted_last;
  bit                   avail_last;
  bit                   two_last;
  bit                   ready_any;
  bit                   ready_two;
  bit                   ready_more;
  longint               back_to_back_grants;
  int                   beats_due;
  int                   beat_count;
  int                   beat_index [2];
  logic [BEAT_BITS-1:0] beat_data [2];
  logic [SLOT_BITS-1:0] line_slot;
  logic [META_BITS-1:0] line_meta;
  logic                 line_error;
  longint               line_cycle;
  longint               returned_beats;
  longint               returned_lines;
  longint               one_beat_lines;
  longint               error_lines;

  initial begin
    grant_mode          = GRANT_AT_ONCE;
    back_to_back_grants = 0;
    returned_beats      = 0;
    returned_lines = 0;
    one_beat_lines = 0;
    error_lines    = 0;
  end

  task automatic check_line();
    int id;
    int found;
    int expected_count;
    id = int'(line_meta);
    if (!reads.exists(id)) begin
      fail($sformatf("return of unknown read %0d", id));
      return;
    end
    if (reads[id].done) begin
      fail($sformatf("second return of read %0d", id));
      return;
    end
    reads[id].done         = 1;
    reads[id].return_cycle = line_cycle;
    reads[id].got_first    = beat_index[0];
    reads[id].got_error    = line_error;
    outstanding--;
    returned_lines++;
    one_beat_lines += longint'(beat_count == 1);
    error_lines    += longint'(line_error);
    if (line_slot !== SLOT_BITS'(id)) begin
      fail($sformatf("read %0d returned with slot %0d", id, line_slot));
    end

    // Beats of the read's mask, in order
    expected_count = int'(reads[id].beats[0]) + int'(reads[id].beats[1]);
    if (beat_count != expected_count) begin
      fail($sformatf("read %0d mask %b returned %0d beats", id, reads[id].beats, beat_count));
      return;
    end
    for (int i = 0; i < beat_count; i++) begin
      int expected_index;
      expected_index = (beat_count == 2) ? i : int'(reads[id].beats[1]);
      if (beat_index[i] != expected_index) begin
        fail($sformatf("read %0d mask %b returned beat %0d in place %0d", id, reads[id].beats,
                       beat_index[i], i));
      end
    end

    // Error only from an error fill that completed after the read was sent
    if (line_error) begin
      if (!error_done_at.exists(reads[id].line) || error_done_at[reads[id].line] < reads[id].sent_time) begin
        fail($sformatf("read %0d of line %h returned an error", id, reads[id].line));
      end
      return;
    end

    // Data of one version between the read and its return
    found = -1;
    for (int v = reads[id].oldest_version; v <= current_version(reads[id].line); v++) begin
      bit match;
      match = 1;
      for (int i = 0; i < beat_count; i++) begin
        if (beat_data[i] !== line_data(reads[id].line, v, beat_index[i])) begin
          match = 0;
        end
      end
      if (match) begin
        found = v;
      end
    end
    if (found < 0) begin
      fail($sformatf("read %0d of line %h returned wrong data (versions %0d to %0d)", id, reads[id].line,
                     reads[id].oldest_version, current_version(reads[id].line)));
    end
    reads[id].got_version = found;
  endtask

  // The top registers its grant, so a grant decided from the ready code of
  // cycle c is seen by the slice in c+1 and its beats come in c+2 and c+3.
  bit grant_next;
  int beats_next;

  always @(posedge core_clk) begin
    sp_ret_grant <= grant_next;
  end

  always @(negedge core_clk) begin
    bit grant;
    grant = 0;
    if (core_rst) begin
      grant_next   = 0;
      beats_next   = 0;
      granted_last = 0;
      avail_last   = 0;
      two_last     = 0;
      beats_due    = 0;
    end else begin
      // Beats of the granted lines, one a cycle
      if (sp_ret_valid && beats_due == 0) begin
        fail("return beat without a grant");
      end
      if (beats_due > 0) begin
        if (!sp_ret_valid) begin
          fail("return beat missing after a grant");
          beats_due = 0;
        end else begin
          if (beat_count == 0) begin
            line_cycle = cycle;
            line_slot  = sp_ret_slot;
            line_meta  = sp_ret_meta;
            line_error = sp_ret_error;
          end else if (sp_ret_slot !== line_slot || sp_ret_meta !== line_meta || sp_ret_error !== line_error) begin
            fail("second beat fields differ from the first");
          end
          beat_index[beat_count] = int'(sp_ret_beat);
          beat_data[beat_count]  = sp_ret_data;
          beat_count++;
          returned_beats++;
          beats_due--;
          if (beats_due == 0) begin
            check_line();
          end
        end
      end

      // The grant seen by the slice in this cycle
      if (beats_next > 0) begin
        if (beats_due != 0) begin
          fail("grant while the beats of the last one are due");
        end
        beats_due  = beats_next;
        beat_count = 0;
      end

      // Ready code: none, one beat, two beats, one beat with another behind
      ready_any = |sp_ret_ready;
      ready_two   = (sp_ret_ready == 2'b10);
      ready_more  = (sp_ret_ready == 2'b11);
      if ($isunknown(sp_ret_ready)) begin
        fail("ready code unknown");
      end

      // The code stays until a grant reaches the slice
      if (avail_last) begin
        if (!ready_any) begin
          fail("avail fell without a grant");
        end else if (ready_two !== two_last) begin
          fail("two changed before the grant");
        end
      end

      // With a grant in this cycle the code still shows its line, so the next
      // grant may only take the one-beat line behind it
      if (!grant_next && ready_any) begin
        case (grant_mode)
          GRANT_AT_ONCE: grant = 1;
          GRANT_LATER:   grant = avail_last && !granted_last;
          default:       grant = ($urandom_range(0, 2) != 0);
        endcase
      end else if (grant_next && ready_more) begin
        case (grant_mode)
          GRANT_AT_ONCE: grant = 1;
          GRANT_LATER:   grant = 0;
          default:       grant = ($urandom_range(0, 2) != 0);
        endcase
        if (grant) begin
          if (beats_next != 1) begin
            fail("second grant in a row after a two-beat line");
          end
          back_to_back_grants++;
        end
      end
      granted_last = grant_next;
      avail_last   = ready_any && !grant_next;
      two_last     = ready_two;
      grant_next   = grant;
      beats_next   = !grant ? 0 : ((ready_two && !granted_last) ? 2 : 1);
    end
  end

  // Oldest request in the input queue
  function automatic bit head_valid();
    return dut.u_inq.used_q[0] | dut.u_inq.in_valid_q;
  endfunction

  function automatic bit head_notify();
    return dut.u_inq.used_q[0] ? dut.u_inq.queue_q[0][$bits(dut.u_inq.in_entry_q)-1] :
                                 dut.u_inq.in_entry_q[$bits(dut.u_inq.in_entry_q)-1];
  endfunction

  // ===========================================================================
  // Events, macro accesses and control outputs
  // ===========================================================================

  int     hits;
  int     misses;
  int     merges;
  longint macro_reads;
  longint macro_writes;

  initial begin
    hits         = 0;
    misses       = 0;
    merges       = 0;
    macro_reads  = 0;
    macro_writes = 0;
  end

  always @(posedge core_clk) begin
    if (!core_rst) begin
      if ($isunknown({sp_req_credit, sp_ret_ready, sp_ret_valid, sp_evt_hit, sp_evt_miss,
                      sp_evt_merge, sp_cfg_idle, mem0_ce, mem0_we, mem1_ce, mem1_we})) begin
        fail("core control output unknown");
      end
      if (int'(sp_evt_hit) + int'(sp_evt_miss) + int'(sp_evt_merge) > 1) begin
        fail("two events in one cycle");
      end
      hits   += int'(sp_evt_hit);
      misses += int'(sp_evt_miss);
      merges += int'(sp_evt_merge);
      if (mem0_ce !== mem1_ce || mem0_we !== mem1_we || (mem0_ce && mem0_addr !== mem1_addr)) begin
        fail("macro halves addressed differently");
      end
      if (mem0_ce && !mem0_we) begin
        macro_reads++;
      end
      if (mem0_ce && mem0_we) begin
        macro_writes++;
      end
    end
  end

  // Retry reasons seen in the decision stage
  int retry_hit_no_room;
  int retry_stale;
  int retry_completing;
  int retry_full;
  int retry_no_entry;
  int retry_all_pending;
  int fill_waits_room;
  int notify_to_pending;

  initial begin
    retry_hit_no_room = 0;
    retry_stale       = 0;
    retry_completing  = 0;
    retry_full        = 0;
    retry_no_entry    = 0;
    retry_all_pending = 0;
    fill_waits_room   = 0;
    notify_to_pending = 0;
  end

  always @(negedge core_clk) begin
    if (!core_rst) begin
      if (dut.u_pipe.is_lookup && !dut.u_pipe.d_notify_q && !dut.u_pipe.pop) begin
        if (dut.u_pipe.hit) begin
          retry_hit_no_room++;
        end else if (dut.u_pipe.pending && dut.u_pipe.match_stale) begin
          retry_stale++;
        end else if (dut.u_pipe.pending && dut.u_pipe.match_done) begin
          retry_completing++;
        end else if (dut.u_pipe.pending && dut.u_pipe.match_full) begin
          retry_full++;
        end else if (!dut.u_pipe.free_any) begin
          retry_no_entry++;
        end else if (&dut.u_pipe.pending_ways) begin
          retry_all_pending++;
        end
      end
      // Fill in its reader state
      if (int'(dut.u_pipe.fill_state_q) == 2 && !dut.u_pipe.fill_room) begin
        fill_waits_room++;
      end
      if (dut.u_pipe.do_stale) begin
        notify_to_pending++;
      end
    end
  end

  // Lookups started behind a deciding one, and the corrections that their
  // decisions applied
  int second_starts;
  int second_drops;
  int fix_hit_cleared;
  int fix_pending_set;
  int fix_victim_moved;
  int fix_match_added;

  initial begin
    second_starts    = 0;
    second_drops     = 0;
    fix_hit_cleared  = 0;
    fix_pending_set  = 0;
    fix_victim_moved = 0;
    fix_match_added  = 0;
  end

  always @(negedge core_clk) begin
    if (!core_rst) begin
      if (dut.u_pipe.start_lookup && dut.u_pipe.look_second_q) begin
        if (dut.u_pipe.keep_lookup) begin
          second_starts++;
        end else begin
          second_drops++;
        end
      end
      if (dut.u_pipe.is_lookup) begin
        fix_hit_cleared  += int'(|(dut.u_pipe.d_hit_q & dut.u_pipe.fix_hit_clear_q));
        fix_pending_set  += int'(|(dut.u_pipe.fix_pending_q & ~dut.u_pipe.d_pending_q));
        fix_victim_moved += int'(dut.u_pipe.fix_victim_q);
        fix_match_added  += int'(|dut.u_pipe.fix_match_q);
      end
    end
  end

  // Every request leaves the input queue in port order, so nothing behind a
  // waiting request is acted on
  int finish_met_notify;
  int finish_met_read;
  int notify_invalidates;

  initial begin
    finish_met_notify  = 0;
    finish_met_read    = 0;
    notify_invalidates = 0;
  end

  always @(negedge core_clk) begin
    request_t oldest;
    if (core_rst) begin
      port_order.delete();
    end else begin
      if (dut.u_pipe.pop) begin
        if (port_order.size() == 0) begin
          fail("request taken that was never sent");
        end else begin
          oldest = port_order.pop_front();
          if (dut.u_pipe.d_notify_q !== oldest.notify ||
              {dut.u_pipe.d_tag_q, dut.u_pipe.d_set_q} !== oldest.line ||
              (!oldest.notify && dut.u_pipe.d_meta_q !== oldest.meta)) begin
            fail($sformatf("request for line %h taken ahead of the oldest, line %h",
                           {dut.u_pipe.d_tag_q, dut.u_pipe.d_set_q}, oldest.line));
          end
        end
      end

      // Requests waiting while a fill completes
      if (dut.u_pipe.do_finish && head_valid()) begin
        if (head_notify()) begin
          finish_met_notify++;
        end else begin
          finish_met_read++;
        end
      end
      if (dut.u_pipe.do_invalidate) begin
        notify_invalidates++;
      end
    end
  end

  // ===========================================================================
  // Fabric: miss reads and fills
  // ===========================================================================

  localparam int FILL_OLDEST = 0;
  localparam int FILL_NEWEST = 1;
  localparam int FILL_RANDOM = 2;

  typedef struct {
    int                         entry;
    logic [SLICE_LINE_BITS-1:0] line;
    int                         line_version;
    int                         error_beat;
    int                         next_beat;
    longint                     ready_at;
  } fill_t;

  fill_t  fills [$];
  bit     hold_fills;
  int     fill_order;
  int     fill_delay;
  int     ar_ready_percent;
  int     error_next_beat;
  int     error_percent;
  int     miss_reads;
  longint fab_cycle;
  bit     entry_busy [16];

  initial begin
    hold_fills       = 0;
    fill_order       = FILL_OLDEST;
    fill_delay       = 4;
    ar_ready_percent = 100;
    error_next_beat  = -1;
    error_percent    = 0;
    miss_reads       = 0;
    fab_cycle        = 0;
  end

  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
  end

  always @(negedge fab_clk) begin
    bit    ready;
    int    pick;
    fill_t fill;
    if (fab_rst) begin
      sp_ar_ready   <= 1'b0;
      sp_fill_valid <= 1'b0;
      fills.delete();
      foreach (entry_busy[i]) begin
        entry_busy[i] = 0;
      end
    end else begin
      if ($isunknown(sp_ar_valid)) begin
        fail("miss read valid unknown");
      end

      // Miss reads
      ready = ($urandom_range(1, 100) <= ar_ready_percent);
      sp_ar_ready <= ready;
      if (ready && sp_ar_valid) begin
        if (int'(sp_ar_entry) >= MISS_ENTRIES) begin
          fail($sformatf("miss read with entry %0d", sp_ar_entry));
        end else if (entry_busy[sp_ar_entry]) begin
          fail($sformatf("miss read reissues busy entry %0d", sp_ar_entry));
        end
        entry_busy[sp_ar_entry] = 1;
        fill.entry        = int'(sp_ar_entry);
        fill.line         = sp_ar_line;
        fill.line_version = current_version(sp_ar_line);
        fill.error_beat   = error_next_beat;
        if (error_next_beat < 0 && error_percent > 0 && $urandom_range(1, 100) <= error_percent) begin
          fill.error_beat = $urandom_range(0, 1);
        end
        error_next_beat = -1;
        fill.next_beat  = 0;
        fill.ready_at   = fab_cycle + fill_delay + ((fill_order == FILL_RANDOM) ? $urandom_range(0, 20) : 0);
        fills.push_back(fill);
        miss_reads++;
      end

      // Fill beats, in the order asked for
      sp_fill_valid <= 1'b0;
      sp_fill_entry <= 'x;
      sp_fill_last  <= 1'bx;
      sp_fill_error <= 1'bx;
      sp_fill_data  <= 'x;
      pick = -1;
      if (!hold_fills && fills.size() > 0) begin
        case (fill_order)
          FILL_OLDEST: begin
            if (fills[0].ready_at <= fab_cycle) begin
              pick = 0;
            end
          end
          FILL_NEWEST: begin
            if (fills[fills.size()-1].ready_at <= fab_cycle) begin
              pick = fills.size() - 1;
            end
          end
          default: begin
            int k;
            k = $urandom_range(0, fills.size() - 1);
            if (fills[k].ready_at <= fab_cycle && $urandom_range(0, 3) != 0) begin
              pick = k;
            end
          end
        endcase
      end
      if (pick >= 0) begin
        fill = fills[pick];
        sp_fill_valid <= 1'b1;
        sp_fill_entry <= ENTRY_BITS'(fill.entry);
        sp_fill_last  <= (fill.next_beat == 1);
        sp_fill_error <= (fill.error_beat == fill.next_beat);
        if (fill.error_beat == fill.next_beat) begin
          sp_fill_data <= ~line_data(fill.line, fill.line_version, fill.next_beat);
        end else begin
          sp_fill_data <= line_data(fill.line, fill.line_version, fill.next_beat);
        end
        if (fill.next_beat == 1) begin
          if (fill.error_beat >= 0) begin
            error_done_at[fill.line] = $realtime;
          end
          entry_busy[fill.entry] = 0;
          fills.delete(pick);
        end else begin
          fills[pick].next_beat = 1;
        end
      end
    end
  end

  // ===========================================================================
  // Helpers
  // ===========================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Changes made here reach the slice at the next rising edge, together with
  // a request that the driver sends at the falling edge between
  task automatic after_rise();
    @(posedge core_clk);
    #100ps;
  endtask

  task automatic wait_done(string what);
    int waited;
    waited = 0;
    while ((outstanding != 0 || requests.size() != 0 || !sp_cfg_idle || fills.size() != 0) && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    cycles(4);
    if (outstanding != 0 || !sp_cfg_idle) begin
      fail($sformatf("%s: %0d reads still outstanding, idle %b", what, outstanding, sp_cfg_idle));
    end
  endtask

  function automatic bit line_valid(logic [SLICE_LINE_BITS-1:0] line);
    bit valid;
    valid = 0;
    for (int w = 0; w < WAYS; w++) begin
      if (dut.u_tags.valid_q[line[SET_BITS-1:0]][w] &&
          dut.u_tags.tag_word[line[SET_BITS-1:0]][w] == line[SLICE_LINE_BITS-1:SET_BITS]) begin
        valid = 1;
      end
    end
    return valid;
  endfunction

  function automatic int line_way(logic [SLICE_LINE_BITS-1:0] line);
    for (int w = 0; w < WAYS; w++) begin
      if (dut.u_tags.valid_q[line[SET_BITS-1:0]][w] &&
          dut.u_tags.tag_word[line[SET_BITS-1:0]][w] == line[SLICE_LINE_BITS-1:SET_BITS]) begin
        return w;
      end
    end
    return -1;
  endfunction

  // Requests queued here reach the slice in consecutive cycles
  task automatic release_requests();
    after_rise();
    hold_requests = 0;
  endtask

  // Cycles from the request at the slice port to its first beat
  function automatic int latency(int id);
    return int'(reads[id].return_cycle - reads[id].sent_cycle);
  endfunction

  // The slice's checks arm after 15 reset cycles in a row
  task automatic reset_both();
    core_rst = 1'b1;
    fab_rst  = 1'b1;
    cycles(20);
    core_rst = 1'b0;
    fab_rst  = 1'b0;
  endtask

  // Steady rate of back-to-back hits to lines already present
  task automatic sustained(string name, logic [1:0] first_mask, logic [1:0] second_mask, int mode,
                           int min_beats, int min_lines);
    int     id;
    int     hits_before;
    longint beats_before;
    longint lines_before;
    longint cycle_before;
    longint window;
    int     beat_rate;
    int     line_rate;
    begin_test(name);
    for (int i = 0; i < 16; i++) begin
      send_read(make_line(200 + i, i), 2'b11, id);
    end
    wait_done("sustained preload");
    grant_mode  = mode;
    hits_before = hits;
    for (int i = 0; i < 400; i++) begin
      send_read(make_line(200 + (i % 16), i % 16), (i % 2 == 0) ? first_mask : second_mask, id);
    end
    wait (outstanding <= 360);
    beats_before = returned_beats;
    lines_before = returned_lines;
    cycle_before = cycle;
    wait (outstanding <= 40);
    window    = cycle - cycle_before;
    beat_rate = int'(((returned_beats - beats_before) * 100 + window / 2) / window);
    line_rate = int'(((returned_lines - lines_before) * 100 + window / 2) / window);
    $display("  %0d beats and %0d lines in %0d cycles: %0d beats, %0d lines per 100 cycles",
             returned_beats - beats_before, returned_lines - lines_before, window, beat_rate, line_rate);
    if (beat_rate < min_beats || line_rate < min_lines) begin
      fail($sformatf("rate below %0d beats or %0d lines per 100 cycles", min_beats, min_lines));
    end
    wait_done("sustained");
    expect_eq("sustained hits", hits - hits_before, 400);
    grant_mode = GRANT_AT_ONCE;
    end_test(name);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  initial begin
    int                         id_a;
    int                         id_b;
    int                         id_c;
    int                         id_d;
    int                         ids [$];
    int                         count_before;
    int                         merges_before;
    int                         hits_before;
    int                         events_before;
    int                         stale_before;
    int                         invalidates_before;
    int                         met_before;
    int                         wait_before;
    int                         ars_before;
    longint                     reads_before;
    longint                     writes_before;
    logic [SLICE_LINE_BITS-1:0] line;

    scan_en       = 1'b0;
    scan_in       = 2'b00;
    sp_cfg_enable = 1'b1;
    sp_ret_grant  = 1'b0;
    sp_req_valid  = 1'b0;
    sp_fill_valid = 1'b0;
    sp_ar_ready   = 1'b0;
    $display("MISS_ENTRIES %0d", MISS_ENTRIES);
    reset_both();

    // -------------------------------------------------------------------------
    begin_test("hit_after_fill");
    send_read(make_line(1, 1), 2'b11, id_a);
    wait_done("miss");
    expect_eq("misses", misses, 1);
    send_read(make_line(1, 1), 2'b11, id_b);
    wait_done("hit");
    expect_eq("hits", hits, 1);
    expect_eq("hit data version", reads[id_b].got_version, 0);
    $display("  hit latency %0d core cycles, port to first beat", latency(id_b));
    expect_eq("hit latency", latency(id_b), 6);
    end_test("hit_after_fill");

    // -------------------------------------------------------------------------
    begin_test("one_beat_hits");
    count_before = hits;
    reads_before = macro_reads;
    send_read(make_line(1, 1), 2'b01, id_a);
    wait_done("beat 0 hit");
    expect_eq("macro reads for beat 0", int'(macro_reads - reads_before), 1);
    expect_eq("beat 0 read returns beat", reads[id_a].got_first, 0);
    expect_eq("beat 0 hit latency", latency(id_a), 6);
    reads_before = macro_reads;
    send_read(make_line(1, 1), 2'b10, id_b);
    wait_done("beat 1 hit");
    expect_eq("macro reads for beat 1", int'(macro_reads - reads_before), 1);
    expect_eq("beat 1 read returns beat", reads[id_b].got_first, 1);
    expect_eq("beat 1 hit latency", latency(id_b), 6);
    reads_before = macro_reads;
    send_read(make_line(1, 1), 2'b11, id_c);
    wait_done("two-beat hit");
    expect_eq("macro reads for both beats", int'(macro_reads - reads_before), 2);
    expect_eq("one-beat hits", hits - count_before, 3);
    end_test("one_beat_hits");

    // -------------------------------------------------------------------------
    begin_test("one_beat_miss");
    reads_before  = macro_reads;
    writes_before = macro_writes;
    send_read(make_line(9, 6), 2'b10, id_a);
    wait_done("beat 1 miss");
    expect_eq("fill writes", int'(macro_writes - writes_before), 2);
    expect_eq("reader macro reads", int'(macro_reads - reads_before), 1);
    expect_eq("beat 1 miss returns beat", reads[id_a].got_first, 1);
    expect_eq("beat 1 miss version", reads[id_a].got_version, 0);
    send_read(make_line(9, 6), 2'b01, id_b);
    wait_done("beat 0 after fill");
    expect_eq("beat 0 of the filled line", reads[id_b].got_version, 0);
    expect_eq("line valid", line_valid(make_line(9, 6)), 1);
    end_test("one_beat_miss");

    // -------------------------------------------------------------------------
    // Four readers with their own masks merge, a fifth stalls the queue
    begin_test("merge_mixed_masks");
    hold_fills    = 1;
    count_before  = hits;
    merges_before = merges;
    reads_before  = macro_reads;
    writes_before = macro_writes;
    ids.delete();
    send_read(make_line(2, 2), 2'b01, id_a);
    ids.push_back(id_a);
    send_read(make_line(2, 2), 2'b10, id_a);
    ids.push_back(id_a);
    send_read(make_line(2, 2), 2'b11, id_a);
    ids.push_back(id_a);
    send_read(make_line(2, 2), 2'b10, id_a);
    ids.push_back(id_a);
    send_read(make_line(2, 2), 2'b01, id_a);
    ids.push_back(id_a);
    send_read(make_line(1, 1), 2'b10, id_d);
    cycles(60);
    expect_eq("merges with the fill held", merges - merges_before, 3);
    expect_eq("hits with the fill held", hits - count_before, 0);
    expect_eq("returns before the fill", int'(reads[ids[0]].done) + int'(reads[id_d].done), 0);
    hold_fills = 0;
    wait_done("merge");
    for (int i = 0; i < 5; i++) begin
      expect_eq($sformatf("reader %0d version", i), reads[ids[i]].got_version, 0);
    end
    expect_eq("fifth reader and the read behind it hit", hits - count_before, 2);
    expect_eq("fill writes", int'(macro_writes - writes_before), 2);
    expect_eq("macro reads, one a needed beat", int'(macro_reads - reads_before), 7);
    if (!(reads[ids[4]].return_cycle > reads[ids[3]].return_cycle &&
          reads[id_d].return_cycle > reads[ids[4]].return_cycle)) begin
      fail("stalled reads returned out of order");
    end
    end_test("merge_mixed_masks");

    // -------------------------------------------------------------------------
    begin_test("notify_valid_line");
    count_before = misses;
    send_notify(make_line(1, 1));
    cycles(10);
    expect_eq("line valid after the notify", line_valid(make_line(1, 1)), 0);
    send_read(make_line(1, 1), 2'b11, id_a);
    wait_done("notify valid");
    expect_eq("read after the notify misses", misses - count_before, 1);
    expect_eq("read after the notify version", reads[id_a].got_version, 1);
    end_test("notify_valid_line");

    // -------------------------------------------------------------------------
    // A read after the notify waits for the stale fill and misses
    begin_test("notify_pending_line");
    hold_fills    = 1;
    count_before  = misses;
    merges_before = merges;
    send_read(make_line(3, 3), 2'b11, id_a);
    send_read(make_line(3, 3), 2'b10, id_b);
    wait (fills.size() == 1);
    send_notify(make_line(3, 3));
    send_read(make_line(3, 3), 2'b01, id_c);
    cycles(60);
    expect_eq("misses with the fill held", misses - count_before, 1);
    expect_eq("merges with the fill held", merges - merges_before, 1);
    hold_fills = 0;
    wait_done("notify pending");
    expect_eq("misses in all", misses - count_before, 2);
    expect_eq("reader before the notify", reads[id_a].got_version, 0);
    expect_eq("merged reader before the notify", reads[id_b].got_version, 0);
    expect_eq("read after the notify", reads[id_c].got_version, 1);
    expect_eq("line valid from the second fill", line_valid(make_line(3, 3)), 1);
    end_test("notify_pending_line");

    // -------------------------------------------------------------------------
    begin_test("stale_fill_not_installed");
    hold_fills   = 1;
    count_before = misses;
    send_read(make_line(4, 4), 2'b10, id_a);
    wait (fills.size() == 1);
    send_notify(make_line(4, 4));
    cycles(40);
    hold_fills = 0;
    wait_done("stale");
    expect_eq("stale fill returned to its reader", reads[id_a].done, 1);
    expect_eq("stale line left invalid", line_valid(make_line(4, 4)), 0);
    send_read(make_line(4, 4), 2'b11, id_b);
    wait_done("stale reread");
    expect_eq("read after the stale fill misses", misses - count_before, 2);
    expect_eq("read after the stale fill version", reads[id_b].got_version, 1);
    end_test("stale_fill_not_installed");

    // -------------------------------------------------------------------------
    for (int error_beat = 0; error_beat < 2; error_beat++) begin
      begin_test($sformatf("error_fill_beat%0d", error_beat));
      line            = make_line(5 + error_beat, 5);
      error_next_beat = error_beat;
      count_before    = misses;
      send_read(line, 2'b10, id_a);
      send_read(line, 2'b01, id_b);
      wait_done("error");
      expect_eq("first reader error", reads[id_a].got_error, 1);
      expect_eq("merged reader error", reads[id_b].got_error, 1);
      expect_eq("error line left invalid", line_valid(line), 0);
      send_read(line, 2'b11, id_c);
      wait_done("error reread");
      expect_eq("read after the error misses", misses - count_before, 2);
      expect_eq("read after the error succeeds", reads[id_c].got_error, 0);
      end_test($sformatf("error_fill_beat%0d", error_beat));
    end

    // -------------------------------------------------------------------------
    begin_test("fills_reverse_order");
    hold_fills = 1;
    ids.delete();
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      send_read(make_line(100 + i, 8 + (i % 4)), 2'(1 + (i % 3)), id_a);
      ids.push_back(id_a);
    end
    cycles(80);
    expect_eq("fills outstanding", fills.size(), MISS_ENTRIES);
    fill_order = FILL_NEWEST;
    hold_fills = 0;
    wait_done("reverse");
    fill_order = FILL_OLDEST;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      expect_eq($sformatf("line %0d version", i), reads[ids[i]].got_version, 0);
    end
    if (reads[ids[0]].return_cycle < reads[ids[MISS_ENTRIES-1]].return_cycle) begin
      fail("fills did not return in reverse");
    end
    count_before = hits;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      send_read(make_line(100 + i, 8 + (i % 4)), 2'b11, id_a);
    end
    wait_done("reverse reread");
    expect_eq("reverse lines hit", hits - count_before, MISS_ENTRIES);
    end_test("fills_reverse_order");

    // -------------------------------------------------------------------------
    begin_test("disable_pending");
    hold_fills = 1;
    send_read(make_line(7, 12), 2'b11, id_a);
    send_read(make_line(7, 12), 2'b01, id_b);
    send_read(make_line(8, 13), 2'b10, id_c);
    cycles(40);
    sp_cfg_enable = 1'b0;
    cycles(10);
    expect_eq("idle with misses outstanding", sp_cfg_idle, 0);
    hold_fills = 0;
    wait_done("disable");
    expect_eq("readers got data", int'(reads[id_a].got_version == 0) + int'(reads[id_b].got_version == 0) +
              int'(reads[id_c].got_version == 0), 3);
    expect_eq("stale lines installed", int'(line_valid(make_line(7, 12))) + int'(line_valid(make_line(8, 13))), 0);
    expect_eq("idle", sp_cfg_idle, 1);
    expect_eq("lines kept while disabled", line_valid(make_line(3, 3)), 1);
    sp_cfg_enable = 1'b1;
    cycles(4);
    expect_eq("valid bits after the enable", $countones(dut.u_tags.valid_q), 0);
    count_before = misses;
    send_read(make_line(3, 3), 2'b11, id_a);
    wait_done("after enable");
    expect_eq("read after the enable misses", misses - count_before, 1);
    end_test("disable_pending");

    // -------------------------------------------------------------------------
    // Behind a waiting fifth reader, a notify and a cold read wait too
    begin_test("fifth_reader_holds_queue");
    send_read(make_line(810, 21), 2'b11, id_a);
    wait_done("preload");
    hold_fills    = 1;
    count_before  = misses;
    merges_before = merges;
    hits_before   = hits;
    ars_before    = miss_reads;
    ids.delete();
    for (int i = 0; i < 5; i++) begin
      send_read(make_line(811, 22), 2'(1 + (i % 3)), id_a);
      ids.push_back(id_a);
    end
    send_notify(make_line(810, 21));
    send_read(make_line(812, 23), 2'b11, id_b);
    send_read(make_line(810, 21), 2'b11, id_c);
    cycles(80);
    expect_eq("miss reads behind the fifth reader", miss_reads - ars_before, 1);
    expect_eq("merges before the fill", merges - merges_before, 3);
    expect_eq("hits before the fill", hits - hits_before, 0);
    expect_eq("line still valid behind the fifth reader", line_valid(make_line(810, 21)), 1);
    if (second_drops == 0) begin
      fail("no lookup dropped behind the waiting fifth reader");
    end
    hold_fills = 0;
    wait_done("fifth reader");
    expect_eq("fifth reader version", reads[ids[4]].got_version, 0);
    expect_eq("read after the held notify misses", misses - count_before, 3);
    expect_eq("read after the held notify version", reads[id_c].got_version, 1);
    if (!(reads[id_b].return_cycle > reads[ids[4]].return_cycle)) begin
      fail("cold read behind the fifth reader returned first");
    end
    end_test("fifth_reader_holds_queue");

    // -------------------------------------------------------------------------
    // A notify swept across the completion of its line's fill
    begin_test("notify_at_fill_completion");
    met_before         = finish_met_notify;
    stale_before       = notify_to_pending;
    invalidates_before = notify_invalidates;
    for (int k = 0; k < 24; k++) begin
      line          = make_line(700 + k, 24 + (k % 8));
      hold_fills    = 1;
      count_before  = misses;
      send_read(line, 2'b11, id_a);
      wait (fills.size() == 1);
      cycles(4);
      hold_requests = 1;
      send_notify(line);
      send_read(line, 2'b11, id_c);
      hold_fills = 0;
      cycles(k);
      after_rise();
      hold_requests = 0;
      wait_done("notify sweep");
      expect_eq($sformatf("offset %0d reader before the notify", k), reads[id_a].got_version, 0);
      expect_eq($sformatf("offset %0d read after the notify", k), reads[id_c].got_version, 1);
      expect_eq($sformatf("offset %0d misses", k), misses - count_before, 2);
    end
    $display("  notify waited on a fill completion %0d times, made %0d fills stale, invalidated %0d lines",
             finish_met_notify - met_before, notify_to_pending - stale_before,
             notify_invalidates - invalidates_before);
    if (finish_met_notify == met_before || notify_to_pending == stale_before ||
        notify_invalidates == invalidates_before) begin
      fail("sweep did not reach both sides of the fill completion");
    end
    end_test("notify_at_fill_completion");

    // -------------------------------------------------------------------------
    // A read of the line swept across the completion of its fill
    begin_test("merge_at_fill_completion");
    met_before    = finish_met_read;
    merges_before = merges;
    hits_before   = hits;
    wait_before   = retry_completing;
    for (int k = 0; k < 24; k++) begin
      line          = make_line(730 + k, 24 + (k % 8));
      hold_fills    = 1;
      count_before  = misses;
      events_before = hits + merges;
      send_read(line, 2'b01, id_a);
      wait (fills.size() == 1);
      cycles(4);
      hold_requests = 1;
      send_read(line, 2'b10, id_b);
      hold_fills = 0;
      cycles(k);
      after_rise();
      hold_requests = 0;
      wait_done("merge sweep");
      expect_eq($sformatf("offset %0d first reader", k), reads[id_a].got_version, 0);
      expect_eq($sformatf("offset %0d second reader", k), reads[id_b].got_version, 0);
      expect_eq($sformatf("offset %0d misses", k), misses - count_before, 1);
      expect_eq($sformatf("offset %0d merge or hit", k), hits + merges - events_before, 1);
    end
    $display("  read waited on a fill completion %0d times, merged %0d, hit %0d, waited for the close %0d cycles",
             finish_met_read - met_before, merges - merges_before, hits - hits_before,
             retry_completing - wait_before);
    if (finish_met_read == met_before || merges == merges_before || hits == hits_before) begin
      fail("sweep did not reach both sides of the fill completion");
    end
    end_test("merge_at_fill_completion");

    // -------------------------------------------------------------------------
    // Notifies act while the cache is disabled, and no read merges into an
    // entry made stale by the disable or by a notify
    begin_test("notify_while_disabled");
    send_read(make_line(820, 26), 2'b11, id_a);
    wait_done("preload");
    hold_fills = 1;
    send_read(make_line(821, 27), 2'b11, id_a);
    send_read(make_line(822, 28), 2'b10, id_b);
    wait (fills.size() == 2);
    cycles(4);
    sp_cfg_enable = 1'b0;
    cycles(4);
    count_before  = misses;
    merges_before = merges;
    send_notify(make_line(820, 26));
    send_notify(make_line(821, 27));
    send_read(make_line(821, 27), 2'b11, id_c);
    send_read(make_line(822, 28), 2'b01, id_d);
    cycles(80);
    expect_eq("valid line after the notify while disabled", line_valid(make_line(820, 26)), 0);
    expect_eq("merges into stale entries", merges - merges_before, 0);
    expect_eq("reads behind stale fills", int'(reads[id_c].done) + int'(reads[id_d].done), 0);
    hold_fills = 0;
    wait_done("disabled stale");
    expect_eq("reader before the notify", reads[id_a].got_version, 0);
    expect_eq("reader before the disable", reads[id_b].got_version, 0);
    expect_eq("read after the notify while disabled", reads[id_c].got_version, 1);
    expect_eq("read after the disable", reads[id_d].got_version, 0);
    expect_eq("reads after the stale fills miss", misses - count_before, 2);
    expect_eq("lines installed while disabled", int'(line_valid(make_line(821, 27))) +
              int'(line_valid(make_line(822, 28))), 0);
    count_before = misses;
    send_read(make_line(820, 26), 2'b11, id_a);
    wait_done("disabled read");
    expect_eq("read of the invalidated line misses", misses - count_before, 1);
    expect_eq("read of the invalidated line version", reads[id_a].got_version, 1);
    sp_cfg_enable = 1'b1;
    cycles(4);
    end_test("notify_while_disabled");

    // -------------------------------------------------------------------------
    // A read in or after the cycle of the enable rise misses
    begin_test("read_at_enable_rise");
    for (int d = 0; d < 3; d++) begin
      line = make_line(840 + d, 29);
      send_read(line, 2'b11, id_a);
      wait_done("preload");
      sp_cfg_enable = 1'b0;
      cycles(4);
      wait_done("disable");
      hold_requests = 1;
      count_before  = misses;
      send_read(line, 2'b11, id_b);
      cycles(2);
      after_rise();
      sp_cfg_enable = 1'b1;
      for (int i = 0; i < d; i++) begin
        after_rise();
      end
      hold_requests = 0;
      wait_done("enable rise");
      expect_eq($sformatf("read %0d cycles after the rise misses", d), misses - count_before, 1);
    end
    end_test("read_at_enable_rise");

    // -------------------------------------------------------------------------
    // A read of the line that the lookup ahead of it has just missed merges
    // into the new entry
    begin_test("overlap_miss_then_merge");
    hold_fills    = 1;
    hold_requests = 1;
    count_before  = misses;
    merges_before = merges;
    ars_before    = miss_reads;
    wait_before   = fix_match_added;
    line          = make_line(900, 2);
    send_read(line, 2'b01, id_a);
    send_read(line, 2'b10, id_b);
    release_requests();
    cycles(40);
    expect_eq("misses", misses - count_before, 1);
    expect_eq("merges", merges - merges_before, 1);
    expect_eq("miss reads", miss_reads - ars_before, 1);
    expect_eq("new entry matched", fix_match_added - wait_before, 1);
    hold_fills = 0;
    wait_done("overlap merge");
    expect_eq("first reader version", reads[id_a].got_version, 0);
    expect_eq("second reader version", reads[id_b].got_version, 0);
    end_test("overlap_miss_then_merge");

    // -------------------------------------------------------------------------
    // Two misses in one set, back to back, take two ways
    begin_test("overlap_two_misses_one_set");
    hold_fills    = 1;
    hold_requests = 1;
    count_before  = misses;
    stale_before  = fix_pending_set;
    wait_before   = fix_victim_moved;
    send_read(make_line(901, 3), 2'b01, id_a);
    send_read(make_line(902, 3), 2'b01, id_b);
    release_requests();
    cycles(40);
    expect_eq("misses", misses - count_before, 2);
    expect_eq("victim way set pending", fix_pending_set - stale_before, 1);
    expect_eq("victim pointer moved", fix_victim_moved - wait_before, 1);
    hold_fills = 0;
    wait_done("overlap two misses");
    expect_eq("both lines valid", int'(line_valid(make_line(901, 3))) + int'(line_valid(make_line(902, 3))), 2);
    if (line_way(make_line(901, 3)) == line_way(make_line(902, 3))) begin
      fail("two misses of one set took one way");
    end
    end_test("overlap_two_misses_one_set");

    // -------------------------------------------------------------------------
    // A read of the line that the miss ahead of it evicts misses too
    begin_test("overlap_miss_evicts_read");
    for (int i = 0; i < WAYS; i++) begin
      send_read(make_line(910 + i, 4), 2'b11, id_a);
    end
    wait_done("fill the set");
    begin
      int victim_way;
      victim_way = int'(dut.u_tags.victim_q[4]);
      line       = make_line(int'(dut.u_tags.tag_word[4][victim_way]), 4);
    end
    expect_eq("victim line valid", line_valid(line), 1);
    hold_fills      = 1;
    hold_requests   = 1;
    count_before    = misses;
    hits_before     = hits;
    invalidates_before = fix_hit_cleared;
    send_read(make_line(914, 4), 2'b01, id_a);
    send_read(line, 2'b01, id_b);
    release_requests();
    cycles(40);
    expect_eq("hit in the victim way cleared", fix_hit_cleared - invalidates_before, 1);
    expect_eq("both miss", misses - count_before, 2);
    expect_eq("no hit", hits - hits_before, 0);
    hold_fills = 0;
    wait_done("overlap evict");
    expect_eq("evicted line read", reads[id_b].got_version, 0);
    expect_eq("evicted line valid again", line_valid(line), 1);
    end_test("overlap_miss_evicts_read");

    // -------------------------------------------------------------------------
    // A read right behind a notify of its valid line misses
    begin_test("overlap_notify_then_read");
    line = make_line(920, 5);
    send_read(line, 2'b11, id_a);
    wait_done("preload");
    hold_requests      = 1;
    count_before       = misses;
    invalidates_before = fix_hit_cleared;
    send_notify(line);
    send_read(line, 2'b01, id_b);
    release_requests();
    wait_done("overlap notify");
    expect_eq("hit cleared by the notify", fix_hit_cleared - invalidates_before, 1);
    expect_eq("read after the notify misses", misses - count_before, 1);
    expect_eq("read after the notify version", reads[id_b].got_version, 1);
    end_test("overlap_notify_then_read");

    // -------------------------------------------------------------------------
    // A notify right behind a miss of its line makes the new entry stale
    begin_test("overlap_miss_then_notify");
    hold_fills    = 1;
    hold_requests = 1;
    line          = make_line(921, 6);
    count_before  = misses;
    stale_before  = notify_to_pending;
    wait_before   = fix_match_added;
    send_read(line, 2'b01, id_a);
    send_notify(line);
    release_requests();
    cycles(40);
    expect_eq("new entry matched", fix_match_added - wait_before, 1);
    expect_eq("entry made stale", notify_to_pending - stale_before, 1);
    hold_fills = 0;
    wait_done("overlap miss notify");
    // The miss read leaves after the notify, so either version is correct
    if (reads[id_a].got_version < 0) begin
      fail("reader before the notify returned no version");
    end
    expect_eq("stale line not installed", line_valid(line), 0);
    send_read(line, 2'b11, id_b);
    wait_done("reread");
    expect_eq("reread misses", misses - count_before, 2);
    expect_eq("reread version", reads[id_b].got_version, 1);
    end_test("overlap_miss_then_notify");

    // -------------------------------------------------------------------------
    // While disabled, a read right behind a miss of its line waits for the
    // stale fill instead of merging
    begin_test("overlap_stale_miss_then_read");
    sp_cfg_enable = 1'b0;
    cycles(4);
    hold_fills    = 1;
    hold_requests = 1;
    line          = make_line(922, 7);
    count_before  = misses;
    merges_before = merges;
    wait_before   = retry_stale;
    send_read(line, 2'b01, id_a);
    send_read(line, 2'b10, id_b);
    release_requests();
    cycles(40);
    expect_eq("misses with the fill held", misses - count_before, 1);
    expect_eq("no merge into the stale entry", merges - merges_before, 0);
    if (retry_stale == wait_before) begin
      fail("second read did not wait on the stale entry");
    end
    hold_fills = 0;
    wait_done("overlap stale");
    expect_eq("second read misses after the stale fill", misses - count_before, 2);
    sp_cfg_enable = 1'b1;
    cycles(4);
    end_test("overlap_stale_miss_then_read");

    // -------------------------------------------------------------------------
    // Two misses back to back with one free entry: the second waits
    begin_test("overlap_misses_last_entry");
    hold_fills    = 1;
    ars_before    = miss_reads;
    wait_before   = retry_no_entry;
    for (int i = 0; i < MISS_ENTRIES - 1; i++) begin
      send_read(make_line(930 + i, 8 + (i % 8)), 2'b01, id_a);
    end
    cycles(40);
    hold_requests = 1;
    send_read(make_line(950, 16), 2'b01, id_b);
    send_read(make_line(951, 17), 2'b01, id_c);
    release_requests();
    cycles(40);
    expect_eq("miss reads with one entry left", miss_reads - ars_before, MISS_ENTRIES);
    if (retry_no_entry == wait_before) begin
      fail("second miss did not wait for an entry");
    end
    hold_fills = 0;
    wait_done("last entry");
    expect_eq("last two reads", int'(reads[id_b].got_version == 0) + int'(reads[id_c].got_version == 0), 2);
    end_test("overlap_misses_last_entry");

    // -------------------------------------------------------------------------
    // Fills completing among back-to-back hits of one and two beats, and two
    // fills completing together: the data pair is never taken twice
    begin_test("fills_among_hits");
    send_read(make_line(960, 30), 2'b11, id_a);
    wait_done("preload");
    for (int k = 0; k < 12; k++) begin
      hold_fills    = 1;
      count_before  = misses;
      hits_before   = hits;
      ids.delete();
      send_read(make_line(961 + 2 * k, 31), 2'b10, id_a);
      ids.push_back(id_a);
      send_read(make_line(962 + 2 * k, 30 - (k % 4)), 2'b11, id_a);
      ids.push_back(id_a);
      wait (fills.size() == 2);
      cycles(4);
      hold_requests = 1;
      for (int i = 0; i < 10; i++) begin
        send_read(make_line(960, 30), (i % 3 == 0) ? 2'b11 : 2'(1 + (i % 2)), id_b);
        ids.push_back(id_b);
      end
      release_requests();
      cycles(k);
      hold_fills = 0;
      wait_done("fills among hits");
      expect_eq($sformatf("offset %0d misses", k), misses - count_before, 2);
      expect_eq($sformatf("offset %0d hits", k), hits - hits_before, 10);
      foreach (ids[i]) begin
        if (reads[ids[i]].got_version != 0) begin
          fail($sformatf("offset %0d read %0d version %0d", k, i, reads[ids[i]].got_version));
        end
      end
    end
    end_test("fills_among_hits");

    // -------------------------------------------------------------------------
    // Grants one cycle late come at most every third cycle
    sustained("sustained_two_beat_hits_at_once", 2'b11, 2'b11, GRANT_AT_ONCE, 100, 50);
    sustained("sustained_two_beat_hits_later", 2'b11, 2'b11, GRANT_LATER, 66, 33);
    sustained("sustained_one_beat_hits_at_once", 2'b01, 2'b10, GRANT_AT_ONCE, 100, 100);
    sustained("sustained_one_beat_hits_later", 2'b10, 2'b01, GRANT_LATER, 33, 33);
    sustained("sustained_mixed_hits_at_once", 2'b11, 2'b10, GRANT_AT_ONCE, 75, 50);
    sustained("sustained_mixed_hits_later", 2'b01, 2'b11, GRANT_LATER, 50, 33);

    // -------------------------------------------------------------------------
    // Mixed traffic on a few sets, with enable toggles
    begin_test("random");
    fill_order       = FILL_RANDOM;
    grant_mode       = GRANT_RANDOM;
    ar_ready_percent = 60;
    error_percent    = 3;
    count_before     = hits + misses + merges;
    reads_before     = 0;
    for (int i = 0; i < 4000; i++) begin
      int tag;
      int set;
      tag  = $urandom_range(0, 6);
      set  = $urandom_range(0, 3);
      line = make_line(300 + tag, set);
      if ($urandom_range(0, 99) < 8) begin
        send_notify(line);
      end else begin
        send_read(line, 2'($urandom_range(1, 3)), id_a);
        reads_before++;
      end
      if (i % 500 == 250) begin
        wait (requests.size() < 4);
        sp_cfg_enable = 1'b0;
        cycles($urandom_range(0, 30));
        sp_cfg_enable = 1'b1;
      end
      if ($urandom_range(0, 7) == 0) begin
        cycles($urandom_range(0, 12));
      end
      wait (requests.size() < 8);
    end
    wait_done("random");
    expect_eq("one event a read", hits + misses + merges - count_before, int'(reads_before));
    expect_eq("one miss read a miss", misses, miss_reads);
    fill_order       = FILL_OLDEST;
    grant_mode       = GRANT_AT_ONCE;
    ar_ready_percent = 100;
    error_percent    = 0;
    end_test("random");

    // -------------------------------------------------------------------------
    // Reset in mid traffic, then a request in the first cycle allowed
    begin_test("reset_mid_traffic");
    for (int i = 0; i < 4; i++) begin
      send_read(make_line(500 + i, 20 + i), 2'b11, id_a);
    end
    wait_done("reset preload");
    hold_fills = 1;
    for (int i = 0; i < 6; i++) begin
      send_read(make_line(600 + i, 20 + i), 2'(1 + (i % 3)), id_a);
    end
    for (int i = 0; i < 4; i++) begin
      send_read(make_line(500 + i, 20 + i), 2'b11, id_a);
    end
    cycles(25);
    core_rst = 1'b1;
    fab_rst  = 1'b1;
    requests.delete();
    reads.delete();
    outstanding = 0;
    cycles(12);
    hold_fills   = 0;
    count_before = misses;
    for (int i = 0; i < 4; i++) begin
      send_read(make_line(500 + i, 20 + i), 2'b11, id_a);
    end
    core_rst = 1'b0;
    fab_rst  = 1'b0;
    cycles(2);
    expect_eq("valid bits after the reset", $countones(dut.u_tags.valid_q), 0);
    wait_done("after reset");
    expect_eq("reads after the reset miss", misses - count_before, 4);
    expect_eq("idle after the reset", sp_cfg_idle, 1);
    end_test("reset_mid_traffic");

    // -------------------------------------------------------------------------
    $display("RETRIES hit_no_room %0d stale %0d completing %0d full %0d no_entry %0d all_ways_pending %0d",
             retry_hit_no_room, retry_stale, retry_completing, retry_full, retry_no_entry, retry_all_pending);
    $display("WAITS fill_for_return_room %0d notify_to_pending %0d", fill_waits_room, notify_to_pending);
    $display("RETURNS lines %0d one_beat %0d error %0d back_to_back_grants %0d", returned_lines, one_beat_lines,
             error_lines, back_to_back_grants);
    $display("OVERLAP second_starts %0d dropped %0d hit_cleared %0d pending_set %0d victim_moved %0d entry_matched %0d",
             second_starts, second_drops, fix_hit_cleared, fix_pending_set, fix_victim_moved, fix_match_added);
    if (errors == 0) begin
      $display("UNIT PASS cmb_slice MISS_ENTRIES=%0d: %0d tests", MISS_ENTRIES, tests_passed);
      $finish;
    end else begin
      $display("UNIT FAIL cmb_slice MISS_ENTRIES=%0d: %0d of %0d tests failed, %0d errors", MISS_ENTRIES,
               tests_failed, tests_passed + tests_failed, errors);
      $fatal(1);
    end
  end

  initial begin
    #1ms;
    $display("UNIT FAIL cmb_slice MISS_ENTRIES=%0d: timeout", MISS_ENTRIES);
    $fatal(1);
  end

endmodule
