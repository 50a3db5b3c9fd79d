// ===========================================================================
// line_buffer_read_formal.sv  Proof top for the two-cycle SRAM read
// ===========================================================================

module line_buffer_read_formal
  import pfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_eor,
  input  logic [15:0] threshold,
  input  logic [7:0]  factor
);

  // ---------------------------------------------------------------------------
  // Pixel input and line buffer, connected as in pfe
  // ---------------------------------------------------------------------------

  logic                 pix_ready;
  logic [15:0]          frame_threshold;
  logic [7:0]           frame_factor;
  logic                 beat_valid;
  logic                 beat_window;
  logic                 beat_fetch;
  logic [31:0]          beat_pixels;
  logic [BEAT_BITS-1:0] beat_index;
  logic [2:0]           beat_bank;
  slot_t                input_slot;
  logic                 frame_error;
  logic                 window_beat_valid;
  logic [31:0]          window_beat_pixels;
  logic [7:0][31:0]     bank_pixels;
  logic [2:0]           bank_of_row;
  slot_t                buffer_slot;

  pixel_input u_pixel_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .pix_data        (pix_data),
    .pix_valid       (pix_valid),
    .pix_sof         (pix_sof),
    .pix_eor         (pix_eor),
    .pix_ready       (pix_ready),
    .threshold       (threshold),
    .factor          (factor),
    .frame_threshold (frame_threshold),
    .frame_factor    (frame_factor),
    .beat_valid      (beat_valid),
    .beat_window     (beat_window),
    .beat_fetch      (beat_fetch),
    .beat_pixels     (beat_pixels),
    .beat_index      (beat_index),
    .beat_bank       (beat_bank),
    .slot            (input_slot),
    .frame_error     (frame_error)
  );

  line_buffer u_line_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .beat_valid         (beat_valid),
    .beat_window        (beat_window),
    .beat_fetch         (beat_fetch),
    .beat_pixels        (beat_pixels),
    .beat_index         (beat_index),
    .beat_bank          (beat_bank),
    .slot               (input_slot),
    .window_beat_valid  (window_beat_valid),
    .window_beat_pixels (window_beat_pixels),
    .bank_pixels        (bank_pixels),
    .bank_of_row        (bank_of_row),
    .window_slot        (buffer_slot)
  );

  // ---------------------------------------------------------------------------
  // Reads and DOUT loads of each bank
  // ---------------------------------------------------------------------------

  // A read is MEN with REN at the macro, which updates DOUT at the edge that
  // ends the cycle, with or without a write. The odd capture flops take DOUT
  // whenever their gate is open, and the mouth takes its even bits when its
  // gate is open on an even beat (the select of its multiplexer).
  logic [7:0] bank_read;
  logic [7:0] bank_load;

  for (genvar bank = 0; bank < 8; bank++) begin : g_access
    assign bank_read[bank] = u_line_buffer.g_bank[bank].u_sram.enable
                           & u_line_buffer.g_bank[bank].u_sram.read;
    assign bank_load[bank] = u_line_buffer.g_bank[bank].u_capture_gate.enable
                           | (u_line_buffer.g_bank[bank].u_mouth_gate.enable & ~beat_index[0]);
  end

  // ---------------------------------------------------------------------------
  // Observers
  // ---------------------------------------------------------------------------

  // read_before is not cleared by rst_n, because the macro has no reset and
  // DOUT keeps the last read through one.
  logic       started          = 1'b0;
  logic [7:0] read_before      = 8'h00;
  logic [7:0] read_since_reset = 8'h00;

  always_ff @(posedge clk) begin
    started     <= 1'b1;
    read_before <= bank_read;
    if (!rst_n) begin
      read_since_reset <= 8'h00;
    end else begin
      read_since_reset <= read_since_reset | bank_read;
    end
  end

  // power-up in reset
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  // No flop takes DOUT in the cycle after a read (multicycle), so DOUT has
  // held since a read two or more edges before the sampling edge, and none
  // takes it before the first read after a reset (first_read). No bank
  // reads in the cycle after a read either (read_gap).
  for (genvar bank = 0; bank < 8; bank++) begin : g_check
    always_comb begin
      multicycle: assert (!(bank_load[bank] && read_before[bank]));
      first_read: assert (!bank_load[bank] || read_since_reset[bank]);
      read_gap:   assert (!(bank_read[bank] && read_before[bank]));
    end
  end

endmodule
