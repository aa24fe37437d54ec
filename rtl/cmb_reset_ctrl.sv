// ----------------------------------------------------------------------------
// cmb_reset_ctrl.sv
// Reset sequencing of the host, core and fabric domains
// ----------------------------------------------------------------------------

module cmb_reset_ctrl (
  // Clocks and raw resets
  input  logic host_clk,
  input  logic core_clk,
  input  logic fab_clk,
  input  logic host_rst_n,
  input  logic core_rst_n,
  input  logic fab_rst_n,

  // Port handshake resets
  output logic host_port_rst,
  output logic fab_port_rst,

  // Traffic resets
  output logic host_trst,
  output logic core_trst,
  output logic fab_trst,

  // Port gates
  output logic host_open,
  output logic fab_open
);

  localparam int DOMAINS    = 3;
  localparam int HOST       = 0;
  localparam int CORE       = 1;
  localparam int FAB        = 2;
  localparam int ENTRY_WAIT = 8;
  localparam int EXIT_WAIT  = 16;

  logic [DOMAINS-1:0] domain_clk;
  logic [DOMAINS-1:0] raw_rst_n;
  logic [DOMAINS-1:0] traffic_rst;
  logic [DOMAINS-1:0] port_rst;
  logic [DOMAINS-1:0] port_open;

  assign domain_clk = {fab_clk, core_clk, host_clk};
  assign raw_rst_n  = {fab_rst_n, core_rst_n, host_rst_n};

  // ---------------------------------------------------------------------------
  // One sequencer per domain
  // ---------------------------------------------------------------------------

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    localparam logic [DOMAINS-1:0] OWN = DOMAINS'(1) << d;

    logic [DOMAINS-1:0]            raw_seen_n;
    logic [DOMAINS-1:0]            trst_seen;
    logic [DOMAINS-1:0]            trst_seen_last;
    logic [DOMAINS-1:0]            trst_was_seen;
    logic                          request;
    logic                          other_entered;
    logic                          all_in_reset;
    logic                          hold;
    logic [ENTRY_WAIT-1:0]         entry_line;
    logic                          barrier_met;
    logic [$clog2(EXIT_WAIT)-1:0]  exit_count;
    logic                          exit_done;
    logic                          release_now;
    logic                          open_state;

    // Raw resets of every domain
    for (genvar s = 0; s < DOMAINS; s++) begin : g_raw
      cmb_sync u_sync (
        .clk (domain_clk[d]),
        .rst (1'b0),
        .d   (raw_rst_n[s]),
        .q   (raw_seen_n[s])
      );
    end

    // Traffic resets of the other domains
    for (genvar s = 0; s < DOMAINS; s++) begin : g_trst
      if (s == d) begin : g_own
        assign trst_seen[s] = traffic_rst[s];
      end else begin : g_other
        cmb_sync u_sync (
          .clk (domain_clk[d]),
          .rst (1'b0),
          .d   (traffic_rst[s]),
          .q   (trst_seen[s])
        );
      end
    end

    assign request       = ~&raw_seen_n;
    assign other_entered = |(trst_seen & ~trst_seen_last & ~OWN);
    assign all_in_reset  = &(trst_was_seen | trst_seen);

    // Request latch
    always_ff @(posedge domain_clk[d]) begin
      trst_seen_last <= trst_seen;
      hold           <= request | other_entered | (hold & ~release_now);
    end

    // Entry delay. The line shifts in every cycle but the release, so an
    // unknown start stays unknown until the reset request fills it, and
    // traffic reset never reads 0 before that. Outside a hold it shifts in
    // zeros behind a release, which has cleared it.
    always_ff @(posedge domain_clk[d]) begin
      if (release_now) begin
        entry_line <= '0;
      end else begin
        entry_line <= {entry_line[ENTRY_WAIT-2:0], hold | request | other_entered};
      end
    end

    assign traffic_rst[d] = entry_line[ENTRY_WAIT-1];

    // Each domain's traffic reset must have been seen at least once since the
    // last request. A sticky record, rather than all three at once, keeps a
    // domain with a much faster clock from leaving before a slow one sees it.
    always_ff @(posedge domain_clk[d]) begin
      if (request | release_now) begin
        trst_was_seen <= '0;
      end else begin
        trst_was_seen <= trst_was_seen | trst_seen;
      end
    end

    // Barrier
    always_ff @(posedge domain_clk[d]) begin
      if (request | other_entered | release_now | ~traffic_rst[d]) begin
        barrier_met <= 1'b0;
      end else if (all_in_reset) begin
        barrier_met <= 1'b1;
      end
    end

    // Stay in reset long enough for the slowest domain to see it
    always_ff @(posedge domain_clk[d]) begin
      if (~barrier_met) begin
        exit_count <= '0;
      end else if (~exit_done) begin
        exit_count <= exit_count + 1'b1;
      end
    end

    assign exit_done   = &exit_count;
    assign release_now = exit_done & ~request & ~other_entered;

    // Port gate
    always_ff @(posedge domain_clk[d]) begin
      open_state <= ~(request | hold | (|trst_seen));
    end

    assign port_open[d] = open_state & ~request;

    // Own raw reset for port handshake state
    if (d == CORE) begin : g_no_port
      assign port_rst[d] = 1'b0;
    end else begin : g_port
      always_ff @(posedge domain_clk[d]) begin
        port_rst[d] <= ~raw_seen_n[d];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign host_port_rst = port_rst[HOST];
  assign fab_port_rst  = port_rst[FAB];
  assign host_trst     = traffic_rst[HOST];
  assign core_trst     = traffic_rst[CORE];
  assign fab_trst      = traffic_rst[FAB];
  assign host_open     = port_open[HOST];
  assign fab_open      = port_open[FAB];

endmodule
