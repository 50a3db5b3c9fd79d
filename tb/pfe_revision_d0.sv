// ===========================================================================
// pfe_revision_d0.sv  Identification of silicon revision D0
// ===========================================================================

package pfe_revision_pkg;

  localparam logic [31:0] ID_VALUE = 32'h5046_4530;

endpackage
