// ----------------------------------------------------------------------------
// four_state_unreset.v
// Top netlist whose request ready has no reset
// ----------------------------------------------------------------------------

module cmb_cache (
  input          host_clk,
  input          host_rst_n,
  input          core_clk,
  input          core_rst_n,
  input          fab_clk,
  input          fab_rst_n,
  input          host_req_valid,
  output         host_req_ready,
  input  [127:0] host_req_hdr,
  input          host_wn_valid,
  output         host_wn_ready,
  input  [57:0]  host_wn_line,
  output         host_cpl_valid,
  input          host_cpl_ready,
  output [255:0] host_cpl_data,
  output [7:0]   host_cpl_tag,
  output [2:0]   host_cpl_status,
  output         host_cpl_poison,
  output [2:0]   host_cpl_attr,
  output [2:0]   host_cpl_tc,
  output [6:0]   host_cpl_lower_addr,
  output [9:0]   host_cpl_byte_count,
  output         host_cpl_sop,
  output         host_cpl_eop,
  output         host_cpl_last,
  output         axi_arvalid,
  input          axi_arready,
  output [6:0]   axi_arid,
  output [39:0]  axi_araddr,
  input          axi_rvalid,
  output         axi_rready,
  input  [6:0]   axi_rid,
  input  [255:0] axi_rdata,
  input  [1:0]   axi_rresp,
  input          axi_rlast,
  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output [31:0]  ahb_hrdata,
  output         ahb_hresp,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  wire ready_qn;
  wire low;
  wire high;

  DFFHQNx1_ASAP7_75t_R ready_q (.CLK(host_clk), .D(ready_qn), .QN(ready_qn));
  TIELOx1_ASAP7_75t_R tie_low (.L(low));
  TIEHIx1_ASAP7_75t_R tie_high (.H(high));

  assign host_req_ready      = ready_qn;
  assign host_wn_ready       = low;
  assign host_cpl_valid      = low;
  assign host_cpl_data       = {256{low}};
  assign host_cpl_tag        = {8{low}};
  assign host_cpl_status     = {3{low}};
  assign host_cpl_poison     = low;
  assign host_cpl_attr       = {3{low}};
  assign host_cpl_tc         = {3{low}};
  assign host_cpl_lower_addr = {7{low}};
  assign host_cpl_byte_count = {10{low}};
  assign host_cpl_sop        = low;
  assign host_cpl_eop        = low;
  assign host_cpl_last       = low;
  assign axi_arvalid         = low;
  assign axi_arid            = {7{low}};
  assign axi_araddr          = {40{low}};
  assign axi_rready          = high;
  assign ahb_hreadyout       = high;
  assign ahb_hrdata          = {32{low}};
  assign ahb_hresp           = low;
  assign scan_out            = {16{low}};

endmodule
