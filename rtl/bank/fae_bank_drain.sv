// Drain of the retired table copy: both ways set by set, then its CAM, then the bank-done beat.
module fae_bank_drain
  import fae_pkg::*;
#(
  parameter int CAM_DEPTH = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic                    slot_ok,

  // retired copy
  input  logic [1:0][ENTRY_W-1:0] table_data,
  input  logic [CAM_DEPTH-1:0]    cam_live,
  input  logic [ENTRY_W-1:0]      cam_data,
  output logic                    table_read,
  output logic                    table_read_way,
  output logic [7:0]              table_read_set,
  output logic                    table_clear,
  output logic                    table_clear_way,
  output logic [7:0]              table_clear_set,
  output logic [CAM_DEPTH-1:0]    cam_select,
  output logic                    cam_clear,
  output logic [3:0]              cam_clear_index,

  // export slots and beats
  output logic                    reserve,
  output logic                    release_slot,
  output logic                    push,
  output logic [2:0]              push_type,
  output logic [ENTRY_W-1:0]      push_entry,
  output logic                    aggregate_sent,
  output logic                    busy
);

  typedef enum logic [1:0] {
    IDLE,
    WALK,
    CAM,
    DONE
  } state_t;

  state_t             state;
  logic [8:0]         position;       // {set, way}
  logic [3:0]         cam_index;
  logic               read_pending;
  logic               read_way;
  logic [7:0]         read_set;
  logic [ENTRY_W-1:0] read_data;
  logic               read_live;
  logic               walk_read;
  logic               cam_entry_live;
  logic               cam_read;
  logic               cam_step;
  logic               cam_pending;
  logic [ENTRY_W-1:0] cam_held;
  logic               cam_clk;
  logic               done_push;

  // TABLE WALK
  // Each read reserves its export slot, so its beat can go out in the next cycle.
  // Way 0 and way 1 alternate, so a way is cleared while the other one is read.
  assign walk_read = (state == WALK) && slot_ok;

  assign table_read      = walk_read;
  assign table_read_way  = position[0];
  assign table_read_set  = position[8:1];
  assign table_clear     = read_pending;
  assign table_clear_way = read_way;
  assign table_clear_set = read_set;

  assign read_data = table_data[read_way];
  assign read_live = read_pending && (read_data[ENTRY_PKTS_LSB+:PKTS_W] != '0);

  always_ff @(posedge clk) begin
    read_way <= position[0];
    read_set <= position[8:1];
  end

  // CAM WALK
  // A live entry is copied into a holding register with its slot reserved, and goes out in
  // the next cycle, so the CAM read mux stays off the export queue inputs.
  assign cam_entry_live = cam_live[cam_index];
  assign cam_read       = (state == CAM) && cam_entry_live && slot_ok;
  assign cam_step       = (state == CAM) && (!cam_entry_live || slot_ok);

  always_comb begin
    cam_select = '0;
    if (state == CAM) begin
      cam_select[cam_index] = 1'b1;
    end
  end

  assign cam_clear       = cam_step;
  assign cam_clear_index = cam_index;

  fae_clock_gate u_cam_clock_gate (
    .clk         (clk),
    .enable      (cam_read),
    .test_enable (scan_en),
    .gated_clk   (cam_clk)
  );

  always_ff @(posedge cam_clk) begin
    cam_held <= cam_data;
  end

  // BANK DONE
  assign done_push = (state == DONE) && slot_ok && !cam_pending;

  // BEATS
  assign reserve        = walk_read || cam_read || done_push;
  assign release_slot   = read_pending && !read_live;
  assign push           = read_live || cam_pending || done_push;
  assign push_type      = done_push ? BEAT_BANK_DONE : BEAT_AGGREGATE;
  assign push_entry     = read_pending ? read_data : (cam_pending ? cam_held : '0);
  assign aggregate_sent = read_live || cam_pending;
  assign busy           = (state != IDLE) || read_pending || cam_pending;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      position     <= '0;
      cam_index    <= '0;
      read_pending <= 1'b0;
      cam_pending  <= 1'b0;
    end else begin
      read_pending <= walk_read;
      cam_pending  <= cam_read;
      case (state)
        IDLE: begin
          if (start) begin
            state    <= WALK;
            position <= '0;
          end
        end
        WALK: begin
          if (walk_read) begin
            position <= position + 9'd1;
            if (&position) begin
              state     <= CAM;
              cam_index <= '0;
            end
          end
        end
        CAM: begin
          if (cam_step) begin
            cam_index <= cam_index + 4'd1;
            if (cam_index == 4'(CAM_DEPTH - 1)) begin
              state <= DONE;
            end
          end
        end
        DONE: begin
          if (done_push) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // INVARIANTS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_live && (cam_pending || done_push)));
      assert (!(start && busy));
    end
  end

endmodule
