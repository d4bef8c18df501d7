// Record port, type decode, configuration and status registers and mark insertion.
module fae_ingress
  import fae_pkg::*;
#(
  parameter int TOKENS = 5   // crossbar queue entries
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 sync_reset_n,
  input  logic                 scan_en,

  // RECORD PORT
  input  logic                 rec_valid,
  input  logic [REC_W-1:0]     rec_data,
  output logic                 rec_ready,

  // CROSSBAR
  input  logic                 credits_ready,   // every bank has returned its credits
  input  logic                 token_return,    // the crossbar queue freed an entry

  // INTERVAL ENDS
  input  logic                 end_valid,
  input  logic [ID_W-1:0]      end_id,
  input  logic [7:0]           end_merges,
  output logic                 end_inserted,

  // ITEM TO THE KEY BUILDER
  output logic                 item_valid,
  output logic [1:0]           item_op,
  output logic                 item_mark,
  output logic [15:0]          item_domain,
  output logic [31:0]          item_source,
  output logic [31:0]          item_destination,
  output logic [15:0]          item_port,
  output logic [7:0]           item_protocol,
  output logic [15:0]          item_count,        // packet count, or the address of a read
  output logic [31:0]          item_value,        // byte count, or the ID of a mark
  output logic [TAG_W-1:0]     item_tag,
  output logic                 item_merged,
  output logic [5:0]           item_source_prefix,
  output logic [5:0]           item_destination_prefix,
  output logic [15:0]          item_seed,

  // TOP READ RESPONSES
  output logic                 response_valid,
  output logic [BEX_W-1:0]     response_data,
  input  logic                 response_ready
);

  // ---------------------------------------------------------------------------------------------
  // SKID BUFFER
  // ---------------------------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]  kind;
    logic [15:0] tag;
    logic [15:0] domain;
    logic [31:0] source;
    logic [31:0] destination;
    logic [15:0] port;
    logic [7:0]  protocol;
    logic [15:0] count;
    logic [31:0] value;
  } record_t;

  record_t    arriving;
  record_t    head;
  logic [171:0] head_data;
  logic       head_valid;
  logic       head_pop;
  logic       buffer_room_next;
  logic       rec_ready_q;

  assign arriving.kind        = rec_data[REC_TYPE_LSB +: 4];
  assign arriving.tag         = rec_data[REC_TAG_LSB +: TAG_W];
  assign arriving.domain      = rec_data[REC_DOMAIN_LSB +: 16];
  assign arriving.source      = rec_data[REC_SRC_LSB +: 32];
  assign arriving.destination = rec_data[REC_DST_LSB +: 32];
  assign arriving.port        = rec_data[REC_DPORT_LSB +: 16];
  assign arriving.protocol    = rec_data[REC_PROTO_LSB +: 8];
  assign arriving.count       = rec_data[REC_PKTS_LSB +: 16];
  assign arriving.value       = rec_data[REC_BYTES_LSB +: 32];

  fae_beat_buffer #(
    .WIDTH (172)
  ) u_skid_buffer (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (rec_valid && rec_ready_q),
    .push_data  (arriving),
    .pop        (head_pop),
    .room       (),
    .room_next  (buffer_room_next),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  assign head = record_t'(head_data);

  // The port flop closes from the synchronizer's second stage, one edge ahead of the core reset.
  always_ff @(posedge clk) begin
    if (!reset_n || !sync_reset_n) begin
      rec_ready_q <= 1'b0;
    end else begin
      rec_ready_q <= credits_ready && buffer_room_next;
    end
  end

  assign rec_ready = rec_ready_q;

  // ---------------------------------------------------------------------------------------------
  // DECODE
  // ---------------------------------------------------------------------------------------------

  logic head_flow;
  logic head_write;
  logic head_read;
  logic head_query;
  logic head_unknown;
  logic head_zero;
  logic head_bank_read;
  logic head_top_read;
  logic head_needs_token;

  assign head_flow = head.kind == REC_FLOW;
  assign head_write = head.kind == REC_CFG_WRITE;
  assign head_read = head.kind == REC_CFG_READ;
  assign head_query = head.kind == REC_QUERY;
  assign head_unknown = !(head_flow || head_write || head_read || head_query);
  assign head_zero = head.count == 16'd0;
  assign head_bank_read = head_read && head.count[15:12] == BANK_REG_PAGE && head.count[11:7] == 5'd0;
  assign head_top_read = head_read && !head_bank_read;
  assign head_needs_token = (head_flow && !head_zero) || head_query || head_bank_read;

  // ---------------------------------------------------------------------------------------------
  // ISSUE TO THE PIPELINE
  // ---------------------------------------------------------------------------------------------

  logic [3:0] tokens_q;
  logic       tokens_available;
  logic       insert_mark;
  logic       head_ready;
  logic       take_head;
  logic       launch;

  assign tokens_available = tokens_q != 4'd0;

  // A waiting mark goes ahead of the head, so everything behind it in the stream stays behind it.
  assign insert_mark = end_valid && tokens_available;

  always_comb begin
    if (head_needs_token) begin
      head_ready = tokens_available;
    end else if (head_top_read) begin
      head_ready = response_ready;
    end else begin
      head_ready = 1'b1;
    end
  end

  assign take_head = head_valid && !end_valid && head_ready;
  assign head_pop = take_head;
  assign launch = insert_mark || (take_head && head_needs_token);
  assign end_inserted = insert_mark;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tokens_q <= 4'(TOKENS);
    end else begin
      tokens_q <= tokens_q - {3'd0, launch} + {3'd0, token_return};
    end
  end

  // ---------------------------------------------------------------------------------------------
  // CONFIGURATION
  // ---------------------------------------------------------------------------------------------

  logic [5:0]      staged_source_prefix;
  logic [5:0]      staged_destination_prefix;
  logic [15:0]     staged_seed;
  logic [5:0]      active_source_prefix;
  logic [5:0]      active_destination_prefix;
  logic [15:0]     active_seed;
  logic [ID_W-1:0] table_id;        // accumulating table, as seen in stream order
  logic            table_unknown;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_source_prefix      <= 6'd32;
      staged_destination_prefix <= 6'd32;
      staged_seed               <= 16'd0;
    end else if (take_head && head_write) begin
      case (head.count)
        CFG_SRC_PREFIX: staged_source_prefix <= head.value[5:0];
        CFG_DST_PREFIX: staged_destination_prefix <= head.value[5:0];
        CFG_HASH_SEED:  staged_seed <= head.value[15:0];
        default:        ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_source_prefix      <= 6'd32;
      active_destination_prefix <= 6'd32;
      active_seed               <= 16'd0;
      table_id                  <= '0;
      table_unknown             <= 1'b1;
    end else if (insert_mark) begin
      active_source_prefix      <= staged_source_prefix;
      active_destination_prefix <= staged_destination_prefix;
      active_seed               <= staged_seed;
      table_id                  <= end_id;
      table_unknown             <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // STATUS COUNTERS
  // ---------------------------------------------------------------------------------------------

  logic [31:0] dropped_type;
  logic [31:0] dropped_zero;
  logic [31:0] merged_ticks;
  logic [31:0] interval_ends;
  logic [32:0] merged_sum;

  assign merged_sum = {1'b0, merged_ticks} + {25'd0, end_merges};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped_type  <= '0;
      dropped_zero  <= '0;
      merged_ticks  <= '0;
      interval_ends <= '0;
    end else begin
      if (take_head && head_unknown && dropped_type != '1) begin
        dropped_type <= dropped_type + 32'd1;
      end

      if (take_head && head_flow && head_zero && dropped_zero != '1) begin
        dropped_zero <= dropped_zero + 32'd1;
      end

      if (insert_mark) begin
        merged_ticks <= merged_sum[32] ? '1 : merged_sum[31:0];
      end

      if (insert_mark && interval_ends != '1) begin
        interval_ends <= interval_ends + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // TOP REGISTER READS
  // ---------------------------------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    case (head.count)
      CFG_SRC_PREFIX:        read_data = {26'd0, staged_source_prefix};
      CFG_DST_PREFIX:        read_data = {26'd0, staged_destination_prefix};
      CFG_HASH_SEED:         read_data = {16'd0, staged_seed};
      CFG_ACTIVE_SRC_PREFIX: read_data = {26'd0, active_source_prefix};
      CFG_ACTIVE_DST_PREFIX: read_data = {26'd0, active_destination_prefix};
      CFG_ACTIVE_HASH_SEED:  read_data = {16'd0, active_seed};
      STAT_DROPPED_TYPE:     read_data = dropped_type;
      STAT_DROPPED_ZERO:     read_data = dropped_zero;
      STAT_MERGED_TICKS:     read_data = merged_ticks;
      STAT_INTERVAL_ENDS:    read_data = interval_ends;
      default:               read_data = 32'd0;
    endcase
  end

  always_comb begin
    response_data = '0;
    response_data[BEAT_TYPE_LSB +: 3] = BEAT_READ;
    response_data[BEAT_UNKNOWN_BIT] = table_unknown;
    response_data[BEAT_ID_LSB +: ID_W] = table_id;
    response_data[BEAT_TAG_LSB +: TAG_W] = head.tag;
    response_data[47:32] = head.count;
    response_data[31:0] = read_data;
  end

  assign response_valid = take_head && head_top_read;

  // ---------------------------------------------------------------------------------------------
  // ITEM REGISTER
  // ---------------------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= launch;
    end
  end

  // The fields load every cycle, and item_valid says when they mean something. A mark carries
  // its ID in the value field and the staged settings that become active behind it.
  always_ff @(posedge clk) begin
    item_mark               <= insert_mark;
    item_domain             <= head.domain;
    item_source             <= head.source;
    item_destination        <= head.destination;
    item_port               <= head.port;
    item_protocol           <= head.protocol;
    item_count              <= head.count;
    item_value              <= insert_mark ? end_id : head.value;
    item_tag                <= head.tag;
    item_merged             <= end_merges != 8'd0;
    item_source_prefix      <= staged_source_prefix;
    item_destination_prefix <= staged_destination_prefix;
    item_seed               <= staged_seed;

    if (head_query) begin
      item_op <= OP_QUERY;
    end else if (head_bank_read) begin
      item_op <= OP_READ;
    end else begin
      item_op <= OP_UPDATE;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // CHECKS
  // ---------------------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (tokens_q <= 4'(TOKENS));
      assert (!(response_valid && !response_ready));
    end
  end

endmodule
