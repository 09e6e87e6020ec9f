// Shared sizes, packet types and field positions of the feature tracker.
package ftm_pkg;

  // SIZING
  parameter int ROWS = 4;                  // correlator row units, 4 or 8
  parameter int PASSES = 8 / ROWS;         // cycles per offset

  // PACKET TYPES
  parameter logic [3:0] PKT_RECORD = 4'd1;
  parameter logic [3:0] PKT_CONFIG = 4'd2;
  parameter logic [3:0] PKT_GYRO   = 4'd3;
  parameter logic [3:0] PKT_FRAME  = 4'd4;

  // RESULT STATUS
  parameter logic [3:0] ST_TRACKED      = 4'd0;
  parameter logic [3:0] ST_NO_LEVEL     = 4'd1;
  parameter logic [3:0] ST_FLAT_TEMPLATE = 4'd2;
  parameter logic [3:0] ST_FLAT_WINDOW  = 4'd3;
  parameter logic [3:0] ST_BORDER       = 4'd4;
  parameter logic [3:0] ST_LOW_SCORE    = 4'd5;
  parameter logic [3:0] ST_GATE         = 4'd6;
  parameter logic [3:0] ST_WINDOW_ERROR = 4'd7;
  parameter logic [3:0] ST_OUTSIDE      = 4'd8;

  // QUEUE AND WINDOW BUFFER
  parameter int QUEUE_DEPTH = 64;
  parameter int SLOTS = 16;
  parameter int WIN_ROWS = 32;
  parameter int OFFSETS = 25;

endpackage
