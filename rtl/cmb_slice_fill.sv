// ----------------------------------------------------------------------------
// cmb_slice_fill.sv
// Slice fill buffer and completed-fill queue
// ----------------------------------------------------------------------------

module cmb_slice_fill
  import cmb_pkg::*;
(
  input  logic                    fab_clk,
  input  logic                    fab_rst,
  input  logic                    core_clk,
  input  logic                    core_rst,
  input  logic                    scan_en,

  // Fill bus (fabric)
  input  logic                    fill_valid,
  input  logic [ENTRY_BITS-1:0]   fill_entry,
  input  logic                    fill_last,
  input  logic                    fill_error,
  input  logic [BEAT_BITS-1:0]    fill_data,

  // Completed fills (core)
  output logic                    done_valid,
  output logic [ENTRY_BITS-1:0]   done_entry,
  output logic                    done_error,
  input  logic                    done_pop,

  // Buffer read (core)
  input  logic [MISS_ENTRIES-1:0] read_entry,
  input  logic                    read_beat,
  output logic [BEAT_BITS-1:0]    read_data
);

  localparam int ENTRIES    = MISS_ENTRIES;
  localparam int DONE_DEPTH = (ENTRIES <= 4) ? 4 : ((ENTRIES <= 8) ? 8 : 16);

  logic                  valid_q;
  logic [ENTRY_BITS-1:0] entry_q;
  logic                  last_q;
  logic                  error_q;
  logic [BEAT_BITS-1:0]  data_q;
  logic [ENTRIES-1:0]    first_error_q;
  logic                  entry_error;
  logic [BEAT_BITS-1:0]  buffer_word [ENTRIES][2];
  logic                  push_ready;

  // ---------------------------------------------------------------------------
  // Edge registers (fabric)
  // ---------------------------------------------------------------------------

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= fill_valid;
    end
  end

  always_ff @(posedge fab_clk) begin
    entry_q <= fill_entry;
    last_q  <= fill_last;
    error_q <= fill_error;
    data_q  <= fill_data;
  end

  // ---------------------------------------------------------------------------
  // Buffer, one clock gate a beat (fabric)
  // ---------------------------------------------------------------------------

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar b = 0; b < 2; b++) begin : g_beat
      logic                 beat_clk;
      logic [BEAT_BITS-1:0] beat_q;

      cmb_clock_gate u_gate (
        .clk     (fab_clk),
        .enable  (valid_q & (entry_q == ENTRY_BITS'(e)) & (last_q == 1'(b))),
        .scan_en (scan_en),
        .gclk    (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_q <= data_q;
      end

      assign buffer_word[e][b] = beat_q;
    end
  end

  // Error of the first beat, kept until the last
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      first_error_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (valid_q && !last_q && entry_q == ENTRY_BITS'(e)) begin
          first_error_q[e] <= error_q;
        end
      end
    end
  end

  always_comb begin
    entry_error = error_q;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_q == ENTRY_BITS'(e)) begin
        entry_error = entry_error | first_error_q[e];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completed entries, fabric to core
  // ---------------------------------------------------------------------------

  // The entry number is written in the cycle that writes the last beat, so
  // the buffer is stable by the time the number has crossed. The core reads
  // the buffer only for popped entry numbers.
  cmb_async_fifo #(
    .WIDTH (ENTRY_BITS + 1),
    .DEPTH (DONE_DEPTH)
  ) u_done_fifo (
    .wr_clk   (fab_clk),
    .wr_rst   (fab_rst),
    .wr_valid (valid_q & last_q),
    .wr_ready (push_ready),
    .wr_data  ({entry_error, entry_q}),
    .wr_empty (),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst),
    .rd_valid (done_valid),
    .rd_ready (done_pop),
    .rd_data  ({done_error, done_entry}),
    .scan_en  (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Buffer read (core)
  // ---------------------------------------------------------------------------

  always_comb begin
    read_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (read_entry[e]) begin
        read_data = read_data | buffer_word[e][read_beat];
      end
    end
  end

  // Checks run from the first reset cycle on. The flag starts at 0 even
  // where the simulator fills every register with random values or ones.
  bit reset_seen_q = 1'b0;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  // Every issued miss has room in the queue. The core end enters a reset
  // some cycles before the fabric end, and a fill that completes in between
  // is lost with the rest of the state, so the check waits for both ends.
  always_ff @(posedge fab_clk) begin
    if (reset_seen_q && !fab_rst && !core_rst) begin
      assert (!(valid_q && last_q && !push_ready))
        else $error("completed fill queue overflow");
    end
  end

endmodule
