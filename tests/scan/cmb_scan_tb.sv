// ----------------------------------------------------------------------------
// cmb_scan_tb.sv
// Pattern shifted through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module cmb_scan_tb;

  import cmb_pkg::*;

  // Every clock port runs from the one scan clock in shift mode, each after
  // its own lag in ps (+core_lag_ps, +host_lag_ps, +fab_lag_ps)
  localparam realtime HALF   = 5.0;
  localparam int      CHAINS = 16;

  logic                     scan_clk;
  logic                     core_clk;
  logic                     host_clk;
  logic                     fab_clk;
  int                       core_lag_ps;
  int                       host_lag_ps;
  int                       fab_lag_ps;
  logic                     scan_en = 1'b1;
  logic [CHAINS-1:0]        scan_in = '0;
  logic [CHAINS-1:0]        scan_out;
  int                       cycles;

  logic                     host_req_ready;
  logic                     host_wn_ready;
  logic                     host_cpl_valid;
  logic [BEAT_BITS-1:0]     host_cpl_data;
  logic [HTAG_BITS-1:0]     host_cpl_tag;
  logic [2:0]               host_cpl_status;
  logic                     host_cpl_poison;
  logic [2:0]               host_cpl_attr;
  logic [2:0]               host_cpl_tc;
  logic [6:0]               host_cpl_lower_addr;
  logic [BCOUNT_BITS-1:0]   host_cpl_byte_count;
  logic                     host_cpl_sop;
  logic                     host_cpl_eop;
  logic                     host_cpl_last;
  logic                     axi_arvalid;
  logic [AXI_ID_BITS-1:0]   axi_arid;
  logic [NOC_ADDR_BITS-1:0] axi_araddr;
  logic                     axi_rready;
  logic                     ahb_hreadyout;
  logic [31:0]              ahb_hrdata;
  logic                     ahb_hresp;

  cmb_cache dut (
    .host_clk            (host_clk),
    .host_rst_n          (1'b1),
    .core_clk            (core_clk),
    .core_rst_n          (1'b1),
    .fab_clk             (fab_clk),
    .fab_rst_n           (1'b1),
    .host_req_valid      (1'b0),
    .host_req_ready      (host_req_ready),
    .host_req_hdr        ('0),
    .host_wn_valid       (1'b0),
    .host_wn_ready       (host_wn_ready),
    .host_wn_line        ('0),
    .host_cpl_valid      (host_cpl_valid),
    .host_cpl_ready      (1'b0),
    .host_cpl_data       (host_cpl_data),
    .host_cpl_tag        (host_cpl_tag),
    .host_cpl_status     (host_cpl_status),
    .host_cpl_poison     (host_cpl_poison),
    .host_cpl_attr       (host_cpl_attr),
    .host_cpl_tc         (host_cpl_tc),
    .host_cpl_lower_addr (host_cpl_lower_addr),
    .host_cpl_byte_count (host_cpl_byte_count),
    .host_cpl_sop        (host_cpl_sop),
    .host_cpl_eop        (host_cpl_eop),
    .host_cpl_last       (host_cpl_last),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (1'b0),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (1'b0),
    .axi_rready          (axi_rready),
    .axi_rid             ('0),
    .axi_rdata           ('0),
    .axi_rresp           ('0),
    .axi_rlast           (1'b0),
    .ahb_hsel            (1'b0),
    .ahb_haddr           ('0),
    .ahb_htrans          ('0),
    .ahb_hwrite          (1'b0),
    .ahb_hsize           ('0),
    .ahb_hwdata          ('0),
    .ahb_hready          (1'b1),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  initial begin
    scan_clk = 1'b0;
    forever #(HALF) scan_clk = ~scan_clk;
  end

  // Clock ports
  initial begin
    if (!$value$plusargs("core_lag_ps=%d", core_lag_ps)) core_lag_ps = 0;
    if (!$value$plusargs("host_lag_ps=%d", host_lag_ps)) host_lag_ps = 0;
    if (!$value$plusargs("fab_lag_ps=%d", fab_lag_ps)) fab_lag_ps = 0;
    $display("SCAN LAGS core %0d host %0d fab %0d ps", core_lag_ps, host_lag_ps, fab_lag_ps);
  end

  always @(scan_clk) core_clk <= #(core_lag_ps * 1ps) scan_clk;
  always @(scan_clk) host_clk <= #(host_lag_ps * 1ps) scan_clk;
  always @(scan_clk) fab_clk  <= #(fab_lag_ps * 1ps) scan_clk;

  // One 16-bit LFSR a chain, each from its own seed
  logic [15:0] lfsr [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR no +cycles");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1 ^ (16'(chain) * 16'h1357);
    end
    $display("SCAN START %0d %0d", CHAINS, cycles);

    // New bits at the falling edge; outputs read 1 ns before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      #(HALF - 1.0);
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SCAN END");
    $finish;
  end

endmodule
