// ===========================================================================
// xcheck_geometry_c0.sv  Beats a row for the four-state check, 1024-pixel rows of C0
// ===========================================================================

package xcheck_geometry_pkg;

  localparam int BEATS = 512;

endpackage
