// ----------------------------------------------------------------------------
// cmb_cache.sv
// CMB read cache top level
// ----------------------------------------------------------------------------

module cmb_cache
  import cmb_pkg::*;
(
  // Clocks and resets
  input  logic                     host_clk,
  input  logic                     host_rst_n,
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     fab_clk,
  input  logic                     fab_rst_n,

  // Host requests
  input  logic                     host_req_valid,
  output logic                     host_req_ready,
  input  logic [HDR_BITS-1:0]      host_req_hdr,

  // Write notifies
  input  logic                     host_wn_valid,
  output logic                     host_wn_ready,
  input  logic [WN_LINE_BITS-1:0]  host_wn_line,

  // Completions
  output logic                     host_cpl_valid,
  input  logic                     host_cpl_ready,
  output logic [BEAT_BITS-1:0]     host_cpl_data,
  output logic [HTAG_BITS-1:0]     host_cpl_tag,
  output logic [2:0]               host_cpl_status,
  output logic                     host_cpl_poison,
  output logic [2:0]               host_cpl_attr,
  output logic [2:0]               host_cpl_tc,
  output logic [6:0]               host_cpl_lower_addr,
  output logic [BCOUNT_BITS-1:0]   host_cpl_byte_count,
  output logic                     host_cpl_sop,
  output logic                     host_cpl_eop,
  output logic                     host_cpl_last,

  // AXI4 read
  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  output logic [AXI_ID_BITS-1:0]   axi_arid,
  output logic [NOC_ADDR_BITS-1:0] axi_araddr,
  input  logic                     axi_rvalid,
  output logic                     axi_rready,
  input  logic [AXI_ID_BITS-1:0]   axi_rid,
  input  logic [BEAT_BITS-1:0]     axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,

  // AHB-Lite
  input  logic                     ahb_hsel,
  input  logic [AHB_ADDR_BITS-1:0] ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hresp,

  // Scan
  input  logic                     scan_en,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out
);

  localparam int CPL_DEPTH = 16;

  // Resets and port gates
  logic                                host_port_rst;
  logic                                fab_port_rst;
  logic                                host_trst;
  logic                                core_trst;
  logic                                fab_trst;
  logic                                host_open;
  logic                                fab_open;
  logic                                slice_core_rst_q;
  logic                                slice_fab_rst_q;

  // Configuration
  logic                                ctrl_enable;
  logic [63:12]                        win_base;
  logic [20:0]                         win_size;
  logic [39:12]                        noc_base;
  logic                                core_enabled;
  logic                                core_idle_q;
  logic                                snap_req;
  logic                                snap_ack;
  logic [31:0]                         snap_hits;
  logic [31:0]                         snap_misses;
  logic [31:0]                         snap_merges;

  // Commands
  logic                                cmd_wr_valid;
  logic                                cmd_wr_ready;
  logic                                cmd_wr_notify;
  logic [63:0]                         cmd_wr_addr;
  logic [LEN_BITS-1:0]                 cmd_wr_len;
  logic [HTAG_BITS-1:0]                cmd_wr_tag;
  logic [2:0]                          cmd_wr_attr;
  logic [2:0]                          cmd_wr_tc;
  logic                                cmd_wr_crosses;
  logic [3:0]                          cmd_wr_extra;
  logic                                cmd_wr_end_high;
  logic                                cmd_wr_malformed;
  logic                                cmd_valid;
  logic                                cmd_ready;
  logic                                cmd_notify;
  logic [63:0]                         cmd_addr;
  logic [LEN_BITS-1:0]                 cmd_len;
  logic [HTAG_BITS-1:0]                cmd_tag;
  logic [2:0]                          cmd_attr;
  logic [2:0]                          cmd_tc;
  logic                                cmd_crosses;
  logic [3:0]                          cmd_extra;
  logic                                cmd_end_high;
  logic                                cmd_malformed;

  // Splitter, busy tags and request state
  logic [HTAG_BITS-1:0]                look_tag;
  logic                                look_busy;
  logic [HTAG_BITS-1:0]                next_tag;
  logic                                next_busy;
  logic                                busy_set;
  logic [HTAG_BITS-1:0]                busy_set_tag;
  logic                                busy_clear;
  logic [HTAG_BITS-1:0]                busy_clear_tag;
  logic                                state_wr;
  logic [SLOT_BITS-1:0]                state_wr_slot;
  logic [HTAG_BITS-1:0]                state_wr_tag;
  logic [2:0]                          state_wr_attr;
  logic [2:0]                          state_wr_tc;
  logic [6:0]                          state_wr_lower;
  logic [LEN_BITS-1:0]                 state_wr_len;
  logic [3:0]                          state_wr_lines;
  logic                                state_avail;
  logic                                state_req;
  logic [SLOT_BITS-1:0]                state_rd_slot;
  logic                                state_grant;
  logic                                state_valid;
  logic [HTAG_BITS-1:0]                state_tag;
  logic [2:0]                          state_attr;
  logic [2:0]                          state_tc;
  logic [6:0]                          state_lower;
  logic [LEN_BITS-1:0]                 state_len;
  logic [3:0]                          state_lines;
  logic                                reclaim_valid;
  logic [3:0]                          reclaim_lines;
  logic                                ring_active;
  logic                                ur_valid;
  logic                                ur_ready;
  logic [HTAG_BITS-1:0]                ur_tag;
  logic [2:0]                          ur_attr;
  logic [2:0]                          ur_tc;
  logic [6:0]                          ur_lower;
  logic [BCOUNT_BITS-1:0]              ur_bcount;
  logic                                splitter_idle;
  logic                                splitter_lines_idle;
  logic                                state_idle;

  // Slice boundary
  logic [SLICES-1:0]                   sp_req_valid;
  logic                                sp_req_notify;
  logic [SLICE_LINE_BITS-1:0]          sp_req_line;
  logic [SLOT_BITS-1:0]                sp_req_slot;
  logic [1:0]                          sp_req_beats;
  logic [META_BITS-1:0]                sp_req_meta;
  logic [SLICES-1:0]                   sp_req_credit;
  logic [SLICES-1:0][1:0]              sp_ret_ready;
  logic [SLICES-1:0]                   sp_ret_grant;
  logic [SLICES-1:0]                   sp_ret_valid;
  logic [SLICES-1:0]                   sp_ret_beat;
  logic [SLICES-1:0][BEAT_BITS-1:0]    sp_ret_data;
  logic [SLICES-1:0][SLOT_BITS-1:0]    sp_ret_slot;
  logic [SLICES-1:0][META_BITS-1:0]    sp_ret_meta;
  logic [SLICES-1:0]                   sp_ret_error;
  logic [SLICES-1:0]                   sp_ar_valid;
  logic [SLICES-1:0]                   sp_ar_ready;
  logic [SLICES-1:0][SLICE_LINE_BITS-1:0] sp_ar_line;
  logic [SLICES-1:0][ENTRY_BITS-1:0]   sp_ar_entry;
  logic [SLICES-1:0]                   sp_fill_valid;
  logic [ENTRY_BITS-1:0]               sp_fill_entry;
  logic                                sp_fill_last;
  logic                                sp_fill_error;
  logic [BEAT_BITS-1:0]                sp_fill_data;
  logic [SLICES-1:0]                   sp_evt_hit;
  logic [SLICES-1:0]                   sp_evt_miss;
  logic [SLICES-1:0]                   sp_evt_merge;
  logic [SLICES-1:0]                   sp_cfg_idle;

  // Slice data macros, index 0 holds bytes 0-15 and index 1 bytes 16-31
  logic [SLICES-1:0][1:0]                      mem_ce;
  logic [SLICES-1:0][1:0]                      mem_we;
  logic [SLICES-1:0][1:0][SRAM_ADDR_BITS-1:0]  mem_addr;
  logic [SLICES-1:0][1:0][HALF_BITS-1:0]       mem_wdata;
  logic [SLICES-1:0][1:0][HALF_BITS-1:0]       mem_rdata;

  // Return chain and reorder buffer
  logic                                land_ok;
  logic                                line_grant;
  logic                                arrive_valid;
  logic                                arrive_beat;
  logic                                arrive_two;
  logic [SLOT_BITS-1:0]                arrive_slot;
  logic [META_BITS-1:0]                arrive_meta;
  logic                                arrive_error;
  logic                                land_valid;
  logic [BEAT_BITS-1:0]                land_data;
  logic [BEAT_BITS-1:0]                land_prev;
  logic                                return_idle;
  logic                                rob_idle;
  logic                                rob0_ce;
  logic                                rob0_we;
  logic [SRAM_ADDR_BITS-1:0]           rob0_addr;
  logic [BEAT_BITS-1:0]                rob0_wdata;
  logic [BEAT_BITS-1:0]                rob0_rdata;
  logic                                rob1_ce;
  logic                                rob1_we;
  logic [SRAM_ADDR_BITS-1:0]           rob1_addr;
  logic [BEAT_BITS-1:0]                rob1_wdata;
  logic [BEAT_BITS-1:0]                rob1_rdata;
  logic                                tag_ce;
  logic                                tag_we;
  logic [SRAM_ADDR_BITS-1:0]           tag_addr;
  logic [63:0]                         tag_wdata;
  logic [63:0]                         tag_rdata;

  // Completions
  logic                                cpl_wr_valid;
  logic [BEAT_BITS-1:0]                cpl_wr_data;
  logic [HTAG_BITS-1:0]                cpl_wr_tag;
  logic [2:0]                          cpl_wr_status;
  logic [2:0]                          cpl_wr_attr;
  logic [2:0]                          cpl_wr_tc;
  logic [6:0]                          cpl_wr_lower;
  logic [BCOUNT_BITS-1:0]              cpl_wr_bcount;
  logic                                cpl_wr_sop;
  logic                                cpl_wr_eop;
  logic                                cpl_wr_last;
  logic                                cpl_credit;
  logic                                cpl_empty;
  logic                                cpl_valid;
  logic                                cpl_ready;
  logic [BEAT_BITS-1:0]                cpl_data;
  logic [HTAG_BITS-1:0]                cpl_tag;
  logic [2:0]                          cpl_status;
  logic [2:0]                          cpl_attr;
  logic [2:0]                          cpl_tc;
  logic [6:0]                          cpl_lower;
  logic [BCOUNT_BITS-1:0]              cpl_bcount;
  logic                                cpl_sop;
  logic                                cpl_eop;
  logic                                cpl_last;

  // ===========================================================================
  // Resets
  // ===========================================================================

  cmb_reset_ctrl u_reset (
    .host_clk      (host_clk),
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .host_rst_n    (host_rst_n),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .host_port_rst (host_port_rst),
    .fab_port_rst  (fab_port_rst),
    .host_trst     (host_trst),
    .core_trst     (core_trst),
    .fab_trst      (fab_trst),
    .host_open     (host_open),
    .fab_open      (fab_open)
  );

  // Slices take the traffic resets through a register
  always_ff @(posedge core_clk) begin
    slice_core_rst_q <= core_trst;
  end

  always_ff @(posedge fab_clk) begin
    slice_fab_rst_q <= fab_trst;
  end

  // ===========================================================================
  // Registers, counters and AXI4 read master
  // ===========================================================================

  cmb_regs u_regs (
    .fab_clk       (fab_clk),
    .fab_port_rst  (fab_port_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ctrl_enable   (ctrl_enable),
    .win_base      (win_base),
    .win_size      (win_size),
    .noc_base      (noc_base),
    .core_enabled  (core_enabled),
    .core_idle     (core_idle_q),
    .snap_req      (snap_req),
    .snap_ack      (snap_ack),
    .snap_hits     (snap_hits),
    .snap_misses   (snap_misses),
    .snap_merges   (snap_merges)
  );

  // Enable as seen by the core, restarted by every core traffic reset
  cmb_sync u_enable_sync (
    .clk (core_clk),
    .rst (core_trst),
    .d   (ctrl_enable),
    .q   (core_enabled)
  );

  cmb_counters u_counters (
    .core_clk    (core_clk),
    .core_trst   (core_trst),
    .evt_hit     (sp_evt_hit),
    .evt_miss    (sp_evt_miss),
    .evt_merge   (sp_evt_merge),
    .snap_req    (snap_req),
    .snap_ack    (snap_ack),
    .snap_hits   (snap_hits),
    .snap_misses (snap_misses),
    .snap_merges (snap_merges)
  );

  cmb_axi_rd u_axi (
    .fab_clk      (fab_clk),
    .fab_port_rst (fab_port_rst),
    .fab_trst     (fab_trst),
    .fab_open     (fab_open),
    .noc_base     (noc_base),
    .ar_valid     (sp_ar_valid),
    .ar_ready     (sp_ar_ready),
    .ar_line      (sp_ar_line),
    .ar_entry     (sp_ar_entry),
    .fill_valid   (sp_fill_valid),
    .fill_entry   (sp_fill_entry),
    .fill_last    (sp_fill_last),
    .fill_error   (sp_fill_error),
    .fill_data    (sp_fill_data),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast)
  );

  // ===========================================================================
  // Host side
  // ===========================================================================

  cmb_host_if u_host (
    .host_clk            (host_clk),
    .host_port_rst       (host_port_rst),
    .host_trst           (host_trst),
    .host_open           (host_open),
    .scan_en             (scan_en),
    .host_req_valid      (host_req_valid),
    .host_req_ready      (host_req_ready),
    .host_req_hdr        (host_req_hdr),
    .host_wn_valid       (host_wn_valid),
    .host_wn_ready       (host_wn_ready),
    .host_wn_line        (host_wn_line),
    .host_cpl_valid      (host_cpl_valid),
    .host_cpl_ready      (host_cpl_ready),
    .host_cpl_data       (host_cpl_data),
    .host_cpl_tag        (host_cpl_tag),
    .host_cpl_status     (host_cpl_status),
    .host_cpl_poison     (host_cpl_poison),
    .host_cpl_attr       (host_cpl_attr),
    .host_cpl_tc         (host_cpl_tc),
    .host_cpl_lower_addr (host_cpl_lower_addr),
    .host_cpl_byte_count (host_cpl_byte_count),
    .host_cpl_sop        (host_cpl_sop),
    .host_cpl_eop        (host_cpl_eop),
    .host_cpl_last       (host_cpl_last),
    .cmd_valid           (cmd_wr_valid),
    .cmd_ready           (cmd_wr_ready),
    .cmd_notify          (cmd_wr_notify),
    .cmd_addr            (cmd_wr_addr),
    .cmd_len             (cmd_wr_len),
    .cmd_tag             (cmd_wr_tag),
    .cmd_attr            (cmd_wr_attr),
    .cmd_tc              (cmd_wr_tc),
    .cmd_crosses         (cmd_wr_crosses),
    .cmd_extra           (cmd_wr_extra),
    .cmd_end_high        (cmd_wr_end_high),
    .cmd_malformed       (cmd_wr_malformed),
    .cpl_valid           (cpl_valid),
    .cpl_ready           (cpl_ready),
    .cpl_data            (cpl_data),
    .cpl_tag             (cpl_tag),
    .cpl_status          (cpl_status),
    .cpl_attr            (cpl_attr),
    .cpl_tc              (cpl_tc),
    .cpl_lower           (cpl_lower),
    .cpl_bcount          (cpl_bcount),
    .cpl_sop             (cpl_sop),
    .cpl_eop             (cpl_eop),
    .cpl_last            (cpl_last)
  );

  cmb_cmd_fifo u_cmd_fifo (
    .host_clk     (host_clk),
    .host_trst    (host_trst),
    .wr_valid     (cmd_wr_valid),
    .wr_ready     (cmd_wr_ready),
    .wr_notify    (cmd_wr_notify),
    .wr_addr      (cmd_wr_addr),
    .wr_len       (cmd_wr_len),
    .wr_tag       (cmd_wr_tag),
    .wr_attr      (cmd_wr_attr),
    .wr_tc        (cmd_wr_tc),
    .wr_crosses   (cmd_wr_crosses),
    .wr_extra     (cmd_wr_extra),
    .wr_end_high  (cmd_wr_end_high),
    .wr_malformed (cmd_wr_malformed),
    .core_clk     (core_clk),
    .core_trst    (core_trst),
    .rd_valid     (cmd_valid),
    .rd_ready     (cmd_ready),
    .rd_notify    (cmd_notify),
    .rd_addr      (cmd_addr),
    .rd_len       (cmd_len),
    .rd_tag       (cmd_tag),
    .rd_attr      (cmd_attr),
    .rd_tc        (cmd_tc),
    .rd_crosses   (cmd_crosses),
    .rd_extra     (cmd_extra),
    .rd_end_high  (cmd_end_high),
    .rd_malformed (cmd_malformed),
    .scan_en      (scan_en)
  );

  cmb_cpl_fifo #(
    .DEPTH (CPL_DEPTH)
  ) u_cpl_fifo (
    .core_clk  (core_clk),
    .core_trst (core_trst),
    .wr_valid  (cpl_wr_valid),
    .wr_data   (cpl_wr_data),
    .wr_tag    (cpl_wr_tag),
    .wr_status (cpl_wr_status),
    .wr_attr   (cpl_wr_attr),
    .wr_tc     (cpl_wr_tc),
    .wr_lower  (cpl_wr_lower),
    .wr_bcount (cpl_wr_bcount),
    .wr_sop    (cpl_wr_sop),
    .wr_eop    (cpl_wr_eop),
    .wr_last   (cpl_wr_last),
    .wr_credit (cpl_credit),
    .wr_empty  (cpl_empty),
    .host_clk  (host_clk),
    .host_trst (host_trst),
    .rd_valid  (cpl_valid),
    .rd_ready  (cpl_ready),
    .rd_data   (cpl_data),
    .rd_tag    (cpl_tag),
    .rd_status (cpl_status),
    .rd_attr   (cpl_attr),
    .rd_tc     (cpl_tc),
    .rd_lower  (cpl_lower),
    .rd_bcount (cpl_bcount),
    .rd_sop    (cpl_sop),
    .rd_eop    (cpl_eop),
    .rd_last   (cpl_last),
    .scan_en   (scan_en)
  );

  // ===========================================================================
  // Core path
  // ===========================================================================

  cmb_splitter u_splitter (
    .clk           (core_clk),
    .rst           (core_trst),
    .enable        (core_enabled),
    .win_base      (win_base),
    .win_size      (win_size),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_notify    (cmd_notify),
    .cmd_addr      (cmd_addr),
    .cmd_len       (cmd_len),
    .cmd_tag       (cmd_tag),
    .cmd_attr      (cmd_attr),
    .cmd_tc        (cmd_tc),
    .cmd_crosses   (cmd_crosses),
    .cmd_extra     (cmd_extra),
    .cmd_end_high  (cmd_end_high),
    .cmd_malformed (cmd_malformed),
    .req_valid     (sp_req_valid),
    .req_notify    (sp_req_notify),
    .req_line      (sp_req_line),
    .req_slot      (sp_req_slot),
    .req_beats     (sp_req_beats),
    .req_meta      (sp_req_meta),
    .req_credit    (sp_req_credit),
    .look_tag      (look_tag),
    .look_busy     (look_busy),
    .next_tag      (next_tag),
    .next_busy     (next_busy),
    .busy_set      (busy_set),
    .busy_tag      (busy_set_tag),
    .state_wr      (state_wr),
    .state_slot    (state_wr_slot),
    .state_tag     (state_wr_tag),
    .state_attr    (state_wr_attr),
    .state_tc      (state_wr_tc),
    .state_lower   (state_wr_lower),
    .state_len     (state_wr_len),
    .state_lines   (state_wr_lines),
    .reclaim_valid (reclaim_valid),
    .reclaim_lines (reclaim_lines),
    .ring_active   (ring_active),
    .ur_valid      (ur_valid),
    .ur_ready      (ur_ready),
    .ur_tag        (ur_tag),
    .ur_attr       (ur_attr),
    .ur_tc         (ur_tc),
    .ur_lower      (ur_lower),
    .ur_bcount     (ur_bcount),
    .idle          (splitter_idle),
    .lines_idle    (splitter_lines_idle)
  );

  cmb_tag_state u_tag_state (
    .clk         (core_clk),
    .rst         (core_trst),
    .look_tag    (look_tag),
    .look_busy   (look_busy),
    .next_tag    (next_tag),
    .next_busy   (next_busy),
    .set_valid   (busy_set),
    .set_tag     (busy_set_tag),
    .clear_valid (busy_clear),
    .clear_tag   (busy_clear_tag),
    .wr_valid    (state_wr),
    .wr_slot     (state_wr_slot),
    .wr_tag      (state_wr_tag),
    .wr_attr     (state_wr_attr),
    .wr_tc       (state_wr_tc),
    .wr_lower    (state_wr_lower),
    .wr_len      (state_wr_len),
    .wr_lines    (state_wr_lines),
    .rd_avail    (state_avail),
    .rd_req      (state_req),
    .rd_slot     (state_rd_slot),
    .rd_grant    (state_grant),
    .rd_valid    (state_valid),
    .rd_tag      (state_tag),
    .rd_attr     (state_attr),
    .rd_tc       (state_tc),
    .rd_lower    (state_lower),
    .rd_len      (state_len),
    .rd_lines    (state_lines),
    .ram_ce      (tag_ce),
    .ram_we      (tag_we),
    .ram_addr    (tag_addr),
    .ram_wdata   (tag_wdata),
    .ram_rdata   (tag_rdata),
    .idle        (state_idle)
  );

  cmb_return_net u_return (
    .clk          (core_clk),
    .rst          (core_trst),
    .ret_ready    (sp_ret_ready),
    .ret_grant    (sp_ret_grant),
    .ret_valid    (sp_ret_valid),
    .ret_beat     (sp_ret_beat),
    .ret_data     (sp_ret_data),
    .ret_slot     (sp_ret_slot),
    .ret_meta     (sp_ret_meta),
    .ret_error    (sp_ret_error),
    .land_ok      (land_ok),
    .line_grant   (line_grant),
    .arrive_valid (arrive_valid),
    .arrive_beat  (arrive_beat),
    .arrive_two   (arrive_two),
    .arrive_slot  (arrive_slot),
    .arrive_meta  (arrive_meta),
    .arrive_error (arrive_error),
    .land_valid   (land_valid),
    .land_data    (land_data),
    .land_prev    (land_prev),
    .idle         (return_idle)
  );

  cmb_rob #(
    .CPL_DEPTH (CPL_DEPTH)
  ) u_rob (
    .clk           (core_clk),
    .rst           (core_trst),
    .ring_active   (ring_active),
    .land_ok       (land_ok),
    .line_grant    (line_grant),
    .arrive_valid  (arrive_valid),
    .arrive_beat   (arrive_beat),
    .arrive_two    (arrive_two),
    .arrive_slot   (arrive_slot),
    .arrive_meta   (arrive_meta),
    .arrive_error  (arrive_error),
    .land_valid    (land_valid),
    .land_data     (land_data),
    .land_prev     (land_prev),
    .state_avail   (state_avail),
    .state_req     (state_req),
    .state_slot    (state_rd_slot),
    .state_grant   (state_grant),
    .state_valid   (state_valid),
    .state_tag     (state_tag),
    .state_attr    (state_attr),
    .state_tc      (state_tc),
    .state_lower   (state_lower),
    .state_len     (state_len),
    .state_lines   (state_lines),
    .reclaim_valid (reclaim_valid),
    .reclaim_lines (reclaim_lines),
    .ur_valid      (ur_valid),
    .ur_ready      (ur_ready),
    .ur_tag        (ur_tag),
    .ur_attr       (ur_attr),
    .ur_tc         (ur_tc),
    .ur_lower      (ur_lower),
    .ur_bcount     (ur_bcount),
    .busy_clear    (busy_clear),
    .busy_tag      (busy_clear_tag),
    .ram0_ce       (rob0_ce),
    .ram0_we       (rob0_we),
    .ram0_addr     (rob0_addr),
    .ram0_wdata    (rob0_wdata),
    .ram0_rdata    (rob0_rdata),
    .ram1_ce       (rob1_ce),
    .ram1_we       (rob1_we),
    .ram1_addr     (rob1_addr),
    .ram1_wdata    (rob1_wdata),
    .ram1_rdata    (rob1_rdata),
    .cpl_valid     (cpl_wr_valid),
    .cpl_data      (cpl_wr_data),
    .cpl_tag       (cpl_wr_tag),
    .cpl_status    (cpl_wr_status),
    .cpl_attr      (cpl_wr_attr),
    .cpl_tc        (cpl_wr_tc),
    .cpl_lower     (cpl_wr_lower),
    .cpl_bcount    (cpl_wr_bcount),
    .cpl_sop       (cpl_wr_sop),
    .cpl_eop       (cpl_wr_eop),
    .cpl_last      (cpl_wr_last),
    .cpl_credit    (cpl_credit),
    .idle          (rob_idle)
  );

  // Idle once the core has seen the disable and no read or line that may
  // still use the window or the NoC base is in flight. Reads that the
  // splitter takes while disabled complete Unsupported Request without
  // either, so they do not hold IDLE low, and software can move the window
  // while the host reads.
  // A line reaches a slice's input register a cycle after it leaves the
  // splitter, and the slice's registered idle shows it a cycle later still,
  // so the splitter's own idle must have held for two cycles.
  logic lines_idle_q;

  always_ff @(posedge core_clk) begin
    if (core_trst) begin
      lines_idle_q <= 1'b1;
      core_idle_q  <= 1'b1;
    end else begin
      lines_idle_q <= splitter_lines_idle;
      core_idle_q  <= ~core_enabled & splitter_lines_idle & lines_idle_q & (&sp_cfg_idle);
    end
  end

  // ===========================================================================
  // Macros of the core path
  // ===========================================================================

  cmb_sram_256x256 u_rob_ram0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (rob0_ce),
    .we      (rob0_we),
    .addr    (rob0_addr),
    .wdata   (rob0_wdata),
    .rdata   (rob0_rdata)
  );

  cmb_sram_256x256 u_rob_ram1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (rob1_ce),
    .we      (rob1_we),
    .addr    (rob1_addr),
    .wdata   (rob1_wdata),
    .rdata   (rob1_rdata)
  );

  cmb_sram_256x64 u_tag_ram (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (tag_ce),
    .we      (tag_we),
    .addr    (tag_addr),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata)
  );

  // ===========================================================================
  // Slices
  // ===========================================================================

  cmb_slice u_slice0 (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst      (slice_core_rst_q),
    .fab_rst       (slice_fab_rst_q),
    .sp_req_valid  (sp_req_valid[0]),
    .sp_req_notify (sp_req_notify),
    .sp_req_line   (sp_req_line),
    .sp_req_slot   (sp_req_slot),
    .sp_req_beats  (sp_req_beats),
    .sp_req_meta   (sp_req_meta),
    .sp_req_credit (sp_req_credit[0]),
    .sp_ret_ready  (sp_ret_ready[0]),
    .sp_ret_grant  (sp_ret_grant[0]),
    .sp_ret_valid  (sp_ret_valid[0]),
    .sp_ret_beat   (sp_ret_beat[0]),
    .sp_ret_data   (sp_ret_data[0]),
    .sp_ret_slot   (sp_ret_slot[0]),
    .sp_ret_meta   (sp_ret_meta[0]),
    .sp_ret_error  (sp_ret_error[0]),
    .sp_ar_valid   (sp_ar_valid[0]),
    .sp_ar_ready   (sp_ar_ready[0]),
    .sp_ar_line    (sp_ar_line[0]),
    .sp_ar_entry   (sp_ar_entry[0]),
    .sp_fill_valid (sp_fill_valid[0]),
    .sp_fill_entry (sp_fill_entry),
    .sp_fill_last  (sp_fill_last),
    .sp_fill_error (sp_fill_error),
    .sp_fill_data  (sp_fill_data),
    .sp_evt_hit    (sp_evt_hit[0]),
    .sp_evt_miss   (sp_evt_miss[0]),
    .sp_evt_merge  (sp_evt_merge[0]),
    .sp_cfg_enable (core_enabled),
    .sp_cfg_idle   (sp_cfg_idle[0]),
    .mem0_ce       (mem_ce[0][0]),
    .mem0_we       (mem_we[0][0]),
    .mem0_addr     (mem_addr[0][0]),
    .mem0_wdata    (mem_wdata[0][0]),
    .mem0_rdata    (mem_rdata[0][0]),
    .mem1_ce       (mem_ce[0][1]),
    .mem1_we       (mem_we[0][1]),
    .mem1_addr     (mem_addr[0][1]),
    .mem1_wdata    (mem_wdata[0][1]),
    .mem1_rdata    (mem_rdata[0][1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  cmb_slice u_slice1 (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst      (slice_core_rst_q),
    .fab_rst       (slice_fab_rst_q),
    .sp_req_valid  (sp_req_valid[1]),
    .sp_req_notify (sp_req_notify),
    .sp_req_line   (sp_req_line),
    .sp_req_slot   (sp_req_slot),
    .sp_req_beats  (sp_req_beats),
    .sp_req_meta   (sp_req_meta),
    .sp_req_credit (sp_req_credit[1]),
    .sp_ret_ready  (sp_ret_ready[1]),
    .sp_ret_grant  (sp_ret_grant[1]),
    .sp_ret_valid  (sp_ret_valid[1]),
    .sp_ret_beat   (sp_ret_beat[1]),
    .sp_ret_data   (sp_ret_data[1]),
    .sp_ret_slot   (sp_ret_slot[1]),
    .sp_ret_meta   (sp_ret_meta[1]),
    .sp_ret_error  (sp_ret_error[1]),
    .sp_ar_valid   (sp_ar_valid[1]),
    .sp_ar_ready   (sp_ar_ready[1]),
    .sp_ar_line    (sp_ar_line[1]),
    .sp_ar_entry   (sp_ar_entry[1]),
    .sp_fill_valid (sp_fill_valid[1]),
    .sp_fill_entry (sp_fill_entry),
    .sp_fill_last  (sp_fill_last),
    .sp_fill_error (sp_fill_error),
    .sp_fill_data  (sp_fill_data),
    .sp_evt_hit    (sp_evt_hit[1]),
    .sp_evt_miss   (sp_evt_miss[1]),
    .sp_evt_merge  (sp_evt_merge[1]),
    .sp_cfg_enable (core_enabled),
    .sp_cfg_idle   (sp_cfg_idle[1]),
    .mem0_ce       (mem_ce[1][0]),
    .mem0_we       (mem_we[1][0]),
    .mem0_addr     (mem_addr[1][0]),
    .mem0_wdata    (mem_wdata[1][0]),
    .mem0_rdata    (mem_rdata[1][0]),
    .mem1_ce       (mem_ce[1][1]),
    .mem1_we       (mem_we[1][1]),
    .mem1_addr     (mem_addr[1][1]),
    .mem1_wdata    (mem_wdata[1][1]),
    .mem1_rdata    (mem_rdata[1][1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  cmb_slice u_slice2 (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst      (slice_core_rst_q),
    .fab_rst       (slice_fab_rst_q),
    .sp_req_valid  (sp_req_valid[2]),
    .sp_req_notify (sp_req_notify),
    .sp_req_line   (sp_req_line),
    .sp_req_slot   (sp_req_slot),
    .sp_req_beats  (sp_req_beats),
    .sp_req_meta   (sp_req_meta),
    .sp_req_credit (sp_req_credit[2]),
    .sp_ret_ready  (sp_ret_ready[2]),
    .sp_ret_grant  (sp_ret_grant[2]),
    .sp_ret_valid  (sp_ret_valid[2]),
    .sp_ret_beat   (sp_ret_beat[2]),
    .sp_ret_data   (sp_ret_data[2]),
    .sp_ret_slot   (sp_ret_slot[2]),
    .sp_ret_meta   (sp_ret_meta[2]),
    .sp_ret_error  (sp_ret_error[2]),
    .sp_ar_valid   (sp_ar_valid[2]),
    .sp_ar_ready   (sp_ar_ready[2]),
    .sp_ar_line    (sp_ar_line[2]),
    .sp_ar_entry   (sp_ar_entry[2]),
    .sp_fill_valid (sp_fill_valid[2]),
    .sp_fill_entry (sp_fill_entry),
    .sp_fill_last  (sp_fill_last),
    .sp_fill_error (sp_fill_error),
    .sp_fill_data  (sp_fill_data),
    .sp_evt_hit    (sp_evt_hit[2]),
    .sp_evt_miss   (sp_evt_miss[2]),
    .sp_evt_merge  (sp_evt_merge[2]),
    .sp_cfg_enable (core_enabled),
    .sp_cfg_idle   (sp_cfg_idle[2]),
    .mem0_ce       (mem_ce[2][0]),
    .mem0_we       (mem_we[2][0]),
    .mem0_addr     (mem_addr[2][0]),
    .mem0_wdata    (mem_wdata[2][0]),
    .mem0_rdata    (mem_rdata[2][0]),
    .mem1_ce       (mem_ce[2][1]),
    .mem1_we       (mem_we[2][1]),
    .mem1_addr     (mem_addr[2][1]),
    .mem1_wdata    (mem_wdata[2][1]),
    .mem1_rdata    (mem_rdata[2][1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  cmb_slice u_slice3 (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst      (slice_core_rst_q),
    .fab_rst       (slice_fab_rst_q),
    .sp_req_valid  (sp_req_valid[3]),
    .sp_req_notify (sp_req_notify),
    .sp_req_line   (sp_req_line),
    .sp_req_slot   (sp_req_slot),
    .sp_req_beats  (sp_req_beats),
    .sp_req_meta   (sp_req_meta),
    .sp_req_credit (sp_req_credit[3]),
    .sp_ret_ready  (sp_ret_ready[3]),
    .sp_ret_grant  (sp_ret_grant[3]),
    .sp_ret_valid  (sp_ret_valid[3]),
    .sp_ret_beat   (sp_ret_beat[3]),
    .sp_ret_data   (sp_ret_data[3]),
    .sp_ret_slot   (sp_ret_slot[3]),
    .sp_ret_meta   (sp_ret_meta[3]),
    .sp_ret_error  (sp_ret_error[3]),
    .sp_ar_valid   (sp_ar_valid[3]),
    .sp_ar_ready   (sp_ar_ready[3]),
    .sp_ar_line    (sp_ar_line[3]),
    .sp_ar_entry   (sp_ar_entry[3]),
    .sp_fill_valid (sp_fill_valid[3]),
    .sp_fill_entry (sp_fill_entry),
    .sp_fill_last  (sp_fill_last),
    .sp_fill_error (sp_fill_error),
    .sp_fill_data  (sp_fill_data),
    .sp_evt_hit    (sp_evt_hit[3]),
    .sp_evt_miss   (sp_evt_miss[3]),
    .sp_evt_merge  (sp_evt_merge[3]),
    .sp_cfg_enable (core_enabled),
    .sp_cfg_idle   (sp_cfg_idle[3]),
    .mem0_ce       (mem_ce[3][0]),
    .mem0_we       (mem_we[3][0]),
    .mem0_addr     (mem_addr[3][0]),
    .mem0_wdata    (mem_wdata[3][0]),
    .mem0_rdata    (mem_rdata[3][0]),
    .mem1_ce       (mem_ce[3][1]),
    .mem1_we       (mem_we[3][1]),
    .mem1_addr     (mem_addr[3][1]),
    .mem1_wdata    (mem_wdata[3][1]),
    .mem1_rdata    (mem_rdata[3][1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  cmb_slice u_slice4 (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst      (slice_core_rst_q),
    .fab_rst       (slice_fab_rst_q),
    .sp_req_valid  (sp_req_valid[4]),
    .sp_req_notify (sp_req_notify),
    .sp_req_line   (sp_req_line),
    .sp_req_slot   (sp_req_slot),
    .sp_req_beats  (sp_req_beats),
    .sp_req_meta   (sp_req_meta),
    .sp_req_credit (sp_req_credit[4]),
    .sp_ret_ready  (sp_ret_ready[4]),
    .sp_ret_grant  (sp_ret_grant[4]),
    .sp_ret_valid  (sp_ret_valid[4]),
    .sp_ret_beat   (sp_ret_beat[4]),
    .sp_ret_data   (sp_ret_data[4]),
    .sp_ret_slot   (sp_ret_slot[4]),
    .sp_ret_meta   (sp_ret_meta[4]),
    .sp_ret_error  (sp_ret_error[4]),
    .sp_ar_valid   (sp_ar_valid[4]),
    .sp_ar_ready   (sp_ar_ready[4]),
    .sp_ar_line    (sp_ar_line[4]),
    .sp_ar_entry   (sp_ar_entry[4]),
    .sp_fill_valid (sp_fill_valid[4]),
    .sp_fill_entry (sp_fill_entry),
    .sp_fill_last  (sp_fill_last),
    .sp_fill_error (sp_fill_error),
    .sp_fill_data  (sp_fill_data),
    .sp_evt_hit    (sp_evt_hit[4]),
    .sp_evt_miss   (sp_evt_miss[4]),
    .sp_evt_merge  (sp_evt_merge[4]),
    .sp_cfg_enable (core_enabled),
    .sp_cfg_idle   (sp_cfg_idle[4]),
    .mem0_ce       (mem_ce[4][0]),
    .mem0_we       (mem_we[4][0]),
    .mem0_addr     (mem_addr[4][0]),
    .mem0_wdata    (mem_wdata[4][0]),
    .mem0_rdata    (mem_rdata[4][0]),
    .mem1_ce       (mem_ce[4][1]),
    .mem1_we       (mem_we[4][1]),
    .mem1_addr     (mem_addr[4][1]),
    .mem1_wdata    (mem_wdata[4][1]),
    .mem1_rdata    (mem_rdata[4][1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8])
  );

  cmb_slice u_slice5 (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst      (slice_core_rst_q),
    .fab_rst       (slice_fab_rst_q),
    .sp_req_valid  (sp_req_valid[5]),
    .sp_req_notify (sp_req_notify),
    .sp_req_line   (sp_req_line),
    .sp_req_slot   (sp_req_slot),
    .sp_req_beats  (sp_req_beats),
    .sp_req_meta   (sp_req_meta),
    .sp_req_credit (sp_req_credit[5]),
    .sp_ret_ready  (sp_ret_ready[5]),
    .sp_ret_grant  (sp_ret_grant[5]),
    .sp_ret_valid  (sp_ret_valid[5]),
    .sp_ret_beat   (sp_ret_beat[5]),
    .sp_ret_data   (sp_ret_data[5]),
    .sp_ret_slot   (sp_ret_slot[5]),
    .sp_ret_meta   (sp_ret_meta[5]),
    .sp_ret_error  (sp_ret_error[5]),
    .sp_ar_valid   (sp_ar_valid[5]),
    .sp_ar_ready   (sp_ar_ready[5]),
    .sp_ar_line    (sp_ar_line[5]),
    .sp_ar_entry   (sp_ar_entry[5]),
    .sp_fill_valid (sp_fill_valid[5]),
    .sp_fill_entry (sp_fill_entry),
    .sp_fill_last  (sp_fill_last),
    .sp_fill_error (sp_fill_error),
    .sp_fill_data  (sp_fill_data),
    .sp_evt_hit    (sp_evt_hit[5]),
    .sp_evt_miss   (sp_evt_miss[5]),
    .sp_evt_merge  (sp_evt_merge[5]),
    .sp_cfg_enable (core_enabled),
    .sp_cfg_idle   (sp_cfg_idle[5]),
    .mem0_ce       (mem_ce[5][0]),
    .mem0_we       (mem_we[5][0]),
    .mem0_addr     (mem_addr[5][0]),
    .mem0_wdata    (mem_wdata[5][0]),
    .mem0_rdata    (mem_rdata[5][0]),
    .mem1_ce       (mem_ce[5][1]),
    .mem1_we       (mem_we[5][1]),
    .mem1_addr     (mem_addr[5][1]),
    .mem1_wdata    (mem_wdata[5][1]),
    .mem1_rdata    (mem_rdata[5][1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10])
  );

  cmb_slice u_slice6 (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst      (slice_core_rst_q),
    .fab_rst       (slice_fab_rst_q),
    .sp_req_valid  (sp_req_valid[6]),
    .sp_req_notify (sp_req_notify),
    .sp_req_line   (sp_req_line),
    .sp_req_slot   (sp_req_slot),
    .sp_req_beats  (sp_req_beats),
    .sp_req_meta   (sp_req_meta),
    .sp_req_credit (sp_req_credit[6]),
    .sp_ret_ready  (sp_ret_ready[6]),
    .sp_ret_grant  (sp_ret_grant[6]),
    .sp_ret_valid  (sp_ret_valid[6]),
    .sp_ret_beat   (sp_ret_beat[6]),
    .sp_ret_data   (sp_ret_data[6]),
    .sp_ret_slot   (sp_ret_slot[6]),
    .sp_ret_meta   (sp_ret_meta[6]),
    .sp_ret_error  (sp_ret_error[6]),
    .sp_ar_valid   (sp_ar_valid[6]),
    .sp_ar_ready   (sp_ar_ready[6]),
    .sp_ar_line    (sp_ar_line[6]),
    .sp_ar_entry   (sp_ar_entry[6]),
    .sp_fill_valid (sp_fill_valid[6]),
    .sp_fill_entry (sp_fill_entry),
    .sp_fill_last  (sp_fill_last),
    .sp_fill_error (sp_fill_error),
    .sp_fill_data  (sp_fill_data),
    .sp_evt_hit    (sp_evt_hit[6]),
    .sp_evt_miss   (sp_evt_miss[6]),
    .sp_evt_merge  (sp_evt_merge[6]),
    .sp_cfg_enable (core_enabled),
    .sp_cfg_idle   (sp_cfg_idle[6]),
    .mem0_ce       (mem_ce[6][0]),
    .mem0_we       (mem_we[6][0]),
    .mem0_addr     (mem_addr[6][0]),
    .mem0_wdata    (mem_wdata[6][0]),
    .mem0_rdata    (mem_rdata[6][0]),
    .mem1_ce       (mem_ce[6][1]),
    .mem1_we       (mem_we[6][1]),
    .mem1_addr     (mem_addr[6][1]),
    .mem1_wdata    (mem_wdata[6][1]),
    .mem1_rdata    (mem_rdata[6][1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12])
  );

  cmb_slice u_slice7 (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst      (slice_core_rst_q),
    .fab_rst       (slice_fab_rst_q),
    .sp_req_valid  (sp_req_valid[7]),
    .sp_req_notify (sp_req_notify),
    .sp_req_line   (sp_req_line),
    .sp_req_slot   (sp_req_slot),
    .sp_req_beats  (sp_req_beats),
    .sp_req_meta   (sp_req_meta),
    .sp_req_credit (sp_req_credit[7]),
    .sp_ret_ready  (sp_ret_ready[7]),
    .sp_ret_grant  (sp_ret_grant[7]),
    .sp_ret_valid  (sp_ret_valid[7]),
    .sp_ret_beat   (sp_ret_beat[7]),
    .sp_ret_data   (sp_ret_data[7]),
    .sp_ret_slot   (sp_ret_slot[7]),
    .sp_ret_meta   (sp_ret_meta[7]),
    .sp_ret_error  (sp_ret_error[7]),
    .sp_ar_valid   (sp_ar_valid[7]),
    .sp_ar_ready   (sp_ar_ready[7]),
    .sp_ar_line    (sp_ar_line[7]),
    .sp_ar_entry   (sp_ar_entry[7]),
    .sp_fill_valid (sp_fill_valid[7]),
    .sp_fill_entry (sp_fill_entry),
    .sp_fill_last  (sp_fill_last),
    .sp_fill_error (sp_fill_error),
    .sp_fill_data  (sp_fill_data),
    .sp_evt_hit    (sp_evt_hit[7]),
    .sp_evt_miss   (sp_evt_miss[7]),
    .sp_evt_merge  (sp_evt_merge[7]),
    .sp_cfg_enable (core_enabled),
    .sp_cfg_idle   (sp_cfg_idle[7]),
    .mem0_ce       (mem_ce[7][0]),
    .mem0_we       (mem_we[7][0]),
    .mem0_addr     (mem_addr[7][0]),
    .mem0_wdata    (mem_wdata[7][0]),
    .mem0_rdata    (mem_rdata[7][0]),
    .mem1_ce       (mem_ce[7][1]),
    .mem1_we       (mem_we[7][1]),
    .mem1_addr     (mem_addr[7][1]),
    .mem1_wdata    (mem_wdata[7][1]),
    .mem1_rdata    (mem_rdata[7][1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14])
  );

  // ===========================================================================
  // Slice data macros
  // ===========================================================================

  cmb_sram_256x128 u_sdata0_0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (mem_ce[0][0]),
    .we      (mem_we[0][0]),
    .addr    (mem_addr[0][0]),
    .wdata   (mem_wdata[0][0]),
    .rdata   (mem_rdata[0][0])
  );

  cmb_sram_256x128 u_sdata0_1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (mem_ce[0][1]),
    .we      (mem_we[0][1]),
    .addr    (mem_addr[0][1]),
    .wdata   (mem_wdata[0][1]),
    .rdata   (mem_rdata[0][1])
  );

  cmb_sram_256x128 u_sdata1_0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (mem_ce[1][0]),
    .we      (mem_we[1][0]),
    .addr    (mem_addr[1][0]),
    .wdata   (mem_wdata[1][0]),
    .rdata   (mem_rdata[1][0])
  );

  cmb_sram_256x128 u_sdata1_1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (mem_ce[1][1]),
    .we      (mem_we[1][1]),
    .addr    (mem_addr[1][1]),
    .wdata   (mem_wdata[1][1]),
    .rdata   (mem_rdata[1][1])
  );

  cmb_sram_256x128 u_sdata2_0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (mem_ce[2][0]),
    .we      (mem_we[2][0]),
    .addr    (mem_addr[2][0]),
    .wdata   (mem_wdata[2][0]),
    .rdata   (mem_rdata[2][0])
  );

  cmb_sram_256x128 u_sdata2_1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (mem_ce[2][1]),
    .we      (mem_we[2][1]),
    .addr    (mem_addr[2][1]),
    .wdata   (mem_wdata[2][1]),
    .rdata   (mem_rdata[2][1])
  );

  cmb_sram_256x128 u_sdata3_0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (mem_ce[3][0]),
    .we      (mem_we[3][0]),
    .addr    (mem_addr[3][0]),
    .wdata   (mem_wdata[3][0]),
    .rdata   (mem_rdata[3][0])
  );

  cmb_sram_256x128 u_sdata3_1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (mem_ce[3][1]),
    .we      (mem_we[3][1]),
    .addr    (mem_addr[3][1]),
    .wdata   (mem_wdata[3][1]),
    .rdata   (mem_rdata[3][1])
  );

  cmb_sram_256x128 u_sdata4_0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (mem_ce[4][0]),
    .we      (mem_we[4][0]),
    .addr    (mem_addr[4][0]),
    .wdata   (mem_wdata[4][0]),
    .rdata   (mem_rdata[4][0])
  );

  cmb_sram_256x128 u_sdata4_1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (mem_ce[4][1]),
    .we      (mem_we[4][1]),
    .addr    (mem_addr[4][1]),
    .wdata   (mem_wdata[4][1]),
    .rdata   (mem_rdata[4][1])
  );

  cmb_sram_256x128 u_sdata5_0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (mem_ce[5][0]),
    .we      (mem_we[5][0]),
    .addr    (mem_addr[5][0]),
    .wdata   (mem_wdata[5][0]),
    .rdata   (mem_rdata[5][0])
  );

  cmb_sram_256x128 u_sdata5_1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (mem_ce[5][1]),
    .we      (mem_we[5][1]),
    .addr    (mem_addr[5][1]),
    .wdata   (mem_wdata[5][1]),
    .rdata   (mem_rdata[5][1])
  );

  cmb_sram_256x128 u_sdata6_0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (mem_ce[6][0]),
    .we      (mem_we[6][0]),
    .addr    (mem_addr[6][0]),
    .wdata   (mem_wdata[6][0]),
    .rdata   (mem_rdata[6][0])
  );

  cmb_sram_256x128 u_sdata6_1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (mem_ce[6][1]),
    .we      (mem_we[6][1]),
    .addr    (mem_addr[6][1]),
    .wdata   (mem_wdata[6][1]),
    .rdata   (mem_rdata[6][1])
  );

  cmb_sram_256x128 u_sdata7_0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (mem_ce[7][0]),
    .we      (mem_we[7][0]),
    .addr    (mem_addr[7][0]),
    .wdata   (mem_wdata[7][0]),
    .rdata   (mem_rdata[7][0])
  );

  cmb_sram_256x128 u_sdata7_1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (mem_ce[7][1]),
    .we      (mem_we[7][1]),
    .addr    (mem_addr[7][1]),
    .wdata   (mem_wdata[7][1]),
    .rdata   (mem_rdata[7][1])
  );

endmodule
