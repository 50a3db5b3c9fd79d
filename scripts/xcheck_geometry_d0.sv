// ===========================================================================
// xcheck_geometry_d0.sv  Beats a row for the four-state check, 2048-pixel rows of D0
// ===========================================================================

package xcheck_geometry_pkg;

  localparam int BEATS = 1024;

endpackage
