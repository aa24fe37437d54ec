// ----------------------------------------------------------------------------
// cmb_slice_inq.sv
// Slice line request register, queue and credits
// ----------------------------------------------------------------------------

module cmb_slice_inq
  import cmb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // Line requests from the spine
  input  logic                       req_valid,
  input  logic                       req_notify,
  input  logic [SLICE_LINE_BITS-1:0] req_line,
  input  logic [SLOT_BITS-1:0]       req_slot,
  input  logic [1:0]                 req_beats,
  input  logic [META_BITS-1:0]       req_meta,
  output logic                       req_credit,

  // Request to look up: the oldest, or the second oldest while the oldest
  // is in its decision cycle
  input  logic                       second_next,
  output logic                       look_valid,
  output logic                       look_notify,
  output logic [SLICE_LINE_BITS-1:0] look_line,
  output logic [SLOT_BITS-1:0]       look_slot,
  output logic [1:0]                 look_beats,
  output logic [META_BITS-1:0]       look_meta,

  // Oldest request leaves
  input  logic                       pop,
  output logic                       empty
);

  localparam int DEPTH   = REQ_QUEUE_DEPTH;
  localparam int ENTRY_W = 1 + SLICE_LINE_BITS + SLOT_BITS + 2 + META_BITS;

  logic               in_valid_q;
  logic [ENTRY_W-1:0] in_entry_q;
  logic [ENTRY_W-1:0] queue_q [DEPTH];
  logic [DEPTH-1:0]   used_q;
  logic [DEPTH-1:0]   used_after_pop;
  logic [DEPTH-1:0]   write_at;
  logic [DEPTH-1:0]   used_next;
  logic               pick_first_q;
  logic               pick_second_q;
  logic               pick_edge_q;
  logic [ENTRY_W-1:0] look_entry;
  logic               credit_q;

  // ---------------------------------------------------------------------------
  // Edge register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_entry_q <= {req_notify, req_line, req_slot, req_beats, req_meta};
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  // Entries shift towards entry 0 on pop. Every request is written into the
  // queue, because its lookup may have to be repeated.
  assign used_after_pop = pop ? (used_q >> 1) : used_q;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        write_at[i] = in_valid_q & ~used_after_pop[0];
      end else begin
        write_at[i] = in_valid_q & ~used_after_pop[i] & used_after_pop[i-1];
      end
    end
  end

  assign used_next = used_after_pop | write_at;

  always_ff @(posedge clk) begin
    if (rst) begin
      used_q <= '0;
    end else begin
      used_q <= used_next;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (write_at[i]) begin
          queue_q[i] <= in_entry_q;
        end else if (pop) begin
          queue_q[i] <= queue_q[i+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (write_at[i]) begin
          queue_q[i] <= in_entry_q;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup source and credits
  // ---------------------------------------------------------------------------

  assign empty = ~used_q[0] & ~in_valid_q;

  // The source of the next lookup is chosen a cycle ahead, so the tag
  // compare sees one level of select from flops. Entry 0 stands for the
  // oldest request, entry 1 for the second oldest, and the edge register for
  // the request that has just arrived behind them.
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_first_q  <= 1'b0;
      pick_second_q <= 1'b0;
      pick_edge_q   <= 1'b1;
    end else begin
      pick_first_q  <= ~second_next & used_next[0];
      pick_second_q <= second_next & used_next[1];
      pick_edge_q   <= second_next ? ~used_next[1] : ~used_next[0];
    end
  end

  always_comb begin
    look_entry = '0;
    if (pick_first_q) begin
      look_entry = look_entry | queue_q[0];
    end
    if (pick_second_q) begin
      look_entry = look_entry | queue_q[1];
    end
    if (pick_edge_q) begin
      look_entry = look_entry | in_entry_q;
    end
  end

  assign look_valid = pick_first_q | pick_second_q | (pick_edge_q & in_valid_q);

  assign {look_notify, look_line, look_slot, look_beats, look_meta} = look_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= pop;
    end
  end

  assign req_credit = credit_q;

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

  // Request protocol checks
  always_ff @(posedge clk) begin
    if (reset_seen_q && !rst) begin
      assert (!(in_valid_q && used_after_pop[DEPTH-1]))
        else $error("slice request queue overflow");
      assert (!(pop && !used_q[0]))
        else $error("slice request queue pop while empty");
      assert (!(req_valid && !req_notify && req_beats == 2'b00))
        else $error("line read with no beat");
    end
  end

endmodule
