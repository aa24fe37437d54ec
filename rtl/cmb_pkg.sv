// ----------------------------------------------------------------------------
// cmb_pkg.sv
// Sizes and field layouts of the CMB read cache
// ----------------------------------------------------------------------------

package cmb_pkg;

  // Cache geometry
  localparam int SLICES          = 8;
  localparam int SLICE_BITS      = 3;
  localparam int WAYS            = 4;
  localparam int WAY_BITS        = 2;
  localparam int SETS            = 32;
  localparam int SET_BITS        = 5;
  localparam int TAG_BITS        = 18;
  localparam int LINE_BITS       = 26;
  localparam int SLICE_LINE_BITS = TAG_BITS + SET_BITS;
  localparam int BEAT_BITS       = 256;
  localparam int HALF_BITS       = 128;
  localparam int SRAM_ADDR_BITS  = 8;

  // Miss resources
  localparam int MISS_ENTRIES    = 4;
  localparam int ENTRY_BITS      = 4;
  localparam int READERS         = 4;
  localparam int REQ_QUEUE_DEPTH = 5;

  // Host side
  localparam int HOST_TAGS       = 256;
  localparam int HTAG_BITS       = 8;
  localparam int SLOTS           = 256;
  localparam int SLOT_BITS       = 8;
  localparam int META_BITS       = 32;
  localparam int HDR_BITS        = 128;
  localparam int WN_LINE_BITS    = 58;
  localparam int LEN_BITS        = 10;
  localparam int BCOUNT_BITS     = 10;

  // Line request meta: completion fields of a one-line read, the tag alone
  // for a line of a longer read
  localparam int META_TAG_LSB    = 0;
  localparam int META_ATTR_LSB   = 8;
  localparam int META_TC_LSB     = 11;
  localparam int META_LOWER_LSB  = 14;
  localparam int META_BCOUNT_LSB = 21;
  localparam int META_SINGLE     = 31;

  // Request header fields
  localparam int HDR_ADDR_LSB    = 0;
  localparam int HDR_LEN_LSB     = 64;
  localparam int HDR_TAG_LSB     = 74;
  localparam int HDR_ATTR_LSB    = 82;
  localparam int HDR_TC_LSB      = 85;

  // Completion status
  localparam logic [2:0] CPL_SC  = 3'b000;
  localparam logic [2:0] CPL_UR  = 3'b001;
  localparam logic [2:0] CPL_CA  = 3'b100;

  // Fabric side
  localparam int AXI_ID_BITS     = SLICE_BITS + ENTRY_BITS;
  localparam int NOC_ADDR_BITS   = 40;
  localparam int AHB_ADDR_BITS   = 12;

endpackage
