// ===========================================================================
// pfe_revision_d1.sv  Identification of silicon revision D1
// ===========================================================================

package pfe_revision_pkg;

  localparam logic [31:0] ID_VALUE = 32'h5046_4531;

endpackage
