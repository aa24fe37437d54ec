// ----------------------------------------------------------------------------
// cmb_four_state_tb.sv
// Control outputs known after reset, four-state
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module cmb_four_state_tb;

  import cmb_pkg::*;

  // Reset held for 40 ns, released per domain at unrelated times; checked from
  // 30 ns into the reset until 400 ns after the last release
  localparam realtime CORE_HALF    = 0.44445;
  localparam realtime HOST_HALF    = 0.5;
  localparam realtime FAB_HALF     = 0.625;
  localparam realtime CHECK_START  = 30.0;
  localparam realtime CORE_RELEASE = 40.3;
  localparam realtime HOST_RELEASE = 41.7;
  localparam realtime FAB_RELEASE  = 43.1;
  localparam realtime CHECK_END    = 443.1;

  logic                     host_clk;
  logic                     core_clk;
  logic                     fab_clk;
  logic                     host_rst_n = 1'b0;
  logic                     core_rst_n = 1'b0;
  logic                     fab_rst_n  = 1'b0;

  logic                     host_req_valid = 1'b0;
  logic                     host_req_ready;
  logic [HDR_BITS-1:0]      host_req_hdr = '0;
  logic                     host_wn_valid = 1'b0;
  logic                     host_wn_ready;
  logic [WN_LINE_BITS-1:0]  host_wn_line = '0;
  logic                     host_cpl_valid;
  logic                     host_cpl_ready = 1'b1;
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
  logic                     axi_arready = 1'b0;
  logic [AXI_ID_BITS-1:0]   axi_arid;
  logic [NOC_ADDR_BITS-1:0] axi_araddr;
  logic                     axi_rvalid = 1'b0;
  logic                     axi_rready;
  logic [AXI_ID_BITS-1:0]   axi_rid = '0;
  logic [BEAT_BITS-1:0]     axi_rdata = '0;
  logic [1:0]               axi_rresp = '0;
  logic                     axi_rlast = 1'b0;

  logic                     ahb_hsel = 1'b0;
  logic [AHB_ADDR_BITS-1:0] ahb_haddr = '0;
  logic [1:0]               ahb_htrans = 2'b00;
  logic                     ahb_hwrite = 1'b0;
  logic [2:0]               ahb_hsize = 3'b010;
  logic [31:0]              ahb_hwdata = '0;
  logic                     ahb_hready = 1'b1;
  logic                     ahb_hreadyout;
  logic [31:0]              ahb_hrdata;
  logic                     ahb_hresp;

  logic                     scan_en = 1'b0;
  logic [15:0]              scan_in = '0;
  logic [15:0]              scan_out;

  cmb_cache dut (.*);

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    host_clk = 1'b0;
    forever #(HOST_HALF) host_clk = ~host_clk;
  end

  initial begin
    fab_clk = 1'b0;
    forever #(FAB_HALF) fab_clk = ~fab_clk;
  end

  // Resets
  initial begin
    fork
      #(CORE_RELEASE) core_rst_n = 1'b1;
      #(HOST_RELEASE) host_rst_n = 1'b1;
      #(FAB_RELEASE)  fab_rst_n  = 1'b1;
    join
  end

  // Control outputs, sampled at the falling edge of their own clock
  localparam int HOST_OUTPUTS = 3;
  localparam int FAB_OUTPUTS  = 4;

  string       host_names [HOST_OUTPUTS] = '{"host_req_ready", "host_wn_ready", "host_cpl_valid"};
  string       fab_names  [FAB_OUTPUTS]  = '{"axi_arvalid", "axi_rready", "ahb_hreadyout", "ahb_hresp"};
  int unsigned host_unknown [HOST_OUTPUTS];
  int unsigned fab_unknown  [FAB_OUTPUTS];
  int unsigned host_samples;
  int unsigned fab_samples;
  realtime     host_open = -1.0;
  realtime     fab_open  = -1.0;

  function automatic bit in_window();
    return $realtime >= CHECK_START && $realtime <= CHECK_END;
  endfunction

  initial forever begin
    logic [HOST_OUTPUTS-1:0] values;
    @(negedge host_clk);
    if (in_window()) begin
      values = {host_cpl_valid, host_wn_ready, host_req_ready};
      host_samples++;
      for (int i = 0; i < HOST_OUTPUTS; i++) begin
        if ($isunknown(values[i])) begin
          if (host_unknown[i] == 0) begin
            $display("FOURSTATE FIRST %s %b %0.3f", host_names[i], values[i], $realtime);
          end
          host_unknown[i]++;
        end
      end
      if (host_open < 0.0 && host_req_ready === 1'b1 && $realtime > FAB_RELEASE) begin
        host_open = $realtime;
      end
    end
  end

  initial forever begin
    logic [FAB_OUTPUTS-1:0] values;
    @(negedge fab_clk);
    if (in_window()) begin
      values = {ahb_hresp, ahb_hreadyout, axi_rready, axi_arvalid};
      fab_samples++;
      for (int i = 0; i < FAB_OUTPUTS; i++) begin
        if ($isunknown(values[i])) begin
          if (fab_unknown[i] == 0) begin
            $display("FOURSTATE FIRST %s %b %0.3f", fab_names[i], values[i], $realtime);
          end
          fab_unknown[i]++;
        end
      end
      if (fab_open < 0.0 && axi_rready === 1'b1 && $realtime > FAB_RELEASE) begin
        fab_open = $realtime;
      end
    end
  end

  // Summary
  initial begin
    #(CHECK_END + 1.0);
    for (int i = 0; i < HOST_OUTPUTS; i++) begin
      $display("FOURSTATE OUTPUT %s %0d %0d", host_names[i], host_unknown[i], host_samples);
    end
    for (int i = 0; i < FAB_OUTPUTS; i++) begin
      $display("FOURSTATE OUTPUT %s %0d %0d", fab_names[i], fab_unknown[i], fab_samples);
    end
    $display("FOURSTATE OPEN host_req_ready %0.3f", host_open < 0.0 ? -1.0 : host_open - FAB_RELEASE);
    $display("FOURSTATE OPEN axi_rready %0.3f", fab_open < 0.0 ? -1.0 : fab_open - FAB_RELEASE);
    $display("FOURSTATE END");
    $finish;
  end

endmodule
