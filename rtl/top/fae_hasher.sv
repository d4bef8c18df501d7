// Seeded XOR hash of one level's key into a bank and a set.
module fae_hasher
  import fae_pkg::*;
(
  input  logic               clk,
  input  logic [LEVEL_W-1:0] level,
  input  logic [KEY_W-1:0]   key,
  input  logic [15:0]        seed,
  output logic [2:0]         bank,
  output logic [7:0]         set
);

  // ---------------------------------------------------------------------------------------------
  // ROTATION
  // ---------------------------------------------------------------------------------------------

  // The seed changes only behind a mark, which is a slot of its own, so the rotation in the key
  // build cycle and the XOR in the hash cycle always see the seed of the same key.
  logic [5:0]                rotation;
  logic [2*HASH_IN_W-1:0]    doubled;
  logic [HASH_IN_W-1:0]      rotated_q;

  assign rotation = (seed[5:0] < 6'(HASH_IN_W)) ? seed[5:0] : seed[5:0] - 6'(HASH_IN_W);
  assign doubled = {level, key, level, key};

  always_ff @(posedge clk) begin
    rotated_q <= doubled[7'(2*HASH_IN_W-1) - {1'b0, rotation} -: HASH_IN_W];
  end

  // ---------------------------------------------------------------------------------------------
  // XOR MATRIX
  // ---------------------------------------------------------------------------------------------

  logic [HASH_OUT_W-1:0] hash;

  always_comb begin
    for (int row = 0; row < HASH_OUT_W; row++) begin
      hash[row] = ^(rotated_q & hash_row(row)) ^ seed[5 + row];
    end
  end

  assign bank = hash[2:0];
  assign set = hash[10:3];

endmodule
