// ===========================================================================
// line_buffer.sv  Eight row memories feeding the window
// ===========================================================================

module line_buffer
  import pfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 beat_valid,
  input  logic                 beat_window,
  input  logic                 beat_fetch,
  input  logic [31:0]          beat_pixels,
  input  logic [BEAT_BITS-1:0] beat_index,
  input  logic [2:0]           beat_bank,
  input  slot_t                slot,

  output logic                 window_beat_valid,
  output logic [31:0]          window_beat_pixels,
  output logic [7:0][31:0]     bank_pixels,
  output logic [2:0]           bank_of_row,
  output slot_t                window_slot
);

  // ---------------------------------------------------------------------------
  // Access schedule
  // ---------------------------------------------------------------------------

  // Beats 2w and 2w+1 form word w. The first beat reads word w+1 from all
  // banks (word 0 of the next row on the last word). The second writes word w
  // into the bank of the beat's row, whose old word w was read two beats
  // before, and keeps the read enable low. The read data is taken from DOUT
  // on the first beat of word w+1.
  logic                 first_beat;
  logic                 second_beat;
  logic                 word_read;
  logic                 word_load;
  logic [WORD_BITS-1:0] word;
  logic [WORD_BITS-1:0] access_address;

  always_comb begin
    first_beat = beat_valid & ~beat_index[0];
    second_beat = beat_valid & beat_index[0];
    word_read = beat_fetch & ~beat_index[0];
    word_load = beat_window & ~beat_index[0];
    word = beat_index[BEAT_BITS-1:1];
    access_address = beat_index[0] ? word : word + WORD_BITS'(1);
  end

  // first beat of the word
  logic        word_clk;
  logic [31:0] word_first_pixels;
  logic [63:0] word_data;

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (first_beat),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_first_pixels <= beat_pixels;
  end

  // bit 2i from the first beat, 2i+1 from the second
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      word_data[2*bit_index]   = word_first_pixels[bit_index];
      word_data[2*bit_index+1] = beat_pixels[bit_index];
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        bank_write;
    logic        bank_read;
    logic        bank_enable;
    logic        read_data_load;
    logic [63:0] read_data;
    logic        capture_clk;
    logic [31:0] odd_capture;
    logic        mouth_clk;
    logic [31:0] selected;
    logic [31:0] mouth;

    assign bank_write = second_beat & (beat_bank == 3'(bank));
    assign bank_read = word_read;
    assign bank_enable = bank_read | bank_write;

    // one row in each line memory, defined in the part file
    line_memory u_sram (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .read       (bank_read),
      .address    (access_address),
      .write_data (word_data),
      .read_data  (read_data)
    );

    // DOUT is sampled only on the first beat of the next word, two or more
    // edges after the read, because clock to output is 5.4 ns at the slow
    // corner with derate. The beat between is a write with the read enable
    // low, or no access, and neither changes DOUT.
    assign read_data_load = word_load;

    // odd bits, for the word's second beat
    clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (read_data_load),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        odd_capture[bit_index] <= read_data[2*bit_index+1];
      end
    end

    // even bits from DOUT, odd bits from the capture
    always_comb begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        selected[bit_index] = beat_index[0] ? odd_capture[bit_index] : read_data[2*bit_index];
      end
    end

    // channel mouth
    clock_gate u_mouth_gate (
      .clk       (clk),
      .enable    (beat_window),
      .scan_en   (scan_en),
      .gated_clk (mouth_clk)
    );

    always_ff @(posedge mouth_clk) begin
      mouth <= selected;
    end

    assign bank_pixels[bank] = mouth;
  end

  // ---------------------------------------------------------------------------
  // Beat and slot, aligned with the bank data
  // ---------------------------------------------------------------------------

  logic                   held_frame_start;
  logic [1:0]             held_center_valid;
  logic                   held_row_end;
  logic                   held_frame_end;
  logic [ROW_BITS-1:0]    held_center_row;
  logic [COLUMN_BITS-1:0] held_center_col;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_beat_valid <= 1'b0;
      held_frame_start  <= 1'b0;
      held_center_valid <= 2'b00;
      held_row_end      <= 1'b0;
      held_frame_end    <= 1'b0;
    end else begin
      window_beat_valid <= beat_window;
      held_frame_start  <= slot.frame_start;
      held_center_valid <= slot.center_valid;
      held_row_end      <= slot.row_end;
      held_frame_end    <= slot.frame_end;
    end
  end

  always_ff @(posedge clk) begin
    window_beat_pixels <= beat_pixels;
    bank_of_row        <= beat_bank;
    held_center_row    <= slot.center_row;
    held_center_col    <= slot.center_col;
  end

  always_comb begin
    window_slot.frame_start  = held_frame_start;
    window_slot.center_valid = held_center_valid;
    window_slot.center_row   = held_center_row;
    window_slot.center_col   = held_center_col;
    window_slot.row_end      = held_row_end;
    window_slot.frame_end    = held_frame_end;
  end

endmodule
