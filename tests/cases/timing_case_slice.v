// ----------------------------------------------------------------------------
// timing_case_slice.v
// Slice netlist with a late clock and an untreed register
// ----------------------------------------------------------------------------

module cmb_slice (core_clk, fab_clk, data_in, data_out);
  input  core_clk;
  input  fab_clk;
  input  data_in;
  output data_out;

  wire late_0;
  wire late_1;
  wire late_2;
  wire late_3;
  wire fab_tree;
  wire captured_n;
  wire fab_n;

  // Capture clock delayed by four hold buffers
  HB4xp67_ASAP7_75t_R delay_0 (.A(core_clk), .Y(late_0));
  HB4xp67_ASAP7_75t_R delay_1 (.A(late_0), .Y(late_1));
  HB4xp67_ASAP7_75t_R delay_2 (.A(late_1), .Y(late_2));
  HB4xp67_ASAP7_75t_R delay_3 (.A(late_2), .Y(late_3));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(late_3), .D(data_in), .QN(captured_n));

  // On the port's own net
  DFFHQNx1_ASAP7_75t_R direct (.CLK(core_clk), .D(captured_n), .QN(data_out));

  BUFx4_ASAP7_75t_R fab_buffer (.A(fab_clk), .Y(fab_tree));
  DFFHQNx1_ASAP7_75t_R fab_register (.CLK(fab_tree), .D(fab_n), .QN(fab_n));

endmodule
