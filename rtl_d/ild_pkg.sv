// -----------------------------------------------------------------------------
// ild_pkg.sv  Widths, tag layout and register codes
// -----------------------------------------------------------------------------

// Every unit uses only a subset of these constants.
/* verilator lint_off UNUSEDPARAM */
package ild_pkg;

  // ---------------------------------------------------------------------------
  // Cache geometry
  // ---------------------------------------------------------------------------
  localparam int NUM_WAYS   = 8;
  localparam int NUM_SETS   = 128;
  localparam int SET_W      = 7;
  localparam int WAY_W      = 3;
  localparam int BEAT_BYTES = 32;
  localparam int ARRAY_AW   = 8;

  // line id {set, way}
  localparam int LINE_W = SET_W + WAY_W;

  // ---------------------------------------------------------------------------
  // Beat tag
  // ---------------------------------------------------------------------------
  localparam int TAG_W             = 19;
  localparam int TAG_SET_LSB       = 0;
  localparam int TAG_WAY_LSB       = 7;
  localparam int TAG_BEAT          = 10;
  localparam int TAG_USE_ENTRY     = 11;
  localparam int TAG_ENTRY_NONE    = 12;
  localparam int TAG_ENTRY_POS_LSB = 13;
  localparam int TAG_ENTRY_POS_W   = 5;
  localparam int TAG_PARITY_INJECT = 18;

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------
  localparam int AHEAD_BYTES = 14;
  localparam int WIN_BYTES   = BEAT_BYTES + AHEAD_BYTES;

  // ---------------------------------------------------------------------------
  // Mark word, one 16-byte quarter
  // ---------------------------------------------------------------------------
  localparam int MARK_BEGIN_LSB  = 0;
  localparam int MARK_END_LSB    = 16;
  localparam int MARK_PREFIX_LSB = 32;
  localparam int MARK_PARITY_LSB = 48;
  localparam int MARK_W          = 64;

  // ---------------------------------------------------------------------------
  // Configuration packets
  // ---------------------------------------------------------------------------
  localparam logic [1:0] OP_WRITE    = 2'd0;
  localparam logic [1:0] OP_READ     = 2'd1;
  localparam logic [1:0] OP_INIT     = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [3:0] ADDR_MODE    = 4'd0;
  localparam logic [3:0] ADDR_CHICKEN = 4'd1;
  localparam logic [3:0] ADDR_STATUS  = 4'd2;
  localparam logic [3:0] ADDR_PARERR  = 4'd3;

  // packet fields in fill_data
  localparam int PKT_OP_LSB    = 0;
  localparam int PKT_ADDR_LSB  = 4;
  localparam int PKT_WDATA_LSB = 16;
  localparam int REG_W         = 16;

  // ---------------------------------------------------------------------------
  // Register fields and reset values
  // ---------------------------------------------------------------------------
  localparam logic [1:0] MODE_16     = 2'd0;
  localparam logic [1:0] MODE_32     = 2'd1;
  localparam logic [1:0] MODE_64     = 2'd2;
  localparam logic [1:0] MODE_RESET  = MODE_64;

  localparam int CHICKEN_PARITY_INJECT = 0;
  localparam int CHICKEN_NO_LINE_CHAIN = 1;
  localparam int CHICKEN_NO_VEX        = 2;
  localparam int CHICKEN_W             = 3;

  localparam int STATUS_MARKS_VALID = 0;

  // VALID, WAY, QUARTER, OVERFLOW and SET
  localparam int PARERR_W = 1 + WAY_W + 2 + 1 + SET_W;

  // ---------------------------------------------------------------------------
  // Fill credits and array init
  // ---------------------------------------------------------------------------
  localparam int WB_DEPTH     = 8;
  localparam int FILL_CREDITS = 8;
  localparam int INIT_WORDS   = 256;

endpackage
/* verilator lint_on UNUSEDPARAM */
