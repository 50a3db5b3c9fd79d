// ===========================================================================
// pfe_part_d0.sv  Part constants of wide-row revision D0
// ===========================================================================

package pfe_part_pkg;

  // frame geometry
  localparam int COLUMNS      = 2048;
  localparam int ROWS         = 256;

  // seed table
  localparam int SEED_ENTRIES = 16;

  // identification, low byte the silicon revision
  localparam logic [31:0] IDENTIFICATION = 32'h5046_4530;

endpackage
