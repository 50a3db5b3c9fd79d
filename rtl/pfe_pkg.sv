// ===========================================================================
// pfe_pkg.sv  Shared types and sizes of the peak finder
// ===========================================================================

package pfe_pkg;

  // frame geometry
  localparam int COLUMNS      = 1024;
  localparam int ROWS         = 512;
  localparam int BEATS        = COLUMNS / 2;
  localparam logic [15:0] MASK_CODE = 16'hFFFF;

  // pipeline slot of one beat
  typedef struct packed {
    logic       frame_start;
    logic [1:0] center_valid;
    logic [8:0] center_row;
    logic [9:0] center_col;
    logic       row_end;
    logic       frame_end;
  } slot_t;

  // peak record
  typedef struct packed {
    logic [8:0]  row;
    logic [9:0]  column;
    logic [23:0] net;
    logic [20:0] background;
  } record_t;

endpackage
