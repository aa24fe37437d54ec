// ----------------------------------------------------------------------------
// cmb_slice_mreq_cut.sv
// Core-side cut of the slice miss request queue
// ----------------------------------------------------------------------------

// The queue is cut away. Every push shows on the slice's AR ports in its own
// core cycle, and the push ready comes from the AR ready port.
module cmb_slice_mreq
  import cmb_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst,
  input  logic                       fab_clk,
  input  logic                       fab_rst,
  input  logic                       scan_en,

  input  logic                       push,
  input  logic [SLICE_LINE_BITS-1:0] push_line,
  input  logic [ENTRY_BITS-1:0]      push_entry,
  output logic                       push_ready,

  output logic                       ar_valid,
  input  logic                       ar_ready,
  output logic [SLICE_LINE_BITS-1:0] ar_line,
  output logic [ENTRY_BITS-1:0]      ar_entry
);

  assign push_ready = ar_ready;
  assign ar_valid   = push;
  assign ar_line    = push_line;
  assign ar_entry   = push_entry;

endmodule
