// ===========================================================================
// pfe_revision_a0.sv  Identification of silicon revision A0
// ===========================================================================

package pfe_revision_pkg;

  localparam logic [31:0] ID_VALUE = 32'h5046_4501;

endpackage
