// Commit latency of records from acceptance to the bank's result register.
`timescale 1ns/1ps

module commit_latency;
  import fae_pkg::*;

  localparam int MATCH_W     = KEY_W + LEVEL_W;
  localparam int GAP         = 40;     // idle cycles between records, so that none contends
  localparam int KEY_LIMIT   = 100;    // acceptance to the last result
  localparam int CLEAR_LIMIT = 2000;

  // CLOCKS AND PORTS

  logic              clk = 1'b0;
  logic              ts_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              ts_rst_n = 1'b0;
  logic              rec_valid = 1'b0;
  logic              rec_ready;
  logic [REC_W-1:0]  rec_data = '0;
  logic              exp_valid;
  logic [EXP_W-1:0]  exp_data;
  logic [SCAN_W-1:0] scan_out;

  always #0.5 clk = ~clk;
  always #3.2 ts_clk = ~ts_clk;

  fae_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ts_clk         (ts_clk),
    .ts_rst_n       (ts_rst_n),
    .ts_tick        (1'b0),
    .ts_interval_id ('0),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .exp_valid      (exp_valid),
    .exp_ready      (1'b1),
    .exp_data       (exp_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // RESULT REGISTER PROBES
  // The result register loads at every edge, and it holds an update's sum after an edge at which
  // that update is in the add stage.

  logic [BANKS-1:0]              result_load;
  logic [BANKS-1:0][MATCH_W-1:0] result_key;

  assign result_load[0] = dut.u_bank0.u_update.x_valid && dut.u_bank0.u_update.x_op == OP_UPDATE;
  assign result_load[1] = dut.u_bank1.u_update.x_valid && dut.u_bank1.u_update.x_op == OP_UPDATE;
  assign result_load[2] = dut.u_bank2.u_update.x_valid && dut.u_bank2.u_update.x_op == OP_UPDATE;
  assign result_load[3] = dut.u_bank3.u_update.x_valid && dut.u_bank3.u_update.x_op == OP_UPDATE;
  assign result_load[4] = dut.u_bank4.u_update.x_valid && dut.u_bank4.u_update.x_op == OP_UPDATE;
  assign result_load[5] = dut.u_bank5.u_update.x_valid && dut.u_bank5.u_update.x_op == OP_UPDATE;
  assign result_load[6] = dut.u_bank6.u_update.x_valid && dut.u_bank6.u_update.x_op == OP_UPDATE;
  assign result_load[7] = dut.u_bank7.u_update.x_valid && dut.u_bank7.u_update.x_op == OP_UPDATE;

  assign result_key[0] = {dut.u_bank0.u_update.x_level, dut.u_bank0.u_update.x_key};
  assign result_key[1] = {dut.u_bank1.u_update.x_level, dut.u_bank1.u_update.x_key};
  assign result_key[2] = {dut.u_bank2.u_update.x_level, dut.u_bank2.u_update.x_key};
  assign result_key[3] = {dut.u_bank3.u_update.x_level, dut.u_bank3.u_update.x_key};
  assign result_key[4] = {dut.u_bank4.u_update.x_level, dut.u_bank4.u_update.x_key};
  assign result_key[5] = {dut.u_bank5.u_update.x_level, dut.u_bank5.u_update.x_key};
  assign result_key[6] = {dut.u_bank6.u_update.x_level, dut.u_bank6.u_update.x_key};
  assign result_key[7] = {dut.u_bank7.u_update.x_level, dut.u_bank7.u_update.x_key};

  // MEASUREMENT

  int                       cycle = 0;
  int                       accept_cycle;
  logic [LANES-1:0]         seen;
  int                       latency [LANES];
  int                       seen_bank [LANES];
  logic [MATCH_W-1:0]       expected_key [LANES];
  int                       expected_bank [LANES];
  int                       stray = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rec_valid && rec_ready) begin
      accept_cycle <= cycle;
    end
  end

  always @(posedge clk) begin
    bit matched;

    for (int bank = 0; bank < BANKS; bank++) begin
      if (rst_n && result_load[bank]) begin
        matched = 1'b0;
        for (int level = 0; level < LANES; level++) begin
          if (!seen[level] && !matched && result_key[bank] == expected_key[level]) begin
            seen[level]      <= 1'b1;
            latency[level]   <= cycle - accept_cycle;
            seen_bank[level] <= bank;
            matched = 1'b1;
          end
        end
        if (!matched) begin
          stray++;
        end
      end
    end
  end

  // RECORDS

  string path;
  int    file;
  int    kind;
  int    records = 0;
  int    worst = 0;
  int    worst_kind [2] = '{0, 0};
  string failure = "";

  logic [REC_W-1:0] record;
  logic [MATCH_W-1:0] key [LANES];
  int bank [LANES];

  task automatic measure();
    int last;
    int waited;
    string line;

    @(negedge clk);
    seen = '0;
    for (int level = 0; level < LANES; level++) begin
      expected_key[level] = key[level];
      expected_bank[level] = bank[level];
    end
    rec_valid = 1'b1;
    rec_data = record;
    do @(posedge clk); while (!rec_ready);
    @(negedge clk);
    rec_valid = 1'b0;

    waited = 0;
    while (seen != '1 && waited < KEY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    @(negedge clk);
    records++;

    if (seen != '1) begin
      if (failure == "") failure = $sformatf("record %0d: a key reached no result register", records);
      return;
    end

    last = 0;
    line = $sformatf("record %0d, %s:", records, kind == 0 ? "one key per bank" : "four keys in one bank");
    for (int level = 0; level < LANES; level++) begin
      line = {line, $sformatf(" level %0d bank %0d %0d,", level, seen_bank[level], latency[level])};
      if (latency[level] > last) last = latency[level];
      if (seen_bank[level] != expected_bank[level] && failure == "") begin
        failure = $sformatf("record %0d: level %0d in bank %0d, the hash gives bank %0d",
                            records, level, seen_bank[level], expected_bank[level]);
      end
    end
    $display("%s last %0d cycles", line, last);

    if (last > worst) worst = last;
    if (last > worst_kind[kind]) worst_kind[kind] = last;

    repeat (GAP) @(posedge clk);
  endtask

  // The design's assertions are judged once the power-on reset has reached every flop.
  initial begin
    $assertoff;
    repeat (7) @(posedge clk);
    $asserton;
  end

  initial begin
    if (!$value$plusargs("records=%s", path)) begin
      $display("CHECK failed: no +records file");
      $finish;
    end

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("CHECK failed: cannot open %s", path);
      $finish;
    end

    // Both resets, then the table clear
    repeat (40) @(posedge clk);
    #0.3 ts_rst_n = 1'b1;
    #1.1 rst_n = 1'b1;
    for (int waited = 0; waited < CLEAR_LIMIT && !rec_ready; waited++) begin
      @(posedge clk);
    end
    if (!rec_ready) begin
      $display("CHECK failed: rec_ready did not rise after the reset");
      $finish;
    end
    repeat (GAP) @(posedge clk);

    // One record per line: kind, record, four keys and their banks
    while ($fscanf(file, "%d %h %h %h %h %h %d %d %d %d\n", kind, record,
                   key[0], key[1], key[2], key[3], bank[0], bank[1], bank[2], bank[3]) == 10) begin
      measure();
    end
    $fclose(file);

    $display("one key per bank: last result at most %0d cycles after acceptance", worst_kind[0]);
    $display("four keys in one bank: last result at most %0d cycles after acceptance", worst_kind[1]);
    if (stray != 0 && failure == "") failure = $sformatf("%0d result loads of no expected key", stray);
    if (records == 0 && failure == "") failure = "no records read";

    if (failure != "") begin
      $display("CHECK failed: %s", failure);
    end else begin
      $display("CHECK max %0d", worst);
    end
    $finish;
  end

endmodule
