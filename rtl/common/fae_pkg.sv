// Shared widths, codes and field positions of the flow aggregation engine.
package fae_pkg;

  // RECORD STREAM
  localparam int REC_W = 256;

  localparam logic [3:0] REC_FLOW      = 4'h1;
  localparam logic [3:0] REC_CFG_WRITE = 4'h2;
  localparam logic [3:0] REC_CFG_READ  = 4'h3;
  localparam logic [3:0] REC_QUERY     = 4'h4;

  localparam int REC_TYPE_LSB   = 252;  // [255:252]
  localparam int REC_TAG_LSB    = 224;  // [239:224]
  localparam int REC_DOMAIN_LSB = 152;  // [167:152]
  localparam int REC_SRC_LSB    = 120;  // [151:120]
  localparam int REC_DST_LSB    = 88;   // [119:88]
  localparam int REC_SPORT_LSB  = 72;   // [87:72]
  localparam int REC_DPORT_LSB  = 56;   // [71:56]
  localparam int REC_PROTO_LSB  = 48;   // [55:48]
  localparam int REC_PKTS_LSB   = 32;   // [47:32]
  localparam int REC_BYTES_LSB  = 0;    // [31:0]
  localparam int REC_ADDR_LSB   = 32;   // [47:32] configuration address
  localparam int REC_WDATA_LSB  = 0;    // [31:0] configuration data
  localparam int REC_QKEY_LSB   = 0;    // [47:0] query key
  localparam int REC_QLEVEL_LSB = 48;   // [49:48] query level

  // KEYS AND ENTRIES
  localparam int KEY_W    = 48;
  localparam int LEVEL_W  = 2;
  localparam int PKTS_W   = 30;
  localparam int BYTES_W  = 48;
  localparam int ENTRY_W  = 128;
  localparam int INPKTS_W = 16;
  localparam int INBYTES_W = 32;
  localparam int TAG_W    = 16;
  localparam int ID_W     = 32;

  localparam int ENTRY_KEY_LSB   = 0;   // [47:0]
  localparam int ENTRY_LEVEL_LSB = 48;  // [49:48]
  localparam int ENTRY_PKTS_LSB  = 50;  // [79:50]
  localparam int ENTRY_BYTES_LSB = 80;  // [127:80]

  // HASH
  localparam int BANKS   = 8;
  localparam int SETS    = 256;
  localparam int LANES   = 4;
  localparam int HASH_IN_W  = KEY_W + LEVEL_W;
  localparam int HASH_OUT_W = 11;

  // Row i of the XOR matrix; output bit i is the parity of the rotated key under this mask.
  // Flat with row 10 first, so row i is HASH_ROWS[50 * i +: 50].
  localparam logic [HASH_OUT_W*HASH_IN_W-1:0] HASH_ROWS = {
    50'h342a7262ad5b2,
    50'h06dcb9da7a465,
    50'h0dea4c508610d,
    50'h2a1aca4b2edf7,
    50'h10f3c31cf77fc,
    50'h3be280ded4a27,
    50'h2ffc321b48eb1,
    50'h0f1ebf13c3217,
    50'h0ef941101a923,
    50'h23e70725652af,
    50'h2ba08121e4f14
  };

  function automatic logic [HASH_IN_W-1:0] hash_row(input int index);
    return HASH_ROWS[index*HASH_IN_W +: HASH_IN_W];
  endfunction

  // LANE OPERATIONS
  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_QUERY  = 2'd1;
  localparam logic [1:0] OP_READ   = 2'd2;

  // EXPORT BEAT
  localparam int EXP_W  = 256;
  localparam int BEX_W  = 184;

  localparam logic [2:0] BEAT_AGGREGATE = 3'd1;
  localparam logic [2:0] BEAT_SPILL     = 3'd2;
  localparam logic [2:0] BEAT_QUERY     = 3'd3;
  localparam logic [2:0] BEAT_READ      = 3'd4;
  localparam logic [2:0] BEAT_END       = 3'd5;
  localparam logic [2:0] BEAT_BANK_DONE = 3'd6;  // between a bank and the merger only

  localparam int BEAT_ENTRY_LSB   = 0;    // [127:0]
  localparam int BEAT_TAG_LSB     = 128;  // [143:128]
  localparam int BEAT_ID_LSB      = 144;  // [175:144]
  localparam int BEAT_BANK_LSB    = 176;  // [178:176]
  localparam int BEAT_UNKNOWN_BIT = 179;
  localparam int BEAT_MERGED_BIT  = 180;
  localparam int BEAT_TYPE_LSB    = 181;  // [183:181]

  // CONFIGURATION AND STATUS
  localparam int CFG_ADDR_W = 16;

  localparam logic [15:0] CFG_SRC_PREFIX        = 16'h0000;
  localparam logic [15:0] CFG_DST_PREFIX        = 16'h0001;
  localparam logic [15:0] CFG_HASH_SEED         = 16'h0002;
  localparam logic [15:0] CFG_ACTIVE_SRC_PREFIX = 16'h0004;
  localparam logic [15:0] CFG_ACTIVE_DST_PREFIX = 16'h0005;
  localparam logic [15:0] CFG_ACTIVE_HASH_SEED  = 16'h0006;
  localparam logic [15:0] STAT_DROPPED_TYPE     = 16'h0010;
  localparam logic [15:0] STAT_DROPPED_ZERO     = 16'h0011;
  localparam logic [15:0] STAT_MERGED_TICKS     = 16'h0012;
  localparam logic [15:0] STAT_INTERVAL_ENDS    = 16'h0013;

  // Bank registers are at 16'h1000 + 16 * bank + index.
  localparam logic [3:0] BANK_REG_PAGE    = 4'h1;
  localparam logic [3:0] BANK_UPDATES     = 4'd0;
  localparam logic [3:0] BANK_SPILLS      = 4'd1;
  localparam logic [3:0] BANK_CAM_ALLOCS  = 4'd2;
  localparam logic [3:0] BANK_DRAINED     = 4'd3;
  localparam logic [3:0] BANK_MARK_WAITS  = 4'd4;
  localparam logic [3:0] BANK_QUERIES     = 4'd5;

  // SCAN
  localparam int BANK_CHAINS = 12;
  localparam int TOP_CHAINS  = 10;
  localparam int SCAN_W      = BANKS * BANK_CHAINS + TOP_CHAINS + 1;

endpackage
