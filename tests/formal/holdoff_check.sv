// ----------------------------------------------------------------------------
// holdoff_check.sv
// Clock and reset rules, and the properties of the hold-off proofs
// ----------------------------------------------------------------------------

// Every input is free in every step of the proof's time, the clocks too;
// a flop takes its input of the step before its clock's rising edge. Rules:
//  - From one rising edge of core_clk to the next, at most HOST_EDGES rising
//    edges of host_clk (1 unless the task says otherwise) and at most one of
//    fab_clk; from one rising edge of host_clk or fab_clk to the next, at
//    most two of core_clk. The host and fabric clocks thus run between half
//    the core clock's frequency and HOST_EDGES (1) times it, which holds for
//    the stated 1.0 and 0.8 GHz against 1.125 GHz, with room for jitter.
//  - Every reset pulse, the first one from the start too, lasts at least
//    four rising edges of its own domain's clock, as the interface asks.
// Properties, one a task:
//  - PROVE_EMPTY: the command FIFO shows no command to the core in the first
//    two core cycles after the core's traffic reset (the guarantee that the
//    proof of the splitter alone assumes).
//  - PROVE_EQUAL: the splitter and its mutant give the same outputs in
//    every step.
//  - PROVE_LEMMA: no command or cut line waits in the splitter while its
//    hold-off runs (the reason why the mutant cannot differ).
//  - WITNESS_ISSUE: claims that no line request ever leaves the splitter,
//    which must fail, with a trace of a reset and a first request: the
//    rules leave room for traffic.
`ifndef HOST_EDGES
`define HOST_EDGES 1
`endif

module holdoff_check (
  input  wire         host_clk, core_clk, fab_clk,
  input  wire         host_rst_n, core_rst_n, fab_rst_n,
  input  wire         host_req_valid,
  input  wire [127:0] host_req_hdr,
  input  wire         host_wn_valid,
  input  wire [57:0]  host_wn_line,
  input  wire         host_cpl_ready,
  input  wire         cpl_valid,
  input  wire [255:0] cpl_data,
  input  wire [7:0]   cpl_tag,
  input  wire [2:0]   cpl_status, cpl_attr, cpl_tc,
  input  wire [6:0]   cpl_lower,
  input  wire [9:0]   cpl_bcount,
  input  wire         cpl_sop, cpl_eop, cpl_last,
  input  wire         enable,
  input  wire [51:0]  win_base,
  input  wire [20:0]  win_size,
  input  wire [7:0]   req_credit,
  input  wire         look_busy, next_busy, reclaim_valid, ur_ready,
  input  wire [3:0]   reclaim_lines
);

  wire outputs_differ, holdoff_valid, core_trst, line_issued, cmd_visible;

  holdoff_core u_core (
    .host_clk (host_clk), .core_clk (core_clk), .fab_clk (fab_clk),
    .host_rst_n (host_rst_n), .core_rst_n (core_rst_n), .fab_rst_n (fab_rst_n),
    .host_req_valid (host_req_valid), .host_req_hdr (host_req_hdr),
    .host_wn_valid (host_wn_valid), .host_wn_line (host_wn_line), .host_cpl_ready (host_cpl_ready),
    .cpl_valid (cpl_valid), .cpl_data (cpl_data), .cpl_tag (cpl_tag), .cpl_status (cpl_status),
    .cpl_attr (cpl_attr), .cpl_tc (cpl_tc), .cpl_lower (cpl_lower), .cpl_bcount (cpl_bcount),
    .cpl_sop (cpl_sop), .cpl_eop (cpl_eop), .cpl_last (cpl_last),
    .enable (enable), .win_base (win_base), .win_size (win_size), .req_credit (req_credit),
    .look_busy (look_busy), .next_busy (next_busy), .reclaim_valid (reclaim_valid),
    .reclaim_lines (reclaim_lines), .ur_ready (ur_ready),
    .outputs_differ (outputs_differ), .holdoff_valid (holdoff_valid), .core_trst (core_trst),
    .line_issued (line_issued), .cmd_visible (cmd_visible)
  );

  // Values of the step before, and rising edges in this step
  reg host_clk_q, core_clk_q, fab_clk_q;
  reg host_rst_q, core_rst_q, fab_rst_q;

  always @($global_clock) begin
    host_clk_q <= host_clk;
    core_clk_q <= core_clk;
    fab_clk_q  <= fab_clk;
    host_rst_q <= host_rst_n;
    core_rst_q <= core_rst_n;
    fab_rst_q  <= fab_rst_n;
  end

  wire host_rise = host_clk & ~host_clk_q;
  wire core_rise = core_clk & ~core_clk_q;
  wire fab_rise  = fab_clk & ~fab_clk_q;

  // Edges of one clock since the last edge of another; an edge in the same
  // step as the other's counts for the next cycle of the other
  reg [3:0] host_in_core, fab_in_core, core_in_host, core_in_fab;

  always @($global_clock) begin
    host_in_core <= core_rise ? {3'b0, host_rise} : host_in_core + {3'b0, host_rise & (host_in_core != 4'd15)};
    fab_in_core  <= core_rise ? {3'b0, fab_rise}  : fab_in_core  + {3'b0, fab_rise  & (fab_in_core  != 4'd15)};
    core_in_host <= host_rise ? {3'b0, core_rise} : core_in_host + {3'b0, core_rise & (core_in_host != 4'd15)};
    core_in_fab  <= fab_rise  ? {3'b0, core_rise} : core_in_fab  + {3'b0, core_rise & (core_in_fab  != 4'd15)};
  end

  always @* begin
    if (!core_rise) begin
      assume (host_in_core + {3'b0, host_rise} <= `HOST_EDGES);
      assume (fab_in_core + {3'b0, fab_rise} <= 4'd1);
    end
    if (!host_rise) begin
      assume (core_in_host + {3'b0, core_rise} <= 4'd2);
    end
    if (!fab_rise) begin
      assume (core_in_fab + {3'b0, core_rise} <= 4'd2);
    end
  end

  // Own edges that saw a reset low: an edge in this step saw the value of
  // the step before. The proof starts with every flop at 0, so the step
  // before the first reads as a reset, and the first pulse obeys the rule too.
  reg [2:0] host_low, core_low, fab_low;

  always @($global_clock) begin
    host_low <= host_rst_q ? 3'd0 : (host_low == 3'd4) ? 3'd4 : host_low + {2'b0, host_rise};
    core_low <= core_rst_q ? 3'd0 : (core_low == 3'd4) ? 3'd4 : core_low + {2'b0, core_rise};
    fab_low  <= fab_rst_q  ? 3'd0 : (fab_low  == 3'd4) ? 3'd4 : fab_low  + {2'b0, fab_rise};
  end

  always @* begin
    if (host_rst_n && !host_rst_q) assume (host_low + {2'b0, host_rise} >= 3'd4);
    if (core_rst_n && !core_rst_q) assume (core_low + {2'b0, core_rise} >= 3'd4);
    if (fab_rst_n  && !fab_rst_q)  assume (fab_low  + {2'b0, fab_rise}  >= 3'd4);
  end

  // Core cycles since the core's traffic reset, as the splitter counts its
  // hold-off
  reg [2:0] core_cycles;

  always @(posedge core_clk) begin
    if (core_trst) begin
      core_cycles <= 3'd0;
    end else if (core_cycles != 3'd7) begin
      core_cycles <= core_cycles + 3'd1;
    end
  end

`ifdef PROVE_EMPTY
  always @* assert (!(cmd_visible && core_cycles <= 3'd2));
`endif

`ifdef PROVE_EQUAL
  always @* assert (!outputs_differ);
`endif

`ifdef PROVE_LEMMA
  always @* assert (!holdoff_valid);
`endif

`ifdef WITNESS_ISSUE
  always @* assert (!line_issued);
`endif

endmodule
