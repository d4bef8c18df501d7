// Export port at the east end, with the interval-end beat and the release of the banks.
module fae_export_port
  import fae_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             sync_reset_n,
  input  logic             scan_en,

  // LAST MERGE STAGE
  input  logic             up_valid,
  input  logic [BEX_W-1:0] up_data,
  output logic             up_ready,

  // EXPORT PORT
  output logic             exp_valid,
  output logic [EXP_W-1:0] exp_data,
  input  logic             exp_ready,

  // INTERVAL END, TO THE MERGE STAGES AND THE TIME-SYNC INTERFACE
  output logic             end_sent
);

  // ---------------------------------------------------------------------------------------------
  // SKID BUFFER
  // ---------------------------------------------------------------------------------------------

  // exp_ready only moves the head of this buffer into the port register, so the last stage
  // sees a registered ready and nothing wide waits on the port.
  logic             head_valid;
  logic [BEX_W-1:0] head;
  logic             head_pop;

  fae_beat_buffer #(
    .WIDTH (BEX_W)
  ) u_skid_buffer (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (up_valid),
    .push_data  (up_data),
    .pop        (head_pop),
    .room       (up_ready),
    .room_next  (),
    .head_valid (head_valid),
    .head_data  (head)
  );

  // ---------------------------------------------------------------------------------------------
  // BANK-DONE COLLECTION
  // ---------------------------------------------------------------------------------------------

  logic             head_done;
  logic [2:0]       head_bank;
  logic [BANKS-1:0] done;
  logic             all_done;
  logic [ID_W-1:0]  end_id;
  logic             end_unknown;
  logic             end_merged;
  logic             load_end;
  logic             take_done;

  assign head_done = head[BEAT_TYPE_LSB +: 3] == BEAT_BANK_DONE;
  assign head_bank = head[BEAT_BANK_LSB +: 3];
  assign all_done = &done;
  assign take_done = head_valid && head_done && !all_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= '0;
    end else if (load_end) begin
      done <= '0;
    end else if (take_done) begin
      done[head_bank] <= 1'b1;
    end
  end

  // Every bank-done of one table carries the same ID and flags.
  always_ff @(posedge clk) begin
    if (take_done) begin
      end_id      <= head[BEAT_ID_LSB +: ID_W];
      end_unknown <= head[BEAT_UNKNOWN_BIT];
      end_merged  <= head[BEAT_MERGED_BIT];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // PORT REGISTER
  // ---------------------------------------------------------------------------------------------

  logic             exp_valid_q;
  logic             exp_end_q;      // the beat in the port register is an interval end
  logic [BEX_W-1:0] exp_beat_q;
  logic [BEX_W-1:0] end_beat;
  logic             advance;
  logic             load_head;
  logic             transfer;
  logic             beat_clk;

  always_comb begin
    end_beat = '0;
    end_beat[BEAT_TYPE_LSB +: 3] = BEAT_END;
    end_beat[BEAT_MERGED_BIT] = end_merged;
    end_beat[BEAT_UNKNOWN_BIT] = end_unknown;
    end_beat[BEAT_ID_LSB +: ID_W] = end_id;
  end

  assign transfer = exp_valid_q && exp_ready;
  assign advance = !exp_valid_q || exp_ready;
  assign load_end = advance && all_done;
  assign load_head = advance && !all_done && head_valid && !head_done;
  assign head_pop = load_head || take_done;

  // The port flop closes from the synchronizer's second stage, one edge ahead of the core reset.
  always_ff @(posedge clk) begin
    if (!reset_n || !sync_reset_n) begin
      exp_valid_q <= 1'b0;
      exp_end_q   <= 1'b0;
    end else if (advance) begin
      exp_valid_q <= load_end || load_head;
      exp_end_q   <= load_end;
    end
  end

  fae_clock_gate u_beat_clock_gate (
    .clk         (clk),
    .enable      (load_end || load_head),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    exp_beat_q <= load_end ? end_beat : head;
  end

  assign exp_valid = exp_valid_q;
  assign exp_data = {{(EXP_W - BEX_W){1'b0}}, exp_beat_q};

  // ---------------------------------------------------------------------------------------------
  // RELEASE
  // ---------------------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      end_sent <= 1'b0;
    end else begin
      end_sent <= transfer && exp_end_q;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // CHECKS
  // ---------------------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(take_done && done[head_bank]));
      assert (!(take_done && done != '0 && head[BEAT_ID_LSB +: ID_W] != end_id));
    end
  end

endmodule
