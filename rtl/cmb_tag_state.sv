// ----------------------------------------------------------------------------
// cmb_tag_state.sv
// Busy tags and state of multi-line requests
// ----------------------------------------------------------------------------

module cmb_tag_state
  import cmb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // Busy tags
  input  logic [HTAG_BITS-1:0]   look_tag,
  output logic                   look_busy,
  input  logic [HTAG_BITS-1:0]   next_tag,
  output logic                   next_busy,
  input  logic                   set_valid,
  input  logic [HTAG_BITS-1:0]   set_tag,
  input  logic                   clear_valid,
  input  logic [HTAG_BITS-1:0]   clear_tag,

  // Request state write, at the request's first slot
  input  logic                   wr_valid,
  input  logic [SLOT_BITS-1:0]   wr_slot,
  input  logic [HTAG_BITS-1:0]   wr_tag,
  input  logic [2:0]             wr_attr,
  input  logic [2:0]             wr_tc,
  input  logic [6:0]             wr_lower,
  input  logic [LEN_BITS-1:0]    wr_len,
  input  logic [3:0]             wr_lines,

  // Request state read, in slot order
  output logic                   rd_avail,
  input  logic                   rd_req,
  input  logic [SLOT_BITS-1:0]   rd_slot,
  output logic                   rd_grant,
  output logic                   rd_valid,
  output logic [HTAG_BITS-1:0]   rd_tag,
  output logic [2:0]             rd_attr,
  output logic [2:0]             rd_tc,
  output logic [6:0]             rd_lower,
  output logic [LEN_BITS-1:0]    rd_len,
  output logic [3:0]             rd_lines,

  // Macro
  output logic                   ram_ce,
  output logic                   ram_we,
  output logic [SRAM_ADDR_BITS-1:0] ram_addr,
  output logic [63:0]            ram_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            ram_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                   idle
);

  localparam int WORD_BITS = HTAG_BITS + 3 + 3 + 7 + LEN_BITS + 4;

  logic [HOST_TAGS-1:0]  busy_q;
  logic                  set_q;
  logic [HTAG_BITS-1:0]  set_tag_q;
  logic                  clear_q;
  logic [HTAG_BITS-1:0]  clear_tag_q;
  logic                  wr_q;
  logic [SLOT_BITS-1:0]  wr_slot_q;
  logic [WORD_BITS-1:0]  wr_word_q;
  logic                  rd_valid_q;
  logic [7:0]            stored_q;
  logic                  idle_q;

  // ---------------------------------------------------------------------------
  // Busy tags
  // ---------------------------------------------------------------------------

  // Sets and clears take effect a cycle late; a tag just set is seen busy
  // through the bypass, a tag just cleared stays busy one more cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      set_q   <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      set_q   <= set_valid;
      clear_q <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    set_tag_q   <= set_tag;
    clear_tag_q <= clear_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= '0;
    end else begin
      for (int i = 0; i < HOST_TAGS; i++) begin
        if (set_q && set_tag_q == HTAG_BITS'(i)) begin
          busy_q[i] <= 1'b1;
        end else if (clear_q && clear_tag_q == HTAG_BITS'(i)) begin
          busy_q[i] <= 1'b0;
        end
      end
    end
  end

  assign look_busy = busy_q[look_tag] | (set_q & (set_tag_q == look_tag));
  assign next_busy = busy_q[next_tag] | (set_q & (set_tag_q == next_tag));

  // ---------------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------------

  // A write is registered and always wins the port in the next cycle, so the
  // splitter never waits. Reads take the cycles in between.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_q <= 1'b0;
    end else begin
      wr_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_slot_q <= wr_slot;
    wr_word_q <= {wr_lines, wr_len, wr_lower, wr_tc, wr_attr, wr_tag};
  end

  assign rd_grant  = rd_req & ~wr_q;
  assign ram_ce    = wr_q | rd_req;
  assign ram_we    = wr_q;
  assign ram_addr  = wr_q ? wr_slot_q : rd_slot;
  assign ram_wdata = 64'(wr_word_q);

  // Requests written and not yet read
  always_ff @(posedge clk) begin
    if (rst) begin
      stored_q   <= '0;
      rd_valid_q <= 1'b0;
    end else begin
      stored_q   <= stored_q + 8'(wr_q) - 8'(rd_grant);
      rd_valid_q <= rd_grant;
    end
  end

  assign rd_avail = (stored_q != 8'd0);
  assign rd_valid = rd_valid_q;
  assign {rd_lines, rd_len, rd_lower, rd_tc, rd_attr, rd_tag} = ram_rdata[WORD_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= ~wr_q & ~wr_valid & (stored_q == 8'd0) & ~|busy_q & ~set_q & ~set_valid;
    end
  end

  assign idle = idle_q;

  // Checks run from the first reset cycle on. The flag starts at 0 even
  // where the simulator fills every register with random values or ones.
  bit reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  // Port checks
  always_ff @(posedge clk) begin
    if (reset_seen_q && !rst) begin
      assert (!(set_q && busy_q[set_tag_q]))
        else $error("busy tag set again");
      assert (!(wr_valid && wr_q))
        else $error("request state written in consecutive cycles");
    end
  end

endmodule
