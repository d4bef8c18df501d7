// Four-state reset simulation of the engine's control outputs.
`timescale 1ns/1ps

module four_state_reset;
  import fae_pkg::*;

  localparam int RESET_CYCLES = 40;      // covers six ts_clk cycles
  localparam int CLEAR_LIMIT  = 2000;    // reset release to rec_ready
  localparam int END_LIMIT    = 4000;    // tick to the interval-end beat
  localparam int REPORT_LIMIT = 10;

  // CLOCKS AND PORTS

  logic              clk = 1'b0;
  logic              ts_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              ts_rst_n = 1'b0;
  logic              ts_tick = 1'b0;
  logic [ID_W-1:0]   ts_interval_id = '0;
  logic              rec_valid = 1'b0;
  logic              rec_ready;
  logic [REC_W-1:0]  rec_data = '0;
  logic              exp_valid;
  logic              exp_ready = 1'b1;
  logic [EXP_W-1:0]  exp_data;
  logic              scan_en = 1'b0;
  logic [SCAN_W-1:0] scan_in = '0;
  logic [SCAN_W-1:0] scan_out;

  always #0.5 clk = ~clk;
  always #3.2 ts_clk = ~ts_clk;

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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PHASES

  int cycle = 0;
  int reset_edges = 0;     // edges with rst_n low, edge 1 is the first
  bit closed = 1'b0;       // from edge 3 of a core reset until the ports open
  bit opened = 1'b0;       // rec_ready has risen after the reset
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
    end else begin
      reset_edges <= 0;
    end
  end

  // Ports are sampled in the middle of the cycle, after every flop has settled.
  always @(negedge clk) begin
    if (reset_edges >= 3) begin
      closed = 1'b1;
      opened = 1'b0;
    end

    if (closed && rec_ready === 1'b1) begin
      closed = 1'b0;
      opened = 1'b1;
      $display("cycle %0d: ports open", cycle);
    end

    if (closed) begin
      if (rec_ready !== 1'b0) report($sformatf("rec_ready is %b before the ports open", rec_ready));
      if (exp_valid !== 1'b0) report($sformatf("exp_valid is %b before the ports open", exp_valid));
    end

    if (opened) begin
      if ($isunknown(rec_ready)) report($sformatf("rec_ready is %b", rec_ready));
      if ($isunknown(exp_valid)) report($sformatf("exp_valid is %b", exp_valid));
      if ($isunknown(scan_out)) report($sformatf("scan_out is %h", scan_out));
      if (exp_valid === 1'b1 && $isunknown(exp_data)) report($sformatf("exp_data is %h with exp_valid high", exp_data));
    end
  end

  task automatic report(input string what);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("cycle %0d: %s", cycle, what);
    end
  endtask

  // EXPORT MONITOR

  int beats[8];
  bit end_seen = 1'b0;

  always @(posedge clk) begin
    if (exp_valid === 1'b1 && exp_ready === 1'b1) begin
      beats[exp_data[BEAT_TYPE_LSB +: 3]]++;
      if (exp_data[BEAT_TYPE_LSB +: 3] == BEAT_END) begin
        end_seen = 1'b1;
      end
    end
  end

  // Sink stalls one cycle in four to exercise the export skid buffer.
  always @(negedge clk) begin
    exp_ready <= (cycle % 4) != 1;
  end

  // STIMULUS

  task automatic send(input logic [REC_W-1:0] beat);
    @(negedge clk);
    rec_valid = 1'b1;
    rec_data = beat;
    do @(posedge clk); while (rec_ready !== 1'b1);
    @(negedge clk);
    rec_valid = 1'b0;
    rec_data = '0;
  endtask

  function automatic logic [REC_W-1:0] flow(input logic [15:0] domain, input logic [31:0] source,
                                            input logic [31:0] destination, input logic [15:0] port,
                                            input logic [15:0] packets, input logic [31:0] bytes);
    logic [REC_W-1:0] beat = '0;
    beat[REC_TYPE_LSB +: 4]    = REC_FLOW;
    beat[REC_DOMAIN_LSB +: 16] = domain;
    beat[REC_SRC_LSB +: 32]    = source;
    beat[REC_DST_LSB +: 32]    = destination;
    beat[REC_SPORT_LSB +: 16]  = 16'd40000;
    beat[REC_DPORT_LSB +: 16]  = port;
    beat[REC_PROTO_LSB +: 8]   = 8'd6;
    beat[REC_PKTS_LSB +: 16]   = packets;
    beat[REC_BYTES_LSB +: 32]  = bytes;
    return beat;
  endfunction

  function automatic logic [REC_W-1:0] config_read(input logic [15:0] address, input logic [15:0] tag);
    logic [REC_W-1:0] beat = '0;
    beat[REC_TYPE_LSB +: 4]  = REC_CFG_READ;
    beat[REC_TAG_LSB +: 16]  = tag;
    beat[REC_ADDR_LSB +: 16] = address;
    return beat;
  endfunction

  function automatic logic [REC_W-1:0] query(input logic [47:0] key, input logic [1:0] level,
                                             input logic [15:0] tag);
    logic [REC_W-1:0] beat = '0;
    beat[REC_TYPE_LSB +: 4]    = REC_QUERY;
    beat[REC_TAG_LSB +: 16]    = tag;
    beat[REC_QLEVEL_LSB +: 2]  = level;
    beat[REC_QKEY_LSB +: 48]   = key;
    return beat;
  endfunction

  task automatic interval_end(input logic [ID_W-1:0] id);
    @(negedge ts_clk);
    ts_tick = 1'b1;
    ts_interval_id = id;
    @(negedge ts_clk);
    ts_tick = 1'b0;
  endtask

  int    waited;
  string failure = "";

  task automatic wait_end();
    waited = 0;
    while (!end_seen && waited < END_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!end_seen && failure == "") begin
      failure = $sformatf("no interval-end beat within %0d cycles of the tick", END_LIMIT);
    end
    repeat (20) @(posedge clk);
  endtask

  initial begin
    // BOTH RESETS
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3 ts_rst_n = 1'b1;
    #1.1 rst_n = 1'b1;

    waited = 0;
    while (rec_ready !== 1'b1 && waited < CLEAR_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (rec_ready !== 1'b1) begin
      $display("CHECK failed: rec_ready did not rise within %0d cycles of the reset", CLEAR_LIMIT);
      $finish;
    end

    // RECORDS, A READ AND A QUERY
    send(flow(16'h0001, 32'h0a00_0001, 32'hc0a8_0101, 16'd443, 16'd3, 32'd1500));
    send(flow(16'h0001, 32'h0a00_0002, 32'hc0a8_0101, 16'd80, 16'd1, 32'd60));
    send(flow(16'h0002, 32'h0a10_0203, 32'h0808_0808, 16'd53, 16'd2, 32'd180));
    send(flow(16'h0001, 32'h0a00_0001, 32'hc0a8_0101, 16'd443, 16'd5, 32'd2500));
    send(config_read(STAT_DROPPED_TYPE, 16'h00a1));
    send(query({16'h0001, 32'h0a00_0001}, 2'd0, 16'h00b2));
    send(config_read(16'h1000 + 16'h0010 * 16'd3 + 16'(BANK_UPDATES), 16'h00c3));

    // INTERVAL END, THEN RECORDS OF THE NEW TABLE
    interval_end(32'h0000_0101);
    send(flow(16'h0003, 32'h0b00_0001, 32'h0c00_0001, 16'd22, 16'd1, 32'd100));
    send(flow(16'h0003, 32'h0b00_0002, 32'h0c00_0001, 16'd22, 16'd1, 32'd100));

    wait_end();

    // CORE RESET ALONE IN MID-TRAFFIC
    fork
      begin
        send(flow(16'h0004, 32'h0d00_0001, 32'h0e00_0001, 16'd25, 16'd1, 32'd64));
        send(flow(16'h0004, 32'h0d00_0002, 32'h0e00_0001, 16'd25, 16'd1, 32'd64));
        send(flow(16'h0004, 32'h0d00_0003, 32'h0e00_0001, 16'd25, 16'd1, 32'd64));
      end
      begin
        @(posedge clk);
        #0.2 rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        #0.2 rst_n = 1'b1;
      end
    join

    end_seen = 1'b0;
    interval_end(32'h0000_0102);
    wait_end();

    $display("export beats: aggregate %0d, spill %0d, query %0d, read %0d, interval end %0d",
             beats[BEAT_AGGREGATE], beats[BEAT_SPILL], beats[BEAT_QUERY], beats[BEAT_READ], beats[BEAT_END]);
    $display("unknown or open control outputs: %0d samples", errors);

    if (errors != 0) begin
      $display("CHECK failed: %0d samples with a control output unknown, or high between reset edge 3 and the ports opening", errors);
    end else if (failure != "") begin
      $display("CHECK failed: %s", failure);
    end else if (beats[BEAT_AGGREGATE] == 0 || beats[BEAT_READ] != 2 || beats[BEAT_QUERY] != 1) begin
      $display("CHECK failed: the expected export beats did not all appear");
    end else begin
      $display("CHECK ok at cycle %0d", cycle);
    end
    $finish;
  end

endmodule
