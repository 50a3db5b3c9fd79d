// ===========================================================================
// line_memory_hold_formal.sv  Proof top for DOUT held through writes
// ===========================================================================

module line_memory_hold_formal
  import pfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic                 read,
  input  logic [WORD_BITS-1:0] address,
  input  logic [63:0]          write_data
);

  logic [63:0] read_data;

  line_memory u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .read       (read),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // ---------------------------------------------------------------------------
  // Observer
  // ---------------------------------------------------------------------------

  logic        started = 1'b0;
  logic        write_only;
  logic        idle;
  logic [63:0] read_data_before;

  always_ff @(posedge clk) begin
    started          <= 1'b1;
    write_only       <= enable & write & ~read;
    idle             <= ~enable;
    read_data_before <= read_data;
  end

  // A write with the read enable low, like the line buffer's second beat,
  // and a cycle without access both leave DOUT as it was.
  always_comb begin
    if (started) begin
      write_hold: assert (!write_only || read_data == read_data_before);
      idle_hold:  assert (!idle || read_data == read_data_before);
    end
  end

endmodule
