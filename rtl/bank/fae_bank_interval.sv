// Interval ID and flags of both table copies, and which copy accumulates.
module fae_bank_interval
  import fae_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 swap,
  input  logic [ID_W-1:0]      mark_id,
  input  logic                 mark_merged,
  output logic                 active_copy,    // 0 copy A, 1 copy B
  output logic [1:0][ID_W-1:0] copy_id,
  output logic [1:0]           copy_unknown,
  output logic [1:0]           copy_merged
);

  logic retired_copy;

  assign retired_copy = !active_copy;

  // The mark's ID belongs to the table that it opens, and its merged flag to the one it closes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_copy  <= 1'b0;
      copy_id      <= '0;
      copy_unknown <= 2'b11;
      copy_merged  <= 2'b00;
    end else if (swap) begin
      active_copy                <= retired_copy;
      copy_id[retired_copy]      <= mark_id;
      copy_unknown[retired_copy] <= 1'b0;
      copy_merged[retired_copy]  <= 1'b0;
      copy_merged[active_copy]   <= mark_merged;
    end
  end

endmodule
