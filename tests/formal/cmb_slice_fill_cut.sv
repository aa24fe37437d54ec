// ----------------------------------------------------------------------------
// cmb_slice_fill_cut.sv
// Core-side cut of the slice fill buffer
// ----------------------------------------------------------------------------

// The fabric half is cut away. The completed-fill queue head and the buffer
// read data come straight from the slice's fill ports, which the miter
// drives on the core clock.
module cmb_slice_fill
  import cmb_pkg::*;
(
  input  logic                    fab_clk,
  input  logic                    fab_rst,
  input  logic                    core_clk,
  input  logic                    core_rst,
  input  logic                    scan_en,

  input  logic                    fill_valid,
  input  logic [ENTRY_BITS-1:0]   fill_entry,
  input  logic                    fill_last,
  input  logic                    fill_error,
  input  logic [BEAT_BITS-1:0]    fill_data,

  output logic                    done_valid,
  output logic [ENTRY_BITS-1:0]   done_entry,
  output logic                    done_error,
  input  logic                    done_pop,

  input  logic [MISS_ENTRIES-1:0] read_entry,
  input  logic                    read_beat,
  output logic [BEAT_BITS-1:0]    read_data
);

  assign done_valid = fill_valid;
  assign done_entry = fill_entry;
  assign done_error = fill_error;
  assign read_data  = fill_data;

endmodule
