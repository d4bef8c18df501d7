// Saturating status counters of the bank and their register read port.
module fae_bank_status
  import fae_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update_applied,
  input  logic        spill_sent,
  input  logic        cam_allocated,
  input  logic        aggregate_sent,
  input  logic        mark_waited,
  input  logic        query_answered,
  input  logic [3:0]  read_index,
  output logic [31:0] read_data
);

  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0]       event_seen;
  logic [COUNTERS-1:0][31:0] counter;

  // EVENTS BY REGISTER INDEX
  always_comb begin
    event_seen                  = '0;
    event_seen[int'(BANK_UPDATES)]    = update_applied;
    event_seen[int'(BANK_SPILLS)]     = spill_sent;
    event_seen[int'(BANK_CAM_ALLOCS)] = cam_allocated;
    event_seen[int'(BANK_DRAINED)]    = aggregate_sent;
    event_seen[int'(BANK_MARK_WAITS)] = mark_waited;
    event_seen[int'(BANK_QUERIES)]    = query_answered;
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (event_seen[i] && (counter[i] != '1)) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

  // READ PORT
  always_comb begin
    read_data = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (read_index == 4'(i)) begin
        read_data = counter[i];
      end
    end
  end

endmodule
