// ----------------------------------------------------------------------------
// cmb_slice_tags.sv
// Slice tag array in flops with one-cycle compare
// ----------------------------------------------------------------------------

module cmb_slice_tags
  import cmb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Lookup, combinational
  input  logic [TAG_BITS-1:0]  look_tag,
  input  logic [SET_BITS-1:0]  look_set,
  output logic [WAYS-1:0]      look_hit,
  output logic [WAYS-1:0]      look_pending,
  output logic [WAY_BITS-1:0]  look_victim_start,

  // One way update per cycle
  input  logic                 wr_en,
  input  logic [SET_BITS-1:0]  wr_set,
  input  logic [WAY_BITS-1:0]  wr_way,
  input  logic                 wr_valid,
  input  logic                 wr_pending,
  input  logic                 wr_tag_en,
  input  logic [TAG_BITS-1:0]  wr_tag,

  // Invalidate every line
  input  logic                 clear_valid
);

  logic [SETS-1:0][WAYS-1:0]     valid_q;
  logic [SETS-1:0][WAYS-1:0]     pending_q;
  logic [SETS-1:0][WAY_BITS-1:0] victim_q;
  logic [TAG_BITS-1:0]           tag_word [SETS][WAYS];

  logic [SETS-1:0]               look_sel;
  logic [SETS-1:0][WAYS-1:0]     match;
  logic [SETS-1:0]               wr_set_sel;
  logic [WAYS-1:0]               wr_way_sel;

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------

  // Every stored tag is compared in parallel and the set is selected after
  // the compare, so the set index drives a few hundred loads instead of the
  // whole tag read mux.
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      look_sel[s] = (look_set == SET_BITS'(s));
      for (int w = 0; w < WAYS; w++) begin
        match[s][w] = valid_q[s][w] & (tag_word[s][w] == look_tag);
      end
    end
  end

  always_comb begin
    look_hit          = '0;
    look_pending      = '0;
    look_victim_start = '0;
    for (int s = 0; s < SETS; s++) begin
      if (look_sel[s]) begin
        look_hit          = look_hit | match[s];
        look_pending      = look_pending | pending_q[s];
        look_victim_start = look_victim_start | victim_q[s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // State bits
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      wr_set_sel[s] = wr_en & (wr_set == SET_BITS'(s));
    end
    for (int w = 0; w < WAYS; w++) begin
      wr_way_sel[w] = (wr_way == WAY_BITS'(w));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q   <= '0;
      pending_q <= '0;
      victim_q  <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (clear_valid) begin
            valid_q[s][w] <= 1'b0;
          end else if (wr_set_sel[s] && wr_way_sel[w]) begin
            valid_q[s][w] <= wr_valid;
          end
          if (wr_set_sel[s] && wr_way_sel[w]) begin
            pending_q[s][w] <= wr_pending;
          end
        end
        if (wr_set_sel[s] && wr_tag_en) begin
          victim_q[s] <= wr_way + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tags, one clock gate a way
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < SETS; s++) begin : g_set
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      logic                tag_clk;
      logic [TAG_BITS-1:0] tag_q;

      cmb_clock_gate u_gate (
        .clk     (clk),
        .enable  (wr_set_sel[s] & wr_way_sel[w] & wr_tag_en),
        .scan_en (scan_en),
        .gclk    (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        tag_q <= wr_tag;
      end

      assign tag_word[s][w] = tag_q;
    end
  end

  // Checks run once the reset has held for 15 cycles in a row. The random
  // start of a gate-level run can pulse the reset for a cycle or two before
  // the first real reset reaches the slice, and must arm none of them.
  bit [3:0] reset_cycles_q = '0;
  bit       reset_seen_q   = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_cycles_q <= '0;
    end else if (reset_cycles_q != 4'd15) begin
      reset_cycles_q <= reset_cycles_q + 4'd1;
    end
    if (reset_cycles_q == 4'd15) begin
      reset_seen_q <= 1'b1;
    end
  end

  // State checks
  always_ff @(posedge clk) begin
    if (reset_seen_q && !rst) begin
      assert ((valid_q & pending_q) == '0)
        else $error("way both valid and pending");
    end
  end

endmodule
