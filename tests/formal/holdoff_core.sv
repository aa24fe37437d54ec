// ----------------------------------------------------------------------------
// holdoff_core.sv
// The top's command path from the host port to the splitter, with the
// splitter and a copy of it under top mutant 93 side by side
// ----------------------------------------------------------------------------

// Reset sequencer, host interface, command FIFO and splitter as the top
// connects them. Every other input of these units is an input here. The
// mutated copy (cmb_splitter_m93) sees the same inputs as the splitter, whose
// command ready pops the FIFO. The outputs give the differences and the
// splitter's hold-off state to the proof.
module holdoff_core
  import cmb_pkg::*;
(
  input  logic                      host_clk,
  input  logic                      core_clk,
  input  logic                      fab_clk,
  input  logic                      host_rst_n,
  input  logic                      core_rst_n,
  input  logic                      fab_rst_n,

  // Host port
  input  logic                      host_req_valid,
  input  logic [HDR_BITS-1:0]       host_req_hdr,
  input  logic                      host_wn_valid,
  input  logic [WN_LINE_BITS-1:0]   host_wn_line,
  input  logic                      host_cpl_ready,

  // Completion FIFO, read side
  input  logic                      cpl_valid,
  input  logic [BEAT_BITS-1:0]      cpl_data,
  input  logic [HTAG_BITS-1:0]      cpl_tag,
  input  logic [2:0]                cpl_status,
  input  logic [2:0]                cpl_attr,
  input  logic [2:0]                cpl_tc,
  input  logic [6:0]                cpl_lower,
  input  logic [BCOUNT_BITS-1:0]    cpl_bcount,
  input  logic                      cpl_sop,
  input  logic                      cpl_eop,
  input  logic                      cpl_last,

  // Splitter's other inputs
  input  logic                      enable,
  input  logic [63:12]              win_base,
  input  logic [20:0]               win_size,
  input  logic [SLICES-1:0]         req_credit,
  input  logic                      look_busy,
  input  logic                      next_busy,
  input  logic                      reclaim_valid,
  input  logic [3:0]                reclaim_lines,
  input  logic                      ur_ready,

  // To the proof
  output logic                      outputs_differ,
  output logic                      holdoff_valid,
  output logic                      core_trst,
  output logic                      line_issued,
  output logic                      cmd_visible
);

  logic host_port_rst, fab_port_rst, host_trst, fab_trst, host_open, fab_open;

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

  logic                 wr_valid, wr_ready, wr_notify, wr_crosses, wr_end_high, wr_malformed;
  logic [63:0]          wr_addr;
  logic [LEN_BITS-1:0]  wr_len;
  logic [HTAG_BITS-1:0] wr_tag;
  logic [2:0]           wr_attr, wr_tc;
  logic [3:0]           wr_extra;

  /* verilator lint_off PINCONNECTEMPTY */
  cmb_host_if u_host (
    .host_clk            (host_clk),
    .host_port_rst       (host_port_rst),
    .host_trst           (host_trst),
    .host_open           (host_open),
    .scan_en             (1'b0),
    .host_req_valid      (host_req_valid),
    .host_req_ready      (),
    .host_req_hdr        (host_req_hdr),
    .host_wn_valid       (host_wn_valid),
    .host_wn_ready       (),
    .host_wn_line        (host_wn_line),
    .host_cpl_valid      (),
    .host_cpl_ready      (host_cpl_ready),
    .host_cpl_data       (),
    .host_cpl_tag        (),
    .host_cpl_status     (),
    .host_cpl_poison     (),
    .host_cpl_attr       (),
    .host_cpl_tc         (),
    .host_cpl_lower_addr (),
    .host_cpl_byte_count (),
    .host_cpl_sop        (),
    .host_cpl_eop        (),
    .host_cpl_last       (),
    .cmd_valid           (wr_valid),
    .cmd_ready           (wr_ready),
    .cmd_notify          (wr_notify),
    .cmd_addr            (wr_addr),
    .cmd_len             (wr_len),
    .cmd_tag             (wr_tag),
    .cmd_attr            (wr_attr),
    .cmd_tc              (wr_tc),
    .cmd_crosses         (wr_crosses),
    .cmd_extra           (wr_extra),
    .cmd_end_high        (wr_end_high),
    .cmd_malformed       (wr_malformed),
    .cpl_valid           (cpl_valid),
    .cpl_ready           (),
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
  /* verilator lint_on PINCONNECTEMPTY */

  logic                 cmd_valid, cmd_ready, cmd_notify, cmd_crosses, cmd_end_high, cmd_malformed;
  logic [63:0]          cmd_addr;
  logic [LEN_BITS-1:0]  cmd_len;
  logic [HTAG_BITS-1:0] cmd_tag;
  logic [2:0]           cmd_attr, cmd_tc;
  logic [3:0]           cmd_extra;

  cmb_cmd_fifo u_cmd_fifo (
    .host_clk     (host_clk),
    .host_trst    (host_trst),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_notify    (wr_notify),
    .wr_addr      (wr_addr),
    .wr_len       (wr_len),
    .wr_tag       (wr_tag),
    .wr_attr      (wr_attr),
    .wr_tc        (wr_tc),
    .wr_crosses   (wr_crosses),
    .wr_extra     (wr_extra),
    .wr_end_high  (wr_end_high),
    .wr_malformed (wr_malformed),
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
    .scan_en      (1'b0)
  );

  // Every output of a splitter, in one vector
  localparam int OUT_BITS = 1 + SLICES + 1 + SLICE_LINE_BITS + SLOT_BITS + 2 + META_BITS +
                            3 * HTAG_BITS + 1 + 1 + SLOT_BITS + HTAG_BITS + 3 + 3 + 7 +
                            LEN_BITS + 4 + 1 + 1 + HTAG_BITS + 3 + 3 + 7 + BCOUNT_BITS + 2;

  logic [OUT_BITS-1:0] out_orig;
  logic [OUT_BITS-1:0] out_mut;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [SLICES-1:0]          req_valid;
    logic                       req_notify;
    logic [SLICE_LINE_BITS-1:0] req_line;
    logic [SLOT_BITS-1:0]       req_slot;
    logic [1:0]                 req_beats;
    logic [META_BITS-1:0]       req_meta;
    logic [HTAG_BITS-1:0]       look_tag, next_tag, busy_tag, state_tag, ur_tag;
    logic                       busy_set, state_wr, ring_active, ur_valid, idle, lines_idle;
    logic [SLOT_BITS-1:0]       state_slot;
    logic [2:0]                 state_attr, state_tc, ur_attr, ur_tc;
    logic [6:0]                 state_lower, ur_lower;
    logic [LEN_BITS-1:0]        state_len;
    logic [3:0]                 state_lines;
    logic [BCOUNT_BITS-1:0]     ur_bcount;
    logic                       ready_out;

    if (copy == 0) begin : g_orig
      cmb_splitter u_split (
        .clk (core_clk), .rst (core_trst), .enable (enable), .win_base (win_base), .win_size (win_size),
        .cmd_valid (cmd_valid), .cmd_ready (ready_out), .cmd_notify (cmd_notify), .cmd_addr (cmd_addr),
        .cmd_len (cmd_len), .cmd_tag (cmd_tag), .cmd_attr (cmd_attr), .cmd_tc (cmd_tc),
        .cmd_crosses (cmd_crosses), .cmd_extra (cmd_extra), .cmd_end_high (cmd_end_high),
        .cmd_malformed (cmd_malformed),
        .req_valid (req_valid), .req_notify (req_notify), .req_line (req_line), .req_slot (req_slot),
        .req_beats (req_beats), .req_meta (req_meta), .req_credit (req_credit),
        .look_tag (look_tag), .look_busy (look_busy), .next_tag (next_tag), .next_busy (next_busy),
        .busy_set (busy_set), .busy_tag (busy_tag),
        .state_wr (state_wr), .state_slot (state_slot), .state_tag (state_tag), .state_attr (state_attr),
        .state_tc (state_tc), .state_lower (state_lower), .state_len (state_len), .state_lines (state_lines),
        .reclaim_valid (reclaim_valid), .reclaim_lines (reclaim_lines), .ring_active (ring_active),
        .ur_valid (ur_valid), .ur_ready (ur_ready), .ur_tag (ur_tag), .ur_attr (ur_attr), .ur_tc (ur_tc),
        .ur_lower (ur_lower), .ur_bcount (ur_bcount), .idle (idle), .lines_idle (lines_idle)
      );
    end else begin : g_mut
      cmb_splitter_m93 u_split (
        .clk (core_clk), .rst (core_trst), .enable (enable), .win_base (win_base), .win_size (win_size),
        .cmd_valid (cmd_valid), .cmd_ready (ready_out), .cmd_notify (cmd_notify), .cmd_addr (cmd_addr),
        .cmd_len (cmd_len), .cmd_tag (cmd_tag), .cmd_attr (cmd_attr), .cmd_tc (cmd_tc),
        .cmd_crosses (cmd_crosses), .cmd_extra (cmd_extra), .cmd_end_high (cmd_end_high),
        .cmd_malformed (cmd_malformed),
        .req_valid (req_valid), .req_notify (req_notify), .req_line (req_line), .req_slot (req_slot),
        .req_beats (req_beats), .req_meta (req_meta), .req_credit (req_credit),
        .look_tag (look_tag), .look_busy (look_busy), .next_tag (next_tag), .next_busy (next_busy),
        .busy_set (busy_set), .busy_tag (busy_tag),
        .state_wr (state_wr), .state_slot (state_slot), .state_tag (state_tag), .state_attr (state_attr),
        .state_tc (state_tc), .state_lower (state_lower), .state_len (state_len), .state_lines (state_lines),
        .reclaim_valid (reclaim_valid), .reclaim_lines (reclaim_lines), .ring_active (ring_active),
        .ur_valid (ur_valid), .ur_ready (ur_ready), .ur_tag (ur_tag), .ur_attr (ur_attr), .ur_tc (ur_tc),
        .ur_lower (ur_lower), .ur_bcount (ur_bcount), .idle (idle), .lines_idle (lines_idle)
      );
    end

    logic [OUT_BITS-1:0] outputs;
    assign outputs = {ready_out, req_valid, req_notify, req_line, req_slot, req_beats, req_meta,
                      look_tag, next_tag, busy_tag, busy_set, state_wr, state_slot, state_tag,
                      state_attr, state_tc, state_lower, state_len, state_lines, ring_active,
                      ur_valid, ur_tag, ur_attr, ur_tc, ur_lower, ur_bcount, idle, lines_idle};
  end

  assign out_orig       = g_copy[0].outputs;
  assign out_mut        = g_copy[1].outputs;
  assign cmd_ready      = g_copy[0].ready_out;
  assign outputs_differ = (out_orig != out_mut);
  assign line_issued    = |g_copy[0].req_valid;
  assign cmd_visible    = cmd_valid;

  // The splitter holds a command at its head, or a cut line, while its
  // hold-off has not ended
  assign holdoff_valid  = (g_copy[0].g_orig.u_split.holdoff_q != 3'd4) &
                          (g_copy[0].g_orig.u_split.main_valid_q | g_copy[0].g_orig.u_split.cut_valid_q);

endmodule
