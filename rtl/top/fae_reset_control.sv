// Core reset synchronizer and the registers that distribute its reset.
module fae_reset_control (
  input  logic clk,
  input  logic rst_n,
  output logic sync_reset_n,   // second synchronizer stage, closes the port flops
  output logic core_reset_n,   // synchronous reset of the top's own logic
  output logic bank_reset_n    // spine register to the partitions' rst_n
);

  // ---------------------------------------------------------------------------------------------
  // SYNCHRONIZER
  // ---------------------------------------------------------------------------------------------

  // Both edges of rst_n are synchronized, so no port sees an asynchronous path.
  fae_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (sync_reset_n)
  );

  // ---------------------------------------------------------------------------------------------
  // DISTRIBUTION
  // ---------------------------------------------------------------------------------------------

  // The stages hold the reset active high, so flops that power up high keep the core in reset
  // until the synchronizer has caught up.
  logic core_stage;       // the core reset register
  logic spine_stage;      // one register in the spine
  logic partition_stage;  // copy of the partitions' own input register

  always_ff @(posedge clk) begin
    core_stage      <= !sync_reset_n;
    spine_stage     <= core_stage;
    partition_stage <= spine_stage;
  end

  assign bank_reset_n = !spine_stage;

  // The top is held in reset from the core register until the partitions' own input register
  // releases. It then drops the credit pulses and beats of the partitions' last cycles before
  // their reset, and it leaves reset in the same cycle as the partitions.
  assign core_reset_n = !(core_stage || spine_stage || partition_stage);

endmodule
