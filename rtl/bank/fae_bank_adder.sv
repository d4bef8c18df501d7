// Kogge-Stone adder for the count add in the bank loop.
module fae_bank_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic             carry
);

  function automatic int prefix_levels(int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels(WIDTH);

  // The prefix levels are kept through synthesis, because the generic mapper otherwise folds
  // the tree into a carry chain that misses the one-cycle bank loop.
  (* keep *) logic [LEVELS:0][WIDTH-1:0] carry_generate;
  (* keep *) logic [LEVELS-1:0][WIDTH-1:0] carry_propagate;
  logic [WIDTH-1:0] half_sum;

  assign half_sum           = a ^ b;
  assign carry_generate[0]  = a & b;
  assign carry_propagate[0] = half_sum;

  for (genvar l = 1; l <= LEVELS; l++) begin : g_level
    localparam int SPAN = 1 << (l - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign carry_generate[l][i] = carry_generate[l-1][i] | (carry_propagate[l-1][i] & carry_generate[l-1][i-SPAN]);
      end else begin : g_pass
        assign carry_generate[l][i] = carry_generate[l-1][i];
      end

      if (l < LEVELS) begin : g_propagate
        if (i >= SPAN) begin : g_merge
          assign carry_propagate[l][i] = carry_propagate[l-1][i] & carry_propagate[l-1][i-SPAN];
        end else begin : g_pass
          assign carry_propagate[l][i] = carry_propagate[l-1][i];
        end
      end
    end
  end

  assign sum   = half_sum ^ {carry_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign carry = carry_generate[LEVELS][WIDTH-1];

endmodule
