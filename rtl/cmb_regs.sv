// ----------------------------------------------------------------------------
// cmb_regs.sv
// AHB-Lite register block
// ----------------------------------------------------------------------------

module cmb_regs
  import cmb_pkg::*;
(
  input  logic                     fab_clk,
  input  logic                     fab_port_rst,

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

  // Configuration
  output logic                     ctrl_enable,
  output logic [63:12]             win_base,
  output logic [20:0]              win_size,
  output logic [39:12]             noc_base,

  // Core status
  input  logic                     core_enabled,
  input  logic                     core_idle,

  // Counter snapshot
  output logic                     snap_req,
  input  logic                     snap_ack,
  input  logic [31:0]              snap_hits,
  input  logic [31:0]              snap_misses,
  input  logic [31:0]              snap_merges
);

  // Word offsets
  localparam logic [9:0] REG_CTRL        = 10'd0;
  localparam logic [9:0] REG_STATUS      = 10'd1;
  localparam logic [9:0] REG_WIN_BASE_LO = 10'd2;
  localparam logic [9:0] REG_WIN_BASE_HI = 10'd3;
  localparam logic [9:0] REG_WIN_SIZE    = 10'd4;
  localparam logic [9:0] REG_NOC_BASE_LO = 10'd5;
  localparam logic [9:0] REG_NOC_BASE_HI = 10'd6;
  localparam logic [9:0] REG_SNAPSHOT    = 10'd7;
  localparam logic [9:0] REG_HITS        = 10'd8;
  localparam logic [9:0] REG_MISSES      = 10'd9;
  localparam logic [9:0] REG_MERGES      = 10'd10;

  localparam logic [1:0]  HTRANS_NONSEQ  = 2'b10;
  localparam logic [1:0]  HTRANS_SEQ     = 2'b11;
  localparam logic [20:0] WIN_SIZE_MAX   = 21'h100000;
  localparam int          QUIET_CYCLES   = 8;

  // Address phase
  logic                     addr_valid;
  logic [AHB_ADDR_BITS-1:0] addr_q;
  logic                     write_q;
  logic [2:0]               size_q;

  // Data phase
  logic                     data_wait;
  logic                     data_wait_next;
  logic                     decide;
  logic                     error_first;
  logic                     error_first_next;
  logic                     access_error;
  logic                     write_ok;
  logic                     read_ok;
  logic [9:0]               word;
  logic                     word_known;
  logic                     word_read_only;
  logic                     word_guarded;
  logic [31:0]              read_value;

  // Register state
  logic                     idle;
  logic                     core_enabled_seen;
  logic                     core_idle_seen;
  logic [3:0]               quiet_count;
  logic                     ctrl_write;
  logic                     snap_write;
  logic                     snap_ack_seen;
  logic                     snap_busy;
  logic [31:0]              copy_hits;
  logic [31:0]              copy_misses;
  logic [31:0]              copy_merges;
  logic [20:0]              size_written;

  // ---------------------------------------------------------------------------
  // Bus handshake
  // ---------------------------------------------------------------------------

  assign addr_valid = ahb_hready & ahb_hsel & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));

  // The address phase is kept in flops without reset, so a transfer that
  // starts while the registers are still in reset waits for them instead of
  // being lost.
  always_ff @(posedge fab_clk) begin
    if (addr_valid) begin
      addr_q  <= ahb_haddr;
      write_q <= ahb_hwrite;
      size_q  <= ahb_hsize;
    end
  end

  // Every transfer has a wait cycle in which it is checked and performed
  assign decide           = data_wait & ~fab_port_rst;
  assign data_wait_next   = addr_valid | (data_wait & fab_port_rst & ~ahb_hready);
  assign error_first_next = decide & access_error;

  always_ff @(posedge fab_clk) begin
    data_wait     <= data_wait_next;
    error_first   <= error_first_next;
    ahb_hreadyout <= ~(data_wait_next | error_first_next);
    ahb_hresp     <= error_first_next | error_first;
  end

  // ---------------------------------------------------------------------------
  // Access check
  // ---------------------------------------------------------------------------

  assign word           = addr_q[AHB_ADDR_BITS-1:2];
  assign word_known     = (addr_q[1:0] == 2'b00) & (word <= REG_MERGES);
  assign word_read_only = (word == REG_STATUS) | (word == REG_HITS) | (word == REG_MISSES) | (word == REG_MERGES);
  assign word_guarded   = (word >= REG_WIN_BASE_LO) & (word <= REG_NOC_BASE_HI);

  always_comb begin
    access_error = 1'b0;
    if (size_q != 3'd2) begin
      access_error = 1'b1;
    end
    if (~word_known) begin
      access_error = 1'b1;
    end
    if (write_q & word_read_only) begin
      access_error = 1'b1;
    end
    if (write_q & word_guarded & (ctrl_enable | ~idle)) begin
      access_error = 1'b1;
    end
  end

  assign write_ok = decide & ~access_error & write_q;
  assign read_ok  = decide & ~access_error & ~write_q;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  assign ctrl_write = write_ok & (word == REG_CTRL);
  assign snap_write = write_ok & (word == REG_SNAPSHOT) & ahb_hwdata[0];

  // Sizes above the largest window are written as the largest
  always_comb begin
    if ((|ahb_hwdata[31:21]) | (ahb_hwdata[20] & (|ahb_hwdata[19:0]))) begin
      size_written = WIN_SIZE_MAX;
    end else begin
      size_written = ahb_hwdata[20:0];
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_port_rst) begin
      ctrl_enable <= 1'b0;
      win_base    <= '0;
      win_size    <= '0;
      noc_base    <= '0;
    end else if (write_ok) begin
      case (word)
        REG_CTRL: begin
          ctrl_enable <= ahb_hwdata[0];
        end
        REG_WIN_BASE_LO: begin
          win_base[31:12] <= ahb_hwdata[31:12];
        end
        REG_WIN_BASE_HI: begin
          win_base[63:32] <= ahb_hwdata;
        end
        REG_WIN_SIZE: begin
          win_size <= size_written;
        end
        REG_NOC_BASE_LO: begin
          noc_base[31:12] <= ahb_hwdata[31:12];
        end
        REG_NOC_BASE_HI: begin
          noc_base[39:32] <= ahb_hwdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Idle status
  // ---------------------------------------------------------------------------

  cmb_sync #(
    .RESET_VALUE (1'b0)
  ) u_enabled_sync (
    .clk (fab_clk),
    .rst (fab_port_rst),
    .d   (core_enabled),
    .q   (core_enabled_seen)
  );

  cmb_sync #(
    .RESET_VALUE (1'b0)
  ) u_idle_sync (
    .clk (fab_clk),
    .rst (fab_port_rst),
    .d   (core_idle),
    .q   (core_idle_seen)
  );

  // A CTRL write clears IDLE at once. The core's report is trusted only
  // after the enable has had time to reach the core and the reply to return.
  always_ff @(posedge fab_clk) begin
    if (fab_port_rst) begin
      quiet_count <= '0;
    end else if (ctrl_write) begin
      quiet_count <= '0;
    end else if (quiet_count != 4'(QUIET_CYCLES)) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  // Once set, IDLE holds until the next CTRL write. While the cache is
  // disabled and drained no new line can take the window or the NoC base, so
  // a notify that passes meanwhile cannot make a register write unsafe.
  always_ff @(posedge fab_clk) begin
    if (fab_port_rst) begin
      idle <= 1'b0;
    end else if (ctrl_write) begin
      idle <= 1'b0;
    end else if (~ctrl_enable & core_idle_seen & (quiet_count == 4'(QUIET_CYCLES))) begin
      idle <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Counter snapshot
  // ---------------------------------------------------------------------------

  cmb_sync u_ack_sync (
    .clk (fab_clk),
    .rst (fab_port_rst),
    .d   (snap_ack),
    .q   (snap_ack_seen)
  );

  assign snap_busy = snap_req | snap_ack_seen;

  // Request until the counters hold their copy, then wait for the ack to drop
  always_ff @(posedge fab_clk) begin
    if (fab_port_rst) begin
      snap_req <= 1'b0;
    end else if (snap_write & ~snap_busy) begin
      snap_req <= 1'b1;
    end else if (snap_ack_seen) begin
      snap_req <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_port_rst) begin
      copy_hits   <= '0;
      copy_misses <= '0;
      copy_merges <= '0;
    end else if (snap_req & snap_ack_seen) begin
      copy_hits   <= snap_hits;
      copy_misses <= snap_misses;
      copy_merges <= snap_merges;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    case (word)
      REG_CTRL: begin
        read_value[0] = ctrl_enable;
      end
      REG_STATUS: begin
        read_value[0] = idle;
        read_value[1] = core_enabled_seen;
      end
      REG_WIN_BASE_LO: begin
        read_value[31:12] = win_base[31:12];
      end
      REG_WIN_BASE_HI: begin
        read_value = win_base[63:32];
      end
      REG_WIN_SIZE: begin
        read_value[20:0] = win_size;
      end
      REG_NOC_BASE_LO: begin
        read_value[31:12] = noc_base[31:12];
      end
      REG_NOC_BASE_HI: begin
        read_value[7:0] = noc_base[39:32];
      end
      REG_SNAPSHOT: begin
        read_value[0] = snap_busy;
      end
      REG_HITS: begin
        read_value = copy_hits;
      end
      REG_MISSES: begin
        read_value = copy_misses;
      end
      REG_MERGES: begin
        read_value = copy_merges;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge fab_clk) begin
    if (fab_port_rst) begin
      ahb_hrdata <= '0;
    end else if (read_ok) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
