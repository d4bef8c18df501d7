// Dequeue control, window compare, table read and registered hit select of the bank pipeline.
module fae_bank_lookup
  import fae_pkg::*;
#(
  parameter int CAM_DEPTH = 12
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         running,

  // queue head
  input  logic                         head_valid,
  input  logic                         head_mark,
  input  logic [1:0]                   head_op,
  input  logic [KEY_W-1:0]             head_key,
  input  logic [LEVEL_W-1:0]           head_level,
  input  logic [7:0]                   head_set,
  input  logic [INPKTS_W-1:0]          head_pkts,
  input  logic [31:0]                  head_payload,
  output logic                         dequeue,
  output logic                         access_dequeue,
  output logic                         swap,
  output logic                         mark_waited,

  // export slots and drain
  input  logic                         access_slot_ok,
  input  logic                         drain_idle,

  // write buffer
  input  logic [3:0]                   wb_valid,
  input  logic [3:0][7:0]              wb_set,
  input  logic [3:0]                   wb_way,
  input  logic [3:0][ENTRY_W-1:0]      wb_data,
  input  logic [2:0]                   wb_free_count,
  output logic [3:0]                   wb_drain_block,

  // accumulating copy
  output logic                         table_read,
  output logic [7:0]                   table_set,
  input  logic [1:0][ENTRY_W-1:0]      table_data,
  output logic [KEY_W+LEVEL_W-1:0]     cam_key,
  input  logic [CAM_DEPTH-1:0]         cam_hit,
  input  logic [PKTS_W+BYTES_W-1:0]    cam_counts,
  input  logic [CAM_DEPTH-1:0]         cam_free,
  output logic                         cam_allocate,
  output logic [3:0]                   cam_allocate_index,

  // write-back stage
  input  logic                         w_valid,
  input  logic [1:0]                   w_op,
  input  logic [KEY_W+LEVEL_W-1:0]     w_match_key,
  input  logic                         w_to_way,
  input  logic                         w_way,
  input  logic                         w_to_cam,
  input  logic [3:0]                   w_index,
  input  logic                         w_spill,

  // update stage
  output logic                         x_valid,
  output logic [1:0]                   x_op,
  output logic [KEY_W-1:0]             x_key,
  output logic [LEVEL_W-1:0]           x_level,
  output logic [7:0]                   x_set,
  output logic [INPKTS_W-1:0]          x_pkts,
  output logic [31:0]                  x_payload,
  output logic                         x_from_result,
  output logic                         x_from_prior,
  output logic                         x_from_hit,
  output logic [PKTS_W-1:0]            x_hit_pkts,
  output logic [BYTES_W-1:0]           x_hit_bytes,
  output logic                         x_to_way,
  output logic                         x_way,
  output logic                         x_to_cam,
  output logic [3:0]                   x_index,
  output logic                         x_spill,
  output logic                         x_cam_new
);

  localparam int MATCH_W = KEY_W + LEVEL_W;
  localparam int COUNT_LSB = ENTRY_PKTS_LSB;
  localparam int COUNT_W = PKTS_W + BYTES_W;

  // DEQUEUE STAGE

  logic [MATCH_W-1:0] head_match_key;
  logic               head_access;
  logic               head_table;      // update or query
  logic               s_valid;
  logic [1:0]         s_op;
  logic [KEY_W-1:0]   s_key;
  logic [LEVEL_W-1:0] s_level;
  logic [7:0]         s_set;
  logic [INPKTS_W-1:0] s_pkts;
  logic [31:0]        s_payload;
  logic               s_did_read;
  logic               s_from_x;
  logic               s_from_w;
  logic               s_set_in_x;      // set of the access that will be in X
  logic               s_set_in_w;      // set of the access that will be in W
  logic               s_update;
  logic               x_update;
  logic               w_update;
  logic               match_s;
  logic               match_x;
  logic               match_w;
  logic [3:0]         match_wb;
  logic               in_flight;
  logic               needs_read;
  logic [1:0]         writes_pending;
  logic               wb_room;
  logic               access_go;
  logic               mark_go;
  logic               pipe_empty;
  logic               mark_counted;

  assign head_match_key = {head_level, head_key};
  assign head_access    = head_valid && !head_mark;
  assign head_table     = !head_op[1];

  assign s_update = s_valid && (s_op == OP_UPDATE);
  assign x_update = x_valid && (x_op == OP_UPDATE);
  assign w_update = w_valid && (w_op == OP_UPDATE);

  // Window compare. Only updates are forwarding sources; a query ahead is passed over, so the
  // access behind it reads the table for itself.
  assign match_s = s_update && ({s_level, s_key} == head_match_key);
  assign match_x = x_update && ({x_level, x_key} == head_match_key);
  assign match_w = w_update && (w_match_key == head_match_key);

  for (genvar k = 0; k < 4; k++) begin : g_match_wb
    assign match_wb[k] = wb_valid[k] && (wb_data[k][MATCH_W-1:0] == head_match_key);
  end

  assign in_flight  = match_s || match_x || match_w;
  assign needs_read = head_table && !in_flight && !(|match_wb);

  // A reading access goes only while the free write-buffer entries exceed the writes in flight.
  // Accesses that follow one in flight or in the buffer reuse its entry and are not held.
  assign writes_pending = 2'(s_update) + 2'(x_update && x_to_way) + 2'(w_update && w_to_way);
  assign wb_room        = wb_free_count > 3'(writes_pending);

  assign access_go  = running && head_access && access_slot_ok && (!needs_read || wb_room);
  assign pipe_empty = !s_valid && !x_valid && !w_valid;
  assign mark_go    = running && head_valid && head_mark && pipe_empty && !(|wb_valid) && drain_idle;

  assign dequeue        = access_go || mark_go;
  assign access_dequeue = access_go;
  assign swap           = mark_go;
  assign table_read     = access_go && needs_read;
  assign table_set      = head_set;

  // An access found only in the write buffer reads no memory, so its entry stays one more cycle.
  assign wb_drain_block = (head_access && head_table && !in_flight) ? match_wb : '0;

  // Mark waits, counted once per mark
  // A wait is counted only with the pipeline empty, because a register read ahead of the mark
  // samples the counter in W.
  assign mark_waited = head_valid && head_mark && pipe_empty && !drain_idle && !mark_counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_counted <= 1'b0;
    end else if (mark_go) begin
      mark_counted <= 1'b0;
    end else if (mark_waited) begin
      mark_counted <= 1'b1;
    end
  end

  // Stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= access_go;
    end
  end

  // The set compares for in-flight allocations are made here, one cycle ahead of their use.
  always_ff @(posedge clk) begin
    s_op       <= head_op;
    s_key      <= head_key;
    s_level    <= head_level;
    s_set      <= head_set;
    s_pkts     <= head_pkts;
    s_payload  <= head_payload;
    s_did_read <= needs_read;
    s_from_x   <= match_s;
    s_from_w   <= match_x && !match_s;
    s_set_in_x <= head_set == s_set;
    s_set_in_w <= head_set == x_set;
  end

  // SELECT STAGE

  logic [MATCH_W-1:0]          s_match_key;
  logic [1:0]                  wb_override;
  logic [1:0][ENTRY_W-1:0]     way_data;
  logic [1:0]                  way_live;
  logic [1:0]                  way_hit;
  logic [1:0]                  way_taken;
  logic [1:0]                  way_free;
  logic                        found_way;
  logic                        found_cam;
  logic                        found;
  logic                        new_key;
  logic                        allocate_way;
  logic                        allocate_way_choice;
  logic                        allocate_cam;
  logic [3:0]                  cam_hit_index;
  logic [3:0]                  cam_free_index;
  logic [COUNT_W-1:0]          hit_counts;
  logic                        next_to_way;
  logic                        next_way;
  logic                        next_to_cam;
  logic [3:0]                  next_index;
  logic                        next_spill;

  assign s_match_key = {s_level, s_key};
  assign cam_key     = s_match_key;

  // Way data, with the write buffer in front of stale memory data. Memory data counts only
  // after a read; an access that read nothing still finds its key in a write-buffer entry of
  // its set.
  for (genvar w = 0; w < 2; w++) begin : g_way
    logic [3:0]         here;
    logic [ENTRY_W-1:0] buffered;

    always_comb begin
      buffered = '0;
      for (int k = 0; k < 4; k++) begin
        here[k]  = wb_valid[k] && (wb_way[k] == w[0]) && (wb_set[k] == s_set);
        buffered = buffered | ({ENTRY_W{here[k]}} & wb_data[k]);
      end
    end

    assign wb_override[w] = |here;
    assign way_data[w]    = wb_override[w] ? buffered : table_data[w];
    assign way_live[w]    = way_data[w][ENTRY_PKTS_LSB+:PKTS_W] != '0;
    assign way_hit[w]     = (s_did_read || wb_override[w]) && way_live[w] && (way_data[w][MATCH_W-1:0] == s_match_key);
    assign way_taken[w]   = (x_update && x_to_way && (x_way == w[0]) && s_set_in_x)
                         || (w_update && w_to_way && (w_way == w[0]) && s_set_in_w);
    assign way_free[w]    = !way_live[w] && !way_taken[w];
  end

  // CAM indices
  always_comb begin
    cam_hit_index = '0;
    for (int j = 0; j < CAM_DEPTH; j++) begin
      if (cam_hit[j]) begin
        cam_hit_index = cam_hit_index | 4'(j);
      end
    end
  end

  always_comb begin
    cam_free_index = '0;
    for (int j = CAM_DEPTH - 1; j >= 0; j--) begin
      if (cam_free[j]) begin
        cam_free_index = 4'(j);
      end
    end
  end

  // Allocation. A new key takes a free way (the key parity picks between two), else the lowest
  // free CAM entry, else it spills. In-flight allocations of the set count as taken.
  assign found_way = |way_hit;
  assign found_cam = |cam_hit;
  assign found     = found_way || found_cam;
  assign new_key   = s_did_read && !found;

  assign allocate_way        = new_key && (|way_free);
  assign allocate_way_choice = (&way_free) ? (^s_key) : way_free[1];
  assign allocate_cam        = new_key && !(|way_free) && (|cam_free);

  assign cam_allocate       = s_update && allocate_cam;
  assign cam_allocate_index = cam_free_index;

  // Destination. A follower takes the place of the access it follows, and spills with it.
  always_comb begin
    if (s_from_x) begin
      next_to_way = x_to_way;
      next_way    = x_way;
      next_to_cam = x_to_cam;
      next_index  = x_index;
      next_spill  = x_spill;
    end else if (s_from_w) begin
      next_to_way = w_to_way;
      next_way    = w_way;
      next_to_cam = w_to_cam;
      next_index  = w_index;
      next_spill  = w_spill;
    end else begin
      next_to_way = found_way || allocate_way;
      next_way    = found_way ? way_hit[1] : allocate_way_choice;
      next_to_cam = !found_way && (found_cam || allocate_cam);
      next_index  = found_cam ? cam_hit_index : cam_free_index;
      next_spill  = !found && !allocate_way && !allocate_cam;
    end
  end

  // Hit data. A spilled key is in no way or CAM entry, so its followers add to zero.
  assign hit_counts = cam_counts
                    | ({COUNT_W{way_hit[0]}} & way_data[0][COUNT_LSB+:COUNT_W])
                    | ({COUNT_W{way_hit[1]}} & way_data[1][COUNT_LSB+:COUNT_W]);

  // Stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= s_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_op          <= s_op;
    x_key         <= s_key;
    x_level       <= s_level;
    x_set         <= s_set;
    x_pkts        <= s_pkts;
    x_payload     <= s_payload;
    x_from_result <= s_from_x && !x_spill;
    x_from_prior  <= s_from_w && !w_spill;
    x_from_hit    <= !(s_from_x && !x_spill) && !(s_from_w && !w_spill);
    {x_hit_bytes, x_hit_pkts} <= hit_counts;
    x_to_way      <= (s_op == OP_UPDATE) && next_to_way;
    x_way         <= next_way;
    x_to_cam      <= (s_op == OP_UPDATE) && next_to_cam;
    x_index       <= next_index;
    x_spill       <= (s_op == OP_UPDATE) && next_spill;
    x_cam_new     <= cam_allocate;
  end

  // INVARIANTS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(s_valid && s_did_read && (s_from_x || s_from_w)));
      assert (!(s_valid && (&way_hit)));
      assert (!(s_valid && found_way && found_cam));
    end
  end

endmodule
