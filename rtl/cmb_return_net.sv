// ----------------------------------------------------------------------------
// cmb_return_net.sv
// Return chain from the slices to the reorder buffer
// ----------------------------------------------------------------------------

module cmb_return_net
  import cmb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  // Slice returns
  input  logic [SLICES-1:0]                ret_avail,
  input  logic [SLICES-1:0]                ret_two,
  output logic [SLICES-1:0]                ret_grant,
  input  logic [SLICES-1:0]                ret_valid,
  input  logic [SLICES-1:0]                ret_beat,
  input  logic [SLICES-1:0][BEAT_BITS-1:0] ret_data,
  input  logic [SLICES-1:0][SLOT_BITS-1:0] ret_slot,
  input  logic [SLICES-1:0][META_BITS-1:0] ret_meta,
  input  logic [SLICES-1:0]                ret_error,

  // Landing slots offered by the reorder buffer: a west grant lands three
  // cycles after the decision, an east grant four
  input  logic                             west_ok,
  input  logic                             east_ok,
  input  logic [1:0]                       grant_room,
  output logic                             west_grant,
  output logic                             east_grant,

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

  // Columns 0 and 1 reach the landing register directly, columns 2 and 3
  // through a register in the middle of the spine
  localparam logic [SLICES-1:0] EAST = 8'b1100_1100;
  localparam int                LOOK = 5;

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------

  logic                 west_valid;
  logic                 west_beat;
  logic [BEAT_BITS-1:0] west_data;
  logic [SLOT_BITS-1:0] west_slot;
  logic [META_BITS-1:0] west_meta;
  logic                 west_error;
  logic                 east_valid;
  logic                 east_beat;
  logic [BEAT_BITS-1:0] east_data;
  logic [SLOT_BITS-1:0] east_slot;
  logic [META_BITS-1:0] east_meta;
  logic                 east_error;

  logic                 mid_valid_q;
  logic                 mid_beat_q;
  logic [BEAT_BITS-1:0] mid_data_q;
  logic [SLOT_BITS-1:0] mid_slot_q;
  logic [META_BITS-1:0] mid_meta_q;
  logic                 mid_error_q;

  logic                 in_valid;
  logic [BEAT_BITS-1:0] in_data;
  logic                 land_valid_q;
  logic [BEAT_BITS-1:0] land_data_q;
  logic [BEAT_BITS-1:0] land_prev_q;

  // The merges select by the grant history, kept in local flops: a slice
  // granted in cycle g drives a beat in g+1 and, for a line of two, in g+2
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

  // At most one slice of each half drives a beat in any cycle
  always_comb begin
    west_valid = 1'b0;
    west_beat  = 1'b0;
    west_data  = '0;
    west_slot  = '0;
    west_meta  = '0;
    west_error = 1'b0;
    east_valid = 1'b0;
    east_beat  = 1'b0;
    east_data  = '0;
    east_slot  = '0;
    east_meta  = '0;
    east_error = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      if (!EAST[k] && drive[k]) begin
        west_valid = 1'b1;
        west_beat  = west_beat | ret_beat[k];
        west_data  = west_data | ret_data[k];
        west_slot  = west_slot | ret_slot[k];
        west_meta  = west_meta | ret_meta[k];
        west_error = west_error | ret_error[k];
      end
      if (EAST[k] && drive[k]) begin
        east_valid = 1'b1;
        east_beat  = east_beat | ret_beat[k];
        east_data  = east_data | ret_data[k];
        east_slot  = east_slot | ret_slot[k];
        east_meta  = east_meta | ret_meta[k];
        east_error = east_error | ret_error[k];
      end
    end
  end

  // Middle register of the east columns
  always_ff @(posedge clk) begin
    if (rst) begin
      mid_valid_q <= 1'b0;
    end else begin
      mid_valid_q <= east_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (east_valid) begin
      mid_beat_q  <= east_beat;
      mid_data_q  <= east_data;
      mid_slot_q  <= east_slot;
      mid_meta_q  <= east_meta;
      mid_error_q <= east_error;
    end
  end

  // Landing register; grants keep the middle register and the west columns
  // from driving it in one cycle
  assign in_valid = west_valid | mid_valid_q;
  assign in_data  = mid_valid_q ? mid_data_q : west_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      land_valid_q <= 1'b0;
    end else begin
      land_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      land_data_q <= in_data;
    end
    land_prev_q <= land_data_q;
  end

  assign land_valid = land_valid_q;
  assign land_data  = land_data_q;
  assign land_prev  = land_prev_q;

  // ---------------------------------------------------------------------------
  // Grants
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0]     avail_q;
  logic [SLICES-1:0]     granted_q;
  logic [SLICES-1:0]     waiting;
  logic [SLICES-1:0]     fresh;
  logic [SLICES-1:0]     older_q [SLICES];
  logic [SLICES-1:0]     older [SLICES];
  logic [SLICES-1:0]     want;
  logic [SLICES-1:0]     west_pick;
  logic [SLICES-1:0]     east_pick;
  logic                  west_two;
  logic                  east_two;
  logic                  east_first;
  logic [SLICES-1:0]     oldest;
  logic [LOOK:1]         busy_q;
  logic [LOOK:1]         start_q;
  logic [LOOK:1]         two_q;

  // Lines wait in the order they became ready: a slice whose avail rises, or
  // stays up after a grant, goes behind every slice already waiting
  assign waiting = ret_avail & ~grant_q;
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
      if (EAST[k]) begin
        want[k] = east_ok & ~busy_q[4] & (~ret_two[k] | ~busy_q[5]);
      end else begin
        want[k] = west_ok & ~busy_q[3] & (~ret_two[k] | ~busy_q[4]);
      end
      want[k] = want[k] & waiting[k] & (grant_room != 2'd0);
    end
  end

  // Oldest eligible line of each half
  always_comb begin
    west_pick = '0;
    east_pick = '0;
    for (int i = 0; i < SLICES; i++) begin
      if (want[i] && !EAST[i] && ((older[i] | ~(want & ~EAST)) | (SLICES'(1) << i)) == '1) begin
        west_pick[i] = 1'b1;
      end
      if (want[i] && EAST[i] && ((older[i] | ~(want & EAST)) | (SLICES'(1) << i)) == '1) begin
        east_pick[i] = 1'b1;
      end
    end
    west_two = |(west_pick & ret_two);
    east_two = |(east_pick & ret_two);
  end

  // An east grant takes the landing cycle that a west grant in the next
  // cycle would take, so it gives way when the oldest waiting line is a west
  // line not granted now
  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      oldest[i] = waiting[i] & ((older[i] | ~waiting | (SLICES'(1) << i)) == '1);
    end
    east_first = ~|(oldest & ~EAST & ~west_pick);
  end

  assign west_grant = |west_pick;
  assign east_grant = |east_pick & east_first & ~(west_grant & (west_two | (grant_room == 2'd1)));

  // Grants and the landing register schedule, one bit a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q       <= '0;
      granted_two_q <= '0;
      busy_q        <= '0;
      start_q       <= '0;
      two_q         <= '0;
    end else begin
      grant_q       <= (west_grant ? west_pick : '0) | (east_grant ? east_pick : '0);
      granted_two_q <= ((west_grant & west_two) ? west_pick : '0) |
                       ((east_grant & east_two) ? east_pick : '0);
      busy_q        <= {1'b0, busy_q[LOOK:2]} |
                       {1'b0, east_grant & east_two, east_grant | (west_grant & west_two),
                        west_grant, 1'b0};
      start_q       <= {1'b0, start_q[LOOK:2]} | {2'b0, east_grant, west_grant, 1'b0};
      two_q         <= {1'b0, two_q[LOOK:2]} |
                       {2'b0, east_grant & east_two, west_grant & west_two, 1'b0};
    end
  end

  assign ret_grant = grant_q;

  // Line arrivals
  assign arrive_valid = start_q[1];
  assign arrive_two   = two_q[1];
  assign arrive_beat  = mid_valid_q ? mid_beat_q : west_beat;
  assign arrive_slot  = mid_valid_q ? mid_slot_q : west_slot;
  assign arrive_meta  = mid_valid_q ? mid_meta_q : west_meta;
  assign arrive_error = mid_valid_q ? mid_error_q : west_error;

  assign idle = ~|grant_q & ~|busy_q & ~|ret_valid & ~mid_valid_q & ~land_valid_q;

  // Chain checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($countones(ret_valid & ~EAST) <= 1)
        else $error("two west slices return in one cycle");
      assert ($countones(ret_valid & EAST) <= 1)
        else $error("two east slices return in one cycle");
      assert (!(west_valid && mid_valid_q))
        else $error("two beats reach the landing register in one cycle");
      assert (!(start_q[1] && !in_valid))
        else $error("line start without a beat");
      assert (drive == ret_valid)
        else $error("slice return out of its granted cycles");
    end
  end

endmodule
