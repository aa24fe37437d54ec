// ----------------------------------------------------------------------------
// cmb_sram_256x64.sv
// Single-port 256x64 SRAM macro wrapper
// ----------------------------------------------------------------------------

module cmb_sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic ram_ce;

  // Macro is idle during scan shift
  assign ram_ce = ce & ~scan_en;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
