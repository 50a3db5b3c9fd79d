// ===========================================================================
// pfe_revision_a1.sv  Identification of silicon revision A1
// ===========================================================================

package pfe_revision_pkg;

  localparam logic [31:0] ID_VALUE = 32'h5046_4502;

endpackage
