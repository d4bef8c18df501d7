// Self-checking top-level testbench of the flow aggregation engine.
`timescale 1ns/1ps

module fae_tb;
  import fae_tb_pkg::*;

  // CLOCKS AND PORTS
  real          period_ns = 1.0;
  logic         clk = 1'b0;
  logic         ts_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ts_rst_n = 1'b0;
  logic         ts_tick = 1'b0;
  logic [31:0]  ts_interval_id = '0;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [255:0] rec_data = '0;
  logic         exp_valid;
  logic         exp_ready = 1'b0;
  logic [255:0] exp_data;
  logic [106:0] scan_in = '0;
  logic [106:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #3.2 ts_clk = ~ts_clk;
  end

  // The design's own assertions are judged only once the power-on reset has passed its
  // synchronizer and distribution stages, because until then the flops hold power-up values.
  initial begin
    $assertoff;
    repeat (7) @(posedge clk);
    $asserton;
  end

  fae_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ts_clk         (ts_clk),
    .ts_rst_n       (ts_rst_n),
    .ts_tick        (ts_tick),
    .ts_interval_id (ts_interval_id),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .exp_valid      (exp_valid),
    .exp_ready      (exp_ready),
    .exp_data       (exp_data),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  fae_scoreboard sb = new();

  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  logic [255:0] send_q [$];
  int           ready_mode = READY_LOW;
  int           ready_percent = 50;
  int           valid_percent = 100;
  longint       cycle = 0;
  longint       transfers = 0;
  longint       last_transfer = 0;
  int           max_errors = 1;
  logic [63:0]  random_state = 64'h9e3779b97f4a7c15;
  int           reset_edges = 0;
  bit           clearing = 1'b1;
  int           clear_cycles = 0;
  bit           stalled = 1'b0;
  logic [255:0] stalled_data;
  int           burst_left = 0;
  bit           case_logging = 1'b0;
  logic [255:0] case_seen [$];
  int           quiet_cycles = 0;
  logic [15:0]  next_tag = 16'h0001;
  logic [31:0]  next_interval = 32'h0000_1000;
  bit           feeding = 1'b0;
  longint       watch_count = -1;
  longint       watch_cycle = 0;
  logic [255:0] last_sent;
  int           feed_kind = 0;
  bit           fair_window = 1'b0;
  int           fair_beats [8];
  int           fair_total = 0;
  int           fair_idle = 0;
  int           fair_responses = 0;
  int           own_read_bank [int];    // reads checked by the test itself, by tag
  logic [255:0] own_responses [$];

  // RANDOM NUMBERS
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  // PORT MONITOR AND DRIVER
  always @(posedge clk) begin
    cycle++;
    fae_tb_pkg::now = cycle;

    if (!rst_n) begin
      reset_edges++;
      clearing = 1'b1;
      clear_cycles = 0;
      if (reset_edges >= 4 && (rec_ready || exp_valid))
        bench_error($sformatf("rec_ready %b exp_valid %b at edge %0d of rst_n", rec_ready, exp_valid, reset_edges));
    end else begin
      reset_edges = 0;
      if (clearing) begin
        clear_cycles++;
        if (exp_valid) bench_error("exp_valid high before the table clear ended");
        if (rec_ready) begin
          clearing = 1'b0;
          if (clear_cycles < 256) bench_error($sformatf("rec_ready rose %0d cycles after rst_n, before the table clear", clear_cycles));
        end else if (clear_cycles > 2000) begin
          bench_error("rec_ready stays low after rst_n");
          clear_cycles = 0;
        end
      end
    end

    // record port
    if (rec_valid && rec_ready && reset_edges != 0 && reset_edges < 4) begin
      transfers++;
    end else if (rec_valid && rec_ready && !clearing) begin
      if (!(rec_data[255:252] == 4'h3 && own_read_bank.exists(int'(rec_data[239:224])))) sb.accept(rec_data);
      transfers++;
      last_transfer = cycle;
      if (transfers == watch_count) watch_cycle = cycle;
    end

    // export port
    if (!clearing && reset_edges == 0) begin
      if (stalled && (!exp_valid || exp_data != stalled_data))
        bench_error($sformatf("export beat %h changed to %b/%h while stalled", stalled_data, exp_valid, exp_data));
      if (exp_valid && exp_ready) begin
        if (exp_data[183:181] == 3'd4 && own_read_bank.exists(int'(exp_data[143:128])))
          own_responses.push_back(exp_data);
        else
          sb.observe(exp_data);
        if (case_logging) case_seen.push_back(exp_data);
      end
      if (fair_window && exp_ready) begin
        if (exp_valid && exp_data[183:181] == 3'd1) begin
          fair_beats[exp_data[178:176]]++;
          fair_total++;
        end else begin
          fair_idle++;
        end
        if (exp_valid && exp_data[183:181] == 3'd4) fair_responses++;
      end
      stalled = exp_valid && !exp_ready;
      stalled_data = exp_data;
      quiet_cycles = exp_valid ? 0 : quiet_cycles + 1;
    end else begin
      stalled = 1'b0;
      quiet_cycles = 0;
    end
    if (reset_edges == 3) sb.reset();
    sb.step();

    if (fae_tb_pkg::errors >= max_errors) begin
      $display("BENCH FAIL after %0d errors", fae_tb_pkg::errors);
      $finish;
    end

    // next record beat
    if (!rec_valid || rec_ready) begin
      if (send_q.size() > 0 && (valid_percent >= 100 || below(100) < valid_percent)) begin
        rec_valid <= 1'b1;
        rec_data <= send_q.pop_front();
      end else begin
        rec_valid <= 1'b0;
        rec_data <= {random32(), random32(), 192'h0};
      end
    end

    // export sink
    case (ready_mode)
      READY_ALWAYS: exp_ready <= 1'b1;
      READY_LOW:    exp_ready <= 1'b0;
      READY_RANDOM: exp_ready <= below(100) < ready_percent;
      default: begin
        if (burst_left == 0) burst_left = 1 + below(200);
        burst_left--;
        if (burst_left == 0) exp_ready <= !exp_ready;
      end
    endcase
  end

  // WATCHDOG
  longint limit_cycles = 150000;

  always @(posedge clk) begin
    if (cycle > limit_cycles) begin
      bench_error($sformatf("watchdog after %0d cycles", cycle));
      sb.report_open();
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // SEQUENCE HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(logic [255:0] beat);
    send_q.push_back(beat);
  endtask

  task automatic drain_sends();
    int guard;
    guard = 0;
    while (send_q.size() != 0 || rec_valid) begin
      @(posedge clk);
      guard = (rec_valid && rec_ready) ? 0 : guard + 1;
      if (guard == 20000) bench_error("record stream stuck");
    end
  endtask

  // With nothing sent for a while every record taken is behind the ingress
  // buffers, so the model may catch up with the stream.
  task automatic settle();
    wait_cycles(64);
    sb.still = 1'b1;
  endtask

  task automatic quiet();
    int guard;
    drain_sends();
    settle();
    guard = 0;
    while (!(sb.idle() && quiet_cycles >= 32 && !clearing)) begin
      @(posedge clk);
      guard++;
      if (guard == 20000) begin
        bench_error("engine does not settle");
        sb.report_open();
      end
    end
    guard = 0;
    while (!rec_ready && guard < 500) begin
      @(posedge clk);
      guard++;
    end
    if (!rec_ready) bench_error("rec_ready stays low while the engine is idle");
  endtask

  function automatic logic [15:0] take_tag();
    next_tag = next_tag + 1;
    return next_tag;
  endfunction

  function automatic logic [31:0] take_interval();
    next_interval = next_interval + 32'd1 + 32'(below(3));
    return next_interval;
  endfunction

  task automatic drive_tick(logic [31:0] interval);
    @(negedge ts_clk);
    ts_tick = 1'b1;
    ts_interval_id = interval;
    @(negedge ts_clk);
    ts_tick = 1'b0;
    ts_interval_id = random32();
  endtask

  // A mark placed in a quiet stream: the tick waits for every earlier
  // interval end, so that the mark is inserted at once.
  task automatic tick_known(logic [31:0] interval, int merged = 0);
    int guard;
    drain_sends();
    settle();
    guard = 0;
    while (sb.marks_open() != 0) begin
      @(posedge clk);
      guard++;
      if (guard == 50000) begin
        bench_error("interval end does not come");
        sb.report_open();
      end
    end
    wait_cycles(2);
    sb.note_tick(interval);
    drive_tick(interval);
    wait_cycles(60);
    sb.mark_known(interval, merged);
  endtask

  // A mark under load; only records may follow it until it is placed.
  task automatic tick_load(logic [31:0] interval, bit bound = 1'b1, int merged = 0);
    sb.note_tick(interval);
    sb.mark_pending(interval, bound, merged);
    drive_tick(interval);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    logic [15:0] tag;
    int guard;
    tag = take_tag();
    send(read_beat(address, tag));
    guard = 0;
    while (!sb.read_result.exists(int'(tag))) begin
      @(posedge clk);
      guard++;
      if (guard == 50000) begin
        bench_error($sformatf("no response to the read of %h", address));
        break;
      end
    end
    data = sb.read_result.exists(int'(tag)) ? sb.read_result[int'(tag)] : '0;
    sb.read_result.delete(int'(tag));
  endtask

  task automatic read_all_registers();
    logic [15:0] addresses [$];
    addresses = '{16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h0005, 16'h0006, 16'h0007,
                  16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014, 16'h0fff, 16'h1080, 16'hffff};
    foreach (addresses[i]) send(read_beat(addresses[i], take_tag()));
    for (int b = 0; b < BANKS; b++)
      for (int index = 0; index < 7; index++)
        send(read_beat(16'h1000 + 16'(16 * b + index), take_tag()));
  endtask

  task automatic ports_open();
    int guard;
    guard = 0;
    while (clearing || !rst_n) begin
      @(posedge clk);
      guard++;
      if (guard == 20000) bench_error("ports stay closed");
    end
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(cycles);
    #(period_ns * 0.45);
    rst_n = 1'b1;
  endtask

  task automatic ts_reset(int edges);
    @(negedge ts_clk);
    ts_rst_n = 1'b0;
    repeat (edges) @(negedge ts_clk);
    ts_rst_n = 1'b1;
  endtask

  // TRAFFIC
  localparam int FLOWS = 256;

  logic [15:0] flow_domain [FLOWS];
  logic [31:0] flow_source [FLOWS];
  logic [31:0] flow_destination [FLOWS];
  logic [15:0] flow_port [FLOWS];
  logic [7:0]  flow_protocol [FLOWS];
  int          flow_count = 224;
  logic [15:0] hot_port [16];
  logic [5:0]  gen_src_prefix = 6'd32;
  logic [5:0]  gen_dst_prefix = 6'd32;

  task automatic make_flows(int count, logic [15:0] domain);
    flow_count = count;
    for (int f = 0; f < count; f++) begin
      flow_domain[f] = domain + 16'(below(3));
      flow_source[f] = random32();
      flow_destination[f] = random32();
      flow_port[f] = 16'(random32());
      flow_protocol[f] = below(2) ? 8'd6 : 8'd17;
    end
  endtask

  // Ports whose level 2 keys fill one set of one bank, for spills.
  task automatic make_hot_ports(logic [15:0] seed);
    int found;
    logic [10:0] place;
    found = 0;
    for (int port = 0; port < 65536 && found < 16; port++) begin
      place = fae_hash(2'd2, {16'h0077, 8'd17, 8'h00, 16'(port)}, seed);
      if (place == 11'h0a9) begin
        hot_port[found] = 16'(port);
        found++;
      end
    end
    if (found < 16) bench_error("no hot set found");
  endtask

  function automatic logic [255:0] population_record();
    int f;
    f = below(flow_count);
    return flow_beat(flow_domain[f], flow_source[f], flow_destination[f], 16'(random32()), flow_port[f],
                     flow_protocol[f], 16'(1 + below(64)), random32() >> below(24));
  endfunction

  // A new key whose level 2 key falls in one bank.
  function automatic logic [255:0] bank_record(int bank);
    logic [255:0] beat;
    do begin
      beat = flow_beat(16'h0066, random32(), 32'h0c000001, 16'h1, 16'(random32()), 8'd6, 16'h1, 32'h40);
    end while (fae_hash(2'd2, flow_key(beat, 2, 6'd32, 6'd32), 16'h0) % 8 != 11'(bank));
    return beat;
  endfunction

  function automatic logic [255:0] fresh_record();
    return flow_beat(16'h0055 | (16'(random32()) & 16'hff00), random32(), random32(), 16'(random32()), 16'(random32()), 8'(random32()),
                     16'(1 + below(4)), 32'(below(1500)));
  endfunction

  function automatic logic [255:0] hot_record();
    return flow_beat(16'h0077, 32'h0a000001, 32'h0b000001, 16'h1, hot_port[below(16)], 8'd17,
                     16'(1 + below(3)), 32'(below(100)));
  endfunction

  function automatic logic [255:0] population_query();
    int f;
    int level;
    logic [255:0] beat;
    f = below(flow_count);
    level = below(4);
    beat = flow_beat(flow_domain[f], flow_source[f], flow_destination[f], 16'h0, flow_port[f],
                     flow_protocol[f], 16'h1, 32'h0);
    return query_beat(flow_key(beat, level, gen_src_prefix, gen_dst_prefix), 2'(level), take_tag());
  endfunction

  function automatic logic [255:0] random_read();
    int pick;
    pick = below(10);
    if (pick < 4) return read_beat(16'h1000 + 16'(below(128)), take_tag());
    if (pick < 8) return read_beat(16'(below(24)), take_tag());
    return read_beat(16'(random32()), take_tag());
  endfunction

  // Records only while a mark is unplaced, so that the mark's place follows
  // from the drained packet counts.
  function automatic logic [255:0] mixed_item(bit others);
    int pick;
    pick = below(100);
    if (!others || sb.unresolved()) pick = pick % 75;
    if (pick < 55) return population_record();
    if (pick < 62) return fresh_record();
    if (pick < 70) return hot_record();
    if (pick < 72) return {4'(5 + below(11)), 252'(random32())};
    if (pick < 75) return flow_beat(16'h0, random32(), random32(), 16'h0, 16'h0, 8'h0, 16'h0, random32());
    if (pick < 86) return population_query();
    if (pick < 90) return query_beat({16'h0077, 8'd17, 8'h00, hot_port[below(16)]}, 2'd2, take_tag());
    return random_read();
  endfunction

  always @(posedge clk) begin
    if (feeding && send_q.size() < 4) begin
      case (feed_kind)
        0: send_q.push_back(population_record());
        1: send_q.push_back(mixed_item(1'b1));
        default: send_q.push_back(mixed_item(1'b0));
      endcase
    end
  end

  task automatic feed(int kind, int cycles);
    feed_kind = kind;
    feeding = 1'b1;
    wait_cycles(cycles);
    feeding = 1'b0;
  endtask

  task automatic write_config(logic [15:0] address, logic [31:0] data);
    send(write_beat(address, data));
  endtask

  // Staged settings, applied by a quiet mark.
  task automatic new_settings(logic [5:0] src, logic [5:0] dst, logic [15:0] seed);
    write_config(16'h0000, 32'(src) | (32'(below(4)) << 6));
    write_config(16'h0001, 32'(dst));
    write_config(16'h0002, 32'(seed) | (random32() << 16));
    read_all_registers();
    tick_known(take_interval());
    gen_src_prefix = src;
    gen_dst_prefix = dst;
    make_hot_ports(seed);
  endtask

  // START
  task automatic power_on();
    rst_n = 1'b0;
    ts_rst_n = 1'b0;
    wait_cycles(8);
    #(period_ns * 0.3);
    ts_rst_n = 1'b1;
    rst_n = 1'b1;
    ports_open();
    ready_mode = READY_ALWAYS;
    make_hot_ports(16'h0);
  endtask

  task automatic finish();
    quiet();
    if (!sb.idle()) sb.report_open();
    if (fae_tb_pkg::errors == 0) begin
      $display("checked %0d export beats, %0d interval ends, %0d spills in %0d cycles", sb.beats_seen,
               sb.ends_matched, sb.spills_seen, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // TEST: SUSTAINED UNIFORM WORKLOAD
  task automatic test_workload();
    longint start_cycle;
    longint start_transfers;
    real rate;
    make_flows(224, 16'h0010);
    tick_known(take_interval());
    feeding = 1'b1;
    feed_kind = 0;
    wait_cycles(500);
    start_cycle = cycle;
    start_transfers = transfers;
    wait_cycles(2500);
    tick_load(take_interval());
    wait_cycles(3000);
    tick_load(take_interval());
    wait_cycles(2500);
    rate = real'(transfers - start_transfers) / real'(cycle - start_cycle);
    feeding = 1'b0;
    $display("FIGURE uniform_records_per_cycle %0.4f", rate);
    if (rate < 0.8) bench_error($sformatf("uniform workload takes %0.4f records a cycle, below 0.8", rate));
    quiet();
    tick_known(take_interval());
    read_all_registers();
  endtask

  // TEST: CORE RESET ALONE
  task automatic test_reset_core();
    make_flows(64, 16'h0020);
    write_config(16'h0000, 32'd20);
    write_config(16'h0002, 32'h0000_5a5a);
    tick_known(take_interval());
    ready_mode = READY_RANDOM;
    feed(1, 600);
    tick_known(take_interval());
    feed(2, 300);
    gen_src_prefix = 6'd20;
    make_hot_ports(16'h5a5a);

    // reset in mid-traffic and mid-drain
    feeding = 1'b1;
    feed_kind = 2;
    core_reset(6);
    ports_open();
    wait_cycles(300);
    gen_src_prefix = 6'd32;
    make_hot_ports(16'h0);
    feed_kind = 1;
    wait_cycles(300);
    feeding = 1'b0;
    read_all_registers();
    quiet();
    tick_known(take_interval());
    quiet();

    // a tick whose request is up while the core is in reset is delivered,
    // one that the core acknowledged before its reset is lost
    for (int variant = 0; variant < 2; variant++) begin
      logic [31:0] interval;
      feeding = 1'b1;
      feed_kind = 2;
      wait_cycles(200);
      interval = take_interval();
      sb.note_tick(interval);
      fork
        drive_tick(interval);
        begin
          @(negedge ts_clk);
          #(variant == 0 ? 1.2 : 33.2);
          rst_n = 1'b0;
        end
      join
      wait_cycles(variant == 0 ? 5 : 1);
      while (!rst_n && reset_edges < 5) @(posedge clk);
      #(period_ns * 0.45);
      rst_n = 1'b1;
      @(posedge clk);
      if (variant == 0) sb.mark_pending(interval, 1'b1, 0, 0);
      ports_open();
      wait_cycles(400);
      feeding = 1'b0;
      quiet();
    end

    // tick while the core is held in reset
    core_reset_with_tick();
    tick_known(take_interval());
  endtask

  task automatic core_reset_with_tick();
    logic [31:0] interval;
    feeding = 1'b1;
    feed_kind = 0;
    wait_cycles(100);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(10);
    interval = take_interval();
    sb.note_tick(interval);
    drive_tick(interval);
    wait_cycles(20);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    @(posedge clk);
    sb.mark_pending(interval, 1'b1, 0, 0);
    ports_open();
    wait_cycles(300);
    feeding = 1'b0;
    quiet();
  endtask

  // TEST: TIME-SYNC RESET ALONE
  // Edges count from the first ts_clk edge with ts_rst_n low. Ticks from
  // edge 3 to the second edge with ts_rst_n high are lost; the third such
  // edge delivers.
  task automatic test_reset_ts();
    logic [31:0] interval;
    logic [31:0] value;
    make_flows(128, 16'h0030);
    tick_known(take_interval());
    feed(0, 300);
    quiet();
    feeding = 1'b1;
    feed_kind = 0;
    wait_cycles(200);

    // a tick before the reset is delivered, ticks inside it are lost
    tick_load(take_interval());
    repeat (2) @(negedge ts_clk);
    fork
      ts_reset(4);
      begin
        repeat (3) @(posedge ts_clk);
        drive_tick(take_interval());
        @(posedge ts_clk);
        @(posedge ts_clk);
        drive_tick(take_interval());
      end
    join
    while (sb.marks_open() != 0) @(posedge clk);
    wait_cycles(40);
    tick_load(take_interval());
    wait_cycles(1500);
    feeding = 1'b0;
    quiet();

    // a reset with no tick around it starts no interval end
    ts_reset(6);
    feed(0, 800);
    quiet();
    read_register(16'h0013, value);
    read_register(16'h0012, value);
    if (value != 32'd0) bench_error($sformatf("MERGED_TICKS %0d after the time-sync resets, expected 0", value));

    // a tick at the first edge that delivers
    @(negedge ts_clk);
    interval = take_interval();
    sb.note_tick(interval);
    fork
      ts_reset(3);
      begin
        repeat (6) @(posedge ts_clk);
        drive_tick(interval);
      end
    join
    wait_cycles(60);
    sb.mark_known(interval, 0);
    feed(1, 600);
    quiet();

    // a reset after the core took the end but before its mark went in,
    // because spills held by export backpressure stall the ingress
    tick_known(take_interval());
    for (int n = 0; n < 14; n++)
      send(flow_beat(16'h0077, 32'h0a000001, 32'h0b000001, 16'h1, hot_port[n], 8'd17, 16'h1, 32'h1));
    drain_sends();
    ready_mode = READY_LOW;
    for (int n = 0; n < 80; n++)
      send(flow_beat(16'h0077, 32'h0a000001, 32'h0b000001, 16'h1, hot_port[14], 8'd17, 16'h2, 32'h2));
    wait_cycles(300);
    if (rec_ready) bench_error("rec_ready high while spills wait for a stopped export");
    tick_load(take_interval());
    ts_reset(3);
    wait_cycles(100);
    ready_mode = READY_ALWAYS;
    feed(0, 1500);
    quiet();
    tick_known(take_interval());
  endtask

  // TEST: EXPORT BACKPRESSURE
  task automatic test_backpressure();
    make_flows(96, 16'h0040);
    tick_known(take_interval());
    for (int phase = 0; phase < 3; phase++) begin
      ready_mode = READY_RANDOM;
      ready_percent = 15 + 30 * phase;
      feed(1, 900);
      quiet();
      tick_known(take_interval());
    end

    // long stretches with exp_ready low
    ready_mode = READY_BURSTS;
    feed(1, 1500);
    ready_mode = READY_LOW;
    feed(1, 1200);
    if (rec_ready) bench_error("rec_ready high after a long stretch of exp_ready low");
    ready_mode = READY_ALWAYS;
    quiet();
    tick_known(take_interval());
    read_all_registers();
    export_shares(8'hff, 640, 1024, 1'b1);
    export_shares(8'h11, 160, 400, 1'b0);
    export_shares(8'h22, 160, 400, 1'b0);
    export_shares(8'h13, 240, 600, 1'b1);
  endtask

  // TEST: INTERVAL ENDS
  task automatic test_intervals();
    logic [31:0] first;
    logic [31:0] value;
    logic [31:0] waits [BANKS];
    make_flows(160, 16'h0050);
    tick_known(take_interval());

    // a mark while the previous drain runs, with one bank's drain far
    // behind the others, so that their bank-done beats of the next table
    // reach the merger before this table's interval end
    case_name("T2 top_done_bank_next_interval");
    for (int b = 0; b < BANKS; b++) read_register(16'h1004 + 16'(16 * b), waits[b]);
    quiet();
    for (int n = 0; n < 300; n++) send(bank_record(0));
    feed(0, 200);
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    tick_known(take_interval());
    wait_cycles(100);
    first = take_interval();
    sb.note_tick(first);
    drive_tick(first);
    wait_cycles(60);
    sb.mark_known(first, 0, 1);
    wait_cycles(1500);
    ready_mode = READY_ALWAYS;
    quiet();
    for (int b = 0; b < BANKS; b++) begin
      read_register(16'h1004 + 16'(16 * b), value);
      if (value != waits[b] + 1) bench_error($sformatf("BANK_MARK_WAITS of bank %0d is %0d, expected %0d", b, value, waits[b] + 1));
    end
    read_all_registers();
    quiet();

    // under load
    feeding = 1'b1;
    feed_kind = 0;
    for (int n = 0; n < 2; n++) begin
      wait_cycles(300);
      tick_load(take_interval());
      wait_cycles(900);
    end
    feeding = 1'b0;
    quiet();

    // back to back, two and one ts_clk cycles apart
    for (int spacing = 2; spacing >= 1; spacing--) begin
      first = take_interval();
      tick_known_pair(first, spacing);
      feed(0, 200);
      quiet();
      tick_known(take_interval(), 1);
      quiet();
    end
    read_register(16'h0012, value);
    if (value != 32'd2) bench_error($sformatf("MERGED_TICKS %0d, expected 2", value));


    // ticks under long backpressure
    read_register(16'h0013, first);
    ready_mode = READY_LOW;
    feeding = 1'b1;
    feed_kind = 0;
    for (int n = 0; n < 4; n++) begin
      wait_cycles(150);
      tick_load(take_interval(), 1'b0, 2);
    end
    wait_cycles(1000);
    ready_mode = READY_ALWAYS;
    wait_cycles(1000);
    feeding = 1'b0;
    wait_cycles(3000);
    sb.drop_unresolved();
    quiet();
    tick_known(take_interval(), 2);
    quiet();
    read_register(16'h0013, value);
    read_register(16'h0012, waits[0]);
    if (value - first + waits[0] - 2 != 5)
      bench_error($sformatf("%0d marks and %0d merged ticks for 5 ticks", value - first, waits[0] - 2));
    top_cases();
  endtask

  task automatic tick_known_pair(logic [31:0] first, int spacing);
    int guard;
    drain_sends();
    settle();
    guard = 0;
    while (sb.marks_open() != 0 && guard < 50000) begin
      @(posedge clk);
      guard++;
    end
    sb.note_tick(first);
    sb.note_tick(first + 1);
    @(negedge ts_clk);
    ts_tick = 1'b1;
    ts_interval_id = first;
    @(negedge ts_clk);
    if (spacing > 1) begin
      ts_tick = 1'b0;
      repeat (spacing - 1) @(negedge ts_clk);
      ts_tick = 1'b1;
    end
    ts_interval_id = first + 1;
    @(negedge ts_clk);
    ts_tick = 1'b0;
    next_interval = first + 1;
    wait_cycles(80);
    sb.mark_known(first, 0);
  endtask

  // DIRECTED CASES
  logic [15:0] set_ports [BANKS][16];
  logic [31:0] set_source [BANKS];

  function automatic void case_name(string name);
    $display("case %s at cycle %0d", name, cycle);
  endfunction

  function automatic logic [47:0] port_key(logic [15:0] domain, logic [7:0] protocol, logic [15:0] port);
    return {domain, protocol, 8'h00, port};
  endfunction

  // Sixteen ports whose level 2 keys share one set of the bank under the active seed.
  function automatic void find_set_ports(int bank, logic [15:0] domain, logic [7:0] protocol);
    logic [10:0] place;
    logic [10:0] target;
    int found;
    found = 0;
    for (int port = 0; port < 65536 && found < 16; port++) begin
      place = fae_hash(2'd2, port_key(domain, protocol, 16'(port)), sb.active_seed);
      if (found == 0 && int'(place[2:0]) == bank) target = place;
      if (place == target && (found > 0 || int'(place[2:0]) == bank)) begin
        set_ports[bank][found] = 16'(port);
        found++;
      end
    end
    if (found < 16) bench_error($sformatf("no set of bank %0d holds 16 ports", bank));
  endfunction

  function automatic logic [255:0] set_record(int bank, int index, logic [15:0] domain, logic [7:0] protocol,
                                              logic [15:0] packets, logic [31:0] octets);
    return flow_beat(domain, set_source[bank], 32'h0d000000 + 32'(bank), 16'h7, set_ports[bank][index],
                     protocol, packets, octets);
  endfunction

  // A record whose four keys all fall in the banks of a mask.
  function automatic logic [255:0] masked_record(logic [7:0] banks);
    logic [255:0] beat;
    logic [10:0] place;
    bit in_banks;
    do begin
      beat = fresh_record();
      in_banks = 1'b1;
      for (int level = 0; level < 4 && in_banks; level++) begin
        place = fae_hash(2'(level), flow_key(beat, level, sb.active_src, sb.active_dst), sb.active_seed);
        if (!banks[place[2:0]]) in_banks = 1'b0;
      end
    end while (!in_banks);
    return beat;
  endfunction

  function automatic logic [255:0] one_bank_record(int bank);
    return masked_record(8'(1 << bank));
  endfunction

  // Every bank fills one set and its whole CAM, holds the entries while other
  // keys are written, then hits them again with updates and queries. Two
  // rounds in consecutive intervals use both table copies.
  task automatic cam_every_bank();
    logic [15:0] domain;
    domain = 16'h0088;
    for (int b = 0; b < BANKS; b++) begin
      set_source[b] = 32'h0a000000 + 32'(b << 8);
      find_set_ports(b, domain, 8'd47);
    end
    for (int round = 0; round < 2; round++) begin
      case_name($sformatf("cam_every_bank round %0d", round));
      tick_known(take_interval());

      // two ways and twelve CAM entries per bank
      for (int n = 0; n < 14; n++)
        for (int b = 0; b < BANKS; b++)
          send(set_record(b, n, domain, 8'd47, 16'(1 + n), 32'(100 * n + b)));
      for (int n = 0; n < 300; n++) send(fresh_record());
      drain_sends();
      wait_cycles(200);

      // hits, back to back and spaced
      for (int b = 0; b < BANKS; b++) begin
        for (int n = 13; n >= 0; n--) begin
          send(set_record(b, n, domain, 8'd47, 16'h2, 32'(n)));
          send(set_record(b, n, domain, 8'd47, 16'h3, 32'(b)));
          send(query_beat(port_key(domain, 8'd47, set_ports[b][n]), 2'd2, take_tag()));
        end
        for (int n = 0; n < 14; n += 3) begin
          send(set_record(b, n, domain, 8'd47, 16'h1, 32'h1));
          send(fresh_record());
          send(set_record(b, n, domain, 8'd47, 16'h1, 32'h2));
        end
      end

      // set and CAM full, so a new key twice back to back spills twice
      if (round == 0) case_name("B3 bank_spill_repeat");
      for (int b = 0; b < BANKS; b++) begin
        send(set_record(b, 14, domain, 8'd47, 16'h4, 32'h40));
        send(set_record(b, 14, domain, 8'd47, 16'h5, 32'h50));
        send(query_beat(port_key(domain, 8'd47, set_ports[b][14]), 2'd2, take_tag()));
        send(set_record(b, 15, domain, 8'd47, 16'h6, 32'h60));
      end
      for (int n = 0; n < 200; n++) send(fresh_record());
      quiet();
      read_all_registers();
      quiet();
    end
    tick_known(take_interval());
    read_all_registers();
    quiet();
  endtask

  task automatic bank_cases();
    logic [255:0] beat;
    logic [15:0] first_port;
    int second;
    tick_known(take_interval());

    // one key twice into an idle bank, 1 to 8 cycles apart
    case_name("B1 bank_repeat_after_writeback");
    for (int gap = 0; gap < 8; gap++) begin
      beat = fresh_record();
      send(beat);
      if (gap > 0) begin
        drain_sends();
        wait_cycles(gap - 1);
      end
      send(beat);
      drain_sends();
      wait_cycles(30);
    end

    // two new keys of one empty set and one parity, 1, 2 and 3 cycles apart
    case_name("B2 bank_two_new_keys_adjacent");
    for (int spacing = 1; spacing <= 3; spacing++) begin
      set_source[2] = 32'h0a100000 + 32'(spacing);
      find_set_ports(2, 16'h0090 + 16'(spacing), 8'd6);
      second = 1;
      while (second < 15 && ^port_key(16'h0090 + 16'(spacing), 8'd6, set_ports[2][second]) !=
                            ^port_key(16'h0090 + 16'(spacing), 8'd6, set_ports[2][0]))
        second++;
      send(set_record(2, 0, 16'h0090 + 16'(spacing), 8'd6, 16'h1, 32'h10));
      for (int n = 1; n < spacing; n++) send(flow_beat(16'h0, 32'h1, 32'h2, 16'h0, 16'h0, 8'h0, 16'h0, 32'h0));
      send(set_record(2, second, 16'h0090 + 16'(spacing), 8'd6, 16'h2, 32'h20));
      drain_sends();
      wait_cycles(30);
    end
    quiet();

    // update then query of one new key, back to back, at every level
    case_name("B4 bank_query_behind_update");
    for (int level = 0; level < 4; level++) begin
      beat = fresh_record();
      send(beat);
      send(query_beat(flow_key(beat, level, sb.active_src, sb.active_dst), 2'(level), take_tag()));
      send(beat);
      send(query_beat(flow_key(beat, level, sb.active_src, sb.active_dst), 2'(level), take_tag()));
    end
    quiet();

    // more table writes into one bank than it has export slots, with no spill
    case_name("B5 bank_slot_release");
    for (int n = 0; n < 24; n++) send(one_bank_record(5));
    quiet();
    read_all_registers();
    quiet();

    cam_every_bank();
  endtask

  // Fill one set and the CAM of a bank, then let its spills stop the bank
  // behind a stopped export, so that its input queue fills.
  task automatic block_bank(int bank);
    tick_known(take_interval());
    set_source[bank] = 32'h0a200000;
    find_set_ports(bank, 16'h00a0, 8'd17);
    for (int n = 0; n < 14; n++) send(set_record(bank, n, 16'h00a0, 8'd17, 16'h1, 32'h1));
    drain_sends();
    ready_mode = READY_LOW;
    for (int n = 0; n < 80; n++) send(set_record(bank, 14, 16'h00a0, 8'd17, 16'h2, 32'h2));
    wait_cycles(300);
    if (rec_ready) bench_error("rec_ready high while spills wait for a stopped export");
  endtask

  task automatic drive_merged_ticks(int count);
    logic [31:0] first;
    int guard;
    drain_sends();
    settle();
    guard = 0;
    while (sb.marks_open() != 0 && guard < 50000) begin
      @(posedge clk);
      guard++;
    end
    first = take_interval();
    for (int n = 0; n < count; n++) sb.note_tick(first + 32'(n));
    @(negedge ts_clk);
    ts_tick = 1'b1;
    for (int n = 0; n < count; n++) begin
      ts_interval_id = first + 32'(n);
      @(negedge ts_clk);
    end
    ts_tick = 1'b0;
    next_interval = first + 32'(count - 1);
    wait_cycles(80);
    sb.mark_known(first, 0);
  endtask

  task automatic top_cases();
    logic [31:0] interval;
    quiet();

    // the mark needs a credit in bank 1, whose queue is full
    case_name("T1 top_mark_credit_all_banks");
    block_bank(1);
    tick_load(take_interval());
    wait_cycles(200);
    ready_mode = READY_ALWAYS;
    drain_sends();
    quiet();

    // a second tick after the handshake time, while the first mark still
    // waits for credits, is merged
    case_name("T6 top_tick_after_handshake");
    block_bank(0);
    tick_load(take_interval());
    wait_cycles(150);
    interval = take_interval();
    sb.note_tick(interval);
    drive_tick(interval);
    wait_cycles(100);
    ready_mode = READY_ALWAYS;
    drain_sends();
    quiet();
    tick_known(take_interval(), 1);
    quiet();

    // three ticks back to back, with the flag on the table that the next mark
    // closes and none on the tables after it, even when bank 7 or bank 3
    // drains last
    case_name("T3 top_merged_flag_table");
    drive_merged_ticks(3);
    feed(0, 200);
    quiet();
    for (int n = 0; n < 120; n++) send(one_bank_record(7));
    tick_known(take_interval(), 1);
    for (int n = 0; n < 120; n++) send(one_bank_record(7));
    tick_known(take_interval());
    for (int n = 0; n < 120; n++) send(one_bank_record(7));
    tick_known(take_interval());
    drive_merged_ticks(2);
    for (int n = 0; n < 120; n++) send(one_bank_record(3));
    tick_known(take_interval(), 1);
    for (int n = 0; n < 120; n++) send(one_bank_record(3));
    tick_known(take_interval());
    quiet();

    // aggregates in bank 6 only
    case_name("T4 top_end_after_all_aggregates");
    for (int n = 0; n < 10; n++) send(one_bank_record(6));
    tick_known(take_interval());
    quiet();

    // two interval ends back to back with empty tables
    case_name("T5 top_mark_behind_drain");
    tick_known(take_interval());
    quiet();
    tick_known(take_interval());
    interval = take_interval();
    sb.note_tick(interval);
    drive_tick(interval);
    wait_cycles(60);
    sb.mark_known(interval, 0, 1);
    quiet();
    read_all_registers();
    quiet();
  endtask

  // Under saturation every bank of the mask gets an equal share of the export
  // stream. A pair alone is held back by its export credits, so the stream
  // must be full only where no bank needs more than a third of it: all eight
  // banks, or banks 0, 4 and 1, where stage 1 gives its two upstream slots to
  // the column 0 pair and one slot to bank 1. Every bank of the mask has a
  // drain far longer than the window. The export stream is stopped long enough
  // for every buffer to fill, and the window opens only once the credit loops
  // have settled after the restart, because the first beats leave from full
  // buffers.
  localparam int FAIR_SLACK  = 4;
  localparam int FAIR_SETTLE = 200;

  task automatic export_shares(logic [7:0] banks, int records, int window, bit full);
    int guard;
    int share;
    case_name($sformatf("export_shares of banks %b", banks));
    tick_known(take_interval());
    for (int n = 0; n < records; n++) send(banks == 8'hff ? fresh_record() : masked_record(banks));
    quiet();
    ready_mode = READY_LOW;
    tick_known(take_interval());
    wait_cycles(400);
    ready_mode = READY_ALWAYS;
    wait_cycles(FAIR_SETTLE);
    foreach (fair_beats[b]) fair_beats[b] = 0;
    fair_total = 0;
    fair_idle = 0;
    fair_window = 1'b1;
    guard = 0;
    while (fair_total < window && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    fair_window = 1'b0;
    $display("export shares over %0d beats (%0d idle cycles): %0d %0d %0d %0d %0d %0d %0d %0d", fair_total,
             fair_idle, fair_beats[0], fair_beats[1], fair_beats[2], fair_beats[3], fair_beats[4],
             fair_beats[5], fair_beats[6], fair_beats[7]);
    if (fair_total < window) bench_error("export window not filled");
    if (full && fair_idle > FAIR_SLACK)
      bench_error($sformatf("%0d cycles without a beat while banks %b had beats waiting", fair_idle, banks));
    share = window / $countones(banks);
    foreach (fair_beats[b]) begin
      if (banks[b] && (fair_beats[b] < share - FAIR_SLACK || fair_beats[b] > share + FAIR_SLACK))
        bench_error($sformatf("bank %0d has %0d of %0d export beats under saturation, expected %0d +- %0d",
                              b, fair_beats[b], fair_total, share, FAIR_SLACK));
      if (!banks[b] && fair_beats[b] != 0)
        bench_error($sformatf("bank %0d has %0d export beats with an empty table", b, fair_beats[b]));
    end
    quiet();
    read_all_registers();
    quiet();
  endtask

  // TEST: MIXED TRAFFIC AND SETTINGS
  task automatic test_mixed();
    make_flows(200, 16'h0060);
    new_settings(6'd24, 6'd16, 16'h1234);
    for (int phase = 0; phase < 4; phase++) begin
      ready_mode = phase == 2 ? READY_BURSTS : READY_RANDOM;
      ready_percent = 60 + 10 * phase;
      valid_percent = 70 + 10 * phase;
      feed(1, 800);
      quiet();
      case (phase)
        0: new_settings(6'd0, 6'd40, 16'hffff);
        1: new_settings(6'd31, 6'd1, 16'h0031);
        2: new_settings(6'd8, 6'd63, 16'h8000);
        default: new_settings(6'd32, 6'd32, 16'h0);
      endcase
    end
    valid_percent = 100;
  endtask

  // TEST: MARK WAITS AGAINST READS AHEAD OF THE MARK
  // A second mark comes 16 ts_clk cycles after the first, while the first
  // mark's drain runs, in the middle of back-to-back BANK_MARK_WAITS reads of
  // every bank. A response carries the ID of the table that was accumulating
  // at its bank, so the ID tells on which side of the second mark the read
  // went: a read ahead of it must not count it. The reads start 0 to 3 cycles
  // later from round to round, with the bank order rotated, and the last round
  // holds the export stream so that the mark queues right behind a read in
  // every bank.
  localparam int ORDER_ROUNDS  = 5;
  localparam int ORDER_RECORDS = 1200;
  localparam int ORDER_READS   = 96;
  localparam int ORDER_LEAD    = 48;

  task automatic wait_marks_done();
    int guard;
    guard = 0;
    while (sb.marks_open() != 0) begin
      @(posedge clk);
      guard++;
      if (guard == 50000) begin
        bench_error("interval end does not come");
        sb.report_open();
        break;
      end
    end
  endtask

  task automatic own_read(logic [15:0] address, int bank);
    logic [15:0] tag;
    tag = take_tag();
    own_read_bank[int'(tag)] = bank;
    send(read_beat(address, tag));
  endtask

  task automatic test_mark_wait_order();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] waits [BANKS];
    for (int round = 0; round < ORDER_ROUNDS; round++) begin
      int gap;
      bit hold;
      gap = round % 4;
      hold = round == ORDER_ROUNDS - 1;
      case_name($sformatf("mark_wait_order round %0d, gap %0d%s", round, gap, hold ? ", export held" : ""));
      for (int b = 0; b < BANKS; b++) read_register(16'h1004 + 16'(16 * b), waits[b]);
      quiet();
      for (int n = 0; n < ORDER_RECORDS; n++) send(fresh_record());

      // first mark with every drain idle
      drain_sends();
      settle();
      wait_marks_done();
      first = take_interval();
      sb.note_tick(first);
      drive_tick(first);
      sb.mark_known(first, 0);
      if (hold) ready_mode = READY_LOW;

      // second mark inside the reads
      second = take_interval();
      own_read_bank.delete();
      own_responses.delete();
      fork
        begin
          repeat (14) @(negedge ts_clk);
          sb.note_tick(second);
          drive_tick(second);
        end
        begin
          wait_cycles(96 - ORDER_LEAD + gap);    // the tick rises 96 cycles on
          for (int n = 0; n < ORDER_READS; n++) begin
            int bank;
            bank = (n + 3 * round) % BANKS;
            own_read(16'h1004 + 16'(16 * bank), bank);
          end
        end
      join
      sb.mark_known(second, 0, 1);
      if (hold) begin
        wait_cycles(300);
        ready_mode = READY_ALWAYS;
      end
      quiet();
      check_mark_waits(first, second, waits);
    end
    read_all_registers();
  endtask

  // Responses of one bank leave in stream order, so after the first one of
  // the new table every later one must be of the new table too.
  task automatic check_mark_waits(logic [31:0] first, logic [31:0] second, logic [31:0] waits [BANKS]);
    int guard;
    int ahead [BANKS];
    int behind [BANKS];
    logic [255:0] beat;
    int tag;
    int bank;
    logic [31:0] interval;
    logic [31:0] expected;
    guard = 0;
    while (own_responses.size() < own_read_bank.num() && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (own_responses.size() != own_read_bank.num())
      bench_error($sformatf("%0d of %0d BANK_MARK_WAITS reads answered", own_responses.size(), own_read_bank.num()));
    foreach (ahead[b]) begin
      ahead[b] = 0;
      behind[b] = 0;
    end
    foreach (own_responses[i]) begin
      beat = own_responses[i];
      tag = int'(beat[143:128]);
      bank = own_read_bank[tag];
      interval = beat[175:144];
      if (beat[255:184] != 0 || beat[183:181] != 3'd4 || beat[180:179] != 0 || int'(beat[178:176]) != bank ||
          beat[127:48] != 0 || beat[47:32] != 16'h1004 + 16'(16 * bank))
        bench_error($sformatf("response %h to the BANK_MARK_WAITS read of bank %0d", beat, bank));
      if (interval == first) begin
        expected = waits[bank];
        if (behind[bank] != 0)
          bench_error($sformatf("bank %0d read tag %h answered from table %h after a read behind the mark of %h",
                                bank, tag, first, second));
        ahead[bank]++;
      end else if (interval == second) begin
        expected = waits[bank] + 1;
        behind[bank]++;
      end else begin
        bench_error($sformatf("bank %0d read tag %h answered from table %h, neither %h nor %h",
                              bank, tag, interval, first, second));
        expected = beat[31:0];
      end
      if (beat[31:0] != expected)
        bench_error($sformatf("BANK_MARK_WAITS of bank %0d is %0d for read tag %h of table %h, expected %0d (%s the mark of %h)",
                              bank, beat[31:0], tag, interval, expected, interval == first ? "ahead of" : "behind", second));
    end
    $display("reads ahead of and behind the mark of %h: %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
             second, ahead[0], behind[0], ahead[1], behind[1], ahead[2], behind[2], ahead[3], behind[3],
             ahead[4], behind[4], ahead[5], behind[5], ahead[6], behind[6], ahead[7], behind[7]);
    own_read_bank.delete();
    own_responses.delete();
  endtask

  // TEST: TOP READS AGAINST A DRAIN
  // Back-to-back top reads while a full table drains. Their responses enter
  // stage 0 beside banks 0 and 4 and may take a slot there, which leaves each
  // of those banks 1/12 of the stream under saturation. Every bank must get at
  // least half its equal share of 1/8, that is 1/16 of the aggregate beats
  // between the first read and the last response or the interval end, and
  // that window must hold at least a quarter of a full table (1,040 beats).
  // Responses take at most a third of the stream (one slot of three once only
  // banks 0 and 4 are left), so the aggregates left at the first read go out
  // at two thirds of a beat a cycle or better, and the interval end must come
  // within 3/2 of their count plus 200 cycles.
  localparam int STARVE_RECORDS = 2200;
  localparam int STARVE_READS   = 3000;
  localparam int STARVE_SHARE   = 16;
  localparam int STARVE_WINDOW  = 1040;
  localparam int STARVE_MARGIN  = 200;

  task automatic test_read_starve();
    longint start;
    longint bound;
    int ends;
    int left;
    int guard;
    for (int n = 0; n < STARVE_RECORDS; n++) send(fresh_record());
    quiet();
    tick_known(take_interval());
    ends = sb.ends_matched;
    wait_cycles(140);

    foreach (fair_beats[b]) fair_beats[b] = 0;
    fair_total = 0;
    fair_idle = 0;
    fair_responses = 0;
    for (int n = 0; n < STARVE_READS; n++) send(read_beat(16'(n % 20), take_tag()));
    left = 0;
    for (int b = 0; b < BANKS; b++) left += sb.exp_agg[b].size();
    bound = longint'(left) * 3 / 2 + STARVE_MARGIN;
    start = cycle;
    fair_window = 1'b1;
    guard = 0;
    while (fair_responses < STARVE_READS && sb.ends_matched == ends && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
    fair_window = 1'b0;
    $display("%0d aggregates left at the first read; over %0d cycles %0d responses and %0d aggregates: %0d %0d %0d %0d %0d %0d %0d %0d",
             left, cycle - start, fair_responses, fair_total, fair_beats[0], fair_beats[1], fair_beats[2],
             fair_beats[3], fair_beats[4], fair_beats[5], fair_beats[6], fair_beats[7]);
    if (fair_total < STARVE_WINDOW)
      bench_error($sformatf("%0d aggregate beats while the reads ran, expected at least %0d", fair_total, STARVE_WINDOW));
    foreach (fair_beats[b])
      if (fair_beats[b] * STARVE_SHARE < fair_total)
        bench_error($sformatf("bank %0d has %0d of %0d aggregate beats while top reads ran, expected at least 1/%0d",
                              b, fair_beats[b], fair_total, STARVE_SHARE));

    while (sb.ends_matched == ends && cycle - start <= bound + 20000) @(posedge clk);
    $display("interval end %0d cycles after the first read, bound %0d", cycle - start, bound);
    if (cycle - start > bound)
      bench_error($sformatf("interval end %0d cycles after the first read, over the bound of %0d", cycle - start, bound));
    quiet();
    read_all_registers();
  endtask

  // TESTS FROM CASE FILES
  localparam int CASE_LINES = 16384;

  logic [271:0] case_memory [CASE_LINES];
  logic [255:0] file_beats [$];
  bit           file_cam [$];

  // Compare one kind of beat of one bank; runs of CAM entries in any order.
  function automatic void compare_lists(string what, logic [255:0] expected [$], bit cam [$], logic [255:0] seen [$]);
    int i;
    int j;
    logic [255:0] left [$];
    logic [255:0] right [$];
    if (expected.size() != seen.size()) begin
      bench_error($sformatf("%s: %0d beats seen, the model expects %0d", what, seen.size(), expected.size()));
      return;
    end
    i = 0;
    while (i < expected.size()) begin
      if (!cam[i]) begin
        if (expected[i] != seen[i]) bench_error($sformatf("%s beat %0d: %h, the model expects %h", what, i, seen[i], expected[i]));
        i++;
      end else begin
        left.delete();
        right.delete();
        for (j = i; j < expected.size() && cam[j]; j++) begin
          left.push_back(expected[j]);
          right.push_back(seen[j]);
        end
        left.sort();
        right.sort();
        foreach (left[k]) begin
          if (left[k] != right[k]) begin
            bench_error($sformatf("%s, unordered beats %0d..%0d: %h where the model has %h", what, i, j - 1, right[k], left[k]));
            break;
          end
        end
        i = j;
      end
    end
  endfunction

  function automatic int beat_class(logic [255:0] beat);
    case (beat[183:181])
      3'd1: return int'(beat[178:176]);
      3'd2, 3'd3: return 8 + int'(beat[178:176]);
      3'd4: return 16;
      default: return 17;
    endcase
  endfunction

  function automatic void compare_case();
    logic [255:0] expected [$];
    logic [255:0] seen [$];
    bit cam [$];
    for (int group = 0; group < 18; group++) begin
      expected.delete();
      seen.delete();
      cam.delete();
      foreach (file_beats[i]) begin
        if (beat_class(file_beats[i]) == group) begin
          expected.push_back(file_beats[i]);
          cam.push_back(file_cam[i] || group == 16);
        end
      end
      foreach (case_seen[i]) if (beat_class(case_seen[i]) == group) seen.push_back(case_seen[i]);
      compare_lists(group < 8 ? $sformatf("aggregates of bank %0d", group) :
                    group < 16 ? $sformatf("spills and responses of bank %0d", group - 8) :
                    group == 16 ? "read responses" : "interval ends", expected, cam, seen);
    end
    file_beats.delete();
    file_cam.delete();
    case_seen.delete();
  endfunction

  task automatic run_case(string name);
    logic [15:0] command;
    logic [255:0] payload;
    int count;
    for (int i = 0; i < CASE_LINES; i++) case_memory[i] = '1;
    $readmemh({"tests/cases/", name, ".hex"}, case_memory);
    if (case_memory[0] == '1) begin
      bench_error({"case file tests/cases/", name, ".hex is missing or empty"});
      return;
    end
    case_logging = 1'b1;
    case_seen.delete();
    for (int line = 0; line < CASE_LINES; line++) begin
      command = case_memory[line][271:256];
      payload = case_memory[line][255:0];
      case (command[7:0])
        8'h00: begin
          case_logging = 1'b0;
          return;
        end
        8'h01: send(payload);
        8'h02: begin
          count = int'(payload[31:0]);
          drain_sends();
          watch_count = transfers + 1;
          for (int n = 0; n < count; n++) send(last_sent);
          drain_sends();
          if (payload[32]) begin
            $display("FIGURE repeat_records_per_cycle %0.4f", real'(count) / real'(last_transfer - watch_cycle + 1));
            if (last_transfer - watch_cycle + 1 != count)
              bench_error($sformatf("%0d repeated records took %0d cycles", count, last_transfer - watch_cycle + 1));
          end
        end
        8'h03: begin
          drain_sends();
          wait_cycles(int'(payload[31:0]));
        end
        8'h04: tick_known(payload[31:0], int'(payload[32]));
        8'h05: quiet();
        8'h06: begin
          file_beats.push_back(payload);
          file_cam.push_back(command[8]);
        end
        8'h07: compare_case();
        8'h08: begin
          drain_sends();
          if (sb.ends_matched < payload[31:0])
            bench_error($sformatf("%0d interval ends seen, %0d expected by now", sb.ends_matched, payload[31:0]));
        end
        8'h09: ready_mode = int'(payload[1:0]);
        default: begin
          bench_error($sformatf("case line %0d: command %h", line + 1, command));
          return;
        end
      endcase
      if (command[7:0] == 8'h01) last_sent = payload;
    end
    bench_error("case file has no end command");
  endtask

  // TEST SELECTION
  task automatic run_test(string test);
    case (test)
      "workload":     test_workload();
      "reset_core":   test_reset_core();
      "reset_ts":     test_reset_ts();
      "backpressure": test_backpressure();
      "intervals":    test_intervals();
      "mixed":        test_mixed();
      "mark_wait_order": test_mark_wait_order();
      "read_starve":  test_read_starve();
      "alloc": begin
        run_case(test);
        bank_cases();
      end
      "spill", "query", "config", "drops", "repeat": run_case(test);
      default: bench_error({"unknown test ", test});
    endcase
  endtask

  // Several tests separated by commas run one after another in one run.
  initial begin
    string test;
    int seed;
    int start;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state ^= 64'(seed) * 64'h2545f4914f6cdd1d;
    void'($value$plusargs("max_errors=%d", max_errors));
    sb.verbose = $test$plusargs("verbose");
    for (int n = 0; n < test.len(); n++) random_state = random_state * 64'd31 + 64'(test[n]);
    if (random_state == 0) random_state = 1;
    power_on();
    start = 0;
    for (int n = 0; n <= test.len(); n++) begin
      if (n == test.len() || test[n] == ",") begin
        if (start > 0) quiet();
        run_test(test.substr(start, n - 1));
        start = n + 1;
      end
    end
    finish();
  end

endmodule
