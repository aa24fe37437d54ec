// ----------------------------------------------------------------------------
// cmb_host_if.sv
// Host request capture and completion output
// ----------------------------------------------------------------------------

module cmb_host_if
  import cmb_pkg::*;
(
  input  logic                     host_clk,
  input  logic                     host_port_rst,
  input  logic                     host_trst,
  input  logic                     host_open,
  input  logic                     scan_en,

  // Host requests
  input  logic                     host_req_valid,
  output logic                     host_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HDR_BITS-1:0]      host_req_hdr,
  /* verilator lint_on UNUSEDSIGNAL */

  // Write notifies
  input  logic                     host_wn_valid,
  output logic                     host_wn_ready,
  input  logic [WN_LINE_BITS-1:0]  host_wn_line,

  // Completions
  output logic                     host_cpl_valid,
  input  logic                     host_cpl_ready,
  output logic [BEAT_BITS-1:0]     host_cpl_data,
  output logic [HTAG_BITS-1:0]     host_cpl_tag,
  output logic [2:0]               host_cpl_status,
  output logic                     host_cpl_poison,
  output logic [2:0]               host_cpl_attr,
  output logic [2:0]               host_cpl_tc,
  output logic [6:0]               host_cpl_lower_addr,
  output logic [BCOUNT_BITS-1:0]   host_cpl_byte_count,
  output logic                     host_cpl_sop,
  output logic                     host_cpl_eop,
  output logic                     host_cpl_last,

  // Command FIFO
  output logic                     cmd_valid,
  input  logic                     cmd_ready,
  output logic                     cmd_notify,
  output logic [63:0]              cmd_addr,
  output logic [LEN_BITS-1:0]      cmd_len,
  output logic [HTAG_BITS-1:0]     cmd_tag,
  output logic [2:0]               cmd_attr,
  output logic [2:0]               cmd_tc,
  output logic                     cmd_crosses,
  output logic [3:0]               cmd_extra,
  output logic                     cmd_end_high,
  output logic                     cmd_malformed,

  // Completion FIFO
  input  logic                     cpl_valid,
  output logic                     cpl_ready,
  input  logic [BEAT_BITS-1:0]     cpl_data,
  input  logic [HTAG_BITS-1:0]     cpl_tag,
  input  logic [2:0]               cpl_status,
  input  logic [2:0]               cpl_attr,
  input  logic [2:0]               cpl_tc,
  input  logic [6:0]               cpl_lower,
  input  logic [BCOUNT_BITS-1:0]   cpl_bcount,
  input  logic                     cpl_sop,
  input  logic                     cpl_eop,
  input  logic                     cpl_last
);

  localparam int QUEUE = 3;

  // A command with the fields that depend on the header alone: the read runs
  // into the next 4 KiB page, lines after the first, the last byte lies in
  // beat 1 of its line, and the address or length is malformed
  typedef struct packed {
    logic                 notify;
    logic [63:0]          addr;
    logic [LEN_BITS-1:0]  len;
    logic [HTAG_BITS-1:0] tag;
    logic [2:0]           attr;
    logic [2:0]           tc;
    logic                 crosses;
    logic [3:0]           extra;
    logic                 end_high;
    logic                 malformed;
  } command_t;

  typedef struct packed {
    logic [BEAT_BITS-1:0]   data;
    logic [HTAG_BITS-1:0]   tag;
    logic [2:0]             status;
    logic                   poison;
    logic [2:0]             attr;
    logic [2:0]             tc;
    logic [6:0]             lower;
    logic [BCOUNT_BITS-1:0] bcount;
    logic                   sop;
    logic                   eop;
    logic                   last;
  } beat_t;

  // ===========================================================================
  // Requests and notifies
  // ===========================================================================

  command_t                req_in;
  command_t                wn_in;
  logic [63:0]             req_addr_q;
  logic [LEN_BITS-1:0]     req_len_q;
  logic [HTAG_BITS-1:0]    req_tag_q;
  logic [2:0]              req_attr_q;
  logic [2:0]              req_tc_q;
  logic [WN_LINE_BITS-1:0] wn_line_q;
  logic                    req_in_valid_q;
  logic                    wn_in_valid_q;
  command_t                queue_q [QUEUE];
  logic [1:0]              count_q;
  logic [2:0]              count_next;
  logic [2:0]              waiting;
  logic                    req_take;
  logic                    wn_take;
  logic                    pop;
  logic                    req_ready_q;
  logic                    wn_ready_q;

  assign host_req_ready = req_ready_q;
  assign host_wn_ready  = wn_ready_q;
  assign req_take       = host_req_valid & host_req_ready;
  assign wn_take        = host_wn_valid & host_wn_ready;

  // Input registers
  always_ff @(posedge host_clk) begin
    if (host_trst) begin
      req_in_valid_q <= 1'b0;
      wn_in_valid_q  <= 1'b0;
    end else begin
      req_in_valid_q <= req_take;
      wn_in_valid_q  <= wn_take;
    end
  end

  always_ff @(posedge host_clk) begin
    req_addr_q <= host_req_hdr[HDR_ADDR_LSB +: 64];
    req_len_q  <= host_req_hdr[HDR_LEN_LSB +: LEN_BITS];
    req_tag_q  <= host_req_hdr[HDR_TAG_LSB +: HTAG_BITS];
    req_attr_q <= host_req_hdr[HDR_ATTR_LSB +: 3];
    req_tc_q   <= host_req_hdr[HDR_TC_LSB +: 3];
    wn_line_q  <= host_wn_line;
  end

  // Commands from the input registers. A notify travels as a 64-byte read of
  // its line.
  assign req_in.notify    = 1'b0;
  assign req_in.addr      = req_addr_q;
  assign req_in.len       = req_len_q;
  assign req_in.tag       = req_tag_q;
  assign req_in.attr      = req_attr_q;
  assign req_in.tc        = req_tc_q;
  assign req_in.crosses   = ({1'b0, req_addr_q[11:0]} + 13'(req_len_q)) > 13'd4096;
  assign req_in.extra     = 4'(({4'b0, req_addr_q[5:0]} + req_len_q - LEN_BITS'(1)) >> 6);
  assign req_in.end_high  = 1'(({4'b0, req_addr_q[5:0]} + req_len_q - LEN_BITS'(1)) >> 5);
  assign req_in.malformed = (|req_addr_q[1:0]) | (|req_len_q[1:0]) | (req_len_q == '0) |
                            (req_len_q > LEN_BITS'(512));

  assign wn_in.notify     = 1'b1;
  assign wn_in.addr       = {wn_line_q, 6'b0};
  assign wn_in.len        = LEN_BITS'(64);
  assign wn_in.tag        = '0;
  assign wn_in.attr       = '0;
  assign wn_in.tc         = '0;
  assign wn_in.crosses    = 1'b0;
  assign wn_in.extra      = '0;
  assign wn_in.end_high   = 1'b1;
  assign wn_in.malformed  = 1'b0;

  // Every command taken is written into a circular queue. The head leaves
  // for the command FIFO from the queue, or from the input registers when the
  // queue is empty, so a pop moves only the read pointer. A notify taken in
  // the same cycle as a read goes first.
  command_t       first_in;
  command_t       head_command;
  logic [1:0]     in_count;
  logic [1:0]     wr_ptr_q;
  logic [1:0]     rd_ptr_q;
  logic [1:0]     wr_next_ptr;

  function automatic logic [1:0] ring3(input logic [1:0] ptr, input logic [1:0] step);
    logic [2:0] sum;
    sum = 3'(ptr) + 3'(step);
    return (sum >= 3'(QUEUE)) ? 2'(sum - 3'(QUEUE)) : 2'(sum);
  endfunction

  assign first_in     = wn_in_valid_q ? wn_in : req_in;
  assign in_count     = 2'(wn_in_valid_q) + 2'(req_in_valid_q);
  assign waiting      = 3'(count_q) + 3'(in_count);
  assign pop          = cmd_ready & (waiting != 3'd0);
  assign count_next   = waiting - 3'(pop);
  assign head_command = (count_q != 2'd0) ? queue_q[rd_ptr_q] : first_in;
  assign wr_next_ptr  = ring3(wr_ptr_q, 2'd1);

  always_ff @(posedge host_clk) begin
    if (host_trst) begin
      count_q  <= '0;
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
    end else begin
      count_q  <= count_next[1:0];
      wr_ptr_q <= ring3(wr_ptr_q, in_count);
      rd_ptr_q <= ring3(rd_ptr_q, 2'(pop));
    end
  end

  always_ff @(posedge host_clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (in_count != 2'd0 && wr_ptr_q == 2'(i)) begin
        queue_q[i] <= first_in;
      end else if (in_count == 2'd2 && wr_next_ptr == 2'(i)) begin
        queue_q[i] <= req_in;
      end
    end
  end

  // The notify port opens while the queue keeps room for everything taken so
  // far and one more command, the request port only while it keeps room for
  // a read and a notify. A read is then never taken ahead of a notify
  // presented with it, and a waiting notify takes the first free place. Both
  // close a cycle after host_open falls, still within the three cycles
  // allowed after a reset request, and well before any traffic logic enters
  // reset.
  logic [2:0] held;

  assign held = count_next + 3'(wn_take) + 3'(req_take);

  always_ff @(posedge host_clk) begin
    if (host_port_rst | host_trst) begin
      req_ready_q <= 1'b0;
      wn_ready_q  <= 1'b0;
    end else begin
      req_ready_q <= host_open & (held <= 3'd1);
      wn_ready_q  <= host_open & (held <= 3'd2);
    end
  end

  assign cmd_valid     = (waiting != 3'd0);
  assign cmd_notify    = head_command.notify;
  assign cmd_addr      = head_command.addr;
  assign cmd_len       = head_command.len;
  assign cmd_tag       = head_command.tag;
  assign cmd_attr      = head_command.attr;
  assign cmd_tc        = head_command.tc;
  assign cmd_crosses   = head_command.crosses;
  assign cmd_extra     = head_command.extra;
  assign cmd_end_high  = head_command.end_high;
  assign cmd_malformed = head_command.malformed;

  // ===========================================================================
  // Completions
  // ===========================================================================

  beat_t          fifo_beat;
  beat_t          tail_beat;
  beat_t          main_q;
  beat_t          skid_q;
  beat_t          main_d;
  logic           main_valid_q;
  logic           skid_valid_q;
  logic           main_load;
  logic           main_free;
  logic           main_clk;
  logic           fifo_pop;
  logic           loaded_q;
  logic [1:0]     block_q;
  logic [1:0]     piece_last;
  logic [1:0]     piece_end;
  logic           tail_due;

  assign fifo_beat.data   = cpl_data;
  assign fifo_beat.tag    = cpl_tag;
  assign fifo_beat.status = cpl_status;
  assign fifo_beat.poison = 1'b0;
  assign fifo_beat.attr   = cpl_attr;
  assign fifo_beat.tc     = cpl_tc;
  assign fifo_beat.lower  = cpl_lower;
  assign fifo_beat.bcount = cpl_bcount;
  assign fifo_beat.sop    = cpl_sop;
  assign fifo_beat.eop    = cpl_eop;
  assign fifo_beat.last   = cpl_last;

  // Last 32-byte block of the piece of the beat last loaded, from flops
  assign piece_end  = 2'((main_q.lower + main_q.bcount[6:0] - 7'd1) >> 5);
  assign piece_last = (main_q.bcount > BCOUNT_BITS'(128 - 32'(main_q.lower))) ? 2'd3 : piece_end;

  // Poisoned beat that finishes a piece cut short by a core or fabric reset:
  // the next block after the beat last loaded, until the piece's last block.
  // block_q is the 32-byte block of that beat within its 128-byte block. The
  // tail runs from the fall of host_open to its eop beat, even where the port
  // holds host_cpl_ready low until host_open has risen again, and no new
  // completion is loaded before that beat.
  logic cut_q;
  logic tail_mode;

  assign tail_due  = loaded_q & ~main_q.eop;
  assign tail_mode = ~host_open | cut_q;

  always_comb begin
    tail_beat        = main_q;
    tail_beat.data   = '0;
    tail_beat.poison = 1'b1;
    tail_beat.sop    = 1'b0;
    tail_beat.eop    = (block_q + 2'd1 == piece_last);
    tail_beat.last   = (block_q + 2'd1 == piece_last);
  end

  // Next beat for the output register, chosen from flops and the FIFO head
  assign fifo_pop  = ~tail_mode & cpl_valid & ~skid_valid_q;
  assign cpl_ready = fifo_pop;
  assign main_load = tail_mode ? tail_due : (skid_valid_q | fifo_pop);
  assign main_d    = tail_mode ? tail_beat : (skid_valid_q ? skid_q : fifo_beat);

  // The output registers' clock gate opens on flops alone, because the gate
  // clocks well ahead of its registers and host_cpl_ready arrives late in the
  // cycle. host_cpl_ready instead selects, at each register, between the next
  // beat and the one held, and the port's outputs stay on flops.
  assign main_free = ~main_valid_q | host_cpl_ready;

  cmb_clock_gate u_main_gate (
    .clk     (host_clk),
    .enable  (main_load),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (main_free) begin
      main_q  <= main_d;
      block_q <= main_d.sop ? main_d.lower[6:5] : block_q + 2'd1;
    end
  end

  always_ff @(posedge host_clk) begin
    if (fifo_pop) begin
      skid_q <= fifo_beat;
    end
  end

  always_ff @(posedge host_clk) begin
    if (host_port_rst) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      loaded_q     <= 1'b0;
      cut_q        <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid_q <= main_load;
      end
      if (tail_mode || main_free) begin
        skid_valid_q <= 1'b0;
      end else if (fifo_pop) begin
        skid_valid_q <= 1'b1;
      end
      if (main_free && main_load) begin
        loaded_q <= 1'b1;
      end
      if (main_free && main_load && tail_mode && tail_beat.eop) begin
        cut_q <= 1'b0;
      end else if (!host_open && tail_due) begin
        cut_q <= 1'b1;
      end
    end
  end

  assign host_cpl_valid      = main_valid_q;
  assign host_cpl_data       = main_q.data;
  assign host_cpl_tag        = main_q.tag;
  assign host_cpl_status     = main_q.status;
  assign host_cpl_poison     = main_q.poison;
  assign host_cpl_attr       = main_q.attr;
  assign host_cpl_tc         = main_q.tc;
  assign host_cpl_lower_addr = main_q.lower;
  assign host_cpl_byte_count = main_q.bcount;
  assign host_cpl_sop        = main_q.sop;
  assign host_cpl_eop        = main_q.eop;
  assign host_cpl_last       = main_q.last;

endmodule
