// Flow aggregation bank: input registers and the wiring of the bank pipeline.
module fae_bank
  import fae_pkg::*;
#(
  parameter int CAM_DEPTH = 8    // 8 to 14
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [2:0]                   bank_id,
  input  logic [LANES-1:0]             upd_valid,
  input  logic [LANES*3-1:0]           upd_bank,
  input  logic [LANES*8-1:0]           upd_set,
  input  logic [LANES*KEY_W-1:0]       upd_key,
  input  logic [LANES*LEVEL_W-1:0]     upd_level,
  input  logic [1:0]                   upd_op,
  input  logic [INPKTS_W-1:0]          upd_pkts,
  input  logic [INBYTES_W-1:0]         upd_bytes,
  input  logic [TAG_W-1:0]             upd_tag,
  input  logic                         upd_mark,
  input  logic [ID_W-1:0]              upd_mark_id,
  input  logic                         upd_mark_merged,
  output logic                         upd_credit,
  output logic                         bex_valid,
  output logic [BEX_W-1:0]             bex_data,
  input  logic                         bex_credit,
  input  logic                         scan_en,
  input  logic [BANK_CHAINS-1:0]       scan_in,
  output logic [BANK_CHAINS-1:0]       scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // INPUT REGISTERS

  logic                             bank_reset;   // distributed reset, one more stage
  logic                             bank_rst_n;
  logic [2:0]                       bank_id_q;
  logic [LANES-1:0]                 valid_q;
  logic                             mark_q;
  logic                             bex_credit_q;
  logic                             lanes_clk;
  logic [LANES-1:0][2:0]            bank_q;
  logic [LANES-1:0][7:0]            set_q;
  logic [LANES-1:0][KEY_W-1:0]      key_q;
  logic [LANES-1:0][LEVEL_W-1:0]    level_q;
  logic [1:0]                       op_q;
  logic [INPKTS_W-1:0]              pkts_q;
  logic [INBYTES_W-1:0]             bytes_q;
  logic [TAG_W-1:0]                 tag_q;
  logic [ID_W-1:0]                  mark_id_q;
  logic                             mark_merged_q;

  // The stage holds the reset active high, so a flop that powers up high keeps the bank in reset.
  always_ff @(posedge clk) begin
    bank_reset <= !rst_n;
    bank_id_q  <= bank_id;
  end

  assign bank_rst_n = !bank_reset;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      valid_q      <= '0;
      mark_q       <= 1'b0;
      bex_credit_q <= 1'b0;
    end else begin
      valid_q      <= upd_valid;
      mark_q       <= upd_mark;
      bex_credit_q <= bex_credit;
    end
  end

  // The lane fields load only in cycles that carry an access or a mark.
  fae_clock_gate u_lanes_clock_gate (
    .clk         (clk),
    .enable      ((|upd_valid) || upd_mark),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    bank_q        <= upd_bank;
    set_q         <= upd_set;
    key_q         <= upd_key;
    level_q       <= upd_level;
    op_q          <= upd_op;
    pkts_q        <= upd_pkts;
    bytes_q       <= upd_bytes;
    tag_q         <= upd_tag;
    mark_id_q     <= upd_mark_id;
    mark_merged_q <= upd_mark_merged;
  end

  // Lanes of this bank
  logic [LANES-1:0] lane_valid;
  logic [31:0]      lane_payload;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_valid[i] = valid_q[i] && (bank_q[i] == bank_id_q);
    end
  end

  assign lane_payload = (op_q == OP_UPDATE) ? bytes_q : {16'd0, tag_q};

  // PIPELINE

  // Queue head and dequeue
  logic                      head_valid;
  logic                      head_mark;
  logic [1:0]                head_op;
  logic [KEY_W-1:0]          head_key;
  logic [LEVEL_W-1:0]        head_level;
  logic [7:0]                head_set;
  logic [INPKTS_W-1:0]       head_pkts;
  logic [31:0]               head_payload;
  logic                      dequeue;
  logic                      access_dequeue;
  logic                      swap;
  logic                      mark_waited;

  // Reset clear
  logic                      clearing;
  logic [7:0]                clear_set;
  logic                      initial_credit;
  logic                      running;

  // Table copies
  logic                      active_copy;
  logic [1:0][ID_W-1:0]      copy_id;
  logic [1:0]                copy_unknown;
  logic [1:0]                copy_merged;
  logic                      table_read;
  logic [7:0]                table_set;
  logic [1:0][ENTRY_W-1:0]   active_data;
  logic [1:0][ENTRY_W-1:0]   retired_data;

  // Write buffer
  logic [3:0]                wb_valid;
  logic [3:0][7:0]           wb_set;
  logic [3:0]                wb_way;
  logic [3:0][ENTRY_W-1:0]   wb_data;
  logic [2:0]                wb_free_count;
  logic [3:0]                wb_drain_block;
  logic [1:0]                wb_drain;
  logic [1:0][7:0]           wb_drain_set;
  logic [1:0][ENTRY_W-1:0]   wb_drain_data;

  // CAM copies
  logic [1:0][CAM_DEPTH-1:0] cam_hit;
  logic [1:0][CAM_DEPTH-1:0] cam_free;
  logic [1:0][CAM_DEPTH-1:0] cam_live;
  logic [1:0][ENTRY_W-1:0]   cam_read_data;
  logic [KEY_W+LEVEL_W-1:0]  cam_key;
  logic [CAM_DEPTH-1:0]      active_cam_hit;
  logic [CAM_DEPTH-1:0]      active_cam_free;
  logic [PKTS_W+BYTES_W-1:0] active_cam_counts;
  logic [CAM_DEPTH-1:0]      retired_cam_live;
  logic [ENTRY_W-1:0]        retired_cam_data;
  logic                      cam_allocate;
  logic [3:0]                cam_allocate_index;

  // Update stage
  logic                      x_valid;
  logic [1:0]                x_op;
  logic [KEY_W-1:0]          x_key;
  logic [LEVEL_W-1:0]        x_level;
  logic [7:0]                x_set;
  logic [INPKTS_W-1:0]       x_pkts;
  logic [31:0]               x_payload;
  logic                      x_from_result;
  logic                      x_from_prior;
  logic                      x_from_hit;
  logic [PKTS_W-1:0]         x_hit_pkts;
  logic [BYTES_W-1:0]        x_hit_bytes;
  logic                      x_to_way;
  logic                      x_way;
  logic                      x_to_cam;
  logic [3:0]                x_index;
  logic                      x_spill;
  logic                      x_cam_new;

  // Write-back stage
  logic                      w_valid;
  logic [1:0]                w_op;
  logic [KEY_W+LEVEL_W-1:0]  w_match_key;
  logic [7:0]                w_set;
  logic                      w_to_way;
  logic                      w_way;
  logic                      w_to_cam;
  logic [3:0]                w_index;
  logic                      w_spill;
  logic [ENTRY_W-1:0]        write_data;
  logic                      wb_write;
  logic                      cam_write;

  // Export
  logic                      access_slot_ok;
  logic                      access_push;
  logic [2:0]                access_type;
  logic [TAG_W-1:0]          access_tag;
  logic [ENTRY_W-1:0]        access_entry;
  logic                      access_release;
  logic                      drain_slot_ok;
  logic                      drain_clear;
  logic                      drain_reserve;
  logic                      drain_release;
  logic                      drain_push;
  logic [2:0]                drain_type;
  logic [ENTRY_W-1:0]        drain_entry;

  // Drain
  logic                      drain_busy;
  logic                      drain_idle;
  logic                      drain_read;
  logic                      drain_read_way;
  logic [7:0]                drain_read_set;
  logic                      drain_table_clear;
  logic                      drain_clear_way;
  logic [7:0]                drain_clear_set;
  logic [CAM_DEPTH-1:0]      drain_cam_select;
  logic                      drain_cam_clear;
  logic [3:0]                drain_cam_index;

  // Status
  logic [3:0]                status_index;
  logic [31:0]               status_data;
  logic                      update_applied;
  logic                      spill_sent;
  logic                      cam_allocated;
  logic                      query_answered;
  logic                      aggregate_sent;

  assign drain_idle = !drain_busy && drain_clear;

  // INPUT QUEUE
  fae_bank_input_queue u_input_queue (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .lane_valid   (lane_valid),
    .lane_key     (key_q),
    .lane_level   (level_q),
    .lane_set     (set_q),
    .op           (op_q),
    .pkts         (pkts_q),
    .payload      (lane_payload),
    .mark         (mark_q),
    .mark_id      (mark_id_q),
    .mark_merged  (mark_merged_q),
    .dequeue      (dequeue),
    .head_valid   (head_valid),
    .head_mark    (head_mark),
    .head_op      (head_op),
    .head_key     (head_key),
    .head_level   (head_level),
    .head_set     (head_set),
    .head_pkts    (head_pkts),
    .head_payload (head_payload)
  );

  // One credit per dequeue, and eight after the table clear
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      upd_credit <= 1'b0;
    end else begin
      upd_credit <= dequeue || initial_credit;
    end
  end

  // TABLE CLEAR
  fae_bank_table_clear u_table_clear (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .clearing  (clearing),
    .clear_set (clear_set),
    .credit    (initial_credit),
    .running   (running)
  );

  // INTERVALS
  fae_bank_interval u_interval (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .swap         (swap),
    .mark_id      (head_payload),
    .mark_merged  (head_pkts[0]),
    .active_copy  (active_copy),
    .copy_id      (copy_id),
    .copy_unknown (copy_unknown),
    .copy_merged  (copy_merged)
  );

  // LOOKUP
  fae_bank_lookup #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_lookup (
    .clk                (clk),
    .rst_n              (bank_rst_n),
    .running            (running),
    .head_valid         (head_valid),
    .head_mark          (head_mark),
    .head_op            (head_op),
    .head_key           (head_key),
    .head_level         (head_level),
    .head_set           (head_set),
    .head_pkts          (head_pkts),
    .head_payload       (head_payload),
    .dequeue            (dequeue),
    .access_dequeue     (access_dequeue),
    .swap               (swap),
    .mark_waited        (mark_waited),
    .access_slot_ok     (access_slot_ok),
    .drain_idle         (drain_idle),
    .wb_valid           (wb_valid),
    .wb_set             (wb_set),
    .wb_way             (wb_way),
    .wb_data            (wb_data),
    .wb_free_count      (wb_free_count),
    .wb_drain_block     (wb_drain_block),
    .table_read         (table_read),
    .table_set          (table_set),
    .table_data         (active_data),
    .cam_key            (cam_key),
    .cam_hit            (active_cam_hit),
    .cam_counts         (active_cam_counts),
    .cam_free           (active_cam_free),
    .cam_allocate       (cam_allocate),
    .cam_allocate_index (cam_allocate_index),
    .w_valid            (w_valid),
    .w_op               (w_op),
    .w_match_key        (w_match_key),
    .w_to_way           (w_to_way),
    .w_way              (w_way),
    .w_to_cam           (w_to_cam),
    .w_index            (w_index),
    .w_spill            (w_spill),
    .x_valid            (x_valid),
    .x_op               (x_op),
    .x_key              (x_key),
    .x_level            (x_level),
    .x_set              (x_set),
    .x_pkts             (x_pkts),
    .x_payload          (x_payload),
    .x_from_result      (x_from_result),
    .x_from_prior       (x_from_prior),
    .x_from_hit         (x_from_hit),
    .x_hit_pkts         (x_hit_pkts),
    .x_hit_bytes        (x_hit_bytes),
    .x_to_way           (x_to_way),
    .x_way              (x_way),
    .x_to_cam           (x_to_cam),
    .x_index            (x_index),
    .x_spill            (x_spill),
    .x_cam_new          (x_cam_new)
  );

  // UPDATE
  fae_bank_update u_update (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .bank_id        (bank_id_q),
    .x_valid        (x_valid),
    .x_op           (x_op),
    .x_key          (x_key),
    .x_level        (x_level),
    .x_set          (x_set),
    .x_pkts         (x_pkts),
    .x_payload      (x_payload),
    .x_from_result  (x_from_result),
    .x_from_prior   (x_from_prior),
    .x_from_hit     (x_from_hit),
    .x_hit_pkts     (x_hit_pkts),
    .x_hit_bytes    (x_hit_bytes),
    .x_to_way       (x_to_way),
    .x_way          (x_way),
    .x_to_cam       (x_to_cam),
    .x_index        (x_index),
    .x_spill        (x_spill),
    .x_cam_new      (x_cam_new),
    .w_valid        (w_valid),
    .w_op           (w_op),
    .w_match_key    (w_match_key),
    .w_set          (w_set),
    .w_to_way       (w_to_way),
    .w_way          (w_way),
    .w_to_cam       (w_to_cam),
    .w_index        (w_index),
    .w_spill        (w_spill),
    .write_data     (write_data),
    .wb_write       (wb_write),
    .cam_write      (cam_write),
    .push           (access_push),
    .push_type      (access_type),
    .push_tag       (access_tag),
    .push_entry     (access_entry),
    .release_slot   (access_release),
    .status_index   (status_index),
    .status_data    (status_data),
    .update_applied (update_applied),
    .spill_sent     (spill_sent),
    .cam_allocated  (cam_allocated),
    .query_answered (query_answered)
  );

  // WRITE BUFFER
  fae_bank_write_buffer u_write_buffer (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .scan_en     (scan_en),
    .write       (wb_write),
    .write_set   (w_set),
    .write_way   (w_way),
    .write_data  (write_data),
    .read_busy   (table_read),
    .drain_block (wb_drain_block),
    .valid       (wb_valid),
    .set         (wb_set),
    .way         (wb_way),
    .data        (wb_data),
    .free_count  (wb_free_count),
    .drain       (wb_drain),
    .drain_set   (wb_drain_set),
    .drain_data  (wb_drain_data)
  );

  // CAM COPIES
  for (genvar c = 0; c < 2; c++) begin : g_cam
    logic copy_active;

    assign copy_active = active_copy == c[0];

    fae_bank_cam #(
      .DEPTH (CAM_DEPTH)
    ) u_cam (
      .clk            (clk),
      .rst_n          (bank_rst_n),
      .scan_en        (scan_en),
      .compare_key    (cam_key),
      .hit            (cam_hit[c]),
      .read_by_hit    (copy_active),
      .drain_select   (drain_cam_select),
      .read_data      (cam_read_data[c]),
      .allocate       (copy_active && cam_allocate),
      .allocate_index (cam_allocate_index),
      .write          (copy_active && cam_write),
      .write_index    (w_index),
      .write_data     (write_data),
      .clear          (!copy_active && drain_cam_clear),
      .clear_index    (drain_cam_index),
      .free           (cam_free[c]),
      .live           (cam_live[c])
    );
  end

  assign active_cam_hit    = active_copy ? cam_hit[1] : cam_hit[0];
  assign active_cam_free   = active_copy ? cam_free[1] : cam_free[0];
  assign active_cam_counts = active_copy ? cam_read_data[1][ENTRY_PKTS_LSB+:PKTS_W+BYTES_W] : cam_read_data[0][ENTRY_PKTS_LSB+:PKTS_W+BYTES_W];
  assign retired_cam_live  = active_copy ? cam_live[0] : cam_live[1];
  assign retired_cam_data  = active_copy ? cam_read_data[0] : cam_read_data[1];

  // TABLE MEMORIES
  fae_bank_table u_table (
    .clk             (clk),
    .active_copy     (active_copy),
    .clearing        (clearing),
    .clear_set       (clear_set),
    .lookup_read     (table_read),
    .lookup_set      (table_set),
    .write_back      (wb_drain),
    .write_back_set  (wb_drain_set),
    .write_back_data (wb_drain_data),
    .drain_read      (drain_read),
    .drain_read_way  (drain_read_way),
    .drain_read_set  (drain_read_set),
    .drain_clear     (drain_table_clear),
    .drain_clear_way (drain_clear_way),
    .drain_clear_set (drain_clear_set),
    .active_data     (active_data),
    .retired_data    (retired_data)
  );

  // DRAIN
  fae_bank_drain #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_drain (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .start           (swap),
    .slot_ok         (drain_slot_ok),
    .table_data      (retired_data),
    .cam_live        (retired_cam_live),
    .cam_data        (retired_cam_data),
    .table_read      (drain_read),
    .table_read_way  (drain_read_way),
    .table_read_set  (drain_read_set),
    .table_clear     (drain_table_clear),
    .table_clear_way (drain_clear_way),
    .table_clear_set (drain_clear_set),
    .cam_select      (drain_cam_select),
    .cam_clear       (drain_cam_clear),
    .cam_clear_index (drain_cam_index),
    .reserve         (drain_reserve),
    .release_slot    (drain_release),
    .push            (drain_push),
    .push_type       (drain_type),
    .push_entry      (drain_entry),
    .aggregate_sent  (aggregate_sent),
    .busy            (drain_busy)
  );

  // EXPORT QUEUE
  fae_bank_export_queue u_export_queue (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .scan_en        (scan_en),
    .bank_id        (bank_id_q),
    .access_reserve (access_dequeue),
    .access_release (access_release),
    .access_push    (access_push),
    .access_type    (access_type),
    .access_tag     (access_tag),
    .access_entry   (access_entry),
    .access_slot_ok (access_slot_ok),
    .drain_active   (drain_busy),
    .drain_reserve  (drain_reserve),
    .drain_release  (drain_release),
    .drain_push     (drain_push),
    .drain_type     (drain_type),
    .drain_entry    (drain_entry),
    .drain_slot_ok  (drain_slot_ok),
    .drain_clear    (drain_clear),
    .active_copy    (active_copy),
    .copy_id        (copy_id),
    .copy_unknown   (copy_unknown),
    .copy_merged    (copy_merged),
    .credit_return  (bex_credit_q),
    .bex_valid      (bex_valid),
    .bex_data       (bex_data)
  );

  // STATUS
  fae_bank_status u_status (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .update_applied (update_applied),
    .spill_sent     (spill_sent),
    .cam_allocated  (cam_allocated),
    .aggregate_sent (aggregate_sent),
    .mark_waited    (mark_waited),
    .query_answered (query_answered),
    .read_index     (status_index),
    .read_data      (status_data)
  );

endmodule
