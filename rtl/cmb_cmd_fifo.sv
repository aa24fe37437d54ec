// ----------------------------------------------------------------------------
// cmb_cmd_fifo.sv
// Host to core command crossing
// ----------------------------------------------------------------------------

module cmb_cmd_fifo
  import cmb_pkg::*;
(
  // Host side
  input  logic                 host_clk,
  input  logic                 host_trst,
  input  logic                 wr_valid,
  output logic                 wr_ready,
  input  logic                 wr_notify,
  input  logic [63:0]          wr_addr,
  input  logic [LEN_BITS-1:0]  wr_len,
  input  logic [HTAG_BITS-1:0] wr_tag,
  input  logic [2:0]           wr_attr,
  input  logic [2:0]           wr_tc,
  input  logic                 wr_crosses,
  input  logic [3:0]           wr_extra,
  input  logic                 wr_end_high,
  input  logic                 wr_malformed,

  // Core side
  input  logic                 core_clk,
  input  logic                 core_trst,
  output logic                 rd_valid,
  input  logic                 rd_ready,
  output logic                 rd_notify,
  output logic [63:0]          rd_addr,
  output logic [LEN_BITS-1:0]  rd_len,
  output logic [HTAG_BITS-1:0] rd_tag,
  output logic [2:0]           rd_attr,
  output logic [2:0]           rd_tc,
  output logic                 rd_crosses,
  output logic [3:0]           rd_extra,
  output logic                 rd_end_high,
  output logic                 rd_malformed,

  // Test
  input  logic                 scan_en
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 1 + 64 + LEN_BITS + HTAG_BITS + 3 + 3 + 7;

  logic [WIDTH-1:0] wr_word;
  logic [WIDTH-1:0] rd_word;

  assign wr_word = {wr_malformed, wr_end_high, wr_extra, wr_crosses,
                    wr_tc, wr_attr, wr_tag, wr_len, wr_addr, wr_notify};

  cmb_async_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .wr_clk   (host_clk),
    .wr_rst   (host_trst),
    .wr_valid (wr_valid),
    .wr_ready (wr_ready),
    .wr_data  (wr_word),
    .wr_empty (),
    .rd_clk   (core_clk),
    .rd_rst   (core_trst),
    .rd_valid (rd_valid),
    .rd_ready (rd_ready),
    .rd_data  (rd_word),
    .scan_en  (scan_en)
  );

  assign {rd_malformed, rd_end_high, rd_extra, rd_crosses,
          rd_tc, rd_attr, rd_tag, rd_len, rd_addr, rd_notify} = rd_word;

endmodule
