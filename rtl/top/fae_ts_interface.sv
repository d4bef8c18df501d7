// Interval-end capture in the time-sync domain and its handshake into the core.
module fae_ts_interface
  import fae_pkg::*;
(
  // TIME-SYNC SIDE
  input  logic            ts_clk,
  input  logic            ts_rst_n,
  input  logic            ts_tick,
  input  logic [ID_W-1:0] ts_interval_id,

  // CORE SIDE
  input  logic            clk,
  input  logic            reset_n,
  input  logic            accept_enable,   // tables clear after the core reset
  input  logic            end_inserted,    // the ingress inserts the mark this cycle
  input  logic            end_sent,        // an interval-end beat has gone out
  output logic            end_valid,       // an end waits for its mark
  output logic [ID_W-1:0] end_id,
  output logic [7:0]      end_merges
);

  // ---------------------------------------------------------------------------------------------
  // TIME-SYNC SIDE
  // ---------------------------------------------------------------------------------------------

  logic            ts_reset_n;
  logic            acknowledge_q;     // core side, synchronized below
  logic            acknowledge_seen;
  logic            request_q;
  logic [7:0]      merges_q;          // ticks merged since the last request
  logic [ID_W-1:0] request_id_q;      // no reset, stable while the core may capture it
  logic [7:0]      request_merges_q;  // no reset, for the same reason
  logic            ts_idle;

  fae_sync u_ts_reset_sync (
    .clk (ts_clk),
    .d   (ts_rst_n),
    .q   (ts_reset_n)
  );

  fae_sync u_acknowledge_sync (
    .clk (ts_clk),
    .d   (acknowledge_q),
    .q   (acknowledge_seen)
  );

  assign ts_idle = !request_q && !acknowledge_seen;

  always_ff @(posedge ts_clk) begin
    if (!ts_reset_n) begin
      request_q <= 1'b0;
      merges_q  <= 8'd0;
    end else begin
      if (ts_tick && ts_idle) begin
        request_q <= 1'b1;
        merges_q  <= 8'd0;
      end else if (ts_tick && merges_q != 8'hff) begin
        merges_q <= merges_q + 8'd1;
      end

      if (request_q && acknowledge_seen) begin
        request_q <= 1'b0;
      end
    end
  end

  // Loaded only while idle and out of reset, so the core never captures a changing word.
  always_ff @(posedge ts_clk) begin
    if (ts_reset_n && ts_tick && ts_idle) begin
      request_id_q     <= ts_interval_id;
      request_merges_q <= merges_q;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // CORE SIDE
  // ---------------------------------------------------------------------------------------------

  logic       request_seen;
  logic       end_valid_q;
  logic       withdrawn_q;     // the request fell before its mark went in
  logic [1:0] outstanding_q;   // marks whose drain has not ended
  logic       capture;

  fae_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_seen)
  );

  assign capture = request_seen && accept_enable && !acknowledge_q && !end_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge_q <= 1'b0;
      end_valid_q   <= 1'b0;
      withdrawn_q   <= 1'b0;
      outstanding_q <= 2'd0;
    end else begin
      if (capture) begin
        end_valid_q <= 1'b1;
        withdrawn_q <= 1'b0;
      end else if (end_valid_q && !request_seen) begin
        withdrawn_q <= 1'b1;
      end

      // A request that fell before its mark went in was cleared by ts_rst_n. Its end is
      // still delivered, but no acknowledge is raised, because the time-sync side may already
      // hold a new request that this acknowledge would end by mistake.
      if (end_inserted) begin
        end_valid_q   <= 1'b0;
        acknowledge_q <= request_seen && !withdrawn_q;
      end else if (acknowledge_q && !request_seen && outstanding_q < 2'd2) begin
        acknowledge_q <= 1'b0;
      end

      outstanding_q <= outstanding_q + {1'b0, end_inserted} - {1'b0, end_sent};
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      end_id     <= request_id_q;
      end_merges <= request_merges_q;
    end
  end

  assign end_valid = end_valid_q;

  // ---------------------------------------------------------------------------------------------
  // CHECKS
  // ---------------------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(end_inserted && !end_valid_q));
      assert (outstanding_q <= 2'd2);
      assert (!(end_sent && outstanding_q == 2'd0 && !end_inserted));
    end
  end

endmodule
