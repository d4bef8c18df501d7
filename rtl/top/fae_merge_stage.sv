// Export merge stage of one partition column, weighted so that every bank gets an equal share.
module fae_merge_stage
  import fae_pkg::*;
#(
  parameter int COLUMN = 0   // 0 to 3, west to east
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // UPSTREAM, THE PREVIOUS STAGE OR THE TOP READ RESPONSES
  input  logic             up_valid,
  input  logic [BEX_W-1:0] up_data,
  output logic             up_ready,

  // NORTH BANK (COLUMN) AND SOUTH BANK (COLUMN + 4)
  input  logic             north_valid,
  input  logic [BEX_W-1:0] north_data,
  output logic             north_credit,
  input  logic             south_valid,
  input  logic [BEX_W-1:0] south_data,
  output logic             south_credit,

  // DOWNSTREAM
  output logic             down_valid,
  output logic [BEX_W-1:0] down_data,
  input  logic             down_ready,

  // RELEASE AFTER AN INTERVAL-END BEAT, PASSED WEST
  input  logic             release_in,
  output logic             release_out
);

  // ---------------------------------------------------------------------------------------------
  // BUFFERS
  // ---------------------------------------------------------------------------------------------

  logic             up_head_valid;
  logic [BEX_W-1:0] up_head;
  logic             north_head_valid;
  logic [BEX_W-1:0] north_head;
  logic             south_head_valid;
  logic [BEX_W-1:0] south_head;
  logic             grant_up;
  logic             grant_north;
  logic             grant_south;

  fae_beat_buffer #(
    .WIDTH (BEX_W)
  ) u_up_buffer (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (up_valid),
    .push_data  (up_data),
    .pop        (grant_up),
    .room       (up_ready),
    .room_next  (),
    .head_valid (up_head_valid),
    .head_data  (up_head)
  );

  // The partitions send only under credit, so their buffers never overflow.
  fae_beat_buffer #(
    .WIDTH (BEX_W)
  ) u_north_buffer (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (north_valid),
    .push_data  (north_data),
    .pop        (grant_north),
    .room       (),
    .room_next  (),
    .head_valid (north_head_valid),
    .head_data  (north_head)
  );

  fae_beat_buffer #(
    .WIDTH (BEX_W)
  ) u_south_buffer (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (south_valid),
    .push_data  (south_data),
    .pop        (grant_south),
    .room       (),
    .room_next  (),
    .head_valid (south_head_valid),
    .head_data  (south_head)
  );

  // ---------------------------------------------------------------------------------------------
  // BANK-DONE HOLD
  // ---------------------------------------------------------------------------------------------

  logic north_done;
  logic south_done;
  logic north_held;
  logic south_held;

  assign north_done = north_head[BEAT_TYPE_LSB +: 3] == BEAT_BANK_DONE;
  assign south_done = south_head[BEAT_TYPE_LSB +: 3] == BEAT_BANK_DONE;

  // After its bank-done a bank waits until the interval-end beat has gone out.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      north_held  <= 1'b0;
      south_held  <= 1'b0;
      release_out <= 1'b0;
    end else begin
      if (grant_north && north_done) begin
        north_held <= 1'b1;
      end else if (release_in) begin
        north_held <= 1'b0;
      end

      if (grant_south && south_done) begin
        south_held <= 1'b1;
      end else if (release_in) begin
        south_held <= 1'b0;
      end

      release_out <= release_in;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // WEIGHTED ARBITER
  // ---------------------------------------------------------------------------------------------

  // Slots 0 to 2k-1 prefer upstream, slot 2k the north bank and slot 2k+1 the south bank. The
  // search starts at the slot after the last grant and takes the first slot whose source waits,
  // so under saturation the shares are 2k : 1 : 1. At column 0 the upstream is the top's read
  // responses, which take one slot, so a steady stream of reads cannot starve banks 0 and 4.
  localparam int UP_SLOTS = (COLUMN == 0) ? 1 : 2 * COLUMN;
  localparam int SLOTS = UP_SLOTS + 2;

  logic       up_ready_source;
  logic       north_ready_source;
  logic       south_ready_source;
  logic [2:0] pointer;
  logic [2:0] chosen;
  logic       found;

  assign up_ready_source = up_head_valid;
  assign north_ready_source = north_head_valid && !north_held;
  assign south_ready_source = south_head_valid && !south_held;

  always_comb begin
    logic [3:0] slot;
    logic       waiting;

    found = 1'b0;
    chosen = pointer;
    for (int offset = 0; offset < SLOTS; offset++) begin
      slot = {1'b0, pointer} + 4'(offset);
      if (slot >= 4'(SLOTS)) begin
        slot = slot - 4'(SLOTS);
      end

      if (int'(slot) < UP_SLOTS) begin
        waiting = up_ready_source;
      end else if (slot == 4'(UP_SLOTS)) begin
        waiting = north_ready_source;
      end else begin
        waiting = south_ready_source;
      end

      if (!found && waiting) begin
        found = 1'b1;
        chosen = slot[2:0];
      end
    end
  end

  assign grant_up = down_ready && found && int'(chosen) < UP_SLOTS;
  assign grant_north = down_ready && found && chosen == 3'(UP_SLOTS);
  assign grant_south = down_ready && found && chosen == 3'(UP_SLOTS + 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= 3'd0;
    end else if (down_ready && found) begin
      pointer <= (chosen == 3'(SLOTS - 1)) ? 3'd0 : chosen + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // OUTPUT
  // ---------------------------------------------------------------------------------------------

  always_comb begin
    if (grant_up) begin
      down_data = up_head;
    end else if (grant_north) begin
      down_data = north_head;
    end else begin
      down_data = south_head;
    end
  end

  assign down_valid = grant_up || grant_north || grant_south;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      north_credit <= 1'b0;
      south_credit <= 1'b0;
    end else begin
      north_credit <= grant_north;
      south_credit <= grant_south;
    end
  end

endmodule
