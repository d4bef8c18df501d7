// Eight-entry input queue taking four lanes or a mark per cycle, with its head in entry 0.
module fae_bank_input_queue
  import fae_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // lanes and mark from the input registers
  input  logic [LANES-1:0]                lane_valid,
  input  logic [LANES-1:0][KEY_W-1:0]     lane_key,
  input  logic [LANES-1:0][LEVEL_W-1:0]   lane_level,
  input  logic [LANES-1:0][7:0]           lane_set,
  input  logic [1:0]                      op,
  input  logic [INPKTS_W-1:0]             pkts,
  input  logic [31:0]                     payload,   // bytes of an update, else the tag
  input  logic                            mark,
  input  logic [ID_W-1:0]                 mark_id,
  input  logic                            mark_merged,

  // head
  input  logic                            dequeue,
  output logic                            head_valid,
  output logic                            head_mark,
  output logic [1:0]                      head_op,
  output logic [KEY_W-1:0]                head_key,
  output logic [LEVEL_W-1:0]              head_level,
  output logic [7:0]                      head_set,
  output logic [INPKTS_W-1:0]             head_pkts,    // bit 0 is the merged flag of a mark
  output logic [31:0]                     head_payload  // interval ID of a mark
);

  localparam int DEPTH    = 8;
  localparam int LANE_W   = KEY_W + LEVEL_W + 8;   // key, level, set
  localparam int RECORD_W = 1 + 2 + INPKTS_W + 32; // mark, op, pkts, payload

  logic [3:0]                      count;
  logic [3:0]                      count_next;
  logic [DEPTH-1:0][LANE_W-1:0]    lane_part;
  logic [DEPTH-1:0][RECORD_W-1:0]  record_part;
  logic [LANES-1:0][LANE_W-1:0]    lane_in;
  logic [RECORD_W-1:0]             record_in;
  logic [RECORD_W-1:0]             mark_in;
  logic [LANES-1:0][2:0]           rank;
  logic [2:0]                      lane_count;
  logic [LANES-1:0][3:0]           lane_position;
  logic [3:0]                      mark_position;
  logic [DEPTH-1:0]                shift;
  logic [DEPTH-1:0]                take_mark;
  logic [DEPTH-1:0]                load;
  logic [DEPTH-1:0][LANE_W-1:0]    lane_next;
  logic [DEPTH-1:0][RECORD_W-1:0]  record_next;

  // NEW ENTRIES
  // Valid lanes take the next free entries in lane order. A mark comes in a cycle of its own.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_in[i] = {lane_key[i], lane_level[i], lane_set[i]};
  end

  assign record_in = {1'b0, op, pkts, payload};
  assign mark_in   = {1'b1, 2'b00, {(INPKTS_W - 1){1'b0}}, mark_merged, mark_id};

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rank[i] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (l < i) begin
          rank[i] = rank[i] + 3'(lane_valid[l]);
        end
      end
    end
    lane_count = rank[LANES-1] + 3'(lane_valid[LANES-1]);
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_position[i] = count + 4'(rank[i]);
    end
    mark_position = count;
  end

  // ENTRY LOADS
  // Positions are counted before the dequeue, so entry k takes position k + dequeue.
  for (genvar k = 0; k < DEPTH; k++) begin : g_load
    logic [LANES-1:0]  take;
    logic [LANE_W-1:0] from_lanes;

    always_comb begin
      from_lanes = '0;
      for (int i = 0; i < LANES; i++) begin
        take[i]    = lane_valid[i] && (lane_position[i] == (4'(k) + 4'(dequeue)));
        from_lanes = from_lanes | ({LANE_W{take[i]}} & lane_in[i]);
      end
    end

    assign take_mark[k] = mark && (mark_position == (4'(k) + 4'(dequeue)));
    assign load[k]      = shift[k] || (|take) || take_mark[k];

    if (k < DEPTH - 1) begin : g_shift
      assign shift[k]       = dequeue && (4'(k + 1) < count);
      assign lane_next[k]   = shift[k] ? lane_part[k+1] : from_lanes;
      assign record_next[k] = shift[k] ? record_part[k+1] : (take_mark[k] ? mark_in : record_in);
    end else begin : g_last
      assign shift[k]       = 1'b0;
      assign lane_next[k]   = from_lanes;
      assign record_next[k] = take_mark[k] ? mark_in : record_in;
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic                gated_clk;
    logic [LANE_W-1:0]   lane_stored;
    logic [RECORD_W-1:0] record_stored;

    fae_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      lane_stored   <= lane_next[k];
      record_stored <= record_next[k];
    end

    assign lane_part[k]   = lane_stored;
    assign record_part[k] = record_stored;
  end

  // OCCUPANCY
  assign count_next = count - 4'(dequeue) + 4'(lane_count) + 4'(mark);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // HEAD
  assign head_valid = count != '0;
  assign {head_key, head_level, head_set}               = lane_part[0];
  assign {head_mark, head_op, head_pkts, head_payload} = record_part[0];

  // INVARIANTS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (count_next <= 4'(DEPTH));
      assert (!(dequeue && !head_valid));
      assert (!(mark && (|lane_valid)));
    end
  end

endmodule
