// Reference model and scoreboard of the flow aggregation engine testbench.
`timescale 1ns/1ps

package fae_tb_pkg;

  // FORMATS
  localparam int BANKS     = 8;
  localparam int SETS      = 256;
  localparam int CAM_DEPTH = 8;

  // A mark may be inserted ahead of records that were taken but still wait
  // in the ingress buffers, so the model stays this many records behind the
  // stream until the stream is known to be still.
  localparam int INGRESS_SLACK = 8;

  localparam logic [29:0] PKTS_MAX  = '1;
  localparam logic [47:0] BYTES_MAX = '1;

  localparam logic [49:0] HASH_ROW [11] = '{
    50'h2ba08121e4f14, 50'h23e70725652af, 50'h0ef941101a923, 50'h0f1ebf13c3217,
    50'h2ffc321b48eb1, 50'h3be280ded4a27, 50'h10f3c31cf77fc, 50'h2a1aca4b2edf7,
    50'h0dea4c508610d, 50'h06dcb9da7a465, 50'h342a7262ad5b2
  };

  localparam logic [255:0] ID_FIELD     = 256'hffffffff << 144;
  localparam logic [255:0] MERGED_FIELD = 256'h1 << 180;
  localparam logic [255:0] BANK_FIELD   = 256'h7 << 176;
  localparam logic [255:0] DATA_FIELD   = 256'hffffffff;

  // ERRORS
  int errors = 0;
  longint now = 0;

  function automatic void bench_error(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", now, text);
  endfunction

  // KEYS AND HASH
  function automatic logic [31:0] prefix_mask(logic [31:0] address, logic [5:0] length);
    if (length == 0) return '0;
    if (length >= 32) return address;
    return address & ~(32'hffffffff >> length);
  endfunction

  function automatic logic [47:0] flow_key(logic [255:0] beat, int level,
                                           logic [5:0] src_prefix, logic [5:0] dst_prefix);
    logic [15:0] domain;
    domain = beat[167:152];
    case (level)
      0: return {domain, prefix_mask(beat[151:120], src_prefix)};
      1: return {domain, prefix_mask(beat[119:88], dst_prefix)};
      2: return {domain, beat[55:48], 8'h00, beat[71:56]};
      default: return {domain, beat[151:136], beat[119:104]};
    endcase
  endfunction

  function automatic logic [10:0] fae_hash(logic [1:0] level, logic [47:0] key, logic [15:0] seed);
    logic [49:0] x;
    logic [49:0] y;
    logic [10:0] h;
    int rotation;
    x = {level, key};
    rotation = int'(seed[5:0]);
    if (rotation >= 50) rotation -= 50;
    y = (x << rotation) | (x >> (50 - rotation));
    for (int i = 0; i < 11; i++) h[i] = ^(y & HASH_ROW[i]);
    return h ^ seed[15:5];
  endfunction

  // RECORD BEATS
  function automatic logic [255:0] flow_beat(logic [15:0] domain, logic [31:0] source,
                                             logic [31:0] destination, logic [15:0] source_port,
                                             logic [15:0] destination_port, logic [7:0] protocol,
                                             logic [15:0] packets, logic [31:0] octets);
    logic [255:0] beat;
    beat = '0;
    beat[255:252] = 4'h1;
    beat[167:152] = domain;
    beat[151:120] = source;
    beat[119:88]  = destination;
    beat[87:72]   = source_port;
    beat[71:56]   = destination_port;
    beat[55:48]   = protocol;
    beat[47:32]   = packets;
    beat[31:0]    = octets;
    return beat;
  endfunction

  function automatic logic [255:0] write_beat(logic [15:0] address, logic [31:0] data);
    return {4'h2, 204'h0, address, data};
  endfunction

  function automatic logic [255:0] read_beat(logic [15:0] address, logic [15:0] tag);
    return {4'h3, 12'h0, tag, 176'h0, address, 32'h0};
  endfunction

  function automatic logic [255:0] query_beat(logic [47:0] key, logic [1:0] level, logic [15:0] tag);
    return {4'h4, 12'h0, tag, 174'h0, level, key};
  endfunction

  function automatic logic [255:0] make_beat(int kind, int bank, logic [31:0] interval,
                                             logic [15:0] tag, logic [127:0] payload,
                                             bit unknown, bit merged);
    logic [255:0] beat;
    beat = '0;
    beat[183:181] = 3'(kind);
    beat[180]     = merged;
    beat[179]     = unknown;
    beat[178:176] = 3'(bank);
    beat[175:144] = interval;
    beat[143:128] = tag;
    beat[127:0]   = payload;
    return beat;
  endfunction

  // SCOREBOARD ITEMS
  typedef struct packed {
    logic [255:0] data;
    logic [255:0] drained_low;   // aggregates seen per bank when a read was taken
  } op_t;

  typedef struct packed {
    logic [255:0] beat;          // interval ID left zero, the symbol gives it
    int           symbol;
    int           group;
    bit           cam;
    bit           merged_free;
    bit           bank_free;
    logic [31:0]  low;
    logic [31:0]  high;
  } expect_t;

  typedef struct packed {
    bit            known;
    int            position;     // stream index of the mark once known
    int            earliest;     // no record taken before the tick is behind it
    int            symbol;
    int            merged;       // 0, 1, or 2 when not predicted
    int            waits;        // finds the drain busy: 0 in no bank, 1 in every bank, 2 not predicted
  } mark_t;

  class fae_scoreboard;

    // model state
    logic [127:0] ways [BANKS][SETS][2];
    logic [127:0] cam [BANKS][CAM_DEPTH];
    int unsigned  bank_count [BANKS][6];
    logic [5:0]   staged_src, staged_dst, active_src, active_dst;
    logic [15:0]  staged_seed, active_seed;
    int unsigned  dropped_type, dropped_zero, interval_ends;
    int unsigned  waits_low [BANKS];
    int unsigned  waits_high [BANKS];
    int           table_symbol;
    bit           table_unknown;
    longint       table_packets;
    int           group;

    // interval IDs
    logic [31:0]  symbol_value [int];
    int           next_symbol;
    logic [31:0]  last_bound;
    bit           any_bound;
    bit           tick_sent [logic [31:0]];
    int unsigned  ticks;

    // stream
    op_t          ops [$];
    int           op_next;
    bit           still;
    mark_t        marks [$];

    // expected and observed beats
    expect_t      exp_agg [BANKS][$];
    expect_t      exp_access [BANKS][$];
    expect_t      exp_end [$];
    expect_t      exp_read [int];
    logic [255:0] obs_agg [BANKS][$];
    logic [255:0] obs_access [BANKS][$];
    logic [255:0] obs_end [$];
    logic [255:0] obs_read [int];
    longint       level0_sum [logic [32:0]];
    int unsigned  agg_seen [BANKS];
    logic [31:0]  read_result [int];
    int unsigned  ends_matched;
    int unsigned  beats_seen;
    int unsigned  spills_seen;
    bit           verbose;

    function new();
      next_symbol = 0;
      group = 0;
      ticks = 0;
      ends_matched = 0;
      beats_seen = 0;
      spills_seen = 0;
      last_bound = '0;
      verbose = 1'b0;
      reset();
    endfunction

    // RESET
    function void reset();
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          ways[b][s][0] = '0;
          ways[b][s][1] = '0;
        end
        for (int c = 0; c < CAM_DEPTH; c++) cam[b][c] = '0;
        for (int i = 0; i < 6; i++) bank_count[b][i] = 0;
        exp_agg[b].delete();
        exp_access[b].delete();
        obs_agg[b].delete();
        obs_access[b].delete();
        agg_seen[b] = 0;
        waits_low[b] = 0;
        waits_high[b] = 0;
      end
      staged_src = 6'd32;
      staged_dst = 6'd32;
      staged_seed = '0;
      active_src = 6'd32;
      active_dst = 6'd32;
      active_seed = '0;
      dropped_type = 0;
      dropped_zero = 0;
      interval_ends = 0;
      table_packets = 0;
      exp_end.delete();
      exp_read.delete();
      obs_end.delete();
      obs_read.delete();
      level0_sum.delete();
      read_result.delete();
      ops.delete();
      marks.delete();
      op_next = 0;
      still = 1'b1;
      next_symbol++;
      table_symbol = next_symbol;
      symbol_value[table_symbol] = '0;
      table_unknown = 1'b1;
      any_bound = 1'b0;
    endfunction

    // STREAM INPUT
    function void accept(logic [255:0] data);
      op_t op;
      op.data = data;
      op.drained_low = '0;
      for (int b = 0; b < BANKS; b++) op.drained_low[32*b +: 32] = agg_seen[b];
      ops.push_back(op);
      still = 1'b0;
    endfunction

    function void note_tick(logic [31:0] interval);
      tick_sent[interval] = 1'b1;
      ticks++;
    endfunction

    // The mark sits at the current end of the stream.
    function void mark_known(logic [31:0] interval, int merged, int waits = 0);
      mark_t mark;
      mark.known = 1'b1;
      mark.position = ops.size();
      mark.earliest = ops.size();
      next_symbol++;
      mark.symbol = next_symbol;
      symbol_value[next_symbol] = interval;
      mark.merged = merged;
      mark.waits = waits;
      marks.push_back(mark);
      if (verbose) $display("cycle %0d: mark of %h at %0d", now, interval, mark.position);
    endfunction

    // The mark lands somewhere behind the current end of the stream; the
    // drained counts of the table it closes place it.
    function void mark_pending(logic [31:0] interval, bit bound, int merged, int waits = 2);
      mark_t mark;
      mark.known = 1'b0;
      mark.position = -1;
      mark.earliest = (ops.size() - INGRESS_SLACK > op_next) ? ops.size() - INGRESS_SLACK : op_next;
      next_symbol++;
      mark.symbol = next_symbol;
      if (bound) symbol_value[next_symbol] = interval;
      mark.merged = merged;
      mark.waits = waits;
      marks.push_back(mark);
      if (verbose) $display("cycle %0d: mark of %h after %0d", now, interval, mark.earliest);
    endfunction

    function bit unresolved();
      foreach (marks[i]) if (!marks[i].known) return 1'b1;
      return 1'b0;
    endfunction

    // Marks that never came (merged ticks) are dropped once the engine is idle.
    function void drop_unresolved();
      while (marks.size() > 0 && !marks[marks.size() - 1].known) marks.pop_back();
    endfunction

    // MODEL
    function logic [127:0] add_counts(logic [127:0] entry, logic [15:0] packets, logic [31:0] octets);
      logic [30:0] sum_packets;
      logic [48:0] sum_octets;
      sum_packets = {1'b0, entry[79:50]} + 31'(packets);
      sum_octets = {1'b0, entry[127:80]} + 49'(octets);
      entry[79:50] = sum_packets[30] ? PKTS_MAX : sum_packets[29:0];
      entry[127:80] = sum_octets[48] ? BYTES_MAX : sum_octets[47:0];
      return entry;
    endfunction

    function void count(int bank, int index);
      if (bank_count[bank][index] != 32'hffffffff) bank_count[bank][index]++;
    endfunction

    function void expect_access(int bank, logic [255:0] beat);
      expect_t item;
      item = '0;
      item.beat = beat;
      item.symbol = table_symbol;
      exp_access[bank].push_back(item);
    endfunction

    function void update(logic [47:0] key, logic [1:0] level, logic [15:0] packets, logic [31:0] octets);
      logic [10:0] place;
      int bank;
      int set;
      int free;
      logic [127:0] entry;
      place = fae_hash(level, key, active_seed);
      bank = int'(place[2:0]);
      set = int'(place[10:3]);
      for (int w = 0; w < 2; w++) begin
        if (ways[bank][set][w][79:50] != 0 && ways[bank][set][w][49:0] == {level, key}) begin
          ways[bank][set][w] = add_counts(ways[bank][set][w], packets, octets);
          count(bank, 0);
          return;
        end
      end
      for (int c = 0; c < CAM_DEPTH; c++) begin
        if (cam[bank][c][79:50] != 0 && cam[bank][c][49:0] == {level, key}) begin
          cam[bank][c] = add_counts(cam[bank][c], packets, octets);
          count(bank, 0);
          return;
        end
      end
      entry = {16'h0, octets, 14'h0, packets, level, key};
      if (ways[bank][set][0][79:50] == 0 && ways[bank][set][1][79:50] == 0) begin
        ways[bank][set][^key] = entry;
        count(bank, 0);
        return;
      end
      for (int w = 0; w < 2; w++) begin
        if (ways[bank][set][w][79:50] == 0) begin
          ways[bank][set][w] = entry;
          count(bank, 0);
          return;
        end
      end
      for (int c = 0; c < CAM_DEPTH; c++) begin
        if (cam[bank][c][79:50] == 0) begin
          cam[bank][c] = entry;
          count(bank, 0);
          count(bank, 2);
          return;
        end
      end
      count(bank, 1);
      expect_access(bank, make_beat(2, bank, '0, '0, entry, table_unknown, 1'b0));
    endfunction

    function void register_read(op_t op);
      logic [15:0] address;
      logic [15:0] tag;
      expect_t item;
      int bank;
      int index;
      address = op.data[47:32];
      tag = op.data[239:224];
      item = '0;
      item.symbol = table_symbol;
      item.low = '0;
      item.high = '0;
      bank = 0;
      if (address >= 16'h1000 && address < 16'h1080) begin
        bank = int'(address[6:4]);
        index = int'(address[3:0]);
        if (index == 3) begin
          item.low = op.drained_low[32*bank +: 32];
          item.high = bank_count[bank][3];
        end else if (index == 4) begin
          item.low = waits_low[bank];
          item.high = waits_high[bank];
        end else if (index < 6) begin
          item.low = bank_count[bank][index];
          item.high = bank_count[bank][index];
        end else begin
          item.bank_free = 1'b1;
        end
      end else if (address >= 16'h1000) begin
        item.bank_free = 1'b1;
        bank = int'(address[6:4]);
      end else begin
        case (address)
          16'h0000: item.low = 32'(staged_src);
          16'h0001: item.low = 32'(staged_dst);
          16'h0002: item.low = 32'(staged_seed);
          16'h0004: item.low = 32'(active_src);
          16'h0005: item.low = 32'(active_dst);
          16'h0006: item.low = 32'(active_seed);
          16'h0010: item.low = dropped_type;
          16'h0011: item.low = dropped_zero;
          16'h0012: item.high = ticks;
          16'h0013: item.low = interval_ends;
          default: item.low = '0;
        endcase
        if (address != 16'h0012) item.high = item.low;
      end
      item.beat = make_beat(4, bank, '0, tag, {80'h0, address, 32'h0}, table_unknown, 1'b0);
      if (exp_read.exists(int'(tag))) bench_error($sformatf("read tag %h used twice", tag));
      exp_read[int'(tag)] = item;
      match_read(int'(tag));
    endfunction

    function void process(op_t op);
      logic [255:0] data;
      logic [47:0] key;
      logic [10:0] place;
      int bank;
      int set;
      logic [127:0] entry;
      data = op.data;
      case (data[255:252])
        4'h1: begin
          if (data[47:32] == 0) begin
            if (dropped_zero != 32'hffffffff) dropped_zero++;
          end else begin
            table_packets += longint'(data[47:32]);
            for (int level = 0; level < 4; level++)
              update(flow_key(data, level, active_src, active_dst), 2'(level), data[47:32], data[31:0]);
          end
        end
        4'h2: begin
          case (data[47:32])
            16'h0000: staged_src = data[5:0];
            16'h0001: staged_dst = data[5:0];
            16'h0002: staged_seed = data[15:0];
            default: ;
          endcase
        end
        4'h3: register_read(op);
        4'h4: begin
          key = data[47:0];
          place = fae_hash(data[49:48], key, active_seed);
          bank = int'(place[2:0]);
          set = int'(place[10:3]);
          entry = {80'h0, data[49:48], key};
          for (int w = 0; w < 2; w++)
            if (ways[bank][set][w][79:50] != 0 && ways[bank][set][w][49:0] == data[49:0])
              entry = ways[bank][set][w];
          for (int c = 0; c < CAM_DEPTH; c++)
            if (cam[bank][c][79:50] != 0 && cam[bank][c][49:0] == data[49:0])
              entry = cam[bank][c];
          count(bank, 5);
          expect_access(bank, make_beat(3, bank, '0, data[239:224], entry, table_unknown, 1'b0));
        end
        default: begin
          if (dropped_type != 32'hffffffff) dropped_type++;
        end
      endcase
    endfunction

    function void apply_mark(mark_t mark);
      expect_t item;
      group++;
      if (verbose) $display("cycle %0d: mark applied at %0d", now, op_next);
      for (int b = 0; b < BANKS; b++) begin
        if (mark.waits == 1 && waits_low[b] != 32'hffffffff) waits_low[b]++;
        if (mark.waits != 0 && waits_high[b] != 32'hffffffff) waits_high[b]++;
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < 2; w++) begin
            if (ways[b][s][w][79:50] != 0) begin
              item = '0;
              item.beat = make_beat(1, b, '0, '0, ways[b][s][w], table_unknown, 1'b0);
              item.symbol = table_symbol;
              item.group = group;
              exp_agg[b].push_back(item);
              ways[b][s][w] = '0;
              count(b, 3);
            end
          end
        end
        for (int c = 0; c < CAM_DEPTH; c++) begin
          if (cam[b][c][79:50] != 0) begin
            item = '0;
            item.beat = make_beat(1, b, '0, '0, cam[b][c], table_unknown, 1'b0);
            item.symbol = table_symbol;
            item.group = group;
            item.cam = 1'b1;
            exp_agg[b].push_back(item);
            cam[b][c] = '0;
            count(b, 3);
          end
        end
      end
      item = '0;
      item.beat = make_beat(5, 0, '0, '0, '0, table_unknown, mark.merged == 1);
      item.symbol = table_symbol;
      item.group = group;
      item.merged_free = (mark.merged > 1);
      exp_end.push_back(item);
      if (interval_ends != 32'hffffffff) interval_ends++;
      active_src = staged_src;
      active_dst = staged_dst;
      active_seed = staged_seed;
      table_symbol = mark.symbol;
      table_unknown = 1'b0;
      table_packets = 0;
    endfunction

    // Process the stream up to the first mark whose place is not known yet.
    function void advance();
      while (1) begin
        if (marks.size() > 0 && marks[0].known && marks[0].position <= op_next) begin
          apply_mark(marks.pop_front());
        end else if (op_next < ops.size() && (still || op_next < ops.size() - INGRESS_SLACK) &&
                     (marks.size() == 0 || marks[0].known || op_next < marks[0].earliest)) begin
          process(ops[op_next]);
          op_next++;
        end else begin
          break;
        end
      end
    endfunction

    // The first unmatched interval-end beat closes the table of the first
    // pending mark: find the stream point whose level 0 packets match.
    function void resolve();
      longint drained;
      longint total;
      int position;
      logic [255:0] beat;
      if (marks.size() == 0 || marks[0].known || obs_end.size() == 0 || exp_end.size() != 0) return;
      advance();
      while (op_next < marks[0].earliest && op_next < ops.size()) begin
        process(ops[op_next]);
        op_next++;
      end
      beat = obs_end[0];
      drained = level0_sum.exists({beat[179], beat[175:144]}) ? level0_sum[{beat[179], beat[175:144]}] : 0;
      total = table_packets;
      position = op_next;
      while (total < drained && position < ops.size()) begin
        if (ops[position].data[255:252] == 4'h1) total += longint'(ops[position].data[47:32]);
        position++;
      end
      if (total != drained) begin
        bench_error($sformatf("interval-end beat %h: no stream point gives %0d level 0 packets (%0d at %0d)",
                              beat, drained, total, position));
        position = ops.size();
      end
      marks[0].known = 1'b1;
      marks[0].position = position;
      if (verbose) $display("cycle %0d: mark placed at %0d by %0d level 0 packets", now, position, drained);
    endfunction

    // COMPARISON
    function bit same(expect_t item, logic [255:0] beat, bit claim);
      logic [255:0] mask;
      logic [31:0] interval;
      mask = ~ID_FIELD;
      if (item.merged_free) mask &= ~MERGED_FIELD;
      if (item.bank_free) begin
        mask &= ~BANK_FIELD;
        if (beat[178:176] != 0 && beat[178:176] != item.beat[178:176]) return 1'b0;
      end
      if (item.beat[183:181] == 3'd4) begin
        mask &= ~DATA_FIELD;
        if (beat[31:0] < item.low || beat[31:0] > item.high) return 1'b0;
      end
      if ((beat & mask) != (item.beat & mask)) return 1'b0;
      interval = beat[175:144];
      if (symbol_value.exists(item.symbol)) return symbol_value[item.symbol] == interval;
      if (!tick_sent.exists(interval) || (any_bound && interval <= last_bound)) return 1'b0;
      if (claim) begin
        symbol_value[item.symbol] = interval;
        last_bound = interval;
        any_bound = 1'b1;
      end
      return 1'b1;
    endfunction

    function string show(expect_t item);
      return $sformatf("%h (interval %s)", item.beat,
                       symbol_value.exists(item.symbol) ? $sformatf("%h", symbol_value[item.symbol]) : "open");
    endfunction

    function void match_read(int tag);
      if (!exp_read.exists(tag) || !obs_read.exists(tag)) return;
      if (!same(exp_read[tag], obs_read[tag], 1'b1))
        bench_error($sformatf("read response %h, expected %s data %h..%h", obs_read[tag],
                              show(exp_read[tag]), exp_read[tag].low, exp_read[tag].high));
      exp_read.delete(tag);
      obs_read.delete(tag);
    endfunction

    function void match_aggregates(int b);
      int found;
      while (obs_agg[b].size() > 0 && exp_agg[b].size() > 0) begin
        if (!exp_agg[b][0].cam) begin
          if (!same(exp_agg[b][0], obs_agg[b][0], 1'b1))
            bench_error($sformatf("bank %0d aggregate %h, expected %s", b, obs_agg[b][0], show(exp_agg[b][0])));
          void'(exp_agg[b].pop_front());
        end else begin
          found = -1;
          for (int i = 0; i < exp_agg[b].size() && exp_agg[b][i].cam && exp_agg[b][i].group == exp_agg[b][0].group; i++) begin
            if (found < 0 && same(exp_agg[b][i], obs_agg[b][0], 1'b1)) found = i;
          end
          if (found < 0) begin
            bench_error($sformatf("bank %0d aggregate %h matches no CAM entry, first expected %s",
                                  b, obs_agg[b][0], show(exp_agg[b][0])));
            found = 0;
          end
          exp_agg[b].delete(found);
        end
        void'(obs_agg[b].pop_front());
      end
    endfunction

    function void match_all();
      for (int b = 0; b < BANKS; b++) begin
        match_aggregates(b);
        while (obs_access[b].size() > 0 && exp_access[b].size() > 0) begin
          if (!same(exp_access[b][0], obs_access[b][0], 1'b1))
            bench_error($sformatf("bank %0d beat %h, expected %s", b, obs_access[b][0], show(exp_access[b][0])));
          void'(exp_access[b].pop_front());
          void'(obs_access[b].pop_front());
        end
      end
      while (obs_end.size() > 0 && exp_end.size() > 0) begin
        for (int b = 0; b < BANKS; b++)
          if (exp_agg[b].size() > 0 && exp_agg[b][0].group <= exp_end[0].group)
            bench_error($sformatf("interval-end beat %h before aggregate %s of its table", obs_end[0], show(exp_agg[b][0])));
        if (!same(exp_end[0], obs_end[0], 1'b1))
          bench_error($sformatf("interval-end beat %h, expected %s", obs_end[0], show(exp_end[0])));
        if (verbose) $display("cycle %0d: interval end %h", now, obs_end[0]);
        void'(exp_end.pop_front());
        void'(obs_end.pop_front());
        ends_matched++;
        resolve();
        advance();
        for (int b = 0; b < BANKS; b++) match_aggregates(b);
      end
    endfunction

    // EXPORT OUTPUT
    function void observe(logic [255:0] beat);
      int kind;
      int bank;
      kind = int'(beat[183:181]);
      bank = int'(beat[178:176]);
      beats_seen++;
      if (beat[255:184] != 0) bench_error($sformatf("export beat %h: bits 255:184 not zero", beat));
      if (kind != 5 && beat[180]) bench_error($sformatf("export beat %h: merged flag outside an interval end", beat));
      if ((kind == 1 || kind == 2) && beat[143:128] != 0) bench_error($sformatf("export beat %h: tag not zero", beat));
      if ((kind == 1 || kind == 2) && beat[79:50] == 0) bench_error($sformatf("export beat %h: free entry", beat));
      if (kind == 5 && (beat[178:176] != 0 || beat[143:0] != 0))
        bench_error($sformatf("interval-end beat %h: bank, tag or payload not zero", beat));
      if (beat[179] && beat[175:144] != 0) bench_error($sformatf("export beat %h: unknown ID not zero", beat));
      case (kind)
        1: begin
          obs_agg[bank].push_back(beat);
          agg_seen[bank]++;
          if (beat[49:48] == 0) level0_sum[{beat[179], beat[175:144]}] += longint'(beat[79:50]);
        end
        2: begin
          obs_access[bank].push_back(beat);
          spills_seen++;
          if (beat[49:48] == 0) level0_sum[{beat[179], beat[175:144]}] += longint'(beat[79:50]);
        end
        3: obs_access[bank].push_back(beat);
        4: begin
          if (obs_read.exists(int'(beat[143:128])))
            bench_error($sformatf("read response %h: tag seen twice", beat));
          obs_read[int'(beat[143:128])] = beat;
          read_result[int'(beat[143:128])] = beat[31:0];
          match_read(int'(beat[143:128]));
        end
        5: obs_end.push_back(beat);
        default: bench_error($sformatf("export beat %h: type %0d", beat, kind));
      endcase
    endfunction

    function void step();
      resolve();
      advance();
      match_all();
    endfunction

    // STATUS
    function int unsigned marks_open();
      return marks.size() + exp_end.size();
    endfunction

    function bit idle();
      if (op_next != ops.size() || marks.size() != 0 || exp_end.size() != 0 || obs_end.size() != 0) return 1'b0;
      if (exp_read.num() != 0 || obs_read.num() != 0) return 1'b0;
      for (int b = 0; b < BANKS; b++)
        if (exp_agg[b].size() || obs_agg[b].size() || exp_access[b].size() || obs_access[b].size()) return 1'b0;
      return 1'b1;
    endfunction

    function void report_open();
      $display("open: ops %0d/%0d marks %0d ends %0d/%0d reads %0d/%0d", op_next, ops.size(), marks.size(),
               exp_end.size(), obs_end.size(), exp_read.num(), obs_read.num());
      for (int b = 0; b < BANKS; b++)
        if (exp_agg[b].size() || obs_agg[b].size() || exp_access[b].size() || obs_access[b].size())
          $display("open: bank %0d aggregates %0d/%0d others %0d/%0d", b, exp_agg[b].size(), obs_agg[b].size(),
                   exp_access[b].size(), obs_access[b].size());
      foreach (marks[i])
        $display("open: mark %0d %s at %0d, not before %0d, interval %s", i, marks[i].known ? "placed" : "unplaced",
                 marks[i].position, marks[i].earliest,
                 symbol_value.exists(marks[i].symbol) ? $sformatf("%h", symbol_value[marks[i].symbol]) : "open");
      foreach (exp_read[tag]) $display("open: read %s", show(exp_read[tag]));
      foreach (obs_read[tag]) $display("open: read response %h", obs_read[tag]);
      for (int b = 0; b < BANKS; b++) begin
        if (exp_agg[b].size()) $display("open: bank %0d first aggregate %s", b, show(exp_agg[b][0]));
        if (obs_agg[b].size()) $display("open: bank %0d first aggregate seen %h", b, obs_agg[b][0]);
        if (exp_access[b].size()) $display("open: bank %0d first beat %s", b, show(exp_access[b][0]));
        if (obs_access[b].size()) $display("open: bank %0d first beat seen %h", b, obs_access[b][0]);
      end
    endfunction

  endclass

endpackage
