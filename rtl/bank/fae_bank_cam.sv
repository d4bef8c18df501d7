// One copy of the overflow CAM in flip-flops, with a clock gate per entry.
module fae_bank_cam
  import fae_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // compare
  input  logic [KEY_W+LEVEL_W-1:0] compare_key,
  output logic [DEPTH-1:0]         hit,

  // read
  input  logic                     read_by_hit,   // accumulating copy
  input  logic [DEPTH-1:0]         drain_select,
  output logic [ENTRY_W-1:0]       read_data,

  // allocate, write and clear
  input  logic                     allocate,
  input  logic [3:0]               allocate_index,
  input  logic                     write,
  input  logic [3:0]               write_index,
  input  logic [ENTRY_W-1:0]       write_data,
  input  logic                     clear,
  input  logic [3:0]               clear_index,
  output logic [DEPTH-1:0]         free,
  output logic [DEPTH-1:0]         live
);

  localparam int MATCH_W = KEY_W + LEVEL_W;

  logic [DEPTH-1:0][ENTRY_W-1:0] entry;
  logic [DEPTH-1:0]              load;
  logic [DEPTH-1:0]              read_select;

  // ENTRIES
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic               gated_clk;
    logic [ENTRY_W-1:0] stored;

    assign load[j] = write && (write_index == 4'(j));

    fae_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load[j]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= write_data;
    end

    assign entry[j] = stored;

    assign hit[j] = live[j] && (entry[j][MATCH_W-1:0] == compare_key);
  end

  // FREE MASK AND LIVE FLAGS
  // An entry leaves the free mask at the allocation decision and turns live at its first write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      live <= '0;
    end else begin
      for (int j = 0; j < DEPTH; j++) begin
        if (allocate && (allocate_index == 4'(j))) begin
          free[j] <= 1'b0;
        end
        if (load[j]) begin
          live[j] <= 1'b1;
        end
        if (clear && (clear_index == 4'(j))) begin
          free[j] <= 1'b1;
          live[j] <= 1'b0;
        end
      end
    end
  end

  // READ PORT
  assign read_select = read_by_hit ? hit : drain_select;

  always_comb begin
    read_data = '0;
    for (int j = 0; j < DEPTH; j++) begin
      read_data = read_data | ({ENTRY_W{read_select[j]}} & entry[j]);
    end
  end

endmodule
