// ===========================================================================
// window.sv  Nine-row pixel window around two centers
// ===========================================================================

module window
  import pfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    beat_valid,
  input  logic [31:0]             beat_pixels,
  input  logic [7:0][31:0]        bank_pixels,
  input  logic [2:0]              bank_of_row,
  input  slot_t                   slot,

  output slot_t                   window_slot,
  output logic [1:0][12:0][15:0]  disc_values,
  output logic [1:0][12:0]        disc_keep,
  output logic [1:0][19:0][15:0]  ring_values,
  output logic [1:0][19:0]        ring_keep,
  output logic [1:0][8:0][15:0]   neighbour_values,
  output logic [1:0][8:0]         neighbour_keep
);

  // Rows count from the oldest input row (r-8) to the beat's own row (r),
  // columns from the oldest (2b-8) to the newest (2b+1). The first center
  // sits at row 4, column 4, the second at row 4, column 5.

  // disc offsets, raster order
  localparam int DISC_ROW    [13] = '{-2, -1, -1, -1,  0,  0,  0,  0,  0,  1,  1,  1,  2};
  localparam int DISC_COLUMN [13] = '{ 0, -1,  0,  1, -2, -1,  0,  1,  2, -1,  0,  1,  0};

  // ring offsets, raster order
  localparam int RING_ROW    [20] = '{-4, -3, -3, -3, -3, -2, -2, -1, -1,  0,
                                       0,  1,  1,  2,  2,  3,  3,  3,  3,  4};
  localparam int RING_COLUMN [20] = '{ 0, -2, -1,  1,  2, -3,  3, -3,  3, -4,
                                       4, -3,  3, -3,  3, -2, -1,  1,  2,  0};

  // Only the columns that a disc, ring or neighbourhood still reads, and
  // those that shift into them, are stored in each row.
  localparam int FIRST_COLUMN [9] = '{4, 2, 1, 1, 0, 1, 1, 2, 4};

  // ---------------------------------------------------------------------------
  // Row order and mask
  // ---------------------------------------------------------------------------

  logic [8:0][31:0] row_pixels;
  logic [8:0][1:0][15:0] entry_values;
  logic [8:0][1:0] entry_keep;

  // row of age a lies in bank (r - a) mod 8
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      row_pixels[row] = bank_pixels[3'(bank_of_row + 3'(row))];
    end
    row_pixels[8] = beat_pixels;
  end

  // masked pixels enter as zero
  always_comb begin
    for (int row = 0; row < 9; row++) begin
      for (int half = 0; half < 2; half++) begin
        entry_keep[row][half] = row_pixels[row][16*half +: 16] != MASK_CODE;
        entry_values[row][half] = entry_keep[row][half] ? row_pixels[row][16*half +: 16] : 16'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shift register
  // ---------------------------------------------------------------------------

  logic [15:0] values [9][10];
  logic        keep   [9][10];

  // The row gates alone hold the window through idle cycles: the flops have
  // no enable multiplexer of their own.

  for (genvar row = 0; row < 9; row++) begin : g_row
    logic row_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_valid),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    for (genvar column = FIRST_COLUMN[row]; column < 10; column++) begin : g_column
      logic [15:0] value_q;
      logic        keep_q;

      if (column >= 8) begin : g_entry
        always_ff @(posedge row_clk) begin
          value_q <= entry_values[row][column-8];
          keep_q <= entry_keep[row][column-8];
        end
      end else begin : g_shift
        always_ff @(posedge row_clk) begin
          value_q <= values[row][column+2];
          keep_q <= keep[row][column+2];
        end
      end

      assign values[row][column] = value_q;
      assign keep[row][column] = keep_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot
  // ---------------------------------------------------------------------------

  logic                   frame_start_q;
  logic [1:0]             center_valid_q;
  logic                   row_end_q;
  logic                   frame_end_q;
  logic [ROW_BITS-1:0]    center_row_q;
  logic [COLUMN_BITS-1:0] center_col_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
      center_valid_q <= 2'b00;
      row_end_q <= 1'b0;
      frame_end_q <= 1'b0;
    end else begin
      frame_start_q <= slot.frame_start;
      center_valid_q <= slot.center_valid;
      row_end_q <= slot.row_end;
      frame_end_q <= slot.frame_end;
    end
  end

  always_ff @(posedge clk) begin
    center_row_q <= slot.center_row;
    center_col_q <= slot.center_col;
  end

  always_comb begin
    window_slot.frame_start = frame_start_q;
    window_slot.center_valid = center_valid_q;
    window_slot.center_row = center_row_q;
    window_slot.center_col = center_col_q;
    window_slot.row_end = row_end_q;
    window_slot.frame_end = frame_end_q;
  end

  // ---------------------------------------------------------------------------
  // Disc, ring and neighbourhood of each center
  // ---------------------------------------------------------------------------

  for (genvar center = 0; center < 2; center++) begin : g_center
    for (genvar index = 0; index < 13; index++) begin : g_disc
      assign disc_values[center][index] = values[4+DISC_ROW[index]][4+center+DISC_COLUMN[index]];
      assign disc_keep[center][index] = keep[4+DISC_ROW[index]][4+center+DISC_COLUMN[index]];
    end

    for (genvar index = 0; index < 20; index++) begin : g_ring
      assign ring_values[center][index] = values[4+RING_ROW[index]][4+center+RING_COLUMN[index]];
      assign ring_keep[center][index] = keep[4+RING_ROW[index]][4+center+RING_COLUMN[index]];
    end

    // 3 x 3, raster order, center at index 4
    for (genvar index = 0; index < 9; index++) begin : g_neighbour
      assign neighbour_values[center][index] = values[3+index/3][3+center+index%3];
      assign neighbour_keep[center][index] = keep[3+index/3][3+center+index%3];
    end
  end

endmodule
