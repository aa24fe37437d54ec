// ----------------------------------------------------------------------------
// slice_miter.sv
// Original and mutated slice under one stimulus
// ----------------------------------------------------------------------------

// Both copies are cmb_slice with the fabric-side fill buffer and miss
// request queue cut to their core-side interfaces. Every flop of both copies
// is on formal_state, laid out by state_map.svh. The bounded run shows the
// mutated netlist's port difference that slice_monitor.sv predicts.
module slice_miter (
  input  logic                       clk,
  input  logic                       core_rst,
  input  logic                       sp_req_valid,
  input  logic                       sp_req_notify,
  input  logic [cmb_pkg::SLICE_LINE_BITS-1:0] sp_req_line,
  input  logic [cmb_pkg::SLOT_BITS-1:0]       sp_req_slot,
  input  logic [1:0]                 sp_req_beats,
  input  logic [cmb_pkg::META_BITS-1:0]       sp_req_meta,
  input  logic                       sp_ret_grant,
  input  logic                       sp_ar_ready,
  input  logic                       done_valid,
  input  logic [cmb_pkg::ENTRY_BITS-1:0]      done_entry,
  input  logic                       done_error,
  input  logic [cmb_pkg::BEAT_BITS-1:0]       buffer_data,
  input  logic                       sp_cfg_enable,
  input  logic [cmb_pkg::HALF_BITS-1:0]       mem0_rdata,
  input  logic [cmb_pkg::HALF_BITS-1:0]       mem1_rdata
);

  // Sizes
  localparam int SLICE_LINE_BITS = cmb_pkg::SLICE_LINE_BITS;
  localparam int SLOT_BITS       = cmb_pkg::SLOT_BITS;
  localparam int META_BITS       = cmb_pkg::META_BITS;
  localparam int ENTRY_BITS      = cmb_pkg::ENTRY_BITS;
  localparam int BEAT_BITS       = cmb_pkg::BEAT_BITS;
  localparam int HALF_BITS       = cmb_pkg::HALF_BITS;
  localparam int MISS_ENTRIES    = cmb_pkg::MISS_ENTRIES;
  localparam int SRAM_ADDR_BITS  = cmb_pkg::SRAM_ADDR_BITS;

`include "state_map.svh"

  localparam logic [1:0] FILL_IDLE = 2'd0;

  // ---------------------------------------------------------------------------
  // Two copies
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                       req_credit;
    logic [1:0]                 ret_ready;
    logic                       ret_valid;
    logic                       ret_beat;
    logic [BEAT_BITS-1:0]       ret_data;
    logic [SLOT_BITS-1:0]       ret_slot;
    logic [META_BITS-1:0]       ret_meta;
    logic                       ret_error;
    logic                       ar_valid;
    logic [SLICE_LINE_BITS-1:0] ar_line;
    logic [ENTRY_BITS-1:0]      ar_entry;
    logic                       evt_hit;
    logic                       evt_miss;
    logic                       evt_merge;
    logic                       cfg_idle;
    logic                       mem0_ce;
    logic                       mem0_we;
    logic [SRAM_ADDR_BITS-1:0]  mem0_addr;
    logic [HALF_BITS-1:0]       mem0_wdata;
    logic                       mem1_ce;
    logic                       mem1_we;
    logic [SRAM_ADDR_BITS-1:0]  mem1_addr;
    logic [HALF_BITS-1:0]       mem1_wdata;
    logic [1:0]                 scan_out;
  } ports_t;

  ports_t                orig_out;
  ports_t                mut_out;
  logic [STATE_BITS-1:0] orig_state;
  logic [STATE_BITS-1:0] mut_state;

  cmb_slice_orig u_orig (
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
    .sp_req_credit (orig_out.req_credit),
    .sp_ret_ready  (orig_out.ret_ready),
    .sp_ret_grant  (sp_ret_grant),
    .sp_ret_valid  (orig_out.ret_valid),
    .sp_ret_beat   (orig_out.ret_beat),
    .sp_ret_data   (orig_out.ret_data),
    .sp_ret_slot   (orig_out.ret_slot),
    .sp_ret_meta   (orig_out.ret_meta),
    .sp_ret_error  (orig_out.ret_error),
    .sp_ar_valid   (orig_out.ar_valid),
    .sp_ar_ready   (sp_ar_ready),
    .sp_ar_line    (orig_out.ar_line),
    .sp_ar_entry   (orig_out.ar_entry),
    .sp_fill_valid (done_valid),
    .sp_fill_entry (done_entry),
    .sp_fill_last  (1'b1),
    .sp_fill_error (done_error),
    .sp_fill_data  (buffer_data),
    .sp_evt_hit    (orig_out.evt_hit),
    .sp_evt_miss   (orig_out.evt_miss),
    .sp_evt_merge  (orig_out.evt_merge),
    .sp_cfg_enable (sp_cfg_enable),
    .sp_cfg_idle   (orig_out.cfg_idle),
    .mem0_ce       (orig_out.mem0_ce),
    .mem0_we       (orig_out.mem0_we),
    .mem0_addr     (orig_out.mem0_addr),
    .mem0_wdata    (orig_out.mem0_wdata),
    .mem0_rdata    (mem0_rdata),
    .mem1_ce       (orig_out.mem1_ce),
    .mem1_we       (orig_out.mem1_we),
    .mem1_addr     (orig_out.mem1_addr),
    .mem1_wdata    (orig_out.mem1_wdata),
    .mem1_rdata    (mem1_rdata),
    .scan_en       (1'b0),  // functional mode (specification, section 1.3)
    .scan_in       (2'b00),
    .scan_out      (orig_out.scan_out),
    .formal_state  (orig_state)
  );

  cmb_slice_mut u_mut (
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
    .sp_req_credit (mut_out.req_credit),
    .sp_ret_ready  (mut_out.ret_ready),
    .sp_ret_grant  (sp_ret_grant),
    .sp_ret_valid  (mut_out.ret_valid),
    .sp_ret_beat   (mut_out.ret_beat),
    .sp_ret_data   (mut_out.ret_data),
    .sp_ret_slot   (mut_out.ret_slot),
    .sp_ret_meta   (mut_out.ret_meta),
    .sp_ret_error  (mut_out.ret_error),
    .sp_ar_valid   (mut_out.ar_valid),
    .sp_ar_ready   (sp_ar_ready),
    .sp_ar_line    (mut_out.ar_line),
    .sp_ar_entry   (mut_out.ar_entry),
    .sp_fill_valid (done_valid),
    .sp_fill_entry (done_entry),
    .sp_fill_last  (1'b1),
    .sp_fill_error (done_error),
    .sp_fill_data  (buffer_data),
    .sp_evt_hit    (mut_out.evt_hit),
    .sp_evt_miss   (mut_out.evt_miss),
    .sp_evt_merge  (mut_out.evt_merge),
    .sp_cfg_enable (sp_cfg_enable),
    .sp_cfg_idle   (mut_out.cfg_idle),
    .mem0_ce       (mut_out.mem0_ce),
    .mem0_we       (mut_out.mem0_we),
    .mem0_addr     (mut_out.mem0_addr),
    .mem0_wdata    (mut_out.mem0_wdata),
    .mem0_rdata    (mem0_rdata),
    .mem1_ce       (mut_out.mem1_ce),
    .mem1_we       (mut_out.mem1_we),
    .mem1_addr     (mut_out.mem1_addr),
    .mem1_wdata    (mut_out.mem1_wdata),
    .mem1_rdata    (mem1_rdata),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (mut_out.scan_out),
    .formal_state  (mut_state)
  );

  // ---------------------------------------------------------------------------
  // Fields of the original
  // ---------------------------------------------------------------------------

  logic                    rst_q;
  logic [1:0]              fill_state;

  assign rst_q      = orig_state[S_core_rst_q];
  assign fill_state = orig_state[S_u_pipe_fill_state_q +: 2];

  // ---------------------------------------------------------------------------
  // Completed fills owed to the slice
  // ---------------------------------------------------------------------------

  // An entry owes a fill from the cycle after its AR push until the fill
  // engine takes its entry number. The slice's registered core reset drops
  // every owed fill, as the reset clears both ends of the fill path.
  logic [MISS_ENTRIES-1:0] owed_q;
  logic                    done_take;

  assign done_take = (fill_state == FILL_IDLE) & done_valid;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      owed_q <= '0;
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (orig_out.ar_valid && orig_out.ar_entry == ENTRY_BITS'(e)) begin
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

  // Start in a reset cycle, with both copies in one state, because every
  // port is defined only after a reset (interface specification, sections 1
  // and 9)
  always @* begin
    if ($initstate) begin
      assume (orig_state == mut_state);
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
  // Equal ports
  // ---------------------------------------------------------------------------

  always @* begin
    assert (orig_out == mut_out);
  end

endmodule
