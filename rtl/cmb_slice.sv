// ----------------------------------------------------------------------------
// cmb_slice.sv
// One address-interleaved cache slice
// ----------------------------------------------------------------------------

module cmb_slice
  import cmb_pkg::*;
(
  // Clocks and resets
  input  logic                       core_clk,
  input  logic                       fab_clk,
  input  logic                       core_rst,
  input  logic                       fab_rst,

  // Line requests
  input  logic                       sp_req_valid,
  input  logic                       sp_req_notify,
  input  logic [SLICE_LINE_BITS-1:0] sp_req_line,
  input  logic [SLOT_BITS-1:0]       sp_req_slot,
  input  logic [META_BITS-1:0]       sp_req_meta,
  output logic                       sp_req_credit,

  // Line returns
  output logic                       sp_ret_avail,
  input  logic                       sp_ret_grant,
  output logic                       sp_ret_valid,
  output logic                       sp_ret_beat,
  output logic [BEAT_BITS-1:0]       sp_ret_data,
  output logic [SLOT_BITS-1:0]       sp_ret_slot,
  output logic [META_BITS-1:0]       sp_ret_meta,
  output logic                       sp_ret_error,

  // Miss reads
  output logic                       sp_ar_valid,
  input  logic                       sp_ar_ready,
  output logic [SLICE_LINE_BITS-1:0] sp_ar_line,
  output logic [ENTRY_BITS-1:0]      sp_ar_entry,

  // Fills
  input  logic                       sp_fill_valid,
  input  logic [ENTRY_BITS-1:0]      sp_fill_entry,
  input  logic                       sp_fill_last,
  input  logic                       sp_fill_error,
  input  logic [BEAT_BITS-1:0]       sp_fill_data,

  // Events
  output logic                       sp_evt_hit,
  output logic                       sp_evt_miss,
  output logic                       sp_evt_merge,

  // Configuration
  input  logic                       sp_cfg_enable,
  output logic                       sp_cfg_idle,

  // Data macros
  output logic                       mem0_ce,
  output logic                       mem0_we,
  output logic [SRAM_ADDR_BITS-1:0]  mem0_addr,
  output logic [HALF_BITS-1:0]       mem0_wdata,
  input  logic [HALF_BITS-1:0]       mem0_rdata,
  output logic                       mem1_ce,
  output logic                       mem1_we,
  output logic [SRAM_ADDR_BITS-1:0]  mem1_addr,
  output logic [HALF_BITS-1:0]       mem1_wdata,
  input  logic [HALF_BITS-1:0]       mem1_rdata,

  // Scan
  input  logic                       scan_en,
  input  logic [1:0]                 scan_in,
  output logic [1:0]                 scan_out
);

endmodule
