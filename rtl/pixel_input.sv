// ===========================================================================
// pixel_input.sv  Pixel pins, framing checks and pipeline slots
// ===========================================================================

module pixel_input
  import pfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [31:0]          pix_data,
  input  logic                 pix_valid,
  input  logic                 pix_sof,
  input  logic                 pix_eor,
  output logic                 pix_ready,

  input  logic [15:0]          threshold,
  input  logic [7:0]           factor,
  output logic [15:0]          frame_threshold,
  output logic [7:0]           frame_factor,

  output logic                 beat_valid,
  output logic                 beat_window,
  output logic                 beat_fetch,
  output logic [31:0]          beat_pixels,
  output logic [BEAT_BITS-1:0] beat_index,
  output logic [2:0]           beat_bank,
  output slot_t                slot,

  output logic                 frame_error
);

  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS - 1);
  localparam logic [ROW_BITS-1:0]  LAST_ROW  = ROW_BITS'(ROWS - 1);

  // ---------------------------------------------------------------------------
  // Pin flops
  // ---------------------------------------------------------------------------

  logic        pin_valid;
  logic        pin_ready;
  logic        pin_taken;
  logic [31:0] pin_data;
  logic        pin_sof;
  logic        pin_eor;

  // raw valid at the pin, qualified one stage later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
      pix_ready <= 1'b0;
    end else begin
      pin_valid <= pix_valid;
      pin_ready <= pix_ready;
      pix_ready <= 1'b1;
    end
  end

  assign pin_taken = pin_valid & pin_ready;

  always_ff @(posedge clk) begin
    pin_data <= pix_data;
    pin_sof  <= pix_sof;
    pin_eor  <= pix_eor;
  end

  // settings at the accepting edge
  logic [15:0] threshold_sample;
  logic [7:0]  factor_sample;

  always_ff @(posedge clk) begin
    threshold_sample <= threshold;
    factor_sample    <= factor;
  end

  // ---------------------------------------------------------------------------
  // Framing checks
  // ---------------------------------------------------------------------------

  logic                 in_frame;
  logic [BEAT_BITS-1:0] beat_count;
  logic [ROW_BITS-1:0]  row_count;
  logic                 beat_count_last;
  logic                 row_count_last;
  logic                 error_pending;

  logic                 start;
  logic                 restart;
  logic                 active;
  logic [BEAT_BITS-1:0] beat;
  logic [ROW_BITS-1:0]  row;
  logic                 last_beat;
  logic                 last_row;
  logic                 short_row;
  logic                 long_row;
  logic                 used;
  logic                 row_done;
  logic                 frame_done;
  logic [1:0]           error_events;

  // The last beat and last row flags are kept beside the counters, so no
  // compare follows the start-of-frame choice.
  always_comb begin
    start = pin_taken & pin_sof;
    restart = start & in_frame;
    active = pin_taken & (in_frame | pin_sof);

    // a starting beat is checked as row 0, beat 0
    beat = start ? '0 : beat_count;
    row = start ? '0 : row_count;
    last_beat = ~start & beat_count_last;
    last_row = ~start & row_count_last;

    short_row = active & pin_eor & ~last_beat;
    long_row = active & ~pin_eor & last_beat;
    used = active & ~short_row & ~long_row;
    row_done = used & last_beat;
    frame_done = row_done & last_row;

    // A start of frame inside a frame that is also a short row counts as
    // two errors. The second is held back a cycle, so the counter sees one
    // event a cycle at most. Another such pair needs a clean frame start
    // first, which empties the hold.
    error_events = 2'(restart) + 2'(short_row | long_row) + 2'(error_pending);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame        <= 1'b0;
      beat_count      <= '0;
      row_count       <= '0;
      beat_count_last <= 1'b0;
      row_count_last  <= 1'b0;
      error_pending   <= 1'b0;
      frame_error     <= 1'b0;
    end else begin
      if (active) begin
        in_frame <= used & ~frame_done;
      end

      // a row ends on a beat that never starts a frame
      if (used) begin
        if (row_done) begin
          beat_count      <= '0;
          beat_count_last <= 1'b0;
          row_count       <= row_count + ROW_BITS'(1);
          row_count_last  <= row_count == LAST_ROW - ROW_BITS'(1);
        end else begin
          beat_count      <= beat + BEAT_BITS'(1);
          beat_count_last <= ~start & (beat_count == LAST_BEAT - BEAT_BITS'(1));
          row_count       <= row;
          row_count_last  <= last_row;
        end
      end

      error_pending <= error_events > 2'd1;
      frame_error   <= error_events != 2'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame settings
  // ---------------------------------------------------------------------------

  logic settings_clk;

  clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    frame_threshold <= threshold_sample;
    frame_factor    <= factor_sample;
  end

  // ---------------------------------------------------------------------------
  // Beat and slot
  // ---------------------------------------------------------------------------

  logic has_centers;
  logic window_row;
  logic fetch_row;

  assign has_centers = used & (row >= ROW_BITS'(8)) & (beat >= BEAT_BITS'(4));

  // Rows 0 to 7 of a frame reach no center, so the line buffers skip their
  // reads and the window holds. The last two beats of a row fetch word 0 of
  // the next row, which the last row does not have.
  assign window_row = row >= ROW_BITS'(8);
  assign fetch_row = (&beat[BEAT_BITS-1:1]) ? (row >= ROW_BITS'(7)) & ~last_row : window_row;

  logic                   slot_frame_start;
  logic [1:0]             slot_center_valid;
  logic                   slot_row_end;
  logic                   slot_frame_end;
  logic [ROW_BITS-1:0]    slot_center_row;
  logic [COLUMN_BITS-1:0] slot_center_col;

  // The frame end of a start of frame inside a frame rides on the new
  // frame's first slot and closes the old frame before it. That slot has
  // no centers, so the order of marker and candidates is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid        <= 1'b0;
      beat_window       <= 1'b0;
      beat_fetch        <= 1'b0;
      slot_frame_start  <= 1'b0;
      slot_center_valid <= 2'b00;
      slot_row_end      <= 1'b0;
      slot_frame_end    <= 1'b0;
    end else begin
      beat_valid        <= used;
      beat_window       <= used & window_row;
      beat_fetch        <= used & fetch_row;
      slot_frame_start  <= used & start;
      slot_center_valid <= {2{has_centers}};
      slot_row_end      <= row_done & (row >= ROW_BITS'(8));
      slot_frame_end    <= frame_done | restart | short_row | long_row;
    end
  end

  always_ff @(posedge clk) begin
    beat_pixels     <= pin_data;
    beat_index      <= beat;
    beat_bank       <= row[2:0];
    slot_center_row <= row - ROW_BITS'(4);
    slot_center_col <= {beat, 1'b0} - COLUMN_BITS'(4);
  end

  always_comb begin
    slot.frame_start  = slot_frame_start;
    slot.center_valid = slot_center_valid;
    slot.center_row   = slot_center_row;
    slot.center_col   = slot_center_col;
    slot.row_end      = slot_row_end;
    slot.frame_end    = slot_frame_end;
  end

endmodule
