// Forwarding mux, saturating count add and result register, and the write-back decode.
module fae_bank_update
  import fae_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [2:0]               bank_id,

  // update stage
  input  logic                     x_valid,
  input  logic [1:0]               x_op,
  input  logic [KEY_W-1:0]         x_key,
  input  logic [LEVEL_W-1:0]       x_level,
  input  logic [7:0]               x_set,
  input  logic [INPKTS_W-1:0]      x_pkts,
  input  logic [31:0]              x_payload,
  input  logic                     x_from_result,
  input  logic                     x_from_prior,
  input  logic                     x_from_hit,
  input  logic [PKTS_W-1:0]        x_hit_pkts,
  input  logic [BYTES_W-1:0]       x_hit_bytes,
  input  logic                     x_to_way,
  input  logic                     x_way,
  input  logic                     x_to_cam,
  input  logic [3:0]               x_index,
  input  logic                     x_spill,
  input  logic                     x_cam_new,

  // write-back stage, seen by the lookup
  output logic                     w_valid,
  output logic [1:0]               w_op,
  output logic [KEY_W+LEVEL_W-1:0] w_match_key,
  output logic [7:0]               w_set,
  output logic                     w_to_way,
  output logic                     w_way,
  output logic                     w_to_cam,
  output logic [3:0]               w_index,
  output logic                     w_spill,

  // table writes
  output logic [ENTRY_W-1:0]       write_data,
  output logic                     wb_write,
  output logic                     cam_write,

  // export beats
  output logic                     push,
  output logic [2:0]               push_type,
  output logic [TAG_W-1:0]         push_tag,
  output logic [ENTRY_W-1:0]       push_entry,
  output logic                     release_slot,

  // status
  output logic [3:0]               status_index,
  input  logic [31:0]              status_data,
  output logic                     update_applied,
  output logic                     spill_sent,
  output logic                     cam_allocated,
  output logic                     query_answered
);

  // UPDATE STAGE

  logic [PKTS_W-1:0]  result_pkts;
  logic [BYTES_W-1:0] result_bytes;
  logic               result_pkts_full;    // saturated, the count is no longer valid
  logic               result_bytes_full;
  logic [PKTS_W-1:0]  prior_pkts;
  logic [BYTES_W-1:0] prior_bytes;
  logic               prior_pkts_full;
  logic               prior_bytes_full;
  logic [PKTS_W-1:0]  base_pkts;
  logic [BYTES_W-1:0] base_bytes;
  logic               base_pkts_full;
  logic               base_bytes_full;
  logic               x_update;
  logic [PKTS_W-1:0]  own_pkts;
  logic [BYTES_W-1:0] own_bytes;
  logic [PKTS_W-1:0]  pkts_sum;
  logic [BYTES_W-1:0] bytes_sum;
  logic               pkts_carry;
  logic               bytes_carry;

  // Forwarding mux, one-hot, with its select from the select stage
  assign base_pkts  = ({PKTS_W{x_from_result}} & result_pkts)
                    | ({PKTS_W{x_from_prior}} & prior_pkts)
                    | ({PKTS_W{x_from_hit}} & x_hit_pkts);
  assign base_bytes = ({BYTES_W{x_from_result}} & result_bytes)
                    | ({BYTES_W{x_from_prior}} & prior_bytes)
                    | ({BYTES_W{x_from_hit}} & x_hit_bytes);

  assign base_pkts_full  = (x_from_result && result_pkts_full) || (x_from_prior && prior_pkts_full);
  assign base_bytes_full = (x_from_result && result_bytes_full) || (x_from_prior && prior_bytes_full);

  // Count add; a query adds nothing
  assign x_update  = x_op == OP_UPDATE;
  assign own_pkts  = x_update ? PKTS_W'(x_pkts) : '0;
  assign own_bytes = x_update ? BYTES_W'(x_payload) : '0;

  fae_bank_adder #(
    .WIDTH (PKTS_W)
  ) u_pkts_adder (
    .a     (base_pkts),
    .b     (own_pkts),
    .sum   (pkts_sum),
    .carry (pkts_carry)
  );

  fae_bank_adder #(
    .WIDTH (BYTES_W)
  ) u_bytes_adder (
    .a     (base_bytes),
    .b     (own_bytes),
    .sum   (bytes_sum),
    .carry (bytes_carry)
  );

  // The result registers load every cycle; a bubble leaves nothing that is forwarded. A carry
  // out sets a sticky full flag and the all-ones count is only formed at the write, which keeps
  // the saturation mux out of the loop.
  always_ff @(posedge clk) begin
    result_pkts       <= pkts_sum;
    result_bytes      <= bytes_sum;
    result_pkts_full  <= base_pkts_full || pkts_carry;
    result_bytes_full <= base_bytes_full || bytes_carry;
    prior_pkts        <= result_pkts;
    prior_bytes       <= result_bytes;
    prior_pkts_full   <= result_pkts_full;
    prior_bytes_full  <= result_bytes_full;
  end

  // ---------------------------------------------------------------------------------------------
  // WRITE-BACK STAGE
  // ---------------------------------------------------------------------------------------------

  logic [KEY_W-1:0]   w_key;
  logic [LEVEL_W-1:0] w_level;
  logic [TAG_W-1:0]   w_tag;
  logic               w_cam_new;
  logic               w_update;
  logic               w_query;
  logic               w_read;
  logic [15:0]        read_address;
  logic [PKTS_W-1:0]  write_pkts;
  logic [BYTES_W-1:0] write_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_op      <= x_op;
    w_key     <= x_key;
    w_level   <= x_level;
    w_set     <= x_set;
    w_tag     <= x_payload[TAG_W-1:0];
    w_to_way  <= x_to_way;
    w_way     <= x_way;
    w_to_cam  <= x_to_cam;
    w_index   <= x_index;
    w_spill   <= x_spill;
    w_cam_new <= x_cam_new;
  end

  assign w_match_key = {w_level, w_key};
  assign w_update    = w_valid && (w_op == OP_UPDATE);
  assign w_query     = w_valid && (w_op == OP_QUERY);
  assign w_read      = w_valid && w_op[1];

  // Table writes, saturated counts at all ones
  assign write_pkts  = result_pkts_full ? '1 : result_pkts;
  assign write_bytes = result_bytes_full ? '1 : result_bytes;
  assign write_data  = {write_bytes, write_pkts, w_level, w_key};
  assign wb_write   = w_update && w_to_way;
  assign cam_write  = w_update && w_to_cam;

  // Register read address, as the top numbers the bank registers
  assign status_index = w_key[3:0];
  assign read_address = {BANK_REG_PAGE, 5'd0, bank_id, status_index};

  // Export beats. An update that did not spill gives back the slot it reserved.
  assign push         = (w_update && w_spill) || w_query || w_read;
  assign push_type    = w_read ? BEAT_READ : (w_query ? BEAT_QUERY : BEAT_SPILL);
  assign push_tag     = w_update ? '0 : w_tag;
  assign push_entry   = w_read ? {{(ENTRY_W - 48){1'b0}}, read_address, status_data} : write_data;
  assign release_slot = w_update && !w_spill;

  // Status, all counted here so that a register read sees exactly the accesses ahead of it
  assign update_applied = w_update && !w_spill;
  assign cam_allocated  = w_update && w_cam_new;
  assign spill_sent     = w_update && w_spill;
  assign query_answered = w_query;

  // INVARIANTS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(x_valid && ((32'(x_from_result) + 32'(x_from_prior) + 32'(x_from_hit)) != 32'd1)));
      assert (!(w_update && ((32'(w_to_way) + 32'(w_to_cam) + 32'(w_spill)) != 32'd1)));
    end
  end

endmodule
