// Alloa-RTT shared sizes and record layouts
package alloa_pkg;

  // Sizing parameter: testers in each tile
  localparam int TESTERS_PER_TILE = 2;
  localparam int TILES = 8;
  localparam int LANES = TILES * TESTERS_PER_TILE;
  localparam int TESTER_BITS = (TESTERS_PER_TILE > 1) ? $clog2(TESTERS_PER_TILE) : 1;

  // Ray groups and slots
  localparam int GROUPS = 16;
  localparam int RAY_ID_BITS = 8;

  // Triangle record: nine coordinates and an ID
  localparam int COORD_BITS = 16;
  localparam int TRI_BITS = 160;
  localparam int TRI_ID_LSB = 144;

  // Ray record as stored and loaded (the port's last-ray bit excluded)
  localparam int RAY_BITS = 138;
  localparam int RAY_PORT_BITS = 144;
  localparam int RAY_ORIGIN_LSB = 8;
  localparam int RAY_AXIS_LSB = 56;
  localparam int RAY_SHEAR_LSB = 58;
  localparam int RAY_TMAX_LSB = 106;
  localparam int RAY_LAST_BIT = 138;

  // Hit result record
  localparam int HIT_BITS = 64;
  localparam int RESULT_BITS = 56;

  // Broadcast stream tags
  localparam int SEQ_BITS = 6;
  localparam int EPOCH_BITS = 2;

  // Replay queue and group ends held in a tile
  localparam int REPLAY_DEPTH = 8;
  localparam int END_DEPTH = 4;

endpackage
