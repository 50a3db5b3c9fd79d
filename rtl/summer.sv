// ===========================================================================
// summer.sv  Disc and ring sums with kept counts
// ===========================================================================

module summer
  import pfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  slot_t                   window_slot,
  input  logic [1:0][12:0][15:0]  disc_values,
  input  logic [1:0][12:0]        disc_keep,
  input  logic [1:0][19:0][15:0]  ring_values,
  input  logic [1:0][19:0]        ring_keep,

  output slot_t                   sum_slot,
  output logic [1:0][19:0]        disc_sum,
  output logic [1:0][3:0]         disc_count,
  output logic [1:0][20:0]        ring_sum,
  output logic [1:0][4:0]         ring_count
);

  // ---------------------------------------------------------------------------
  // Slot pipeline
  // ---------------------------------------------------------------------------

  logic [1:0]                  frame_start_q;
  logic [1:0][1:0]             center_valid_q;
  logic [1:0]                  row_end_q;
  logic [1:0]                  frame_end_q;
  logic [1:0][ROW_BITS-1:0]    center_row_q;
  logic [1:0][COLUMN_BITS-1:0] center_col_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_q <= '0;
      center_valid_q <= '0;
      row_end_q <= '0;
      frame_end_q <= '0;
    end else begin
      frame_start_q <= {frame_start_q[0], window_slot.frame_start};
      center_valid_q <= {center_valid_q[0], window_slot.center_valid};
      row_end_q <= {row_end_q[0], window_slot.row_end};
      frame_end_q <= {frame_end_q[0], window_slot.frame_end};
    end
  end

  always_ff @(posedge clk) begin
    center_row_q <= {center_row_q[0], window_slot.center_row};
    center_col_q <= {center_col_q[0], window_slot.center_col};
  end

  always_comb begin
    sum_slot.frame_start = frame_start_q[1];
    sum_slot.center_valid = center_valid_q[1];
    sum_slot.center_row = center_row_q[1];
    sum_slot.center_col = center_col_q[1];
    sum_slot.row_end = row_end_q[1];
    sum_slot.frame_end = frame_end_q[1];
  end

  // ---------------------------------------------------------------------------
  // Sums of each center
  // ---------------------------------------------------------------------------

  for (genvar center = 0; center < 2; center++) begin : g_center
    logic partial_clk;
    logic final_clk;

    // partial sums
    logic [18:0] disc_partial [2];
    logic [18:0] ring_partial [3];
    logic [3:0]  disc_count_partial;
    logic [4:0]  ring_count_partial;
    logic [3:0]  disc_kept;
    logic [4:0]  ring_kept;

    // kept pixels
    always_comb begin
      disc_kept = '0;
      for (int index = 0; index < 13; index++) begin
        disc_kept = disc_kept + 4'(disc_keep[center][index]);
      end
      ring_kept = '0;
      for (int index = 0; index < 20; index++) begin
        ring_kept = ring_kept + 5'(ring_keep[center][index]);
      end
    end

    clock_gate u_partial_gate (
      .clk       (clk),
      .enable    (window_slot.center_valid[center]),
      .scan_en   (scan_en),
      .gated_clk (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      disc_partial[0] <= 19'(disc_values[center][0]) + 19'(disc_values[center][1]) + 19'(disc_values[center][2])
                       + 19'(disc_values[center][3]) + 19'(disc_values[center][4]) + 19'(disc_values[center][5])
                       + 19'(disc_values[center][6]);
      disc_partial[1] <= 19'(disc_values[center][7]) + 19'(disc_values[center][8]) + 19'(disc_values[center][9])
                       + 19'(disc_values[center][10]) + 19'(disc_values[center][11])
                       + 19'(disc_values[center][12]);
      ring_partial[0] <= 19'(ring_values[center][0]) + 19'(ring_values[center][1]) + 19'(ring_values[center][2])
                       + 19'(ring_values[center][3]) + 19'(ring_values[center][4]) + 19'(ring_values[center][5])
                       + 19'(ring_values[center][6]);
      ring_partial[1] <= 19'(ring_values[center][7]) + 19'(ring_values[center][8]) + 19'(ring_values[center][9])
                       + 19'(ring_values[center][10]) + 19'(ring_values[center][11])
                       + 19'(ring_values[center][12]) + 19'(ring_values[center][13]);
      ring_partial[2] <= 19'(ring_values[center][14]) + 19'(ring_values[center][15])
                       + 19'(ring_values[center][16]) + 19'(ring_values[center][17])
                       + 19'(ring_values[center][18]) + 19'(ring_values[center][19]);
      disc_count_partial <= disc_kept;
      ring_count_partial <= ring_kept;
    end

    // final sums
    clock_gate u_final_gate (
      .clk       (clk),
      .enable    (center_valid_q[0][center]),
      .scan_en   (scan_en),
      .gated_clk (final_clk)
    );

    logic [19:0] disc_sum_q;
    logic [20:0] ring_sum_q;
    logic [3:0]  disc_count_q;
    logic [4:0]  ring_count_q;

    always_ff @(posedge final_clk) begin
      disc_sum_q <= 20'(disc_partial[0]) + 20'(disc_partial[1]);
      ring_sum_q <= 21'(ring_partial[0]) + 21'(ring_partial[1]) + 21'(ring_partial[2]);
      disc_count_q <= disc_count_partial;
      ring_count_q <= ring_count_partial;
    end

    assign disc_sum[center] = disc_sum_q;
    assign ring_sum[center] = ring_sum_q;
    assign disc_count[center] = disc_count_q;
    assign ring_count[center] = ring_count_q;
  end

endmodule
