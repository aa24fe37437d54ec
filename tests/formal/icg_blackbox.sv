// ----------------------------------------------------------------------------
// icg_blackbox.sv
// Clock gate cell as a black box for proofs
// ----------------------------------------------------------------------------

// Gated flops are turned into enabled flops on the ungated clock after
// elaboration, so the cell is kept as a box.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);
endmodule
