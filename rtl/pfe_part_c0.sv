// ===========================================================================
// pfe_part_c0.sv  Part constants of silicon revision C0
// ===========================================================================

package pfe_part_pkg;

  // frame geometry
  localparam int COLUMNS      = 1024;
  localparam int ROWS         = 512;

  // seed table
  localparam int SEED_ENTRIES = 10;

  // identification, low byte the silicon revision
  localparam logic [31:0] IDENTIFICATION = 32'h5046_4520;

endpackage
