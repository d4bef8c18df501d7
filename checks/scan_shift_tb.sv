// Shift testbench that drives every scan chain of a placed netlist at once.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int WIDTH = `SCAN_WIDTH;
  localparam int CYCLES = `SHIFT_CYCLES;
  localparam logic [WIDTH-1:0] TS_CHAINS = `TS_CHAINS;  // chains shifted by ts_clk

  logic clk = 1'b0;
  logic ts_clk = 1'b0;
  logic [WIDTH-1:0] clk_in;
  logic [WIDTH-1:0] ts_in;
  wire [WIDTH-1:0] scan_in = (clk_in & ~TS_CHAINS) | (ts_in & TS_CHAINS);
  wire [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] stimulus [CYCLES];
  logic [WIDTH-1:0] clk_seen [CYCLES];
  logic [WIDTH-1:0] ts_seen [CYCLES];
  bit clk_done;
  bit ts_done;
  int file;

  // DESIGN
  `LEVEL dut (
    .clk(clk),
`ifdef TS_CLOCK
    .ts_clk(ts_clk),
    .ts_rst_n(1'b1),
`endif
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // Both run at 10 ns, ts_clk a quarter period behind, so that its chain shifts on edges of its own.
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 ts_clk = ~ts_clk;
  end

  // CLK CHAINS
  // A new bit goes in and scan_out is sampled at every falling edge.
  initial begin
    $readmemh("stimulus.hex", stimulus);
    clk_in = stimulus[0];
    for (int k = 0; k < CYCLES; k++) begin
      @(negedge clk);
      clk_seen[k] = scan_out;
      if (k + 1 < CYCLES) clk_in = stimulus[k + 1];
    end
    clk_done = 1'b1;
  end

  // TS_CLK CHAINS
  initial begin
    #1;
    ts_in = stimulus[0];
    for (int k = 0; k < CYCLES; k++) begin
      @(negedge ts_clk);
      ts_seen[k] = scan_out;
      if (k + 1 < CYCLES) ts_in = stimulus[k + 1];
    end
    ts_done = 1'b1;
  end

  // RESULT
  initial begin
    wait (clk_done && ts_done);
    file = $fopen("observed.hex", "w");
    for (int k = 0; k < CYCLES; k++) begin
      $fwrite(file, "%h\n", (clk_seen[k] & ~TS_CHAINS) | (ts_seen[k] & TS_CHAINS));
    end
    $fclose(file);
    $finish;
  end

endmodule
