// Two-entry buffer with clock-gated entries and a registered room flag.
module fae_beat_buffer #(
  parameter int WIDTH = 184
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             room,        // a push at the next edge fits
  output logic             room_next,   // D of room, for a port flop of the owner
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // ---------------------------------------------------------------------------------------------
  // POINTERS
  // ---------------------------------------------------------------------------------------------

  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;

  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign room_next = count_next != 2'd2;
  assign head_valid = count != 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      room          <= 1'b1;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      count         <= count_next;
      room          <= room_next;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // ENTRIES
  // ---------------------------------------------------------------------------------------------

  logic [WIDTH-1:0] entry [2];

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    fae_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 1'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  assign head_data = entry[read_pointer];

  // ---------------------------------------------------------------------------------------------
  // CHECKS
  // ---------------------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(push && !room));
      assert (!(pop && !head_valid));
    end
  end

endmodule
