// ----------------------------------------------------------------------------
// cmb_slice_mreq.sv
// Slice miss request queue to the fabric
// ----------------------------------------------------------------------------

module cmb_slice_mreq
  import cmb_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst,
  input  logic                       fab_clk,
  input  logic                       fab_rst,
  input  logic                       scan_en,

  // Miss requests (core)
  input  logic                       push,
  input  logic [SLICE_LINE_BITS-1:0] push_line,
  input  logic [ENTRY_BITS-1:0]      push_entry,
  output logic                       push_ready,

  // Miss read channel (fabric)
  output logic                       ar_valid,
  input  logic                       ar_ready,
  output logic [SLICE_LINE_BITS-1:0] ar_line,
  output logic [ENTRY_BITS-1:0]      ar_entry
);

  localparam int DEPTH = (MISS_ENTRIES <= 4) ? 4 : ((MISS_ENTRIES <= 8) ? 8 : 16);

  logic                       pop_valid;
  logic                       pop;
  logic [SLICE_LINE_BITS-1:0] pop_line;
  logic [ENTRY_BITS-1:0]      pop_entry;
  logic                       valid_q;
  logic [SLICE_LINE_BITS-1:0] line_q;
  logic [ENTRY_BITS-1:0]      entry_q;

  cmb_async_fifo #(
    .WIDTH (SLICE_LINE_BITS + ENTRY_BITS),
    .DEPTH (DEPTH)
  ) u_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (core_rst),
    .wr_valid (push),
    .wr_ready (push_ready),
    .wr_data  ({push_line, push_entry}),
    .wr_empty (),
    .rd_clk   (fab_clk),
    .rd_rst   (fab_rst),
    .rd_valid (pop_valid),
    .rd_ready (pop),
    .rd_data  ({pop_line, pop_entry}),
    .scan_en  (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  // The register is refilled only once empty, so ar_ready reaches no more
  // than the valid flop. Misses need at most one read every second cycle.
  assign pop = pop_valid & ~valid_q;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= pop | (valid_q & ~ar_ready);
    end
  end

  always_ff @(posedge fab_clk) begin
    if (pop) begin
      line_q  <= pop_line;
      entry_q <= pop_entry;
    end
  end

  assign ar_valid = valid_q;
  assign ar_line  = line_q;
  assign ar_entry = entry_q;

endmodule
