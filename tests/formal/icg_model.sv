// ----------------------------------------------------------------------------
// icg_model.sv
// Clock gate cell as a latch and an AND gate, for proofs with several clocks
// ----------------------------------------------------------------------------

// The enable is latched while the clock is low, so a gated edge takes the
// enable of the cycle before it, as in the kit's cell.
module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic open_l;

  always_latch begin
    if (!CLK) begin
      open_l = ENA | SE;
    end
  end

  assign GCLK = CLK & open_l;

endmodule
