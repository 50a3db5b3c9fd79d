// ===========================================================================
// pfe.sv  Peak finder engine top level
// ===========================================================================

module pfe
  import pfe_pkg::*;
#(
  parameter int SEED_ENTRIES = pfe_part_pkg::SEED_ENTRIES
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rd_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        rd_rst_n,

  input  logic [31:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_eor,
  output logic        pix_ready,

  output logic [63:0] pk_data,
  output logic        pk_valid,
  input  logic        pk_ready,

  input  logic [7:0]  axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [7:0]  axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic axi_core_rst_n;
  logic read_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk         (axi_clk),
    .reset_in_n  (axi_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (axi_core_rst_n)
  );

  reset_sync u_read_reset (
    .clk         (rd_clk),
    .reset_in_n  (rd_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (read_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Registers and counters
  // ---------------------------------------------------------------------------

  logic [15:0] threshold;
  logic [7:0]  factor;
  logic [31:0] peak_count;
  logic [31:0] overflow_count;
  logic [31:0] frame_error_count;
  logic        peak_written;
  logic        overflow;
  logic        frame_error;

  axil_regs #(
    .SEED_ENTRIES (SEED_ENTRIES)
  ) u_axil_regs (
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_core_rst_n),
    .axi_reset_port_n  (axi_rst_n),
    .scan_en           (scan_en),
    .axi_awaddr        (axi_awaddr),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .peak_count        (peak_count),
    .overflow_count    (overflow_count),
    .frame_error_count (frame_error_count),
    .threshold         (threshold),
    .factor            (factor)
  );

  pfe_counters u_counters (
    .clk               (clk),
    .reset_port_n      (rst_n),
    .scan_en           (scan_en),
    .peak_written      (peak_written),
    .overflow          (overflow),
    .frame_error       (frame_error),
    .peak_count        (peak_count),
    .overflow_count    (overflow_count),
    .frame_error_count (frame_error_count)
  );

  // ---------------------------------------------------------------------------
  // Pixel input and line buffers
  // ---------------------------------------------------------------------------

  logic [15:0]          frame_threshold;
  logic [7:0]           frame_factor;
  logic                 beat_valid;
  logic                 beat_window;
  logic                 beat_fetch;
  logic [31:0]          beat_pixels;
  logic [BEAT_BITS-1:0] beat_index;
  logic [2:0]           beat_bank;
  slot_t                input_slot;

  pixel_input u_pixel_input (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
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

  logic             window_beat_valid;
  logic [31:0]      window_beat_pixels;
  logic [7:0][31:0] bank_pixels;
  logic [2:0]       bank_of_row;
  slot_t            buffer_slot;

  line_buffer u_line_buffer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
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
  // Window, summers and seed test
  // ---------------------------------------------------------------------------

  slot_t                   window_slot;
  logic [1:0][12:0][15:0]  disc_values;
  logic [1:0][12:0]        disc_keep;
  logic [1:0][19:0][15:0]  ring_values;
  logic [1:0][19:0]        ring_keep;
  logic [1:0][8:0][15:0]   neighbour_values;
  logic [1:0][8:0]         neighbour_keep;

  window u_window (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .beat_valid       (window_beat_valid),
    .beat_pixels      (window_beat_pixels),
    .bank_pixels      (bank_pixels),
    .bank_of_row      (bank_of_row),
    .slot             (buffer_slot),
    .window_slot      (window_slot),
    .disc_values      (disc_values),
    .disc_keep        (disc_keep),
    .ring_values      (ring_values),
    .ring_keep        (ring_keep),
    .neighbour_values (neighbour_values),
    .neighbour_keep   (neighbour_keep)
  );

  slot_t            sum_slot;
  logic [1:0][19:0] disc_sum;
  logic [1:0][3:0]  disc_count;
  logic [1:0][20:0] ring_sum;
  logic [1:0][4:0]  ring_count;

  summer u_summer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .window_slot (window_slot),
    .disc_values (disc_values),
    .disc_keep   (disc_keep),
    .ring_values (ring_values),
    .ring_keep   (ring_keep),
    .sum_slot    (sum_slot),
    .disc_sum    (disc_sum),
    .disc_count  (disc_count),
    .ring_sum    (ring_sum),
    .ring_count  (ring_count)
  );

  logic                   cand_valid;
  logic [ROW_BITS-1:0]    cand_row;
  logic [COLUMN_BITS-1:0] cand_col;
  logic [GROUP_BITS-1:0]  cand_group_after;
  logic [GROUP_BITS-1:0]  cand_group_before;
  logic [19:0]            cand_net;
  logic [20:0]            cand_background;
  logic                   mark_row_end;
  logic [1:0]             mark_row;
  logic                   mark_frame_end;

  seed_test u_seed_test (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .neighbour_values  (neighbour_values),
    .neighbour_keep    (neighbour_keep),
    .sum_slot          (sum_slot),
    .disc_sum          (disc_sum),
    .disc_count        (disc_count),
    .ring_sum          (ring_sum),
    .ring_count        (ring_count),
    .frame_threshold   (frame_threshold),
    .frame_factor      (frame_factor),
    .cand_valid        (cand_valid),
    .cand_row          (cand_row),
    .cand_col          (cand_col),
    .cand_group_after  (cand_group_after),
    .cand_group_before (cand_group_before),
    .cand_net          (cand_net),
    .cand_background   (cand_background),
    .mark_row_end      (mark_row_end),
    .mark_row          (mark_row),
    .mark_frame_end    (mark_frame_end)
  );

  // ---------------------------------------------------------------------------
  // Seed table and peak FIFO
  // ---------------------------------------------------------------------------

  record_t record;
  logic    record_valid;
  logic    record_ready;

  seed_table #(
    .SEED_ENTRIES (SEED_ENTRIES)
  ) u_seed_table (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cand_valid        (cand_valid),
    .cand_row          (cand_row),
    .cand_col          (cand_col),
    .cand_group_after  (cand_group_after),
    .cand_group_before (cand_group_before),
    .cand_net          (cand_net),
    .cand_background   (cand_background),
    .mark_row_end      (mark_row_end),
    .mark_row          (mark_row),
    .mark_frame_end    (mark_frame_end),
    .record            (record),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .peak_written      (peak_written),
    .overflow          (overflow)
  );

  peak_fifo u_peak_fifo (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rd_clk       (rd_clk),
    .rd_rst_n     (read_rst_n),
    .scan_en      (scan_en),
    .write_record (record),
    .write_valid  (record_valid),
    .write_ready  (record_ready),
    .pk_data      (pk_data),
    .pk_valid     (pk_valid),
    .pk_ready     (pk_ready)
  );

endmodule
