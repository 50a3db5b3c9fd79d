// ===========================================================================
// pfe_revision_b0.sv  Identification of silicon revision B0
// ===========================================================================

package pfe_revision_pkg;

  localparam logic [31:0] ID_VALUE = 32'h5046_4510;

endpackage
