// Four-entry write buffer between the result register and the table ways.
module fae_bank_write_buffer
  import fae_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // write from the result register
  input  logic                      write,
  input  logic [7:0]                write_set,
  input  logic                      write_way,
  input  logic [ENTRY_W-1:0]        write_data,

  // port use by the lookup
  input  logic                      read_busy,
  input  logic [3:0]                drain_block,

  // contents
  output logic [3:0]                valid,
  output logic [3:0][7:0]           set,
  output logic [3:0]                way,
  output logic [3:0][ENTRY_W-1:0]   data,
  output logic [2:0]                free_count,

  // drain to the accumulating copy
  output logic [1:0]                drain,
  output logic [1:0][7:0]           drain_set,
  output logic [1:0][ENTRY_W-1:0]   drain_data
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]      same_place;
  logic                    coalesce;
  logic [ENTRIES-1:0]      first_free;
  logic [ENTRIES-1:0]      written;
  logic [1:0][ENTRIES-1:0] pick;
  logic [ENTRIES-1:0]      drained;

  // WRITE
  // A write to a set and way already held updates that entry, so each place has one entry.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      same_place[k] = valid[k] && (set[k] == write_set) && (way[k] == write_way);
    end
  end

  assign coalesce = |same_place;

  always_comb begin
    first_free = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (!valid[k]) begin
        first_free    = '0;
        first_free[k] = 1'b1;
      end
    end
  end

  assign written = write ? (coalesce ? same_place : first_free) : '0;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic               gated_clk;
    logic [7:0]         set_stored;
    logic               way_stored;
    logic [ENTRY_W-1:0] data_stored;

    fae_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (written[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      set_stored  <= write_set;
      way_stored  <= write_way;
      data_stored <= write_data;
    end

    assign set[k]  = set_stored;
    assign way[k]  = way_stored;
    assign data[k] = data_stored;
  end

  // DRAIN
  // The lowest entry of each way goes out when the lookup leaves that port idle. It waits while
  // the access being dequeued needs it, because that access reads no memory.
  for (genvar w = 0; w < 2; w++) begin : g_drain
    logic [ENTRIES-1:0]  candidate;
    logic [ENTRIES-1:0]  first;
    logic [7:0]          first_set;
    logic [ENTRY_W-1:0]  first_data;

    always_comb begin
      first      = '0;
      first_set  = '0;
      first_data = '0;
      for (int k = 0; k < ENTRIES; k++) begin
        candidate[k] = valid[k] && (way[k] == w[0]);
      end
      for (int k = ENTRIES - 1; k >= 0; k--) begin
        if (candidate[k]) begin
          first    = '0;
          first[k] = 1'b1;
        end
      end
      for (int k = 0; k < ENTRIES; k++) begin
        first_set  = first_set | ({8{first[k]}} & set[k]);
        first_data = first_data | ({ENTRY_W{first[k]}} & data[k]);
      end
    end

    assign pick[w]       = first;
    assign drain[w]      = (|candidate) && !read_busy && !(|(first & drain_block));
    assign drain_set[w]  = first_set;
    assign drain_data[w] = first_data;
  end

  assign drained = ({ENTRIES{drain[0]}} & pick[0]) | ({ENTRIES{drain[1]}} & pick[1]);

  // VALID FLAGS
  // An entry drained and coalesced into in one cycle stays, holding the newer counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~drained) | written;
    end
  end

  always_comb begin
    free_count = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      free_count = free_count + 3'(!valid[k]);
    end
  end

  // INVARIANTS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!write || coalesce || !(&valid));
      for (int k = 0; k < ENTRIES; k++) begin
        for (int l = k + 1; l < ENTRIES; l++) begin
          assert (!(valid[k] && valid[l] && (set[k] == set[l]) && (way[k] == way[l])));
        end
      end
    end
  end

endmodule
