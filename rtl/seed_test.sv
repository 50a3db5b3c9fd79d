// ===========================================================================
// seed_test.sv  Seed decision, background and net disc sum
// ===========================================================================

module seed_test
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [1:0][8:0][15:0]  neighbour_values,
  input  logic [1:0][8:0]        neighbour_keep,

  input  slot_t                  sum_slot,
  input  logic [1:0][19:0]       disc_sum,
  input  logic [1:0][3:0]        disc_count,
  input  logic [1:0][20:0]       ring_sum,
  input  logic [1:0][4:0]        ring_count,

  input  logic [15:0]            frame_threshold,
  input  logic [7:0]             frame_factor,

  output logic                   cand_valid,
  output logic [ROW_BITS-1:0]    cand_row,
  output logic [COLUMN_BITS-1:0] cand_col,
  output logic [GROUP_BITS-1:0]  cand_group_after,
  output logic [GROUP_BITS-1:0]  cand_group_before,
  output logic [19:0]            cand_net,
  output logic [20:0]            cand_background,
  output logic                   mark_row_end,
  output logic [1:0]             mark_row,
  output logic                   mark_frame_end
);

  // The neighbourhoods come straight from the window, two cycles ahead of
  // the sums, so their result waits for the summer.
  localparam int SUMMER_STAGES = 2;

  // ---------------------------------------------------------------------------
  // Frame settings
  // ---------------------------------------------------------------------------

  logic        settings_clk;
  logic        settings_load;
  logic [15:0] threshold;
  logic [15:0] factor_square;

  // The settings load as the frame_start slot leaves stage 2, four cycles
  // after it passed the local maximum. Every center of the previous frame has
  // used them by then, and the new frame's first center is thousands of
  // cycles behind.
  clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (settings_load),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    threshold <= frame_threshold;
    factor_square <= frame_factor * frame_factor;
  end

  // ---------------------------------------------------------------------------
  // Local maximum and threshold
  // ---------------------------------------------------------------------------

  logic [1:0][8:0]               beaten;
  logic [1:0][8:0]               beaten_q;
  logic [1:0]                    peak;
  logic [SUMMER_STAGES-1:1][1:0] peak_q;

  // Each neighbour is compared in the first cycle and the results are
  // combined in the second. Index 4 holds the center's own threshold test.
  // Neighbours before the center must be strictly below it, after it not above.
  always_comb begin
    for (int center = 0; center < 2; center++) begin
      for (int index = 0; index < 9; index++) begin
        if (index < 4) begin
          beaten[center][index] = !neighbour_keep[center][index]
                                || neighbour_values[center][4] > neighbour_values[center][index];
        end else if (index > 4) begin
          beaten[center][index] = !neighbour_keep[center][index]
                                || neighbour_values[center][4] >= neighbour_values[center][index];
        end else begin
          beaten[center][index] = neighbour_keep[center][4] && neighbour_values[center][4] > threshold;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    beaten_q <= beaten;
  end

  always_comb begin
    for (int center = 0; center < 2; center++) begin
      peak[center] = &beaten_q[center];
    end
  end

  always_ff @(posedge clk) begin
    peak_q[1] <= peak;
    for (int stage = 2; stage < SUMMER_STAGES; stage++) begin
      peak_q[stage] <= peak_q[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Control pipeline
  // ---------------------------------------------------------------------------

  logic [1:0] pass;
  logic       found;
  logic       select;

  // at most one center of a slot is a local maximum
  assign pass = sum_slot.center_valid & peak_q[SUMMER_STAGES-1];
  assign found = |pass;
  assign select = pass[1];

  logic [4:1] found_q;
  logic [4:1] row_end_q;
  logic [4:1] frame_end_q;
  logic [2:1] frame_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_q <= '0;
      row_end_q <= '0;
      frame_end_q <= '0;
      frame_start_q <= '0;
    end else begin
      found_q <= {found_q[3:1], found};
      row_end_q <= {row_end_q[3:1], sum_slot.row_end};
      frame_end_q <= {frame_end_q[3:1], sum_slot.frame_end};
      frame_start_q <= {frame_start_q[1], sum_slot.frame_start};
    end
  end

  assign settings_load = frame_start_q[2];

  // Each stage's data loads with a candidate or a row end, which needs the row.
  logic [5:1] stage_clk;
  logic [5:1] stage_load;

  assign stage_load = {found_q[4] | row_end_q[4],
                       found_q[3] | row_end_q[3],
                       found_q[2] | row_end_q[2],
                       found_q[1] | row_end_q[1],
                       found | sum_slot.row_end};

  for (genvar stage = 1; stage <= 5; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // ---------------------------------------------------------------------------
  // Stage 1: select the center
  // ---------------------------------------------------------------------------

  logic [19:0]            disc_1;
  logic [3:0]             disc_count_1;
  logic [20:0]            ring_1;
  logic [4:0]             ring_count_1;
  logic [8:0]             count_product_1;
  logic [30:0]            reciprocal_1;
  logic [ROW_BITS-1:0]    row_1;
  logic [COLUMN_BITS-1:0] column_1;
  logic [4:0]             selected_ring_count;
  logic [30:0]            reciprocal;

  assign selected_ring_count = ring_count[select];

  // ceil(2^30 / nr)
  always_comb begin
    case (selected_ring_count)
      5'd1    : reciprocal = 31'h40000000;
      5'd2    : reciprocal = 31'h20000000;
      5'd3    : reciprocal = 31'h15555556;
      5'd4    : reciprocal = 31'h10000000;
      5'd5    : reciprocal = 31'h0CCCCCCD;
      5'd6    : reciprocal = 31'h0AAAAAAB;
      5'd7    : reciprocal = 31'h0924924A;
      5'd8    : reciprocal = 31'h08000000;
      5'd9    : reciprocal = 31'h071C71C8;
      5'd10   : reciprocal = 31'h06666667;
      5'd11   : reciprocal = 31'h05D1745E;
      5'd12   : reciprocal = 31'h05555556;
      5'd13   : reciprocal = 31'h04EC4EC5;
      5'd14   : reciprocal = 31'h04924925;
      5'd15   : reciprocal = 31'h04444445;
      5'd16   : reciprocal = 31'h04000000;
      5'd17   : reciprocal = 31'h03C3C3C4;
      5'd18   : reciprocal = 31'h038E38E4;
      5'd19   : reciprocal = 31'h035E50D8;
      5'd20   : reciprocal = 31'h03333334;
      default : reciprocal = 31'h00000000;
    endcase
  end

  always_ff @(posedge stage_clk[1]) begin
    disc_1 <= disc_sum[select];
    disc_count_1 <= disc_count[select];
    ring_1 <= ring_sum[select];
    ring_count_1 <= selected_ring_count;
    count_product_1 <= disc_count[select] * selected_ring_count;
    reciprocal_1 <= reciprocal;
    row_1 <= sum_slot.center_row;
    column_1 <= sum_slot.center_col + COLUMN_BITS'(select);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: cross products
  // ---------------------------------------------------------------------------

  logic [25:0]            excess_2;
  logic [28:0]            variance_2;
  logic [35:0]            background_high_2;
  logic [36:0]            background_low_2;
  logic [19:0]            disc_2;
  logic [3:0]             disc_count_2;
  logic [ROW_BITS-1:0]    row_2;
  logic [COLUMN_BITS-1:0] column_2;

  // nr * D and nd * R are below 2^25, so bit 25 is the sign
  always_ff @(posedge stage_clk[2]) begin
    excess_2 <= 26'(ring_count_1 * disc_1) - 26'(disc_count_1 * ring_1);
    variance_2 <= 29'(count_product_1 * ring_1);
    background_high_2 <= 36'(ring_1 * reciprocal_1[30:16]);
    background_low_2 <= 37'(ring_1 * reciprocal_1[15:0]);
    disc_2 <= disc_1;
    disc_count_2 <= disc_count_1;
    row_2 <= row_1;
    column_2 <= column_1;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: squares, noise products, background
  // ---------------------------------------------------------------------------

  logic                   positive_3;
  logic                   large_3;
  logic [17:0]            square_high_3;
  logic [18:0]            square_cross_3;
  logic [19:0]            square_low_3;
  logic [36:0]            noise_high_3;
  logic [28:0]            noise_low_3;
  logic [20:0]            background_3;
  logic [19:0]            disc_3;
  logic [3:0]             disc_count_3;
  logic [ROW_BITS-1:0]    row_3;
  logic [COLUMN_BITS-1:0] column_3;
  logic [51:0]            background_product;
  logic [36:0]            noise_low;

  assign background_product = {background_high_2, 16'd0} + 52'(background_low_2);
  assign noise_low = variance_2 * factor_square[7:0];

  // nr = 0 leaves R = 0, so the strict compare fails without a count check.
  // An excess of 2^19 or more squares above any right side (below 2^45).
  always_ff @(posedge stage_clk[3]) begin
    positive_3 <= !excess_2[25] && excess_2 != '0;
    large_3 <= excess_2[24:19] != '0;
    square_high_3 <= excess_2[18:10] * excess_2[18:10];
    square_cross_3 <= excess_2[18:10] * excess_2[9:0];
    square_low_3 <= excess_2[9:0] * excess_2[9:0];
    noise_high_3 <= variance_2 * factor_square[15:8];
    noise_low_3 <= 29'(noise_low >> 8);
    background_3 <= 21'(background_product >> 25);
    disc_3 <= disc_2;
    disc_count_3 <= disc_count_2;
    row_3 <= row_2;
    column_3 <= column_2;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: both sides of the significance test
  // ---------------------------------------------------------------------------

  logic                   positive_4;
  logic                   large_4;
  logic [37:0]            excess_square_4;
  logic [36:0]            noise_4;
  logic [19:0]            disc_background_4;
  logic [20:0]            background_4;
  logic [19:0]            disc_4;
  logic [ROW_BITS-1:0]    row_4;
  logic [COLUMN_BITS-1:0] column_4;
  logic [24:0]            disc_background;

  assign disc_background = disc_count_3 * background_3;

  // noise is floor(K8^2 * nd * nr * R / 256)
  always_ff @(posedge stage_clk[4]) begin
    positive_4 <= positive_3;
    large_4 <= large_3;
    excess_square_4 <= {square_high_3, 20'd0} + {8'd0, square_cross_3, 11'd0} + 38'(square_low_3);
    noise_4 <= noise_high_3 + 37'(noise_low_3);
    disc_background_4 <= 20'(disc_background >> 5);
    background_4 <= background_3;
    disc_4 <= disc_3;
    row_4 <= row_3;
    column_4 <= column_3;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: candidate and markers
  // ---------------------------------------------------------------------------

  logic                significant;
  logic [19:0]         net_5;
  logic [ROW_BITS-1:0] row_5;

  assign significant = large_4 || excess_square_4 > 38'(noise_4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      mark_row_end <= 1'b0;
      mark_frame_end <= 1'b0;
    end else begin
      cand_valid <= found_q[4] && positive_4 && significant;
      mark_row_end <= row_end_q[4];
      mark_frame_end <= frame_end_q[4];
    end
  end

  // A seed has nr * D > nd * R, so D exceeds floor(nd * b / 32) and the
  // net sum needs no saturation. The column groups beside the candidate's
  // are formed here for the seed table's conflict test. Centers lie four
  // columns or more inside the row, so neither group wraps.
  always_ff @(posedge stage_clk[5]) begin
    net_5 <= disc_4 - disc_background_4;
    cand_background <= background_4;
    row_5 <= row_4;
    cand_col <= column_4;
    cand_group_after <= column_4[COLUMN_BITS-1:2] + GROUP_BITS'(1);
    cand_group_before <= column_4[COLUMN_BITS-1:2] - GROUP_BITS'(1);
  end

  assign cand_net = net_5;
  assign cand_row = row_5;
  assign mark_row = row_5[1:0];

endmodule
