// ----------------------------------------------------------------------------
// cmb_slice.sv
// One address-interleaved cache slice
// ----------------------------------------------------------------------------

module cmb_slice
  import cmb_pkg::*;
(
  // Clocks and resets
  input  logic                       core_clk,
  input  logic                       fab_clk,
  input  logic                       core_rst,
  input  logic                       fab_rst,

  // Line requests
  input  logic                       sp_req_valid,
  input  logic                       sp_req_notify,
  input  logic [SLICE_LINE_BITS-1:0] sp_req_line,
  input  logic [SLOT_BITS-1:0]       sp_req_slot,
  input  logic [1:0]                 sp_req_beats,
  input  logic [META_BITS-1:0]       sp_req_meta,
  output logic                       sp_req_credit,

  // Line returns
  output logic [1:0]                 sp_ret_ready,
  input  logic                       sp_ret_grant,
  output logic                       sp_ret_valid,
  output logic                       sp_ret_beat,
  output logic [BEAT_BITS-1:0]       sp_ret_data,
  output logic [SLOT_BITS-1:0]       sp_ret_slot,
  output logic [META_BITS-1:0]       sp_ret_meta,
  output logic                       sp_ret_error,

  // Miss reads
  output logic                       sp_ar_valid,
  input  logic                       sp_ar_ready,
  output logic [SLICE_LINE_BITS-1:0] sp_ar_line,
  output logic [ENTRY_BITS-1:0]      sp_ar_entry,

  // Fills
  input  logic                       sp_fill_valid,
  input  logic [ENTRY_BITS-1:0]      sp_fill_entry,
  input  logic                       sp_fill_last,
  input  logic                       sp_fill_error,
  input  logic [BEAT_BITS-1:0]       sp_fill_data,

  // Events
  output logic                       sp_evt_hit,
  output logic                       sp_evt_miss,
  output logic                       sp_evt_merge,

  // Configuration
  input  logic                       sp_cfg_enable,
  output logic                       sp_cfg_idle,

  // Data macros
  output logic                       mem0_ce,
  output logic                       mem0_we,
  output logic [SRAM_ADDR_BITS-1:0]  mem0_addr,
  output logic [HALF_BITS-1:0]       mem0_wdata,
  input  logic [HALF_BITS-1:0]       mem0_rdata,
  output logic                       mem1_ce,
  output logic                       mem1_we,
  output logic [SRAM_ADDR_BITS-1:0]  mem1_addr,
  output logic [HALF_BITS-1:0]       mem1_wdata,
  input  logic [HALF_BITS-1:0]       mem1_rdata,

  // Scan
  input  logic                       scan_en,
  input  logic [1:0]                 scan_in,
  output logic [1:0]                 scan_out
);

  logic                       core_rst_q;
  logic                       fab_rst_q;

  logic                       second_next;
  logic                       look_valid;
  logic                       look_notify;
  logic [SLICE_LINE_BITS-1:0] look_line;
  logic [SLOT_BITS-1:0]       look_slot;
  logic [1:0]                 look_beats;
  logic [META_BITS-1:0]       look_meta;
  logic                       pop;
  logic                       queue_empty;

  logic [WAYS-1:0]            look_hit;
  logic [WAYS-1:0]            look_pending;
  logic [WAY_BITS-1:0]        look_victim_start;
  logic                       tag_wr_en;
  logic [SET_BITS-1:0]        tag_wr_set;
  logic [WAY_BITS-1:0]        tag_wr_way;
  logic                       tag_wr_valid;
  logic                       tag_wr_pending;
  logic                       tag_wr_tag_en;
  logic [TAG_BITS-1:0]        tag_wr_tag;
  logic                       tag_clear;

  logic [MISS_ENTRIES-1:0]    look_match;
  logic [MISS_ENTRIES-1:0]    entry_busy;
  logic [MISS_ENTRIES-1:0]    entry_stale;
  logic [MISS_ENTRIES-1:0]    entry_done;
  logic [MISS_ENTRIES-1:0]    entry_full;
  logic                       free_any;
  logic [MISS_ENTRIES-1:0]    free_entry;
  logic [ENTRY_BITS-1:0]      free_index;
  logic                       alloc;
  logic [SLICE_LINE_BITS-1:0] alloc_line;
  logic [WAY_BITS-1:0]        alloc_way;
  logic                       alloc_stale;
  logic                       merge;
  logic [MISS_ENTRIES-1:0]    merge_entry;
  logic [SLOT_BITS-1:0]       reader_slot;
  logic [1:0]                 reader_beats;
  logic [META_BITS-1:0]       reader_meta;
  logic                       mark_stale;
  logic [MISS_ENTRIES-1:0]    mark_entry;
  logic                       stale_all;
  logic [MISS_ENTRIES-1:0]    fill_entry;
  logic                       set_done;
  logic                       release_entry;
  logic [1:0]                 read_reader;
  logic [SET_BITS-1:0]        read_set;
  logic [WAY_BITS-1:0]        read_way;
  logic [2:0]                 read_count;
  logic [SLOT_BITS-1:0]       read_slot;
  logic [1:0]                 read_beats;
  logic [META_BITS-1:0]       read_meta;

  logic                       done_valid;
  logic [ENTRY_BITS-1:0]      done_entry;
  logic                       done_error;
  logic                       done_pop;
  logic                       buffer_beat;
  logic [BEAT_BITS-1:0]       buffer_data;

  logic                       ar_push;
  logic [SLICE_LINE_BITS-1:0] ar_line;
  logic [ENTRY_BITS-1:0]      ar_entry;
  logic                       ar_ready;

  logic                       ret_reserve;
  logic [SLOT_BITS-1:0]       ret_slot;
  logic [1:0]                 ret_beats;
  logic [META_BITS-1:0]       ret_meta;
  logic                       ret_error;
  logic                       ret_room_one;
  logic                       ret_room_two;
  logic                       ret_empty;

  logic                       pipe_idle;
  logic                       idle_q;

  // ---------------------------------------------------------------------------
  // Resets, registered at the edge
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst;
  end

  always_ff @(posedge fab_clk) begin
    fab_rst_q <= fab_rst;
  end

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  cmb_slice_inq u_inq (
    .clk         (core_clk),
    .rst         (core_rst_q),
    .req_valid   (sp_req_valid),
    .req_notify  (sp_req_notify),
    .req_line    (sp_req_line),
    .req_slot    (sp_req_slot),
    .req_beats   (sp_req_beats),
    .req_meta    (sp_req_meta),
    .req_credit  (sp_req_credit),
    .second_next (second_next),
    .look_valid  (look_valid),
    .look_notify (look_notify),
    .look_line   (look_line),
    .look_slot   (look_slot),
    .look_beats  (look_beats),
    .look_meta   (look_meta),
    .pop         (pop),
    .empty       (queue_empty)
  );

  cmb_slice_tags u_tags (
    .clk               (core_clk),
    .rst               (core_rst_q),
    .scan_en           (scan_en),
    .look_tag          (look_line[SLICE_LINE_BITS-1:SET_BITS]),
    .look_set          (look_line[SET_BITS-1:0]),
    .look_hit          (look_hit),
    .look_pending      (look_pending),
    .look_victim_start (look_victim_start),
    .wr_en             (tag_wr_en),
    .wr_set            (tag_wr_set),
    .wr_way            (tag_wr_way),
    .wr_valid          (tag_wr_valid),
    .wr_pending        (tag_wr_pending),
    .wr_tag_en         (tag_wr_tag_en),
    .wr_tag            (tag_wr_tag),
    .clear_valid       (tag_clear)
  );

  cmb_slice_miss u_miss (
    .clk           (core_clk),
    .rst           (core_rst_q),
    .scan_en       (scan_en),
    .look_line     (look_line),
    .look_match    (look_match),
    .busy          (entry_busy),
    .stale         (entry_stale),
    .done          (entry_done),
    .full          (entry_full),
    .free_any      (free_any),
    .free_entry    (free_entry),
    .free_index    (free_index),
    .alloc         (alloc),
    .alloc_line    (alloc_line),
    .alloc_way     (alloc_way),
    .alloc_stale   (alloc_stale),
    .merge         (merge),
    .merge_entry   (merge_entry),
    .reader_slot   (reader_slot),
    .reader_beats  (reader_beats),
    .reader_meta   (reader_meta),
    .mark_stale    (mark_stale),
    .mark_entry    (mark_entry),
    .stale_all     (stale_all),
    .fill_entry    (fill_entry),
    .set_done      (set_done),
    .release_entry (release_entry),
    .read_reader   (read_reader),
    .read_set      (read_set),
    .read_way      (read_way),
    .read_count    (read_count),
    .read_slot     (read_slot),
    .read_beats    (read_beats),
    .read_meta     (read_meta)
  );

  cmb_slice_pipe u_pipe (
    .clk               (core_clk),
    .rst               (core_rst_q),
    .scan_en           (scan_en),
    .cfg_enable        (sp_cfg_enable),
    .look_valid        (look_valid),
    .look_notify       (look_notify),
    .look_line         (look_line),
    .look_slot         (look_slot),
    .look_beats        (look_beats),
    .look_meta         (look_meta),
    .second_next       (second_next),
    .pop               (pop),
    .look_hit          (look_hit),
    .look_pending      (look_pending),
    .look_victim_start (look_victim_start),
    .tag_wr_en         (tag_wr_en),
    .tag_wr_set        (tag_wr_set),
    .tag_wr_way        (tag_wr_way),
    .tag_wr_valid      (tag_wr_valid),
    .tag_wr_pending    (tag_wr_pending),
    .tag_wr_tag_en     (tag_wr_tag_en),
    .tag_wr_tag        (tag_wr_tag),
    .tag_clear         (tag_clear),
    .look_match        (look_match),
    .entry_stale       (entry_stale),
    .entry_done        (entry_done),
    .entry_full        (entry_full),
    .free_any          (free_any),
    .free_entry        (free_entry),
    .free_index        (free_index),
    .alloc             (alloc),
    .alloc_line        (alloc_line),
    .alloc_way         (alloc_way),
    .alloc_stale       (alloc_stale),
    .merge             (merge),
    .merge_entry       (merge_entry),
    .reader_slot       (reader_slot),
    .reader_beats      (reader_beats),
    .reader_meta       (reader_meta),
    .mark_stale        (mark_stale),
    .mark_entry        (mark_entry),
    .stale_all         (stale_all),
    .fill_entry        (fill_entry),
    .set_done          (set_done),
    .release_entry     (release_entry),
    .read_reader       (read_reader),
    .read_set          (read_set),
    .read_way          (read_way),
    .read_count        (read_count),
    .read_slot         (read_slot),
    .read_beats        (read_beats),
    .read_meta         (read_meta),
    .done_valid        (done_valid),
    .done_entry        (done_entry),
    .done_error        (done_error),
    .done_pop          (done_pop),
    .buffer_beat       (buffer_beat),
    .buffer_data       (buffer_data),
    .ar_push           (ar_push),
    .ar_line           (ar_line),
    .ar_entry          (ar_entry),
    .ar_ready          (ar_ready),
    .ret_reserve       (ret_reserve),
    .ret_slot          (ret_slot),
    .ret_beats         (ret_beats),
    .ret_meta          (ret_meta),
    .ret_error         (ret_error),
    .room_one          (ret_room_one),
    .room_two          (ret_room_two),
    .mem0_ce           (mem0_ce),
    .mem0_we           (mem0_we),
    .mem0_addr         (mem0_addr),
    .mem0_wdata        (mem0_wdata),
    .mem1_ce           (mem1_ce),
    .mem1_we           (mem1_we),
    .mem1_addr         (mem1_addr),
    .mem1_wdata        (mem1_wdata),
    .evt_hit           (sp_evt_hit),
    .evt_miss          (sp_evt_miss),
    .evt_merge         (sp_evt_merge),
    .idle              (pipe_idle)
  );

  cmb_slice_fill u_fill (
    .fab_clk     (fab_clk),
    .fab_rst     (fab_rst_q),
    .core_clk    (core_clk),
    .core_rst    (core_rst_q),
    .scan_en     (scan_en),
    .fill_valid  (sp_fill_valid),
    .fill_entry  (sp_fill_entry),
    .fill_last   (sp_fill_last),
    .fill_error  (sp_fill_error),
    .fill_data   (sp_fill_data),
    .done_valid  (done_valid),
    .done_entry  (done_entry),
    .done_error  (done_error),
    .done_pop    (done_pop),
    .read_entry  (fill_entry),
    .read_beat   (buffer_beat),
    .read_data   (buffer_data)
  );

  cmb_slice_mreq u_mreq (
    .core_clk   (core_clk),
    .core_rst   (core_rst_q),
    .fab_clk    (fab_clk),
    .fab_rst    (fab_rst_q),
    .scan_en    (scan_en),
    .push       (ar_push),
    .push_line  (ar_line),
    .push_entry (ar_entry),
    .push_ready (ar_ready),
    .ar_valid   (sp_ar_valid),
    .ar_ready   (sp_ar_ready),
    .ar_line    (sp_ar_line),
    .ar_entry   (sp_ar_entry)
  );

  cmb_slice_ret u_ret (
    .clk           (core_clk),
    .rst           (core_rst_q),
    .scan_en       (scan_en),
    .reserve       (ret_reserve),
    .reserve_slot  (ret_slot),
    .reserve_beats (ret_beats),
    .reserve_meta  (ret_meta),
    .reserve_error (ret_error),
    .room_one      (ret_room_one),
    .room_two      (ret_room_two),
    .mem0_rdata    (mem0_rdata),
    .mem1_rdata    (mem1_rdata),
    .ret_ready     (sp_ret_ready),
    .ret_grant     (sp_ret_grant),
    .ret_valid     (sp_ret_valid),
    .ret_beat      (sp_ret_beat),
    .ret_data      (sp_ret_data),
    .ret_slot      (sp_ret_slot),
    .ret_meta      (sp_ret_meta),
    .ret_error     (sp_ret_error),
    .empty         (ret_empty)
  );

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst_q) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= queue_empty & pipe_idle & ~|entry_busy & ret_empty;
    end
  end

  assign sp_cfg_idle = idle_q;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
