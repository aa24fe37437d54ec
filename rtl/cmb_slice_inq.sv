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

  // Oldest request, removed by pop
  output logic                       head_valid,
  output logic                       head_notify,
  output logic [SLICE_LINE_BITS-1:0] head_line,
  output logic [SLOT_BITS-1:0]       head_slot,
  output logic [1:0]                 head_beats,
  output logic [META_BITS-1:0]       head_meta,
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
  logic [ENTRY_W-1:0] head_entry;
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

  // Entries shift towards entry 0 on pop, so the lookup always reads entry 0
  // or, with the queue empty, the edge register itself. Every request is
  // written into the queue, because its lookup may have to be repeated.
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
  // Head and credits
  // ---------------------------------------------------------------------------

  assign head_entry = used_q[0] ? queue_q[0] : in_entry_q;
  assign head_valid = used_q[0] | in_valid_q;

  assign {head_notify, head_line, head_slot, head_beats, head_meta} = head_entry;

  assign empty = ~used_q[0] & ~in_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= pop;
    end
  end

  assign req_credit = credit_q;

  // Checks run from the first reset cycle on. The flag is two-state, so it
  // starts at 0 in every simulator, also with a random start.
  bit reset_seen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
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
