// The four table memories (copy A and copy B, ways 0 and 1) and their port selection.
module fae_bank_table
  import fae_pkg::*;
(
  input  logic                    clk,
  input  logic                    active_copy,

  // clear after reset, all four memories
  input  logic                    clearing,
  input  logic [7:0]              clear_set,

  // accumulating copy
  input  logic                    lookup_read,
  input  logic [7:0]              lookup_set,
  input  logic [1:0]              write_back,
  input  logic [1:0][7:0]         write_back_set,
  input  logic [1:0][ENTRY_W-1:0] write_back_data,

  // retired copy
  input  logic                    drain_read,
  input  logic                    drain_read_way,
  input  logic [7:0]              drain_read_set,
  input  logic                    drain_clear,
  input  logic                    drain_clear_way,
  input  logic [7:0]              drain_clear_set,

  output logic [1:0][ENTRY_W-1:0] active_data,
  output logic [1:0][ENTRY_W-1:0] retired_data
);

  // PORT SELECTION
  logic [1:0][1:0]              ce;
  logic [1:0][1:0]              we;
  logic [1:0][1:0][7:0]         addr;
  logic [1:0][1:0][ENTRY_W-1:0] wdata;
  logic [1:0][1:0][ENTRY_W-1:0] rdata;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    for (genvar w = 0; w < 2; w++) begin : g_way
      logic accumulating;
      logic drain_reads;
      logic drain_clears;

      assign accumulating = active_copy == c[0];
      assign drain_reads  = drain_read && (drain_read_way == w[0]);
      assign drain_clears = drain_clear && (drain_clear_way == w[0]);

      always_comb begin
        if (clearing) begin
          ce[c][w]    = 1'b1;
          we[c][w]    = 1'b1;
          addr[c][w]  = clear_set;
          wdata[c][w] = '0;
        end else if (accumulating) begin
          ce[c][w]    = lookup_read || write_back[w];
          we[c][w]    = !lookup_read;
          addr[c][w]  = lookup_read ? lookup_set : write_back_set[w];
          wdata[c][w] = write_back_data[w];
        end else begin
          ce[c][w]    = drain_reads || drain_clears;
          we[c][w]    = !drain_reads;
          addr[c][w]  = drain_reads ? drain_read_set : drain_clear_set;
          wdata[c][w] = '0;
        end
      end
    end
  end

  // MEMORIES
  fae_sram_256x128 u_sram_a0 (
    .clk   (clk),
    .ce    (ce[0][0]),
    .we    (we[0][0]),
    .addr  (addr[0][0]),
    .wdata (wdata[0][0]),
    .rdata (rdata[0][0])
  );

  fae_sram_256x128 u_sram_a1 (
    .clk   (clk),
    .ce    (ce[0][1]),
    .we    (we[0][1]),
    .addr  (addr[0][1]),
    .wdata (wdata[0][1]),
    .rdata (rdata[0][1])
  );

  fae_sram_256x128 u_sram_b0 (
    .clk   (clk),
    .ce    (ce[1][0]),
    .we    (we[1][0]),
    .addr  (addr[1][0]),
    .wdata (wdata[1][0]),
    .rdata (rdata[1][0])
  );

  fae_sram_256x128 u_sram_b1 (
    .clk   (clk),
    .ce    (ce[1][1]),
    .we    (we[1][1]),
    .addr  (addr[1][1]),
    .wdata (wdata[1][1]),
    .rdata (rdata[1][1])
  );

  // READ DATA BY ROLE
  assign active_data  = active_copy ? rdata[1] : rdata[0];
  assign retired_data = active_copy ? rdata[0] : rdata[1];

  // INVARIANTS
  always @(posedge clk) begin
    if (!clearing) begin
      assert (!(lookup_read && (|write_back)));
      assert (!(drain_read && drain_clear && (drain_read_way == drain_clear_way)));
    end
  end

endmodule
