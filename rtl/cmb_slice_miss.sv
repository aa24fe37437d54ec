// ----------------------------------------------------------------------------
// cmb_slice_miss.sv
// Slice miss entries with merged readers
// ----------------------------------------------------------------------------

module cmb_slice_miss
  import cmb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // Pending line compare, combinational
  input  logic [SLICE_LINE_BITS-1:0]  look_line,
  output logic [MISS_ENTRIES-1:0]     look_match,

  // Entry state
  output logic [MISS_ENTRIES-1:0]     busy,
  output logic [MISS_ENTRIES-1:0]     stale,
  output logic [MISS_ENTRIES-1:0]     done,
  output logic [MISS_ENTRIES-1:0]     full,
  output logic                        free_any,
  output logic [MISS_ENTRIES-1:0]     free_entry,
  output logic [ENTRY_BITS-1:0]       free_index,

  // Allocation of the free entry, first reader
  input  logic                        alloc,
  input  logic [SLICE_LINE_BITS-1:0]  alloc_line,
  input  logic [WAY_BITS-1:0]         alloc_way,
  input  logic                        alloc_stale,

  // Merge of a further reader
  input  logic                        merge,
  input  logic [MISS_ENTRIES-1:0]     merge_entry,

  // Reader written by alloc or merge
  input  logic [SLOT_BITS-1:0]        reader_slot,
  input  logic [1:0]                  reader_beats,
  input  logic [META_BITS-1:0]        reader_meta,

  // Stale marking
  input  logic                        mark_stale,
  input  logic [MISS_ENTRIES-1:0]     mark_entry,
  input  logic                        stale_all,

  // Completion of the entry in fill
  input  logic [MISS_ENTRIES-1:0]     fill_entry,
  input  logic                        set_done,
  input  logic                        release_entry,

  // Entry read for the fill sequence
  input  logic [1:0]                  read_reader,
  output logic [SET_BITS-1:0]         read_set,
  output logic [WAY_BITS-1:0]         read_way,
  output logic [2:0]                  read_count,
  output logic [SLOT_BITS-1:0]        read_slot,
  output logic [1:0]                  read_beats,
  output logic [META_BITS-1:0]        read_meta
);

  localparam int ENTRIES = MISS_ENTRIES;

  logic [ENTRIES-1:0]         busy_q;
  logic [ENTRIES-1:0]         stale_q;
  logic [ENTRIES-1:0]         done_q;
  logic [2:0]                 count_q [ENTRIES];
  logic [SLICE_LINE_BITS-1:0] entry_line [ENTRIES];
  logic [WAY_BITS-1:0]        entry_way [ENTRIES];
  logic [SLOT_BITS-1:0]       entry_slot [ENTRIES][READERS];
  logic [1:0]                 entry_beats [ENTRIES][READERS];
  logic [META_BITS-1:0]       entry_meta [ENTRIES][READERS];

  logic [ENTRIES-1:0]         free_q;
  logic                       free_any_q;
  logic [ENTRY_BITS-1:0]      free_index_q;
  logic [ENTRIES-1:0]         free_pick;
  logic [ENTRY_BITS-1:0]      free_pick_index;
  logic [ENTRIES-1:0]         free_after;
  logic [ENTRY_BITS-1:0]      free_after_index;
  logic                       free_any_after;
  logic [ENTRIES-1:0]         alloc_sel;
  logic [ENTRIES-1:0]         merge_sel;

  assign alloc_sel = alloc ? free_q : '0;
  assign merge_sel = merge ? merge_entry : '0;

  // ---------------------------------------------------------------------------
  // Pending line compare
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      look_match[e] = busy_q[e] & (entry_line[e] == look_line);
    end
  end

  // ---------------------------------------------------------------------------
  // Free entry
  // ---------------------------------------------------------------------------

  // The pick is registered. Lookups may allocate in consecutive cycles, so
  // the next pick is made both with and without the entry taken in this
  // cycle, and the allocation chooses between the two at the end.
  always_comb begin
    free_pick        = '0;
    free_pick_index  = '0;
    free_after       = '0;
    free_after_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!busy_q[e]) begin
        free_pick       = '0;
        free_pick[e]    = 1'b1;
        free_pick_index = ENTRY_BITS'(e);
      end
      if (!busy_q[e] && !free_q[e]) begin
        free_after       = '0;
        free_after[e]    = 1'b1;
        free_after_index = ENTRY_BITS'(e);
      end
    end
  end

  assign free_any_after = |(~busy_q & ~free_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q       <= '0;
      free_any_q   <= 1'b0;
      free_index_q <= '0;
    end else if (alloc) begin
      free_q       <= free_after;
      free_any_q   <= free_any_after;
      free_index_q <= free_after_index;
    end else begin
      free_q       <= free_pick;
      free_any_q   <= ~&busy_q;
      free_index_q <= free_pick_index;
    end
  end

  assign free_any   = free_any_q;
  assign free_entry = free_q;
  assign free_index = free_index_q;

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q  <= '0;
      stale_q <= '0;
      done_q  <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        count_q[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_sel[e]) begin
          busy_q[e]  <= 1'b1;
          stale_q[e] <= alloc_stale | stale_all;
          done_q[e]  <= 1'b0;
          count_q[e] <= 3'd1;
        end else begin
          if (release_entry && fill_entry[e]) begin
            busy_q[e] <= 1'b0;
          end
          if ((stale_all && busy_q[e]) || (mark_stale && mark_entry[e])) begin
            stale_q[e] <= 1'b1;
          end
          if (set_done && fill_entry[e]) begin
            done_q[e] <= 1'b1;
          end
          if (merge_sel[e]) begin
            count_q[e] <= count_q[e] + 3'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      full[e] = (count_q[e] == 3'(READERS));
    end
  end

  assign busy  = busy_q;
  assign stale = stale_q;
  assign done  = done_q;

  // ---------------------------------------------------------------------------
  // Line, way and readers on gated clocks
  // ---------------------------------------------------------------------------

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                       line_clk;
    logic [SLICE_LINE_BITS-1:0] line_q;
    logic [WAY_BITS-1:0]        way_q;

    cmb_clock_gate u_line_gate (
      .clk     (clk),
      .enable  (alloc_sel[e]),
      .scan_en (scan_en),
      .gclk    (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_q <= alloc_line;
      way_q  <= alloc_way;
    end

    assign entry_line[e] = line_q;
    assign entry_way[e]  = way_q;

    for (genvar r = 0; r < READERS; r++) begin : g_reader
      logic                 reader_clk;
      logic                 reader_write;
      logic [SLOT_BITS-1:0] slot_q;
      logic [1:0]           beats_q;
      logic [META_BITS-1:0] meta_q;

      if (r == 0) begin : g_first
        assign reader_write = alloc_sel[e];
      end else begin : g_later
        assign reader_write = merge_sel[e] & (count_q[e] == 3'(r));
      end

      cmb_clock_gate u_reader_gate (
        .clk     (clk),
        .enable  (reader_write),
        .scan_en (scan_en),
        .gclk    (reader_clk)
      );

      always_ff @(posedge reader_clk) begin
        slot_q  <= reader_slot;
        beats_q <= reader_beats;
        meta_q  <= reader_meta;
      end

      assign entry_slot[e][r]  = slot_q;
      assign entry_beats[e][r] = beats_q;
      assign entry_meta[e][r]  = meta_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry read for the fill sequence
  // ---------------------------------------------------------------------------

  always_comb begin
    read_set   = '0;
    read_way   = '0;
    read_count = '0;
    read_slot  = '0;
    read_beats = '0;
    read_meta  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (fill_entry[e]) begin
        read_set   = read_set | entry_line[e][SET_BITS-1:0];
        read_way   = read_way | entry_way[e];
        read_count = read_count | count_q[e];
        read_slot  = read_slot | entry_slot[e][read_reader];
        read_beats = read_beats | entry_beats[e][read_reader];
        read_meta  = read_meta | entry_meta[e][read_reader];
      end
    end
  end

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

  // Merge and allocation checks
  always_ff @(posedge clk) begin
    if (reset_seen_q && !rst) begin
      assert (!(alloc && !free_any_q))
        else $error("miss entry allocated with none free");
      assert (!(merge && |(merge_entry & done_q)))
        else $error("reader merged into a completing entry");
      assert (!(merge && |(merge_sel & full)))
        else $error("reader merged into a full entry");
      assert (!(alloc && merge))
        else $error("allocation and merge in one cycle");
      for (int e = 0; e < ENTRIES; e++) begin
        assert (!(alloc && busy_q[e] && entry_line[e] == alloc_line))
          else $error("second miss entry allocated for one line");
      end
    end
  end

endmodule
