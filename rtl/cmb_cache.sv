// ----------------------------------------------------------------------------
// cmb_cache.sv
// CMB read cache top level
// ----------------------------------------------------------------------------

module cmb_cache
  import cmb_pkg::*;
(
  // Clocks and resets
  input  logic                     host_clk,
  input  logic                     host_rst_n,
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     fab_clk,
  input  logic                     fab_rst_n,

  // Host requests
  input  logic                     host_req_valid,
  output logic                     host_req_ready,
  input  logic [HDR_BITS-1:0]      host_req_hdr,

  // Write notifies
  input  logic                     host_wn_valid,
  output logic                     host_wn_ready,
  input  logic [WN_LINE_BITS-1:0]  host_wn_line,

  // Completions
  output logic                     host_cpl_valid,
  input  logic                     host_cpl_ready,
  output logic [BEAT_BITS-1:0]     host_cpl_data,
  output logic [HTAG_BITS-1:0]     host_cpl_tag,
  output logic [2:0]               host_cpl_status,
  output logic                     host_cpl_poison,
  output logic [2:0]               host_cpl_attr,
  output logic [2:0]               host_cpl_tc,
  output logic [6:0]               host_cpl_lower_addr,
  output logic [BCOUNT_BITS-1:0]   host_cpl_byte_count,
  output logic                     host_cpl_sop,
  output logic                     host_cpl_eop,
  output logic                     host_cpl_last,

  // AXI4 read
  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  output logic [AXI_ID_BITS-1:0]   axi_arid,
  output logic [NOC_ADDR_BITS-1:0] axi_araddr,
  input  logic                     axi_rvalid,
  output logic                     axi_rready,
  input  logic [AXI_ID_BITS-1:0]   axi_rid,
  input  logic [BEAT_BITS-1:0]     axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,

  // AHB-Lite
  input  logic                     ahb_hsel,
  input  logic [AHB_ADDR_BITS-1:0] ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hresp,

  // Scan
  input  logic                     scan_en,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out
);

endmodule
