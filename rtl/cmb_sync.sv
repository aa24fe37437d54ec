// ----------------------------------------------------------------------------
// cmb_sync.sv
// Multi-stage level synchronizer
// ----------------------------------------------------------------------------

module cmb_sync #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage [STAGES];

  // Stage chain
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < STAGES; i++) begin
        sync_stage[i] <= RESET_VALUE;
      end
    end else begin
      sync_stage[0] <= d;
      for (int i = 1; i < STAGES; i++) begin
        sync_stage[i] <= sync_stage[i-1];
      end
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
