// ============================================================================
// rpe_pkg.sv : shared constants of the region proposal engine
// ============================================================================

package rpe_pkg;

  // ---------------------------------------------------------------- tile class
  localparam logic [1:0] CLASS_NONE    = 2'd0;
  localparam logic [1:0] CLASS_BAR     = 2'd1;
  localparam logic [1:0] CLASS_MATRIX  = 2'd2;
  localparam logic [1:0] CLASS_CLUTTER = 2'd3;

  // ---------------------------------------------------------------- marker kind
  localparam logic [2:0] MARK_EMPTY      = 3'd1;
  localparam logic [2:0] MARK_ABORTED    = 3'd2;
  localparam logic [2:0] MARK_RESET      = 3'd3;
  localparam logic [2:0] MARK_LOST       = 3'd4;
  localparam logic [2:0] MARK_INCOMPLETE = 3'd5;

  // ---------------------------------------------------------------- settings set
  localparam int SET_WIDTH = 63;

  localparam int SET_WIDTH_TILES_LSB  = 0;   // 9 bits
  localparam int SET_HEIGHT_TILES_LSB = 9;   // 8 bits
  localparam int SET_EDGE_THR_LSB     = 17;  // 11 bits
  localparam int SET_ENERGY_MIN_LSB   = 28;  // 16 bits
  localparam int SET_EDGE_MIN_LSB     = 44;  // 7 bits
  localparam int SET_COH_MIN_LSB      = 51;  // 4 bits
  localparam int SET_PAR_MIN_LSB      = 55;  // 4 bits
  localparam int SET_MAT_MIN_LSB      = 59;  // 4 bits

  // Reset values of the set, as the APB registers hold them
  localparam logic [8:0]  RESET_WIDTH_TILES  = 9'd256;
  localparam logic [7:0]  RESET_HEIGHT_TILES = 8'd192;
  localparam logic [10:0] RESET_EDGE_THR     = 11'd64;
  localparam logic [15:0] RESET_ENERGY_MIN   = 16'd256;
  localparam logic [6:0]  RESET_EDGE_MIN     = 7'd8;
  localparam logic [3:0]  RESET_COH_MIN      = 4'd8;
  localparam logic [3:0]  RESET_PAR_MIN      = 4'd8;
  localparam logic [3:0]  RESET_MAT_MIN      = 4'd10;

  localparam logic [SET_WIDTH-1:0] RESET_SET = {RESET_MAT_MIN, RESET_PAR_MIN, RESET_COH_MIN,
                                                RESET_EDGE_MIN, RESET_ENERGY_MIN, RESET_EDGE_THR,
                                                RESET_HEIGHT_TILES, RESET_WIDTH_TILES};

  // ---------------------------------------------------------------- status words
  // Word index on the status read channel (register offset 0x040 + 4 * index)
  localparam logic [3:0] STATUS_WORD_STATUS      = 4'd0;
  localparam logic [3:0] STATUS_WORD_FRAME_COUNT = 4'd1;
  localparam logic [3:0] STATUS_WORD_DROP_COUNT  = 4'd2;
  localparam logic [3:0] STATUS_WORD_LOST_COUNT  = 4'd3;

endpackage
