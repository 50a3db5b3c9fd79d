// ===========================================================================
// pfe_revision_c0.sv  Identification of silicon revision C0
// ===========================================================================

package pfe_revision_pkg;

  localparam logic [31:0] ID_VALUE = 32'h5046_4520;

endpackage
