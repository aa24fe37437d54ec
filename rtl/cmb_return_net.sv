// ----------------------------------------------------------------------------
// cmb_return_net.sv
// Return chain from the slices to the reorder buffer
// ----------------------------------------------------------------------------

module cmb_return_net
  import cmb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  // Slice returns. The ready code of a slice is 0 with no line ready, 1
  // for a one-beat line, 2 for a two-beat line, and 3 for a one-beat line
  // with another one-beat line ready behind it.
  input  logic [SLICES-1:0][1:0]           ret_ready,
  output logic [SLICES-1:0]                ret_grant,
  input  logic [SLICES-1:0]                ret_valid,
  input  logic [SLICES-1:0]                ret_beat,
  input  logic [SLICES-1:0][BEAT_BITS-1:0] ret_data,
  input  logic [SLICES-1:0][SLOT_BITS-1:0] ret_slot,
  input  logic [SLICES-1:0][META_BITS-1:0] ret_meta,
  input  logic [SLICES-1:0]                ret_error,

  // Landing slot offered by the reorder buffer: a grant lands four cycles
  // after the decision
  input  logic                             land_ok,
  output logic                             line_grant,

  // First beat of a line entering the landing register
  output logic                             arrive_valid,
  output logic                             arrive_beat,
  output logic                             arrive_two,
  output logic [SLOT_BITS-1:0]             arrive_slot,
  output logic [META_BITS-1:0]             arrive_meta,
  output logic                             arrive_error,

  // Landing register and its copy one cycle later
  output logic                             land_valid,
  output logic [BEAT_BITS-1:0]             land_data,
  output logic [BEAT_BITS-1:0]             land_prev,

  output logic                             idle
);

  // Slices k and k + 4 face each other across the spine in column k
  localparam int COLUMNS = SLICES / 2;
  localparam int LOOK    = 4;

  typedef struct packed {
    logic                 beat;
    logic [BEAT_BITS-1:0] data;
    logic [SLOT_BITS-1:0] slot;
    logic [META_BITS-1:0] meta;
    logic                 error;
  } word_t;

  // ---------------------------------------------------------------------------
  // Beats driven by the grant history
  // ---------------------------------------------------------------------------

  // A slice granted in cycle g drives a beat in g+1 and, for a line of two,
  // in g+2. The merges select by these local flops rather than by the
  // slices' valid outputs.
  logic [SLICES-1:0] grant_q;
  logic [SLICES-1:0] granted_two_q;
  logic [SLICES-1:0] drive1_q;
  logic [SLICES-1:0] drive1_two_q;
  logic [SLICES-1:0] drive2_q;
  logic [SLICES-1:0] drive;

  always_ff @(posedge clk) begin
    if (rst) begin
      drive1_q     <= '0;
      drive1_two_q <= '0;
      drive2_q     <= '0;
    end else begin
      drive1_q     <= grant_q;
      drive1_two_q <= granted_two_q;
      drive2_q     <= drive1_q & drive1_two_q;
    end
  end

  assign drive = drive1_q | drive2_q;

  // ---------------------------------------------------------------------------
  // Column registers and chain
  // ---------------------------------------------------------------------------

  // Each column merges its two slices into one register beside them, which
  // holds zero while neither drives. The chain is then a plain OR of the
  // column words, and every cut of the spine carries one return word.
  logic [COLUMNS-1:0] column_valid_q;
  word_t              column_word_q [COLUMNS];
  word_t              chain_word;
  logic               chain_valid;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int NORTH = c;
    localparam int SOUTH = c + COLUMNS;

    word_t north_word;
    word_t south_word;

    assign north_word = {ret_beat[NORTH], ret_data[NORTH], ret_slot[NORTH], ret_meta[NORTH],
                         ret_error[NORTH]};
    assign south_word = {ret_beat[SOUTH], ret_data[SOUTH], ret_slot[SOUTH], ret_meta[SOUTH],
                         ret_error[SOUTH]};

    always_ff @(posedge clk) begin
      if (rst) begin
        column_valid_q[c] <= 1'b0;
      end else begin
        column_valid_q[c] <= drive[NORTH] | drive[SOUTH];
      end
    end

    always_ff @(posedge clk) begin
      column_word_q[c] <= (drive[NORTH] ? north_word : '0) | (drive[SOUTH] ? south_word : '0);
    end
  end

  always_comb begin
    chain_word = '0;
    for (int c = COLUMNS - 1; c >= 0; c--) begin
      chain_word = chain_word | column_word_q[c];
    end
  end

  assign chain_valid = |column_valid_q;

  // ---------------------------------------------------------------------------
  // Landing register
  // ---------------------------------------------------------------------------

  // The data loads in every cycle: the reorder buffer reads it only in a
  // cycle with a beat, and its copy only in the cycle after one
  logic                 land_valid_q;
  logic [BEAT_BITS-1:0] land_data_q;
  logic [BEAT_BITS-1:0] land_prev_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      land_valid_q <= 1'b0;
    end else begin
      land_valid_q <= chain_valid;
    end
  end

  always_ff @(posedge clk) begin
    land_data_q <= chain_word.data;
    land_prev_q <= land_data_q;
  end

  assign land_valid = land_valid_q;
  assign land_data  = land_data_q;
  assign land_prev  = land_prev_q;

  // ---------------------------------------------------------------------------
  // Grants
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0] ret_avail;
  logic [SLICES-1:0] ret_two;
  logic [SLICES-1:0] ret_more;
  logic [SLICES-1:0] avail_q;
  logic [SLICES-1:0] granted_q;
  logic [SLICES-1:0] waiting;
  logic [SLICES-1:0] fresh;
  logic [SLICES-1:0] older_q [SLICES];
  logic [SLICES-1:0] older [SLICES];
  logic [SLICES-1:0] want;
  logic [SLICES-1:0] pick;
  logic              pick_two;
  logic [LOOK:1]     busy_q;
  logic [LOOK:1]     start_q;
  logic [LOOK:1]     two_q;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      ret_avail[k] = |ret_ready[k];
      ret_two[k]   = (ret_ready[k] == 2'b10);
      ret_more[k]  = (ret_ready[k] == 2'b11);
    end
  end

  // A slice granted in this cycle shows that line still ready, so it may be
  // granted again only for the one-beat line behind it. Lines wait in the
  // order they became ready: a slice whose avail rises, or stays up after a
  // grant, goes behind every slice already waiting.
  assign waiting = (ret_avail & ~grant_q) | (ret_more & grant_q);
  assign fresh   = ret_avail & (~avail_q | granted_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      avail_q   <= '0;
      granted_q <= '0;
      for (int i = 0; i < SLICES; i++) begin
        older_q[i] <= '0;
      end
    end else begin
      avail_q   <= ret_avail;
      granted_q <= grant_q;
      for (int i = 0; i < SLICES; i++) begin
        for (int j = 0; j < SLICES; j++) begin
          if (fresh[j] && i != j) begin
            older_q[i][j] <= ~fresh[i] | (i < j);
          end else if (fresh[i] && i != j) begin
            older_q[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // Age order including the slices that start waiting in this cycle
  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      for (int k = 0; k < SLICES; k++) begin
        older[i][k] = fresh[i] ? (fresh[k] & (i < k)) : (fresh[k] | older_q[i][k]);
      end
    end
  end

  // A slice may take the landing register when it is free for all its beats
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      want[k] = land_ok & waiting[k] & ~busy_q[4];
    end
  end

  // Oldest eligible line
  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      pick[i] = want[i] & ((older[i] | ~want | (SLICES'(1) << i)) == '1);
    end
    pick_two = |(pick & ret_two & ~grant_q);
  end

  assign line_grant = |pick;

  // Grants and the landing register schedule, one bit a cycle ahead. A line
  // of two beats holds the landing register for the cycle after its first
  // beat, which the next decision sees in busy_q[4].
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q       <= '0;
      granted_two_q <= '0;
      busy_q        <= '0;
      start_q       <= '0;
      two_q         <= '0;
    end else begin
      grant_q       <= pick;
      granted_two_q <= pick_two ? pick : '0;
      busy_q        <= {1'b0, busy_q[LOOK:2]} | {line_grant & pick_two, line_grant, 2'b00};
      start_q       <= {1'b0, start_q[LOOK:2]} | {1'b0, line_grant, 2'b00};
      two_q         <= {1'b0, two_q[LOOK:2]} | {1'b0, line_grant & pick_two, 2'b00};
    end
  end

  assign ret_grant = grant_q;

  // Line arrivals
  assign arrive_valid = start_q[1];
  assign arrive_two   = two_q[1];
  assign arrive_beat  = chain_word.beat;
  assign arrive_slot  = chain_word.slot;
  assign arrive_meta  = chain_word.meta;
  assign arrive_error = chain_word.error;

  assign idle = ~|grant_q & ~|busy_q & ~|ret_valid & ~|column_valid_q & ~land_valid_q;

  // Checks run from the first reset cycle on. The flag starts at 0 even
  // where the simulator fills every register with random values or ones.
  bit reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  // Chain checks
  always_ff @(posedge clk) begin
    if (reset_seen_q && !rst) begin
      assert ($countones(ret_valid) <= 1)
        else $error("two slices return in one cycle");
      assert ($countones(column_valid_q) <= 1)
        else $error("two columns drive the chain in one cycle");
      assert (!(start_q[1] && !chain_valid))
        else $error("line start without a beat");
      assert (drive == ret_valid)
        else $error("slice return out of its granted cycles");
    end
  end

endmodule
