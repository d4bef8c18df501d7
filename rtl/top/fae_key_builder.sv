// Four keys per record from the active prefix lengths, and the active hash seed.
module fae_key_builder
  import fae_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,

  // ITEM FROM THE INGRESS
  input  logic                           item_valid,
  input  logic [1:0]                     item_op,
  input  logic                           item_mark,
  input  logic [15:0]                    item_domain,
  input  logic [31:0]                    item_source,
  input  logic [31:0]                    item_destination,
  input  logic [15:0]                    item_port,
  input  logic [7:0]                     item_protocol,
  input  logic [15:0]                    item_count,
  input  logic [31:0]                    item_value,
  input  logic [TAG_W-1:0]               item_tag,
  input  logic                           item_merged,
  input  logic [5:0]                     item_source_prefix,
  input  logic [5:0]                     item_destination_prefix,
  input  logic [15:0]                    item_seed,

  // KEYS TO THE HASHERS, BEFORE THE REGISTER
  output logic [LANES-1:0][KEY_W-1:0]    hash_key,
  output logic [LEVEL_W-1:0]             hash_level,     // lane 0; lanes 1 to 3 hash their own level
  output logic [15:0]                    seed,

  // REGISTERED ENTRY TO THE CROSSBAR
  output logic                           entry_valid,
  output logic [1:0]                     entry_op,
  output logic                           entry_mark,
  output logic [LANES-1:0]               entry_lanes,
  output logic [LANES-1:0][KEY_W-1:0]    entry_key,
  output logic [LEVEL_W-1:0]             entry_level,
  output logic [2:0]                     entry_read_bank,
  output logic [INPKTS_W-1:0]            entry_count,
  output logic [31:0]                    entry_value,
  output logic [TAG_W-1:0]               entry_tag,
  output logic                           entry_merged
);

  // ---------------------------------------------------------------------------------------------
  // ACTIVE SETTINGS
  // ---------------------------------------------------------------------------------------------

  function automatic logic [31:0] prefix_mask(input logic [5:0] length);
    if (length >= 6'd32) begin
      return '1;
    end
    return ~(32'hffff_ffff >> length[4:0]);
  endfunction

  logic [31:0] source_mask;
  logic [31:0] destination_mask;

  // The settings change as a mark leaves this stage. The mark is a slot of its own, so the
  // record ahead of it has been hashed and the record behind it is built with the new values.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      source_mask      <= '1;
      destination_mask <= '1;
      seed             <= 16'd0;
    end else if (item_valid && item_mark) begin
      source_mask      <= prefix_mask(item_source_prefix);
      destination_mask <= prefix_mask(item_destination_prefix);
      seed             <= item_seed;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // KEYS
  // ---------------------------------------------------------------------------------------------

  logic item_query;
  logic item_read;

  assign item_query = item_op == OP_QUERY;
  assign item_read = item_op == OP_READ;

  // A query carries its key in the count and value fields and its level in the protocol field,
  // as on the record stream. A register read carries its address in the count field.
  always_comb begin
    hash_key[1] = {item_domain, item_destination & destination_mask};
    hash_key[2] = {item_domain, item_protocol, 8'h00, item_port};
    hash_key[3] = {item_domain, item_source[31:16], item_destination[31:16]};

    if (item_query) begin
      hash_key[0] = {item_count, item_value};
      hash_level = item_protocol[1:0];
    end else if (item_read) begin
      hash_key[0] = {44'd0, item_count[3:0]};
      hash_level = 2'd0;
    end else begin
      hash_key[0] = {item_domain, item_source & source_mask};
      hash_level = 2'd0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // ENTRY REGISTER
  // ---------------------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_op        <= item_op;
    entry_mark      <= item_mark;
    entry_key       <= hash_key;
    entry_level     <= hash_level;
    entry_read_bank <= item_count[6:4];
    entry_count     <= item_count;
    entry_value     <= item_value;
    entry_tag       <= item_tag;
    entry_merged    <= item_merged;

    if (item_mark) begin
      entry_lanes <= 4'b0000;
    end else if (item_query || item_read) begin
      entry_lanes <= 4'b0001;
    end else begin
      entry_lanes <= 4'b1111;
    end
  end

endmodule
