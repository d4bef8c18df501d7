// Table clear after reset, followed by the eight initial input credits.
module fae_bank_table_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clearing,   // all four memories written with zeros
  output logic [7:0] clear_set,
  output logic       credit,
  output logic       running
);

  // 0 to 255 clear, 256 to 263 credits, then run
  localparam logic [8:0] RUN_COUNT = 9'd264;

  logic [8:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (!running) begin
      count <= count + 9'd1;
    end
  end

  assign clearing  = !count[8];
  assign clear_set = count[7:0];
  assign credit    = count[8] && (count[7:3] == 5'd0);
  assign running   = count == RUN_COUNT;

endmodule
