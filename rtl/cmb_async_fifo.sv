// ----------------------------------------------------------------------------
// cmb_async_fifo.sv
// Gray-pointer asynchronous FIFO in flops
// ----------------------------------------------------------------------------

module cmb_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  // Write side
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_empty,

  // Read side
  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,

  // Test, unused where the entries are narrow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS  = ADDR_BITS + 1;

  // Gray code of a pointer one lap away differs in its two top bits
  localparam logic [PTR_BITS-1:0] LAP_GRAY = PTR_BITS'(3) << (PTR_BITS - 2);

  // A clock gate costs about as much as two load muxes, so narrower entries
  // keep their muxes
  localparam bit GATED = (WIDTH > 2);

  logic [WIDTH-1:0]    storage [DEPTH];

  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_full_gray;
  logic [PTR_BITS-1:0] rd_gray_at_wr;
  logic                wr_push;

  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] wr_gray_at_rd;
  logic                rd_pop;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  assign wr_full_gray = rd_gray_at_wr ^ LAP_GRAY;
  assign wr_ready     = (wr_gray != wr_full_gray);
  assign wr_empty     = (wr_gray == rd_gray_at_wr);
  assign wr_push      = wr_valid & wr_ready;
  assign wr_bin_next  = wr_bin + PTR_BITS'(1);

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Storage, one clock gate an entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load;
    logic [WIDTH-1:0] entry_q;

    assign load       = wr_push & (wr_bin[ADDR_BITS-1:0] == ADDR_BITS'(i));
    assign storage[i] = entry_q;

    if (GATED) begin : g_gated
      logic entry_clk;

      cmb_clock_gate u_gate (
        .clk     (wr_clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= wr_data;
      end
    end else begin : g_plain
      always_ff @(posedge wr_clk) begin
        if (load) begin
          entry_q <= wr_data;
        end
      end
    end
  end

  // Read pointer into the write domain
  for (genvar i = 0; i < PTR_BITS; i++) begin : g_rd_sync
    cmb_sync u_sync (
      .clk (wr_clk),
      .rst (wr_rst),
      .d   (rd_gray[i]),
      .q   (rd_gray_at_wr[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  assign rd_valid    = (rd_gray != wr_gray_at_rd);
  assign rd_pop      = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin + PTR_BITS'(1);
  assign rd_data     = storage[rd_bin[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Write pointer into the read domain
  for (genvar i = 0; i < PTR_BITS; i++) begin : g_wr_sync
    cmb_sync u_sync (
      .clk (rd_clk),
      .rst (rd_rst),
      .d   (wr_gray[i]),
      .q   (wr_gray_at_rd[i])
    );
  end

  // Parameter check
  if (DEPTH < 2 || DEPTH != (1 << ADDR_BITS)) begin : g_depth_check
    $error("cmb_async_fifo: DEPTH must be a power of two, at least 2");
  end

endmodule
