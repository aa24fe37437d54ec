// ----------------------------------------------------------------------------
// holdoff_unit.sv
// The splitter against top mutant 93, alone on the core clock
// ----------------------------------------------------------------------------

// One step is one core cycle. Every input is free, the traffic reset too,
// except that no command is offered in the first two cycles after a traffic
// reset: the command FIFO's guarantee, which holdoff_check.sv proves on the
// command path from the host port (PROVE_EMPTY). Both copies start from 0,
// as after a reset.
//  - UNIT_EQUAL: the two give the same outputs in every cycle.
//  - UNIT_NO_RULE: the same claim with the FIFO's guarantee dropped, which
//    must fail: a command in the first cycles after a reset tells them apart.
//  - UNIT_WITNESS: claims that the splitter never sends a line request under
//    the guarantee, which must fail: the rule leaves room for traffic.
module holdoff_unit (
  input  wire         clk,
  input  wire         rst,
  input  wire         enable,
  input  wire [51:0]  win_base,
  input  wire [20:0]  win_size,
  input  wire         cmd_valid,
  input  wire         cmd_notify,
  input  wire [63:0]  cmd_addr,
  input  wire [9:0]   cmd_len,
  input  wire [7:0]   cmd_tag,
  input  wire [2:0]   cmd_attr,
  input  wire [2:0]   cmd_tc,
  input  wire         cmd_crosses,
  input  wire [3:0]   cmd_extra,
  input  wire         cmd_end_high,
  input  wire         cmd_malformed,
  input  wire [7:0]   req_credit,
  input  wire         look_busy,
  input  wire         next_busy,
  input  wire         reclaim_valid,
  input  wire [3:0]   reclaim_lines,
  input  wire         ur_ready
);

  localparam OUT_BITS = 1 + 8 + 1 + 23 + 8 + 2 + 32 + 3 * 8 + 1 + 1 + 8 + 8 + 3 + 3 + 7 +
                        10 + 4 + 1 + 1 + 8 + 3 + 3 + 7 + 10 + 2;

  wire [OUT_BITS-1:0] out_orig, out_mut;

`define SPLITTER_PORTS(o) \
    .clk (clk), .rst (rst), .enable (enable), .win_base (win_base), .win_size (win_size), \
    .cmd_valid (cmd_valid), .cmd_ready (o[OUT_BITS-1]), .cmd_notify (cmd_notify), .cmd_addr (cmd_addr), \
    .cmd_len (cmd_len), .cmd_tag (cmd_tag), .cmd_attr (cmd_attr), .cmd_tc (cmd_tc), \
    .cmd_crosses (cmd_crosses), .cmd_extra (cmd_extra), .cmd_end_high (cmd_end_high), \
    .cmd_malformed (cmd_malformed), \
    .req_valid (o[OUT_BITS-2 -: 8]), .req_notify (o[OUT_BITS-10]), .req_line (o[OUT_BITS-11 -: 23]), \
    .req_slot (o[OUT_BITS-34 -: 8]), .req_beats (o[OUT_BITS-42 -: 2]), .req_meta (o[OUT_BITS-44 -: 32]), \
    .req_credit (req_credit), \
    .look_tag (o[OUT_BITS-76 -: 8]), .look_busy (look_busy), .next_tag (o[OUT_BITS-84 -: 8]), \
    .next_busy (next_busy), .busy_tag (o[OUT_BITS-92 -: 8]), .busy_set (o[OUT_BITS-100]), \
    .state_wr (o[OUT_BITS-101]), .state_slot (o[OUT_BITS-102 -: 8]), .state_tag (o[OUT_BITS-110 -: 8]), \
    .state_attr (o[OUT_BITS-118 -: 3]), .state_tc (o[OUT_BITS-121 -: 3]), .state_lower (o[OUT_BITS-124 -: 7]), \
    .state_len (o[OUT_BITS-131 -: 10]), .state_lines (o[OUT_BITS-141 -: 4]), \
    .reclaim_valid (reclaim_valid), .reclaim_lines (reclaim_lines), .ring_active (o[OUT_BITS-145]), \
    .ur_valid (o[OUT_BITS-146]), .ur_ready (ur_ready), .ur_tag (o[OUT_BITS-147 -: 8]), \
    .ur_attr (o[OUT_BITS-155 -: 3]), .ur_tc (o[OUT_BITS-158 -: 3]), .ur_lower (o[OUT_BITS-161 -: 7]), \
    .ur_bcount (o[OUT_BITS-168 -: 10]), .idle (o[1]), .lines_idle (o[0])

  cmb_splitter     u_orig (`SPLITTER_PORTS(out_orig));
  cmb_splitter_m93 u_mut  (`SPLITTER_PORTS(out_mut));

  // Cycles since the traffic reset, saturating
  reg [2:0] cycles;

  always @(posedge clk) begin
    if (rst) begin
      cycles <= 3'd0;
    end else if (cycles != 3'd7) begin
      cycles <= cycles + 3'd1;
    end
  end

`ifndef UNIT_NO_RULE
  always @* begin
    if (cycles <= 3'd2) begin
      assume (!cmd_valid);
    end
  end
`endif

`ifdef UNIT_WITNESS
  always @* assert (out_orig[OUT_BITS-2 -: 8] == 8'd0);
`else
  always @* assert (out_orig == out_mut);
`endif

endmodule
