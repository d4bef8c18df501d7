// Credit check and issue of records, queries, reads and marks on the update lanes.
module fae_crossbar
  import fae_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,

  // ENTRY FROM THE KEY BUILDER
  input  logic                           entry_valid,
  input  logic [1:0]                     entry_op,
  input  logic                           entry_mark,
  input  logic [LANES-1:0]               entry_lanes,
  input  logic [LANES-1:0][KEY_W-1:0]    entry_key,
  input  logic [LEVEL_W-1:0]             entry_level,
  input  logic [2:0]                     entry_read_bank,
  input  logic [INPKTS_W-1:0]            entry_count,
  input  logic [31:0]                    entry_value,
  input  logic [TAG_W-1:0]               entry_tag,
  input  logic                           entry_merged,

  // HASH RESULTS
  input  logic [LANES-1:0][2:0]          hash_bank,
  input  logic [LANES-1:0][7:0]          hash_set,

  // INGRESS
  output logic                           token_return,
  output logic                           credits_ready,

  // UPDATE LANES
  output logic [LANES-1:0]               upd_valid,
  output logic [LANES*3-1:0]             upd_bank,
  output logic [LANES*8-1:0]             upd_set,
  output logic [LANES*KEY_W-1:0]         upd_key,
  output logic [LANES*LEVEL_W-1:0]       upd_level,
  output logic [1:0]                     upd_op,
  output logic [INPKTS_W-1:0]            upd_pkts,
  output logic [INBYTES_W-1:0]           upd_bytes,
  output logic [TAG_W-1:0]               upd_tag,
  output logic                           upd_mark,
  output logic [ID_W-1:0]                upd_mark_id,
  output logic                           upd_mark_merged,
  input  logic [BANKS-1:0]               upd_credit
);

  // ---------------------------------------------------------------------------------------------
  // QUEUE ENTRY
  // ---------------------------------------------------------------------------------------------

  typedef struct packed {
    logic [LANES-1:0]            lanes;
    logic [LANES-1:0][2:0]       bank;
    logic [LANES-1:0][7:0]       set;
    logic [LANES-1:0][KEY_W-1:0] key;
    logic [LEVEL_W-1:0]          level;   // lane 0; lane i of a record is level i
    logic [1:0]                  op;
    logic                        mark;
    logic                        merged;
    logic [INPKTS_W-1:0]         count;
    logic [31:0]                 value;   // byte count, or the ID of a mark
    logic [TAG_W-1:0]            tag;
    logic [BANKS-1:0][2:0]       need;    // credits needed per bank
  } item_t;

  item_t arriving;
  logic [BANKS-1:0][2:0] bank_need;
  logic [LANES-1:0][2:0] lane_bank;
  logic [BANKS-1:0][2:0] head_need;

  always_comb begin
    arriving.lanes  = entry_lanes;
    arriving.key    = entry_key;
    arriving.level  = entry_level;
    arriving.op     = entry_op;
    arriving.mark   = entry_mark;
    arriving.merged = entry_merged;
    arriving.count  = entry_count;
    arriving.value  = entry_value;
    arriving.tag    = entry_tag;
    arriving.bank   = hash_bank;
    arriving.set    = hash_set;

    // A register read goes to the bank named by its address.
    if (entry_op == OP_READ) begin
      arriving.bank[0] = entry_read_bank;
      arriving.set[0]  = 8'd0;
    end

    lane_bank = arriving.bank;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_need[bank] = {2'd0, entry_mark};
      for (int lane = 0; lane < LANES; lane++) begin
        if (entry_lanes[lane] && lane_bank[lane] == 3'(bank)) begin
          bank_need[bank] = bank_need[bank] + 3'd1;
        end
      end
    end
    arriving.need = bank_need;
  end

  // ---------------------------------------------------------------------------------------------
  // QUEUE
  // ---------------------------------------------------------------------------------------------

  // The ingress holds one token per entry, so an entry always finds room here.
  item_t      queue [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  item_t      head;
  logic       issue;

  for (genvar index = 0; index < DEPTH; index++) begin : g_queue
    logic  entry_clk;
    item_t stored;

    fae_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_valid && write_pointer == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= arriving;
    end

    assign queue[index] = stored;
  end

  assign head = queue[read_pointer];
  assign head_need = head.need;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      if (entry_valid) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end

      if (issue) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end

      count <= count + {3'd0, entry_valid} - {3'd0, issue};
    end
  end

  // ---------------------------------------------------------------------------------------------
  // CREDITS
  // ---------------------------------------------------------------------------------------------

  logic [BANKS-1:0][3:0] credit;
  logic [BANKS-1:0]      enough;
  logic                  all_returned;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      enough[bank] = credit[bank] >= {1'b0, head_need[bank]};
    end
  end

  assign issue = count != 4'd0 && &enough;

  always_comb begin
    all_returned = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      all_returned = all_returned && credit[bank] == 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit        <= '0;
      credits_ready <= 1'b0;
      token_return  <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        credit[bank] <= credit[bank] - (issue ? {1'b0, head_need[bank]} : 4'd0) + {3'd0, upd_credit[bank]};
      end

      // Set once the partitions have cleared their tables, and kept until the next reset.
      if (all_returned) begin
        credits_ready <= 1'b1;
      end

      token_return <= issue;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // LANE REGISTER
  // ---------------------------------------------------------------------------------------------

  // The fields follow the queue head every cycle, and only the valid bits wait for the issue.
  logic                        mark_q;
  logic [LANES-1:0][2:0]       bank_q;
  logic [LANES-1:0][7:0]       set_q;
  logic [LANES-1:0][KEY_W-1:0] key_q;
  logic [LEVEL_W-1:0]          level_q;
  logic [1:0]                  op_q;
  logic [INPKTS_W-1:0]         count_q;
  logic [31:0]                 value_q;
  logic [TAG_W-1:0]            tag_q;
  logic                        merged_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upd_valid <= '0;
      mark_q    <= 1'b0;
    end else begin
      upd_valid <= issue ? head.lanes : '0;
      mark_q    <= issue && head.mark;
    end
  end

  always_ff @(posedge clk) begin
    bank_q   <= head.bank;
    set_q    <= head.set;
    key_q    <= head.key;
    level_q  <= head.level;
    op_q     <= head.op;
    count_q  <= head.count;
    value_q  <= head.value;
    tag_q    <= head.tag;
    merged_q <= head.merged;
  end

  assign upd_bank = bank_q;
  assign upd_set = set_q;
  assign upd_key = key_q;
  assign upd_level = {2'd3, 2'd2, 2'd1, level_q};
  assign upd_op = op_q;
  assign upd_pkts = count_q;
  assign upd_tag = tag_q;
  assign upd_mark = mark_q;
  assign upd_mark_merged = merged_q;

  // One register serves both fields, because a mark carries no counts and an update no ID.
  assign upd_bytes = value_q;
  assign upd_mark_id = value_q;

  // ---------------------------------------------------------------------------------------------
  // CHECKS
  // ---------------------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(entry_valid && count == 4'(DEPTH)));
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (credit[bank] <= 4'd8);
      end
    end
  end

endmodule
