// ----------------------------------------------------------------------------
// cmb_cpl_fifo.sv
// Core to host completion beat crossing
// ----------------------------------------------------------------------------

module cmb_cpl_fifo
  import cmb_pkg::*;
#(
  parameter int DEPTH = 16
) (
  // Core side
  input  logic                   core_clk,
  input  logic                   core_trst,
  input  logic                   wr_valid,
  input  logic [BEAT_BITS-1:0]   wr_data,
  input  logic [HTAG_BITS-1:0]   wr_tag,
  input  logic [2:0]             wr_status,
  input  logic [2:0]             wr_attr,
  input  logic [2:0]             wr_tc,
  input  logic [6:0]             wr_lower,
  input  logic [BCOUNT_BITS-1:0] wr_bcount,
  input  logic                   wr_sop,
  input  logic                   wr_eop,
  input  logic                   wr_last,
  output logic                   wr_credit,
  output logic                   wr_empty,

  // Host side
  input  logic                   host_clk,
  input  logic                   host_trst,
  output logic                   rd_valid,
  input  logic                   rd_ready,
  output logic [BEAT_BITS-1:0]   rd_data,
  output logic [HTAG_BITS-1:0]   rd_tag,
  output logic [2:0]             rd_status,
  output logic [2:0]             rd_attr,
  output logic [2:0]             rd_tc,
  output logic [6:0]             rd_lower,
  output logic [BCOUNT_BITS-1:0] rd_bcount,
  output logic                   rd_sop,
  output logic                   rd_eop,
  output logic                   rd_last,

  // Test
  input  logic                   scan_en
);

  localparam int WIDTH = BEAT_BITS + HTAG_BITS + 3 + 3 + 3 + 7 + BCOUNT_BITS + 3;

  logic [WIDTH-1:0] wr_word;
  logic [WIDTH-1:0] rd_word;
  logic             wr_ready;
  logic             beat_valid;
  logic             token_ready;

  // ---------------------------------------------------------------------------
  // Beats
  // ---------------------------------------------------------------------------

  // The writer holds one credit per free entry, so a write never meets a
  // full FIFO.
  assign wr_word = {wr_data, wr_tag, wr_status, wr_attr, wr_tc, wr_lower, wr_bcount,
                    wr_sop, wr_eop, wr_last};

  cmb_async_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_beats (
    .wr_clk   (core_clk),
    .wr_rst   (core_trst),
    .wr_valid (wr_valid),
    .wr_ready (wr_ready),
    .wr_data  (wr_word),
    .wr_empty (wr_empty),
    .rd_clk   (host_clk),
    .rd_rst   (host_trst),
    .rd_valid (beat_valid),
    .rd_ready (rd_ready & token_ready),
    .rd_data  (rd_word),
    .scan_en  (scan_en)
  );

  assign rd_valid = beat_valid & token_ready;
  assign {rd_data, rd_tag, rd_status, rd_attr, rd_tc, rd_lower, rd_bcount,
          rd_sop, rd_eop, rd_last} = rd_word;

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  // One token per beat read crosses back and frees one credit.
  cmb_async_fifo #(
    .WIDTH (1),
    .DEPTH (DEPTH)
  ) u_tokens (
    .wr_clk   (host_clk),
    .wr_rst   (host_trst),
    .wr_valid (rd_valid & rd_ready),
    .wr_ready (token_ready),
    .wr_data  (1'b1),
    .wr_empty (),
    .rd_clk   (core_clk),
    .rd_rst   (core_trst),
    .rd_valid (wr_credit),
    .rd_ready (1'b1),
    .rd_data  (),
    .scan_en  (scan_en)
  );

  // Checks run from the first reset cycle on. The flag starts at 0 even
  // where the simulator fills every register with random values or ones.
  bit reset_seen_q = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_trst) begin
      reset_seen_q <= 1'b1;
    end
  end

  // Write checks
  always_ff @(posedge core_clk) begin
    if (reset_seen_q && !core_trst) begin
      assert (!(wr_valid && !wr_ready))
        else $error("completion beat written without room");
    end
  end

endmodule
