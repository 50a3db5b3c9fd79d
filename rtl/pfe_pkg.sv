// ===========================================================================
// pfe_pkg.sv  Shared types and sizes of the peak finder
// ===========================================================================

package pfe_pkg;

  // frame geometry of the part
  localparam int COLUMNS      = pfe_part_pkg::COLUMNS;
  localparam int ROWS         = pfe_part_pkg::ROWS;
  localparam int BEATS        = COLUMNS / 2;
  localparam int LINE_WORDS   = COLUMNS / 4;
  localparam logic [15:0] MASK_CODE = 16'hFFFF;

  // index widths
  localparam int ROW_BITS     = $clog2(ROWS);
  localparam int COLUMN_BITS  = $clog2(COLUMNS);
  localparam int BEAT_BITS    = $clog2(BEATS);
  localparam int WORD_BITS    = $clog2(LINE_WORDS);
  localparam int GROUP_BITS   = COLUMN_BITS - 2;

  // pipeline slot of one beat
  typedef struct packed {
    logic                   frame_start;
    logic [1:0]             center_valid;
    logic [ROW_BITS-1:0]    center_row;
    logic [COLUMN_BITS-1:0] center_col;
    logic                   row_end;
    logic                   frame_end;
  } slot_t;

  // peak record, 64 bits on every part
  typedef struct packed {
    logic [ROW_BITS-1:0]    row;
    logic [COLUMN_BITS-1:0] column;
    logic [23:0]            net;
    logic [20:0]            background;
  } record_t;

endpackage
