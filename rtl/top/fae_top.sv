// Top level of the flow aggregation engine: the spine logic and eight bank partitions.
module fae_top
  import fae_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ts_clk,
  input  logic              ts_rst_n,
  input  logic              ts_tick,
  input  logic [ID_W-1:0]   ts_interval_id,
  input  logic              rec_valid,
  output logic              rec_ready,
  input  logic [REC_W-1:0]  rec_data,
  output logic              exp_valid,
  input  logic              exp_ready,
  output logic [EXP_W-1:0]  exp_data,
  input  logic              scan_en,
  input  logic [SCAN_W-1:0] scan_in,
  output logic [SCAN_W-1:0] scan_out
);

  localparam int QUEUE_DEPTH = 5;   // crossbar queue, one token per entry at the ingress

  // ---------------------------------------------------------------------------------------------
  // RESET
  // ---------------------------------------------------------------------------------------------

  logic sync_reset_n;
  logic core_reset_n;
  logic bank_reset_n;

  fae_reset_control u_reset_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .sync_reset_n (sync_reset_n),
    .core_reset_n (core_reset_n),
    .bank_reset_n (bank_reset_n)
  );

  // ---------------------------------------------------------------------------------------------
  // TIME-SYNC INTERFACE
  // ---------------------------------------------------------------------------------------------

  logic            credits_ready;
  logic            end_inserted;
  logic            end_sent;
  logic            end_valid;
  logic [ID_W-1:0] end_id;
  logic [7:0]      end_merges;

  fae_ts_interface u_ts_interface (
    .ts_clk         (ts_clk),
    .ts_rst_n       (ts_rst_n),
    .ts_tick        (ts_tick),
    .ts_interval_id (ts_interval_id),
    .clk            (clk),
    .reset_n        (core_reset_n),
    .accept_enable  (credits_ready),
    .end_inserted   (end_inserted),
    .end_sent       (end_sent),
    .end_valid      (end_valid),
    .end_id         (end_id),
    .end_merges     (end_merges)
  );

  // ---------------------------------------------------------------------------------------------
  // INGRESS
  // ---------------------------------------------------------------------------------------------

  logic               token_return;
  logic               item_valid;
  logic [1:0]         item_op;
  logic               item_mark;
  logic [15:0]        item_domain;
  logic [31:0]        item_source;
  logic [31:0]        item_destination;
  logic [15:0]        item_port;
  logic [7:0]         item_protocol;
  logic [15:0]        item_count;
  logic [31:0]        item_value;
  logic [TAG_W-1:0]   item_tag;
  logic               item_merged;
  logic [5:0]         item_source_prefix;
  logic [5:0]         item_destination_prefix;
  logic [15:0]        item_seed;
  logic               response_valid;
  logic [BEX_W-1:0]   response_data;
  logic               response_ready;

  fae_ingress #(
    .TOKENS (QUEUE_DEPTH)
  ) u_ingress (
    .clk                     (clk),
    .reset_n                 (core_reset_n),
    .sync_reset_n            (sync_reset_n),
    .scan_en                 (scan_en),
    .rec_valid               (rec_valid),
    .rec_data                (rec_data),
    .rec_ready               (rec_ready),
    .credits_ready           (credits_ready),
    .token_return            (token_return),
    .end_valid               (end_valid),
    .end_id                  (end_id),
    .end_merges              (end_merges),
    .end_inserted            (end_inserted),
    .item_valid              (item_valid),
    .item_op                 (item_op),
    .item_mark               (item_mark),
    .item_domain             (item_domain),
    .item_source             (item_source),
    .item_destination        (item_destination),
    .item_port               (item_port),
    .item_protocol           (item_protocol),
    .item_count              (item_count),
    .item_value              (item_value),
    .item_tag                (item_tag),
    .item_merged             (item_merged),
    .item_source_prefix      (item_source_prefix),
    .item_destination_prefix (item_destination_prefix),
    .item_seed               (item_seed),
    .response_valid          (response_valid),
    .response_data           (response_data),
    .response_ready          (response_ready)
  );

  // ---------------------------------------------------------------------------------------------
  // KEY BUILDER AND HASHERS
  // ---------------------------------------------------------------------------------------------

  logic [LANES-1:0][KEY_W-1:0] hash_key;
  logic [LEVEL_W-1:0]          hash_level;
  logic [15:0]                 seed;
  logic [LANES-1:0][2:0]       hash_bank;
  logic [LANES-1:0][7:0]       hash_set;
  logic                        entry_valid;
  logic [1:0]                  entry_op;
  logic                        entry_mark;
  logic [LANES-1:0]            entry_lanes;
  logic [LANES-1:0][KEY_W-1:0] entry_key;
  logic [LEVEL_W-1:0]          entry_level;
  logic [2:0]                  entry_read_bank;
  logic [INPKTS_W-1:0]         entry_count;
  logic [31:0]                 entry_value;
  logic [TAG_W-1:0]            entry_tag;
  logic                        entry_merged;

  fae_key_builder u_key_builder (
    .clk                     (clk),
    .reset_n                 (core_reset_n),
    .item_valid              (item_valid),
    .item_op                 (item_op),
    .item_mark               (item_mark),
    .item_domain             (item_domain),
    .item_source             (item_source),
    .item_destination        (item_destination),
    .item_port               (item_port),
    .item_protocol           (item_protocol),
    .item_count              (item_count),
    .item_value              (item_value),
    .item_tag                (item_tag),
    .item_merged             (item_merged),
    .item_source_prefix      (item_source_prefix),
    .item_destination_prefix (item_destination_prefix),
    .item_seed               (item_seed),
    .hash_key                (hash_key),
    .hash_level              (hash_level),
    .seed                    (seed),
    .entry_valid             (entry_valid),
    .entry_op                (entry_op),
    .entry_mark              (entry_mark),
    .entry_lanes             (entry_lanes),
    .entry_key               (entry_key),
    .entry_level             (entry_level),
    .entry_read_bank         (entry_read_bank),
    .entry_count             (entry_count),
    .entry_value             (entry_value),
    .entry_tag               (entry_tag),
    .entry_merged            (entry_merged)
  );

  fae_hasher u_hasher0 (
    .clk   (clk),
    .level (hash_level),
    .key   (hash_key[0]),
    .seed  (seed),
    .bank  (hash_bank[0]),
    .set   (hash_set[0])
  );

  fae_hasher u_hasher1 (
    .clk   (clk),
    .level (2'd1),
    .key   (hash_key[1]),
    .seed  (seed),
    .bank  (hash_bank[1]),
    .set   (hash_set[1])
  );

  fae_hasher u_hasher2 (
    .clk   (clk),
    .level (2'd2),
    .key   (hash_key[2]),
    .seed  (seed),
    .bank  (hash_bank[2]),
    .set   (hash_set[2])
  );

  fae_hasher u_hasher3 (
    .clk   (clk),
    .level (2'd3),
    .key   (hash_key[3]),
    .seed  (seed),
    .bank  (hash_bank[3]),
    .set   (hash_set[3])
  );

  // ---------------------------------------------------------------------------------------------
  // CROSSBAR
  // ---------------------------------------------------------------------------------------------

  logic [LANES-1:0]         upd_valid;
  logic [LANES*3-1:0]       upd_bank;
  logic [LANES*8-1:0]       upd_set;
  logic [LANES*KEY_W-1:0]   upd_key;
  logic [LANES*LEVEL_W-1:0] upd_level;
  logic [1:0]               upd_op;
  logic [INPKTS_W-1:0]      upd_pkts;
  logic [INBYTES_W-1:0]     upd_bytes;
  logic [TAG_W-1:0]         upd_tag;
  logic                     upd_mark;
  logic [ID_W-1:0]          upd_mark_id;
  logic                     upd_mark_merged;
  logic [BANKS-1:0]         upd_credit;

  fae_crossbar #(
    .DEPTH (QUEUE_DEPTH)
  ) u_crossbar (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .entry_valid     (entry_valid),
    .entry_op        (entry_op),
    .entry_mark      (entry_mark),
    .entry_lanes     (entry_lanes),
    .entry_key       (entry_key),
    .entry_level     (entry_level),
    .entry_read_bank (entry_read_bank),
    .entry_count     (entry_count),
    .entry_value     (entry_value),
    .entry_tag       (entry_tag),
    .entry_merged    (entry_merged),
    .hash_bank       (hash_bank),
    .hash_set        (hash_set),
    .token_return    (token_return),
    .credits_ready   (credits_ready),
    .upd_valid       (upd_valid),
    .upd_bank        (upd_bank),
    .upd_set         (upd_set),
    .upd_key         (upd_key),
    .upd_level       (upd_level),
    .upd_op          (upd_op),
    .upd_pkts        (upd_pkts),
    .upd_bytes       (upd_bytes),
    .upd_tag         (upd_tag),
    .upd_mark        (upd_mark),
    .upd_mark_id     (upd_mark_id),
    .upd_mark_merged (upd_mark_merged),
    .upd_credit      (upd_credit)
  );

  // ---------------------------------------------------------------------------------------------
  // PARTITIONS
  // ---------------------------------------------------------------------------------------------

  // North row u_bank0 to u_bank3, south row u_bank4 to u_bank7; column k holds banks k and k+4.
  logic [BANKS-1:0]            bex_valid;
  logic [BANKS-1:0][BEX_W-1:0] bex_data;
  logic [BANKS-1:0]            bex_credit;

  fae_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_reset_n),
    .bank_id         (3'd0),
    .upd_valid       (upd_valid),
    .upd_bank        (upd_bank),
    .upd_set         (upd_set),
    .upd_key         (upd_key),
    .upd_level       (upd_level),
    .upd_op          (upd_op),
    .upd_pkts        (upd_pkts),
    .upd_bytes       (upd_bytes),
    .upd_tag         (upd_tag),
    .upd_mark        (upd_mark),
    .upd_mark_id     (upd_mark_id),
    .upd_mark_merged (upd_mark_merged),
    .upd_credit      (upd_credit[0]),
    .bex_valid       (bex_valid[0]),
    .bex_data        (bex_data[0]),
    .bex_credit      (bex_credit[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:0]),
    .scan_out        (scan_out[11:0])
  );

  fae_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_reset_n),
    .bank_id         (3'd1),
    .upd_valid       (upd_valid),
    .upd_bank        (upd_bank),
    .upd_set         (upd_set),
    .upd_key         (upd_key),
    .upd_level       (upd_level),
    .upd_op          (upd_op),
    .upd_pkts        (upd_pkts),
    .upd_bytes       (upd_bytes),
    .upd_tag         (upd_tag),
    .upd_mark        (upd_mark),
    .upd_mark_id     (upd_mark_id),
    .upd_mark_merged (upd_mark_merged),
    .upd_credit      (upd_credit[1]),
    .bex_valid       (bex_valid[1]),
    .bex_data        (bex_data[1]),
    .bex_credit      (bex_credit[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:12]),
    .scan_out        (scan_out[23:12])
  );

  fae_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_reset_n),
    .bank_id         (3'd2),
    .upd_valid       (upd_valid),
    .upd_bank        (upd_bank),
    .upd_set         (upd_set),
    .upd_key         (upd_key),
    .upd_level       (upd_level),
    .upd_op          (upd_op),
    .upd_pkts        (upd_pkts),
    .upd_bytes       (upd_bytes),
    .upd_tag         (upd_tag),
    .upd_mark        (upd_mark),
    .upd_mark_id     (upd_mark_id),
    .upd_mark_merged (upd_mark_merged),
    .upd_credit      (upd_credit[2]),
    .bex_valid       (bex_valid[2]),
    .bex_data        (bex_data[2]),
    .bex_credit      (bex_credit[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[35:24]),
    .scan_out        (scan_out[35:24])
  );

  fae_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_reset_n),
    .bank_id         (3'd3),
    .upd_valid       (upd_valid),
    .upd_bank        (upd_bank),
    .upd_set         (upd_set),
    .upd_key         (upd_key),
    .upd_level       (upd_level),
    .upd_op          (upd_op),
    .upd_pkts        (upd_pkts),
    .upd_bytes       (upd_bytes),
    .upd_tag         (upd_tag),
    .upd_mark        (upd_mark),
    .upd_mark_id     (upd_mark_id),
    .upd_mark_merged (upd_mark_merged),
    .upd_credit      (upd_credit[3]),
    .bex_valid       (bex_valid[3]),
    .bex_data        (bex_data[3]),
    .bex_credit      (bex_credit[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:36]),
    .scan_out        (scan_out[47:36])
  );

  fae_bank u_bank4 (
    .clk             (clk),
    .rst_n           (bank_reset_n),
    .bank_id         (3'd4),
    .upd_valid       (upd_valid),
    .upd_bank        (upd_bank),
    .upd_set         (upd_set),
    .upd_key         (upd_key),
    .upd_level       (upd_level),
    .upd_op          (upd_op),
    .upd_pkts        (upd_pkts),
    .upd_bytes       (upd_bytes),
    .upd_tag         (upd_tag),
    .upd_mark        (upd_mark),
    .upd_mark_id     (upd_mark_id),
    .upd_mark_merged (upd_mark_merged),
    .upd_credit      (upd_credit[4]),
    .bex_valid       (bex_valid[4]),
    .bex_data        (bex_data[4]),
    .bex_credit      (bex_credit[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[59:48]),
    .scan_out        (scan_out[59:48])
  );

  fae_bank u_bank5 (
    .clk             (clk),
    .rst_n           (bank_reset_n),
    .bank_id         (3'd5),
    .upd_valid       (upd_valid),
    .upd_bank        (upd_bank),
    .upd_set         (upd_set),
    .upd_key         (upd_key),
    .upd_level       (upd_level),
    .upd_op          (upd_op),
    .upd_pkts        (upd_pkts),
    .upd_bytes       (upd_bytes),
    .upd_tag         (upd_tag),
    .upd_mark        (upd_mark),
    .upd_mark_id     (upd_mark_id),
    .upd_mark_merged (upd_mark_merged),
    .upd_credit      (upd_credit[5]),
    .bex_valid       (bex_valid[5]),
    .bex_data        (bex_data[5]),
    .bex_credit      (bex_credit[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[71:60]),
    .scan_out        (scan_out[71:60])
  );

  fae_bank u_bank6 (
    .clk             (clk),
    .rst_n           (bank_reset_n),
    .bank_id         (3'd6),
    .upd_valid       (upd_valid),
    .upd_bank        (upd_bank),
    .upd_set         (upd_set),
    .upd_key         (upd_key),
    .upd_level       (upd_level),
    .upd_op          (upd_op),
    .upd_pkts        (upd_pkts),
    .upd_bytes       (upd_bytes),
    .upd_tag         (upd_tag),
    .upd_mark        (upd_mark),
    .upd_mark_id     (upd_mark_id),
    .upd_mark_merged (upd_mark_merged),
    .upd_credit      (upd_credit[6]),
    .bex_valid       (bex_valid[6]),
    .bex_data        (bex_data[6]),
    .bex_credit      (bex_credit[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[83:72]),
    .scan_out        (scan_out[83:72])
  );

  fae_bank u_bank7 (
    .clk             (clk),
    .rst_n           (bank_reset_n),
    .bank_id         (3'd7),
    .upd_valid       (upd_valid),
    .upd_bank        (upd_bank),
    .upd_set         (upd_set),
    .upd_key         (upd_key),
    .upd_level       (upd_level),
    .upd_op          (upd_op),
    .upd_pkts        (upd_pkts),
    .upd_bytes       (upd_bytes),
    .upd_tag         (upd_tag),
    .upd_mark        (upd_mark),
    .upd_mark_id     (upd_mark_id),
    .upd_mark_merged (upd_mark_merged),
    .upd_credit      (upd_credit[7]),
    .bex_valid       (bex_valid[7]),
    .bex_data        (bex_data[7]),
    .bex_credit      (bex_credit[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[95:84]),
    .scan_out        (scan_out[95:84])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[SCAN_W-1:BANKS*BANK_CHAINS] = '0;

  // ---------------------------------------------------------------------------------------------
  // EXPORT MERGER
  // ---------------------------------------------------------------------------------------------

  logic [3:0]             stage_valid;
  logic [3:0][BEX_W-1:0]  stage_data;
  logic [3:0]             stage_ready;
  logic [3:1]             stage_release;

  fae_merge_stage #(
    .COLUMN (0)
  ) u_merge0 (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .up_valid     (response_valid),
    .up_data      (response_data),
    .up_ready     (response_ready),
    .north_valid  (bex_valid[0]),
    .north_data   (bex_data[0]),
    .north_credit (bex_credit[0]),
    .south_valid  (bex_valid[4]),
    .south_data   (bex_data[4]),
    .south_credit (bex_credit[4]),
    .down_valid   (stage_valid[0]),
    .down_data    (stage_data[0]),
    .down_ready   (stage_ready[0]),
    .release_in   (stage_release[1]),
    .release_out  ()
  );

  fae_merge_stage #(
    .COLUMN (1)
  ) u_merge1 (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .up_valid     (stage_valid[0]),
    .up_data      (stage_data[0]),
    .up_ready     (stage_ready[0]),
    .north_valid  (bex_valid[1]),
    .north_data   (bex_data[1]),
    .north_credit (bex_credit[1]),
    .south_valid  (bex_valid[5]),
    .south_data   (bex_data[5]),
    .south_credit (bex_credit[5]),
    .down_valid   (stage_valid[1]),
    .down_data    (stage_data[1]),
    .down_ready   (stage_ready[1]),
    .release_in   (stage_release[2]),
    .release_out  (stage_release[1])
  );

  fae_merge_stage #(
    .COLUMN (2)
  ) u_merge2 (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .up_valid     (stage_valid[1]),
    .up_data      (stage_data[1]),
    .up_ready     (stage_ready[1]),
    .north_valid  (bex_valid[2]),
    .north_data   (bex_data[2]),
    .north_credit (bex_credit[2]),
    .south_valid  (bex_valid[6]),
    .south_data   (bex_data[6]),
    .south_credit (bex_credit[6]),
    .down_valid   (stage_valid[2]),
    .down_data    (stage_data[2]),
    .down_ready   (stage_ready[2]),
    .release_in   (stage_release[3]),
    .release_out  (stage_release[2])
  );

  fae_merge_stage #(
    .COLUMN (3)
  ) u_merge3 (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .up_valid     (stage_valid[2]),
    .up_data      (stage_data[2]),
    .up_ready     (stage_ready[2]),
    .north_valid  (bex_valid[3]),
    .north_data   (bex_data[3]),
    .north_credit (bex_credit[3]),
    .south_valid  (bex_valid[7]),
    .south_data   (bex_data[7]),
    .south_credit (bex_credit[7]),
    .down_valid   (stage_valid[3]),
    .down_data    (stage_data[3]),
    .down_ready   (stage_ready[3]),
    .release_in   (end_sent),
    .release_out  (stage_release[3])
  );

  // ---------------------------------------------------------------------------------------------
  // EXPORT PORT
  // ---------------------------------------------------------------------------------------------

  fae_export_port u_export_port (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .sync_reset_n (sync_reset_n),
    .scan_en      (scan_en),
    .up_valid     (stage_valid[3]),
    .up_data      (stage_data[3]),
    .up_ready     (stage_ready[3]),
    .exp_valid    (exp_valid),
    .exp_data     (exp_data),
    .exp_ready    (exp_ready),
    .end_sent     (end_sent)
  );

endmodule
