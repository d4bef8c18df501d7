// Eight-slot export queue with slot reservation, feeding the credit-paced bank export port.
module fae_bank_export_queue
  import fae_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [2:0]           bank_id,

  // accesses
  input  logic                 access_reserve,
  input  logic                 access_release,
  input  logic                 access_push,
  input  logic [2:0]           access_type,
  input  logic [TAG_W-1:0]     access_tag,
  input  logic [ENTRY_W-1:0]   access_entry,
  output logic                 access_slot_ok,

  // drain
  input  logic                 drain_active,
  input  logic                 drain_reserve,
  input  logic                 drain_release,
  input  logic                 drain_push,
  input  logic [2:0]           drain_type,
  input  logic [ENTRY_W-1:0]   drain_entry,
  output logic                 drain_slot_ok,
  output logic                 drain_clear,

  // table copies
  input  logic                 active_copy,
  input  logic [1:0][ID_W-1:0] copy_id,
  input  logic [1:0]           copy_unknown,
  input  logic [1:0]           copy_merged,

  // export port
  input  logic                 credit_return,
  output logic                 bex_valid,
  output logic [BEX_W-1:0]     bex_data
);

  localparam int SLOTS        = 8;
  localparam int ACCESS_SLOTS = 7;
  localparam int DRAIN_SLOTS  = 4;
  localparam int CREDITS      = 2;
  localparam int SLOT_W       = 3 + 1 + TAG_W + ENTRY_W;   // type, copy, tag, entry

  logic [2:0]                    access_held;   // reserved or filled by accesses
  logic [2:0]                    drain_held;    // reserved or filled by the drain
  logic [3:0]                    held;
  logic [SLOTS-1:0]              write_pointer;   // one-hot
  logic [SLOTS-1:0]              read_pointer;    // one-hot
  logic [3:0]                    filled;
  logic [1:0]                    credits;
  logic [SLOTS-1:0][SLOT_W-1:0]  slot;
  logic [SLOTS-1:0]              slot_load;
  logic [SLOTS-1:0]              slot_from_drain;
  logic [SLOTS-1:0]              drain_pointer;
  logic [SLOT_W-1:0]             head_slot;
  logic [SLOT_W-1:0]             access_slot;
  logic [SLOT_W-1:0]             drain_slot;
  logic                          send;
  logic [2:0]                    head_type;
  logic                          head_copy;
  logic [TAG_W-1:0]              head_tag;
  logic [ENTRY_W-1:0]            head_entry;
  logic                          head_from_drain;
  logic                          depart_access;
  logic                          depart_drain;

  // RESERVATION
  // Accesses hold at most seven slots, so the drain always finds one, and the drain holds at
  // most four. While the drain runs, accesses leave one slot for it in every cycle, so that
  // the dequeue does not wait for the drain's own decision.
  assign held           = 4'(access_held) + 4'(drain_held);
  assign drain_slot_ok  = (drain_held < 3'(DRAIN_SLOTS)) && (held < 4'(SLOTS));
  assign access_slot_ok = (access_held < 3'(ACCESS_SLOTS)) && (drain_active ? (held < 4'(SLOTS - 1)) : (held < 4'(SLOTS)));
  assign drain_clear    = drain_held == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_held <= '0;
      drain_held  <= '0;
    end else begin
      access_held <= access_held + 3'(access_reserve) - 3'(access_release) - 3'(depart_access);
      drain_held  <= drain_held + 3'(drain_reserve) - 3'(drain_release) - 3'(depart_drain);
    end
  end

  // WRITE
  // An access beat and a drain beat can arrive together, and the access beat goes first.
  assign drain_pointer = access_push ? {write_pointer[SLOTS-2:0], write_pointer[SLOTS-1]} : write_pointer;
  assign access_slot   = {access_type, active_copy, access_tag, access_entry};
  assign drain_slot    = {drain_type, !active_copy, {TAG_W{1'b0}}, drain_entry};

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_from_drain[s] = drain_push && drain_pointer[s];
      slot_load[s]       = slot_from_drain[s] || (access_push && write_pointer[s]);
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic              gated_clk;
    logic [SLOT_W-1:0] stored;

    fae_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_load[s]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= slot_from_drain[s] ? drain_slot : access_slot;
    end

    assign slot[s] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= SLOTS'(1);
      read_pointer  <= SLOTS'(1);
      filled        <= '0;
    end else begin
      if (drain_push) begin
        write_pointer <= {drain_pointer[SLOTS-2:0], drain_pointer[SLOTS-1]};
      end else if (access_push) begin
        write_pointer <= {write_pointer[SLOTS-2:0], write_pointer[SLOTS-1]};
      end
      if (send) begin
        read_pointer <= {read_pointer[SLOTS-2:0], read_pointer[SLOTS-1]};
      end
      filled <= filled + 4'(access_push) + 4'(drain_push) - 4'(send);
    end
  end

  // READ
  always_comb begin
    head_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      head_slot = head_slot | ({SLOT_W{read_pointer[s]}} & slot[s]);
    end
  end

  assign {head_type, head_copy, head_tag, head_entry} = head_slot;

  assign send            = (filled != '0) && (credits != '0);
  assign head_from_drain = (head_type == BEAT_AGGREGATE) || (head_type == BEAT_BANK_DONE);
  assign depart_access   = send && !head_from_drain;
  assign depart_drain    = send && head_from_drain;

  // EXPORT CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'(CREDITS);
    end else begin
      credits <= credits - 2'(send) + 2'(credit_return);
    end
  end

  // EXPORT PORT
  logic output_clk;

  fae_clock_gate u_output_clock_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bex_valid <= 1'b0;
    end else begin
      bex_valid <= send;
    end
  end

  always_ff @(posedge output_clk) begin
    bex_data[BEAT_TYPE_LSB+:3]       <= head_type;
    bex_data[BEAT_MERGED_BIT]        <= (head_type == BEAT_BANK_DONE) && copy_merged[head_copy];
    bex_data[BEAT_UNKNOWN_BIT]       <= copy_unknown[head_copy];
    bex_data[BEAT_BANK_LSB+:3]       <= bank_id;
    bex_data[BEAT_ID_LSB+:ID_W]      <= copy_id[head_copy];
    bex_data[BEAT_TAG_LSB+:TAG_W]    <= head_tag;
    bex_data[BEAT_ENTRY_LSB+:ENTRY_W] <= head_entry;
  end

  // INVARIANTS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (drain_held <= 3'(DRAIN_SLOTS));
      assert (filled <= held);
      assert (credits <= 2'(CREDITS));
      assert (!(access_reserve && !access_slot_ok));
      assert (!(drain_reserve && !drain_slot_ok));
      assert ((write_pointer != '0) && ((write_pointer & (write_pointer - 1'b1)) == '0));
      assert ((read_pointer != '0) && ((read_pointer & (read_pointer - 1'b1)) == '0));
    end
  end

endmodule
