// ----------------------------------------------------------------------------
// cmb_sram_256x256.sv
// Single-port 256x256 SRAM macro wrapper
// ----------------------------------------------------------------------------

module cmb_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic ram_ce;

  // Macro is idle during scan shift
  assign ram_ce = ce & ~scan_en;

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
