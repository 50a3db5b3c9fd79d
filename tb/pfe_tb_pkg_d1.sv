// ===========================================================================
// pfe_tb_pkg_d1.sv  Testbench package of the 2048 x 256 derivative D1
// ===========================================================================

package pfe_tb_pkg;

  // register map
  localparam logic [7:0] ADDRESS_ID                = 8'h00;
  localparam logic [7:0] ADDRESS_THRESHOLD         = 8'h04;
  localparam logic [7:0] ADDRESS_FACTOR            = 8'h08;
  localparam logic [7:0] ADDRESS_PEAK_COUNT        = 8'h0C;
  localparam logic [7:0] ADDRESS_OVERFLOW_COUNT    = 8'h10;
  localparam logic [7:0] ADDRESS_FRAME_ERROR_COUNT = 8'h14;
  localparam logic [7:0] ADDRESS_CONFIG            = 8'h18;

  // register word indices
  localparam int INDEX_ID          = 0;
  localparam int INDEX_THRESHOLD   = 1;
  localparam int INDEX_FACTOR      = 2;
  localparam int INDEX_PEAK        = 3;
  localparam int INDEX_OVERFLOW    = 4;
  localparam int INDEX_FRAME_ERROR = 5;
  localparam int INDEX_CONFIG      = 6;

  // register values
  localparam logic [31:0] ID_VALUE        = pfe_revision_pkg::ID_VALUE;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0100;
  localparam logic [31:0] FACTOR_RESET    = 32'h0000_0050;
  localparam logic [31:0] THRESHOLD_MASK  = 32'h0000_FFFF;
  localparam logic [31:0] FACTOR_MASK     = 32'h0000_00FF;

  // CONFIG bits 31:6, which the part must read
  localparam logic [25:0] CONFIG_UPPER = 26'd2048;

  // scene and expectation files
  localparam string       CASE_FOLDER    = "tests/cases_d0";
  localparam logic [31:0] SCENE_MAGIC    = 32'h5343_454E;
  localparam logic [31:0] FILL_WORD      = 32'hFEED_F00D;
  localparam int          FILE_WORDS     = 1 << 16;
  localparam int          FRAMES_MAX     = 16;

  // frame endings
  localparam int END_NORMAL = 0;
  localparam int END_START  = 1;
  localparam int END_SHORT  = 2;
  localparam int END_LONG   = 3;
  localparam int END_FIRST  = 4;

  // frame geometry
  localparam int ROWS                = 256;
  localparam int COLUMNS             = 2048;
  localparam int BEATS               = 1024;
  localparam int SHORT_ROW_LAST_BEAT = 100;
  localparam int LONG_ROW_EXTRA      = 8;
  localparam int CENTER_FIRST        = 4;
  localparam int CENTER_LAST_ROW     = 251;
  localparam int CENTER_LAST_COLUMN  = 2043;

  // record fields
  localparam int RECORD_ROW_HIGH    = 63;
  localparam int RECORD_ROW_LOW     = 56;
  localparam int RECORD_COLUMN_HIGH = 55;
  localparam int RECORD_COLUMN_LOW  = 45;

  // peak FIFO and output stages
  localparam int FIFO_RECORDS    = 260;
  localparam int RETIRE_REGISTER = 1;
  localparam int OUTPUT_STAGE    = 2;

  // pixel codes
  localparam logic [31:0] SATURATION = 32'h0000_FFFE;
  localparam logic [15:0] MASK_CODE  = 16'hFFFF;

  // pixel hash, the row above the 11 column bits
  function automatic logic [31:0] scene_hash(input logic [31:0] seed, input logic [31:0] frame,
                                             input logic [31:0] row, input logic [31:0] column);
    logic [31:0] x;
    x = (seed * 32'h9E37_79B1) ^ (frame << 20) ^ (row << 11) ^ column;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // byte strobes
  function automatic logic [31:0] strobe_merge(input logic [31:0] old_value, input logic [31:0] data,
                                               input logic [3:0] strobe);
    logic [31:0] merged;
    merged = old_value;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) begin
        merged[8*lane +: 8] = data[8*lane +: 8];
      end
    end
    return merged;
  endfunction

  // record fields
  function automatic int record_row(input logic [63:0] record);
    return int'(record[RECORD_ROW_HIGH:RECORD_ROW_LOW]);
  endfunction

  function automatic int record_column(input logic [63:0] record);
    return int'(record[RECORD_COLUMN_HIGH:RECORD_COLUMN_LOW]);
  endfunction

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("%016h (row %0d, column %0d, net %0d, background %0d)", record, record_row(record),
                     record_column(record), record[44:21], record[20:0]);
  endfunction

endpackage
