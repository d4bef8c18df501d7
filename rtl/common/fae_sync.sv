// Two-stage synchronizer for a single-bit level crossing into the clk domain.
module fae_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,   // from another clock domain or an outside pin
  output logic q
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];

endmodule
