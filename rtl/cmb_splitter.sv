// ----------------------------------------------------------------------------
// cmb_splitter.sv
// Window check and line cut of host commands
// ----------------------------------------------------------------------------

module cmb_splitter
  import cmb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // Configuration: the synchronised enable and the fabric's window registers
  input  logic                       enable,
  input  logic [63:12]               win_base,
  input  logic [20:0]                win_size,

  // Commands
  input  logic                       cmd_valid,
  output logic                       cmd_ready,
  input  logic                       cmd_notify,
  input  logic [63:0]                cmd_addr,
  input  logic [LEN_BITS-1:0]        cmd_len,
  input  logic [HTAG_BITS-1:0]       cmd_tag,
  input  logic [2:0]                 cmd_attr,
  input  logic [2:0]                 cmd_tc,
  input  logic                       cmd_crosses,
  input  logic [3:0]                 cmd_extra,
  input  logic                       cmd_end_high,
  input  logic                       cmd_malformed,

  // Line requests to the slices
  output logic [SLICES-1:0]          req_valid,
  output logic                       req_notify,
  output logic [SLICE_LINE_BITS-1:0] req_line,
  output logic [SLOT_BITS-1:0]       req_slot,
  output logic [1:0]                 req_beats,
  output logic [META_BITS-1:0]       req_meta,
  input  logic [SLICES-1:0]          req_credit,

  // Busy tags of the two head entries
  output logic [HTAG_BITS-1:0]       look_tag,
  input  logic                       look_busy,
  output logic [HTAG_BITS-1:0]       next_tag,
  input  logic                       next_busy,
  output logic                       busy_set,
  output logic [HTAG_BITS-1:0]       busy_tag,

  // Request state of multi-line reads
  output logic                       state_wr,
  output logic [SLOT_BITS-1:0]       state_slot,
  output logic [HTAG_BITS-1:0]       state_tag,
  output logic [2:0]                 state_attr,
  output logic [2:0]                 state_tc,
  output logic [6:0]                 state_lower,
  output logic [LEN_BITS-1:0]        state_len,
  output logic [3:0]                 state_lines,

  // Reorder ring
  input  logic                       reclaim_valid,
  input  logic [3:0]                 reclaim_lines,
  output logic                       ring_active,

  // Unsupported requests
  output logic                       ur_valid,
  input  logic                       ur_ready,
  output logic [HTAG_BITS-1:0]       ur_tag,
  output logic [2:0]                 ur_attr,
  output logic [2:0]                 ur_tc,
  output logic [6:0]                 ur_lower,
  output logic [BCOUNT_BITS-1:0]     ur_bcount,

  output logic                       idle,
  output logic                       lines_idle
);

  localparam int RING_SLOTS = 248;
  localparam int HOLDOFF    = 4;

  typedef struct packed {
    logic                 notify;
    logic [11:0]          offset;
    logic [19:0]          page;
    logic                 hit;
    logic                 in_window;
    logic [3:0]           extra_lines;
    logic                 end_high;
    logic [LEN_BITS-1:0]  len;
    logic [HTAG_BITS-1:0] tag;
    logic [2:0]           attr;
    logic [2:0]           tc;
  } command_t;

  // ===========================================================================
  // Front: window arithmetic on the FIFO head
  // ===========================================================================

  command_t             front;
  command_t             entry_q [2];
  command_t             main_q;
  logic [1:0]           entry_valid_q;
  logic [1:0]           entry_busy_q;
  logic                 head_q;
  logic                 tail_q;
  logic                 main_valid_q;
  logic                 main_busy_q;
  logic                 load;
  logic                 take;
  logic [20:0]          page_diff;
  logic                 in_high;
  logic                 front_page_ok;
  logic [63:12]         base_q;
  logic [31:0]          base_next_q;
  logic                 base_top_q;
  logic [20:0]          size_q;
  logic [20:0]          size_less_q;
  logic                 copied_q;

  // Core copies of the window registers, loaded in the first cycle of each
  // rise of the synchronised enable. The registers change only while
  // CTRL.ENABLE is 0 and STATUS.IDLE is 1, so they have been still since
  // before the CTRL write whose enable is crossing. The copies and the sums
  // below them settle over three cycles, in which no command is taken and
  // no line is issued.
  logic [16:0] base_low_q;
  logic        enable_q;
  logic [1:0]  rise_q;
  logic        copy_load;
  logic        settling;

  assign copy_load = enable & ~enable_q;
  assign settling  = copy_load | (|rise_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      rise_q   <= '0;
      copied_q <= 1'b0;
    end else begin
      enable_q <= enable;
      rise_q   <= {rise_q[0], copy_load};
      copied_q <= copied_q | copy_load;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_load) begin
      base_q <= win_base;
      size_q <= win_size;
    end
  end

  always_ff @(posedge clk) begin
    base_low_q  <= {1'b0, base_q[47:32]} + 17'd1;
    base_next_q <= {base_q[63:48] + 16'(base_low_q[16]), base_low_q[15:0]};
    base_top_q  <= &base_q[63:32];
    size_less_q <= size_q - 21'd1;
  end

  // Window decision, taken once as the command loads: the last page touched
  // lies below WIN_SIZE. A notify needs only the window, a read also the
  // enable. Before the first enable there are no copies, and no line is valid
  // that a notify could reach.
  assign page_diff     = {1'b0, cmd_addr[31:12]} - {1'b0, base_q[31:12]};
  assign in_high       = page_diff[20] ?
                         (~base_top_q & (cmd_addr[63:32] == base_next_q)) :
                         (cmd_addr[63:32] == base_q[63:32]);
  assign front_page_ok = cmd_crosses ?
                         ((size_q != '0) & ({1'b0, page_diff[19:0]} < size_less_q)) :
                         ({1'b0, page_diff[19:0]} < size_q);

  assign front.notify      = cmd_notify;
  assign front.offset      = cmd_addr[11:0];
  assign front.page        = page_diff[19:0];
  assign front.hit         = copied_q & in_high & front_page_ok;
  assign front.in_window   = ~cmd_notify & enable & copied_q & in_high & front_page_ok & ~cmd_malformed;
  assign front.extra_lines = cmd_extra;
  assign front.end_high    = cmd_end_high;
  assign front.len         = cmd_len;
  assign front.tag         = cmd_tag;
  assign front.attr        = cmd_attr;
  assign front.tc          = cmd_tc;

  // Two head entries in a ring: a command loads into a free entry, and the
  // issue decision, late in the cycle, only moves the head pointer
  assign load      = cmd_valid & ~entry_valid_q[tail_q] & ~settling;
  assign cmd_ready = ~entry_valid_q[tail_q] & ~settling;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= '0;
      head_q        <= 1'b0;
      tail_q        <= 1'b0;
    end else begin
      if (load) begin
        entry_valid_q[tail_q] <= 1'b1;
        tail_q                <= ~tail_q;
      end
      if (take) begin
        entry_valid_q[head_q] <= 1'b0;
        head_q                <= ~head_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (load && tail_q == 1'(i)) begin
        entry_q[i] <= front;
      end
    end
  end

  assign main_q       = entry_q[head_q];
  assign main_valid_q = entry_valid_q[head_q];
  assign main_busy_q  = entry_busy_q[head_q];

  // Busy tag of each entry, looked up a cycle ahead, for the command being
  // loaded or again for the one waiting; a tag set by this cycle's issue is
  // seen directly
  assign look_tag = (load && !tail_q) ? front.tag : entry_q[0].tag;
  assign next_tag = (load && tail_q) ? front.tag : entry_q[1].tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_busy_q <= '0;
    end else begin
      entry_busy_q[0] <= look_busy | (busy_set & (busy_tag == look_tag));
      entry_busy_q[1] <= next_busy | (busy_set & (busy_tag == next_tag));
    end
  end

  // ===========================================================================
  // Issue
  // ===========================================================================

  logic                       in_window;
  logic                       is_read;
  logic                       is_notify;
  logic                       is_ur;
  logic                       is_multi;
  logic [3:0]                 lines;
  logic [2:0]                 main_slice;
  logic [LINE_BITS-1:0]       main_line;
  logic                       sends_line;
  logic                       ring_ok;
  logic                       go;
  logic [META_BITS-1:0]       read_meta;
  logic [1:0]                 main_beats;

  logic                       cut_valid_q;
  logic [LINE_BITS-1:0]       cut_line_q;
  logic [SLOT_BITS-1:0]       cut_slot_q;
  logic [3:0]                 cut_left_q;
  logic [HTAG_BITS-1:0]       cut_tag_q;
  logic                       cut_high_q;
  logic                       cut_go;

  logic [SLICES-1:0]          credit_ok_q;
  logic [2:0]                 credit_q [SLICES];
  logic [SLICES-1:0]          spend;
  logic [SLOT_BITS-1:0]       alloc_q;
  logic [SLOT_BITS:0]         alloc_sum;
  logic [SLOT_BITS-1:0]       free_q;
  logic [2:0]                 holdoff_q;
  logic                       reclaim_q;
  logic [3:0]                 reclaim_lines_q;
  logic                       ready;

  logic [SLICES-1:0]          req_valid_q;
  logic                       req_notify_q;
  logic [SLICE_LINE_BITS-1:0] req_line_q;
  logic [SLOT_BITS-1:0]       req_slot_q;
  logic [1:0]                 req_beats_q;
  logic [META_BITS-1:0]       req_meta_q;

  // The slices register the same enable at their edge and clear their lines
  // in the cycle after its rise, well inside the settling cycles
  assign in_window  = main_q.in_window;

  assign is_read    = ~main_q.notify;
  assign is_notify  = main_q.notify & main_q.hit;
  assign is_ur      = is_read & ~in_window;
  assign is_multi   = is_read & in_window & (main_q.extra_lines != 4'd0);
  assign sends_line = is_notify | (is_read & in_window);
  assign lines      = main_q.extra_lines + 4'd1;
  assign main_slice = main_q.offset[8:6];
  assign main_line  = {main_q.page, main_q.offset[11:6]};
  assign ring_ok    = (free_q >= SLOT_BITS'(lines));
  assign ready      = (holdoff_q == 3'(HOLDOFF));

  // Cut lines of a multi-line read go first; the head waits for them
  assign cut_go = ready & ~settling & cut_valid_q & credit_ok_q[cut_line_q[2:0]];

  always_comb begin
    go = ready & ~settling & main_valid_q & ~cut_valid_q;
    if (is_read && main_busy_q) begin
      go = 1'b0;
    end
    if (sends_line && !credit_ok_q[main_slice]) begin
      go = 1'b0;
    end
    if (is_multi && !ring_ok) begin
      go = 1'b0;
    end
    if (is_ur && !ur_ready) begin
      go = 1'b0;
    end
  end

  assign take = go;

  // Completion fields of a one-line read travel with the line
  always_comb begin
    read_meta = '0;
    read_meta[META_TAG_LSB +: HTAG_BITS] = main_q.tag;
    read_meta[META_SINGLE]               = ~is_multi;
    if (!is_multi) begin
      read_meta[META_ATTR_LSB +: 3]             = main_q.attr;
      read_meta[META_TC_LSB +: 3]               = main_q.tc;
      read_meta[META_LOWER_LSB +: 7]            = main_q.offset[6:0];
      read_meta[META_BCOUNT_LSB +: BCOUNT_BITS] = main_q.len;
    end
  end

  // Beats of the first line: from the start beat to the line's end, or to the
  // read's end within one line
  assign main_beats = {is_multi | main_q.end_high, ~main_q.offset[5]};

  // Line request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        req_valid_q[k] <= (cut_go & (cut_line_q[2:0] == 3'(k))) |
                          (go & sends_line & (main_slice == 3'(k)));
      end
    end
  end

  // The fields load in every cycle; the valid bits say whether they count
  always_ff @(posedge clk) begin
    if (cut_valid_q) begin
      req_notify_q <= 1'b0;
      req_line_q   <= cut_line_q[LINE_BITS-1:3];
      req_slot_q   <= cut_slot_q;
      req_beats_q  <= {(cut_left_q != 4'd1) | cut_high_q, 1'b1};
      req_meta_q   <= META_BITS'(cut_tag_q);
    end else begin
      req_notify_q <= main_q.notify;
      req_line_q   <= main_line[LINE_BITS-1:3];
      req_slot_q   <= alloc_q;
      req_beats_q  <= main_beats;
      req_meta_q   <= main_q.notify ? '0 : read_meta;
    end
  end

  assign req_valid  = req_valid_q;
  assign req_notify = req_notify_q;
  assign req_line   = req_line_q;
  assign req_slot   = req_slot_q;
  assign req_beats  = req_beats_q;
  assign req_meta   = req_meta_q;

  // Cutter for lines after the first
  always_ff @(posedge clk) begin
    if (rst) begin
      cut_valid_q <= 1'b0;
    end else if (go && is_multi) begin
      cut_valid_q <= 1'b1;
    end else if (cut_go && cut_left_q == 4'd1) begin
      cut_valid_q <= 1'b0;
    end
  end

  // An idle cutter follows the head, so it holds the right line once the
  // head issues
  always_ff @(posedge clk) begin
    if (!cut_valid_q) begin
      cut_line_q <= main_line + LINE_BITS'(1);
      cut_slot_q <= (alloc_q == SLOT_BITS'(RING_SLOTS - 1)) ? '0 : alloc_q + 8'd1;
      cut_left_q <= main_q.extra_lines;
      cut_tag_q  <= main_q.tag;
      cut_high_q <= main_q.end_high;
    end else if (cut_go) begin
      cut_line_q <= cut_line_q + LINE_BITS'(1);
      cut_slot_q <= (cut_slot_q == SLOT_BITS'(RING_SLOTS - 1)) ? '0 : cut_slot_q + 8'd1;
      cut_left_q <= cut_left_q - 4'd1;
    end
  end

  // Slice credits
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      spend[k] = (cut_go & (cut_line_q[2:0] == 3'(k))) |
                 (go & sends_line & (main_slice == 3'(k)));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (rst) begin
        credit_q[k]    <= 3'(REQ_QUEUE_DEPTH);
        credit_ok_q[k] <= 1'b1;
      end else begin
        credit_q[k]    <= credit_q[k] - 3'(spend[k]) + 3'(req_credit[k]);
        credit_ok_q[k] <= (credit_q[k] - 3'(spend[k]) + 3'(req_credit[k])) != 3'd0;
      end
    end
  end

  // Reorder ring allocation; slots come back a cycle after their reclaim
  always_ff @(posedge clk) begin
    if (rst) begin
      reclaim_q <= 1'b0;
    end else begin
      reclaim_q <= reclaim_valid;
    end
  end

  always_ff @(posedge clk) begin
    reclaim_lines_q <= reclaim_lines;
  end

  assign alloc_sum = {1'b0, alloc_q} + (SLOT_BITS+1)'(lines);

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q <= '0;
      free_q  <= SLOT_BITS'(RING_SLOTS);
    end else begin
      if (go && is_multi) begin
        alloc_q <= (alloc_sum >= (SLOT_BITS+1)'(RING_SLOTS)) ?
                   SLOT_BITS'(alloc_sum - (SLOT_BITS+1)'(RING_SLOTS)) : SLOT_BITS'(alloc_sum);
      end
      free_q <= free_q - ((go & is_multi) ? SLOT_BITS'(lines) : '0) +
                (reclaim_q ? SLOT_BITS'(reclaim_lines_q) : '0);
    end
  end

  assign ring_active = (free_q != SLOT_BITS'(RING_SLOTS));

  // No line request in the first cycles after reset, while the slices still
  // see their own registered reset
  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff_q <= '0;
    end else if (!ready) begin
      holdoff_q <= holdoff_q + 3'd1;
    end
  end

  // Busy tag, request state and unsupported requests
  assign busy_set    = go & is_read;
  assign busy_tag    = main_q.tag;

  assign state_wr    = go & is_multi;
  assign state_slot  = alloc_q;
  assign state_tag   = main_q.tag;
  assign state_attr  = main_q.attr;
  assign state_tc    = main_q.tc;
  assign state_lower = main_q.offset[6:0];
  assign state_len   = main_q.len;
  assign state_lines = lines;

  assign ur_valid    = go & is_ur;
  assign ur_tag      = main_q.tag;
  assign ur_attr     = main_q.attr;
  assign ur_tc       = main_q.tc;
  assign ur_lower    = main_q.offset[6:0];
  assign ur_bcount   = main_q.len;

  assign idle = ~|entry_valid_q & ~cut_valid_q & ~|req_valid_q;

  // No read taken in the window waits to issue, and no line is on its way to
  // a slice. Reads judged outside the window or while disabled use neither
  // the window nor the NoC base.
  assign lines_idle = ~cut_valid_q & ~|req_valid_q &
                      ~(entry_valid_q[0] & entry_q[0].in_window) &
                      ~(entry_valid_q[1] & entry_q[1].in_window);

  // Enable order. The slices take this enable unregistered as sp_cfg_enable
  // and clear their lines in the cycle after its rise; a read line may issue
  // only once the copies have settled, three cycles after the rise.
  logic [1:0] rise_age_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rise_age_q <= '0;
    end else if (copy_load) begin
      rise_age_q <= 2'd1;
    end else if (rise_age_q != 2'd0 && rise_age_q != 2'd3) begin
      rise_age_q <= rise_age_q + 2'd1;
    end
  end

  // Checks run from the first reset cycle on. The flag starts at 0 even
  // where the simulator fills every register with random values or ones.
  bit reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen_q && !rst) begin
      assert (!((|req_valid_q) && !req_notify_q && rise_age_q != 2'd3))
        else $error("read line issued before the slices saw the enable");
    end
  end

endmodule
