// ----------------------------------------------------------------------------
// clock_lag_top.v
// Top netlist with each slice clock pin reaching four slices late
// ----------------------------------------------------------------------------

module cmb_cache (core_clk, fab_clk, data_out);
  input        core_clk;
  input        fab_clk;
  output [7:0] data_out;

  wire low;
  wire fab_late_0;
  wire fab_late_1;
  wire fab_late_2;
  wire fab_late_3;
  wire core_late_0;
  wire core_late_1;
  wire core_late_2;
  wire core_late_3;

  TIELOx1_ASAP7_75t_R tie_low (.L(low));

  // Four delay cells on each clock, the fabric one late at slices 0 to 3,
  // the core one late at slices 4 to 7
  HB4xp67_ASAP7_75t_R fab_delay_0 (.A(fab_clk), .Y(fab_late_0));
  HB4xp67_ASAP7_75t_R fab_delay_1 (.A(fab_late_0), .Y(fab_late_1));
  HB4xp67_ASAP7_75t_R fab_delay_2 (.A(fab_late_1), .Y(fab_late_2));
  HB4xp67_ASAP7_75t_R fab_delay_3 (.A(fab_late_2), .Y(fab_late_3));
  HB4xp67_ASAP7_75t_R core_delay_0 (.A(core_clk), .Y(core_late_0));
  HB4xp67_ASAP7_75t_R core_delay_1 (.A(core_late_0), .Y(core_late_1));
  HB4xp67_ASAP7_75t_R core_delay_2 (.A(core_late_1), .Y(core_late_2));
  HB4xp67_ASAP7_75t_R core_delay_3 (.A(core_late_2), .Y(core_late_3));

  cmb_slice u_slice0 (.core_clk(core_clk), .fab_clk(fab_late_3), .data_in(low), .data_out(data_out[0]));
  cmb_slice u_slice1 (.core_clk(core_clk), .fab_clk(fab_late_3), .data_in(low), .data_out(data_out[1]));
  cmb_slice u_slice2 (.core_clk(core_clk), .fab_clk(fab_late_3), .data_in(low), .data_out(data_out[2]));
  cmb_slice u_slice3 (.core_clk(core_clk), .fab_clk(fab_late_3), .data_in(low), .data_out(data_out[3]));
  cmb_slice u_slice4 (.core_clk(core_late_3), .fab_clk(fab_clk), .data_in(low), .data_out(data_out[4]));
  cmb_slice u_slice5 (.core_clk(core_late_3), .fab_clk(fab_clk), .data_in(low), .data_out(data_out[5]));
  cmb_slice u_slice6 (.core_clk(core_late_3), .fab_clk(fab_clk), .data_in(low), .data_out(data_out[6]));
  cmb_slice u_slice7 (.core_clk(core_late_3), .fab_clk(fab_clk), .data_in(low), .data_out(data_out[7]));

endmodule
