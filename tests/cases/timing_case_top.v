// ----------------------------------------------------------------------------
// timing_case_top.v
// Top netlist whose register feeds a late slice register
// ----------------------------------------------------------------------------

module cmb_cache (core_clk, fab_clk, data_out);
  input        core_clk;
  input        fab_clk;
  output [7:0] data_out;

  wire launch_n;
  wire low;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(core_clk), .D(launch_n), .QN(launch_n));
  TIELOx1_ASAP7_75t_R tie_low (.L(low));

  cmb_slice u_slice0 (.core_clk(core_clk), .fab_clk(fab_clk), .data_in(launch_n), .data_out(data_out[0]));
  cmb_slice u_slice1 (.core_clk(core_clk), .fab_clk(fab_clk), .data_in(low), .data_out(data_out[1]));
  cmb_slice u_slice2 (.core_clk(core_clk), .fab_clk(fab_clk), .data_in(low), .data_out(data_out[2]));
  cmb_slice u_slice3 (.core_clk(core_clk), .fab_clk(fab_clk), .data_in(low), .data_out(data_out[3]));
  cmb_slice u_slice4 (.core_clk(core_clk), .fab_clk(fab_clk), .data_in(low), .data_out(data_out[4]));
  cmb_slice u_slice5 (.core_clk(core_clk), .fab_clk(fab_clk), .data_in(low), .data_out(data_out[5]));
  cmb_slice u_slice6 (.core_clk(core_clk), .fab_clk(fab_clk), .data_in(low), .data_out(data_out[6]));
  cmb_slice u_slice7 (.core_clk(core_clk), .fab_clk(fab_clk), .data_in(low), .data_out(data_out[7]));

endmodule
