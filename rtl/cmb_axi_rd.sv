// ----------------------------------------------------------------------------
// cmb_axi_rd.sv
// AXI4 read master for slice miss reads
// ----------------------------------------------------------------------------

module cmb_axi_rd
  import cmb_pkg::*;
(
  input  logic                                   fab_clk,
  input  logic                                   fab_port_rst,
  input  logic                                   fab_trst,
  input  logic                                   fab_open,
  input  logic [NOC_ADDR_BITS-1:12]              noc_base,

  // Slice miss reads
  input  logic [SLICES-1:0]                      ar_valid,
  output logic [SLICES-1:0]                      ar_ready,
  input  logic [SLICES-1:0][SLICE_LINE_BITS-1:0] ar_line,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]      ar_entry,

  // Fill bus
  output logic [SLICES-1:0]                      fill_valid,
  output logic [ENTRY_BITS-1:0]                  fill_entry,
  output logic                                   fill_last,
  output logic                                   fill_error,
  output logic [BEAT_BITS-1:0]                   fill_data,

  // AXI4 read address
  output logic                                   axi_arvalid,
  input  logic                                   axi_arready,
  output logic [AXI_ID_BITS-1:0]                 axi_arid,
  output logic [NOC_ADDR_BITS-1:0]               axi_araddr,

  // AXI4 read data
  input  logic                                   axi_rvalid,
  output logic                                   axi_rready,
  input  logic [AXI_ID_BITS-1:0]                 axi_rid,
  input  logic [BEAT_BITS-1:0]                   axi_rdata,
  input  logic [1:0]                             axi_rresp,
  input  logic                                   axi_rlast
);

  localparam int IDS         = 1 << AXI_ID_BITS;
  localparam int ENTRY_IDS   = 1 << ENTRY_BITS;
  localparam int OFFSET_BITS = SLICE_LINE_BITS + SLICE_BITS;
  localparam int BASE_BITS   = NOC_ADDR_BITS - 12;

  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Outstanding IDs
  logic [IDS-1:0]                 id_busy;
  logic [IDS-1:0]                 id_discard;
  logic [IDS-1:0]                 id_issue;
  logic [IDS-1:0]                 id_return;
  logic [IDS-1:0]                 id_dropped;

  // Arbitration
  logic [SLICES-1:0]              eligible;
  logic [SLICES-1:0]              above_last;
  logic [SLICES-1:0]              masked;
  logic [SLICES-1:0]              pick_masked;
  logic [SLICES-1:0]              pick_any;
  logic [SLICES-1:0]              grant;
  logic                           grant_allowed;
  logic                           accept_any;

  // Accepted request
  logic                           pend_valid;
  logic [SLICE_BITS-1:0]          pend_slice;
  logic [ENTRY_BITS-1:0]          pend_entry;
  logic [SLICE_LINE_BITS-1:0]     pend_line;
  logic [SLICE_BITS-1:0]          accept_slice;
  logic [ENTRY_BITS-1:0]          accept_entry;
  logic [SLICE_LINE_BITS-1:0]     accept_line;
  logic [OFFSET_BITS-1:0]         line_offset;
  logic                           pend_move;
  logic                           ar_free;

  // Read data
  logic                           beat_valid;
  logic [AXI_ID_BITS-1:0]         beat_id;
  logic [BEAT_BITS-1:0]           beat_data;
  logic                           beat_error;
  logic                           beat_last;
  logic                           beat_drop;
  logic [SLICE_BITS-1:0]          beat_slice;

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // A slice whose ID is still outstanding waits for the ID's last beat
  for (genvar k = 0; k < SLICES; k++) begin : g_eligible
    assign eligible[k] = ar_valid[k] & ~id_busy[k * ENTRY_IDS + int'(ar_entry[k])];
  end

  // Round robin, starting above the last grant
  assign masked      = eligible & above_last;
  assign pick_masked = masked & (~masked + 1'b1);
  assign pick_any    = eligible & (~eligible + 1'b1);
  assign grant       = (|masked) ? pick_masked : pick_any;

  // One request is accepted at most every second cycle, which matches the
  // two data beats that each read returns.
  assign accept_any    = |ar_ready;
  assign pend_move     = pend_valid & fab_open & ar_free;
  assign grant_allowed = fab_open & ~fab_trst & ~accept_any & (~pend_valid | pend_move);

  always_ff @(posedge fab_clk) begin
    if (fab_port_rst | fab_trst) begin
      ar_ready   <= '0;
      above_last <= '0;
    end else begin
      ar_ready <= grant_allowed ? grant : '0;
      if (grant_allowed & (|grant)) begin
        above_last <= ~((grant << 1) - 1'b1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accepted request
  // ---------------------------------------------------------------------------

  always_comb begin
    accept_slice = '0;
    accept_entry = '0;
    accept_line  = '0;
    for (int k = 0; k < SLICES; k++) begin
      if (ar_ready[k]) begin
        accept_slice = accept_slice | SLICE_BITS'(k);
      end
      accept_entry = accept_entry | (ar_entry[k] & {ENTRY_BITS{ar_ready[k]}});
      accept_line  = accept_line | (ar_line[k] & {SLICE_LINE_BITS{ar_ready[k]}});
    end
  end

  // A request not yet presented is traffic state and is dropped by any reset
  always_ff @(posedge fab_clk) begin
    if (fab_port_rst | fab_trst) begin
      pend_valid <= 1'b0;
    end else if (accept_any) begin
      pend_valid <= 1'b1;
    end else if (pend_move) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (accept_any) begin
      pend_slice <= accept_slice;
      pend_entry <= accept_entry;
      pend_line  <= accept_line;
    end
  end

  // ---------------------------------------------------------------------------
  // Read address register
  // ---------------------------------------------------------------------------

  assign ar_free     = ~axi_arvalid | axi_arready;
  assign line_offset = {pend_line, pend_slice};

  // A presented address stays until accepted, whatever the traffic resets do
  always_ff @(posedge fab_clk) begin
    if (fab_port_rst) begin
      axi_arvalid <= 1'b0;
    end else if (pend_move) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_port_rst) begin
      axi_arid   <= '0;
      axi_araddr <= '0;
    end else if (pend_move) begin
      axi_arid                       <= {pend_slice, pend_entry};
      axi_araddr[NOC_ADDR_BITS-1:12] <= noc_base + BASE_BITS'(line_offset[OFFSET_BITS-1:6]);
      axi_araddr[11:6]               <= line_offset[5:0];
      axi_araddr[5:0]                <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_ff @(posedge fab_clk) begin
    axi_rready <= ~fab_port_rst;
  end

  // Input register
  always_ff @(posedge fab_clk) begin
    if (fab_port_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= axi_rvalid & axi_rready;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (axi_rvalid & axi_rready) begin
      beat_id    <= axi_rid;
      beat_data  <= axi_rdata;
      beat_error <= (axi_rresp == RESP_SLVERR) | (axi_rresp == RESP_DECERR);
      beat_last  <= axi_rlast;
    end
  end

  // Beats of reads issued before a traffic reset are dropped
  assign beat_drop  = id_discard[beat_id] | fab_trst;
  assign beat_slice = beat_id[AXI_ID_BITS-1:ENTRY_BITS];

  // Fill bus
  always_ff @(posedge fab_clk) begin
    if (fab_port_rst | fab_trst) begin
      fill_valid <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        fill_valid[k] <= beat_valid & ~beat_drop & (beat_slice == SLICE_BITS'(k));
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_port_rst) begin
      fill_entry <= '0;
      fill_last  <= 1'b0;
      fill_error <= 1'b0;
    end else if (beat_valid) begin
      fill_entry <= beat_id[ENTRY_BITS-1:0];
      fill_last  <= beat_last;
      fill_error <= beat_error;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (beat_valid) begin
      fill_data <= beat_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Outstanding-ID table
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < IDS; i++) begin : g_id
    assign id_issue[i]  = ar_ready[i / ENTRY_IDS] & (ar_entry[i / ENTRY_IDS] == ENTRY_BITS'(i % ENTRY_IDS));
    assign id_return[i]  = beat_valid & beat_last & (beat_id == AXI_ID_BITS'(i));
    assign id_dropped[i] = fab_trst & pend_valid & ({pend_slice, pend_entry} == AXI_ID_BITS'(i));
  end

  // An ID is busy from acceptance to its last beat. A dropped request that
  // was never presented frees its ID at once.
  always_ff @(posedge fab_clk) begin
    if (fab_port_rst) begin
      id_busy    <= '0;
      id_discard <= '0;
    end else begin
      for (int i = 0; i < IDS; i++) begin
        if (id_issue[i]) begin
          id_busy[i] <= 1'b1;
        end else if (id_return[i]) begin
          id_busy[i] <= 1'b0;
        end else if (id_dropped[i]) begin
          id_busy[i] <= 1'b0;
        end
        if (id_return[i]) begin
          id_discard[i] <= 1'b0;
        end else if (fab_trst & id_busy[i] & ~id_dropped[i]) begin
          id_discard[i] <= 1'b1;
        end
      end
    end
  end

endmodule
