// ===========================================================================
// pfe_part_d0.sv  Part constants and line memory of wide-row revision D0
// ===========================================================================

package pfe_part_pkg;

  // frame geometry
  localparam int COLUMNS      = 2048;
  localparam int ROWS         = 256;

  // seed table
  localparam int SEED_ENTRIES = 16;

  // identification, low byte the silicon revision
  localparam logic [31:0] IDENTIFICATION = 32'h5046_4530;

  // CONFIG bits 21:6, pixels in a row; 0 on the parts that have no such
  // field, which software tells apart by the ID
  localparam int ROW_LENGTH   = 0;

endpackage

// ---------------------------------------------------------------------------
// Line memory, one row of the part
// ---------------------------------------------------------------------------

module line_memory (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
