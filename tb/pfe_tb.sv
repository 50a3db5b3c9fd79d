// ===========================================================================
// pfe_tb.sv  Self-checking top-level testbench of the peak finder
// ===========================================================================

`timescale 1ns / 1ps

module pfe_tb;

  import pfe_tb_pkg::*;

  // =========================================================================
  // Ports
  // =========================================================================

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic        rd_rst_n = 1'b1;

  logic [31:0] pix_data = '0;
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_eor = 1'b0;
  logic        pix_ready;

  logic [63:0] pk_data;
  logic        pk_valid;
  logic        pk_ready = 1'b0;

  logic [7:0]  axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [7:0]  axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pfe dut (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rd_clk      (rd_clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .rd_rst_n    (rd_rst_n),
    .pix_data    (pix_data),
    .pix_valid   (pix_valid),
    .pix_sof     (pix_sof),
    .pix_eor     (pix_eor),
    .pix_ready   (pix_ready),
    .pk_data     (pk_data),
    .pk_valid    (pk_valid),
    .pk_ready    (pk_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Run control
  // =========================================================================

  string test_name = "";
  int    error_limit = 1;
  int    error_count = 0;
  bit    checks_on = 1'b0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, message, $realtime);
    if (error_count >= error_limit) begin
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("note %s: %s (at %0.3f ns)", test_name, message, $realtime);
  endfunction

  function automatic bit draw(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================

  // axi_clk toggles on each clk rise in the same process, so its rising
  // edges fall on every other clk rising edge with no delta between them.
  real clk_period_ns = 7.143;
  real clk_high_ns = 3.572;
  real clk_low_ns = 3.571;
  bit  clocks_ready = 1'b0;

  localparam real READ_PERIOD_NS = 10.0;
  localparam real READ_PHASE_NS  = 3.217;

  initial begin : core_clocks
    wait (clocks_ready);
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin : read_clock
    wait (clocks_ready);
    #(READ_PHASE_NS);
    forever begin
      rd_clk = 1'b1;
      #(READ_PERIOD_NS / 2.0);
      rd_clk = 1'b0;
      #(READ_PERIOD_NS / 2.0);
    end
  end

  // edge counts
  longint clk_edges = 0;
  longint axi_edges = 0;
  longint rd_edges = 0;

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge axi_clk) axi_edges <= axi_edges + 1;
  always @(posedge rd_clk) rd_edges <= rd_edges + 1;

  // scan inputs carry noise in functional mode
  always @(posedge clk) scan_in <= 16'($urandom);

  // =========================================================================
  // Scene and expectation files
  // =========================================================================

  logic [31:0] file_words [FILE_WORDS];

  logic [31:0] scene_seed = '0;
  logic [31:0] scene_base = '0;
  logic [31:0] scene_noise = '0;
  logic [31:0] scene_mask_level = '0;
  int          frame_total = 0;
  int          peak_total = 0;
  int          frame_threshold [FRAMES_MAX];
  int          frame_factor [FRAMES_MAX];
  logic [31:0] frame_mask_level [FRAMES_MAX + 1];
  int          frame_rows [FRAMES_MAX];
  int          frame_error [FRAMES_MAX];
  int          frame_gap [FRAMES_MAX];
  int          peak_frame [$];
  int          peak_row [$];
  int          peak_column [$];
  int          peak_amplitude [$];

  logic [63:0] model_record [$];
  longint      model_peak = 0;
  longint      model_overflow = 0;
  longint      model_frame_error = 0;
  int          frame_records [FRAMES_MAX];
  int          frame_first_record [FRAMES_MAX];

  longint      from_peak = 0;
  longint      from_overflow = 0;
  longint      from_frame_error = 0;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic bit read_words(input string path);
    for (int index = 0; index < FILE_WORDS; index++) begin
      file_words[index] = FILL_WORD;
    end
    if (!file_exists(path)) begin
      fail($sformatf("file %s not found", path));
      return 1'b0;
    end
    $readmemh(path, file_words);
    return 1'b1;
  endfunction

  function automatic void load_scene(input string path);
    int settings_word;
    int shape_word;
    int place_word;
    if (!read_words(path)) begin
      return;
    end
    if (file_words[0] != SCENE_MAGIC) begin
      fail($sformatf("%s: magic word %08h", path, file_words[0]));
      return;
    end
    scene_seed = file_words[1];
    frame_total = int'(file_words[2]);
    scene_base = file_words[3];
    scene_noise = file_words[4];
    scene_mask_level = file_words[5];
    peak_total = int'(file_words[6]);
    foreach (frame_mask_level[frame]) begin
      frame_mask_level[frame] = scene_mask_level;
    end
    if (frame_total < 1 || frame_total > FRAMES_MAX || peak_total < 0 || 7 + 2 * frame_total + 2 * peak_total > FILE_WORDS) begin
      fail($sformatf("%s: %0d frames and %0d peaks", path, frame_total, peak_total));
      return;
    end
    if (file_words[6 + 2 * frame_total + 2 * peak_total] == FILL_WORD) begin
      fail($sformatf("%s: shorter than its header", path));
      return;
    end
    for (int frame = 0; frame < frame_total; frame++) begin
      settings_word = file_words[7 + frame];
      shape_word = file_words[7 + frame_total + frame];
      frame_threshold[frame] = settings_word & 32'hFFFF;
      frame_factor[frame] = (settings_word >> 24) & 32'hFF;
      frame_mask_level[frame] = (settings_word >> 16) & 32'hFF;
      if (frame_mask_level[frame] < scene_mask_level) begin
        frame_mask_level[frame] = scene_mask_level;
      end
      frame_rows[frame] = (shape_word >> 22) & 32'h3FF;
      frame_error[frame] = (shape_word >> 18) & 32'hF;
      frame_gap[frame] = shape_word & 32'hFFFF;
      if (frame_error[frame] > END_FIRST || (frame_error[frame] == END_NORMAL && frame_rows[frame] != ROWS)
          || (frame_error[frame] != END_NORMAL && frame_rows[frame] >= ROWS)
          || (frame_error[frame] == END_FIRST && frame_rows[frame] != 0)) begin
        fail($sformatf("%s: frame %0d has rows %0d and ending %0d", path, frame, frame_rows[frame], frame_error[frame]));
      end
    end
    for (int peak = 0; peak < peak_total; peak++) begin
      place_word = file_words[7 + 2 * frame_total + 2 * peak];
      if (((place_word >> 21) & 32'h7) != 0) begin
        fail($sformatf("%s: peak %0d has place word %08h, bits 23:21 set", path, peak, place_word));
      end
      peak_frame.push_back((place_word >> 24) & 32'hFF);
      peak_row.push_back((place_word >> 12) & 32'h1FF);
      peak_column.push_back(place_word & 32'hFFF);
      peak_amplitude.push_back(file_words[8 + 2 * frame_total + 2 * peak] & 32'hFFFF);
    end
  endfunction

  function automatic void load_expectation(input string path);
    int count;
    int position;
    int sum;
    if (!read_words(path)) begin
      return;
    end
    count = int'(file_words[0]);
    if (count < 0 || 1 + 2 * count + 3 + frame_total > FILE_WORDS) begin
      fail($sformatf("%s: record count %0d", path, count));
      return;
    end
    position = 1 + 2 * count;
    if (file_words[position + 2 + frame_total] == FILL_WORD) begin
      fail($sformatf("%s: shorter than %0d records, three counters and %0d frame counts", path, count, frame_total));
      return;
    end
    for (int index = 0; index < count; index++) begin
      model_record.push_back({file_words[1 + 2 * index], file_words[2 + 2 * index]});
    end
    model_peak = file_words[position];
    model_overflow = file_words[position + 1];
    model_frame_error = file_words[position + 2];
    sum = 0;
    for (int frame = 0; frame < frame_total; frame++) begin
      frame_first_record[frame] = sum;
      frame_records[frame] = int'(file_words[position + 3 + frame]);
      sum += frame_records[frame];
    end
    if (sum != count) begin
      fail($sformatf("%s: frame counts add up to %0d, not %0d", path, sum, count));
    end
  endfunction

  // counters of a scene sent from frame `first` on after a core reset
  function automatic void load_from_expectation(input int first);
    string path;
    int    count;
    int    position;
    path = $sformatf("%s/%s_from%0d.expect.hex", CASE_FOLDER, test_name, first);
    if (!read_words(path)) begin
      return;
    end
    count = int'(file_words[0]);
    position = 1 + 2 * count;
    if (count < 0 || position + 3 > FILE_WORDS || file_words[position + 2] == FILL_WORD) begin
      fail($sformatf("%s: malformed", path));
      return;
    end
    if (count != model_record.size() - frame_first_record[first]) begin
      fail($sformatf("%s: %0d records, the full scene has %0d from frame %0d", path, count,
                     model_record.size() - frame_first_record[first], first));
    end
    from_peak = file_words[position];
    from_overflow = file_words[position + 1];
    from_frame_error = file_words[position + 2];
  endfunction

  // =========================================================================
  // Pixels
  // =========================================================================

  int unsigned peak_term [int];
  bit          peak_row_used [ROWS];

  function automatic void prepare_peaks(input int frame);
    int row;
    int column;
    int key;
    int unsigned term;
    peak_term.delete();
    for (int index = 0; index < ROWS; index++) begin
      peak_row_used[index] = 1'b0;
    end
    for (int peak = 0; peak < peak_total; peak++) begin
      if (peak_frame[peak] != frame) begin
        continue;
      end
      for (int dr = -1; dr <= 1; dr++) begin
        for (int dc = -1; dc <= 1; dc++) begin
          row = peak_row[peak] + dr;
          column = peak_column[peak] + dc;
          if (row < 0 || row >= ROWS || column < 0 || column >= COLUMNS) begin
            continue;
          end
          term = peak_amplitude[peak] >> ((dr != 0 ? 1 : 0) + (dc != 0 ? 1 : 0));
          key = row * COLUMNS + column;
          if (peak_term.exists(key)) begin
            peak_term[key] = peak_term[key] + term;
          end else begin
            peak_term[key] = term;
          end
          peak_row_used[row] = 1'b1;
        end
      end
    end
  endfunction

  function automatic logic [15:0] pixel_value(input int frame, input int row, input int column, input bit with_peaks);
    logic [31:0] hash;
    logic [63:0] sum;
    int          key;
    hash = scene_hash(scene_seed, frame, row, column);
    sum = {32'd0, scene_base} + {32'd0, hash & scene_noise};
    key = row * COLUMNS + column;
    if (with_peaks && row < ROWS && column < COLUMNS && peak_row_used[row] && peak_term.exists(key)) begin
      sum = sum + {32'd0, peak_term[key]};
    end
    if (sum > {32'd0, SATURATION}) begin
      sum = {32'd0, SATURATION};
    end
    if ((hash >> 24) < frame_mask_level[frame]) begin
      return MASK_CODE;
    end
    return sum[15:0];
  endfunction

  function automatic logic [31:0] beat_data(input int frame, input int row, input int beat, input bit with_peaks);
    return {pixel_value(frame, row, 2 * beat + 1, with_peaks), pixel_value(frame, row, 2 * beat, with_peaks)};
  endfunction

  // =========================================================================
  // Framing tracker
  // =========================================================================

  // Follows the framing rules on every accepted beat, for the expected
  // FRAME_ERROR_COUNT after resets and for the counter bounds.
  bit     tracker_in_frame = 1'b0;
  int     tracker_row = 0;
  int     tracker_beat = 0;
  longint tracker_errors = 0;
  longint tracker_history [$];
  longint beats_accepted = 0;

  function automatic void track_beat(input bit sof, input bit eor);
    if (sof) begin
      if (tracker_in_frame) begin
        tracker_errors++;
      end
      tracker_in_frame = 1'b1;
      tracker_row = 0;
      tracker_beat = 0;
    end else if (!tracker_in_frame) begin
      return;
    end
    if (eor && tracker_beat < BEATS - 1) begin
      tracker_errors++;
      tracker_in_frame = 1'b0;
    end else if (!eor && tracker_beat == BEATS - 1) begin
      tracker_errors++;
      tracker_in_frame = 1'b0;
    end else if (eor && tracker_row == ROWS - 1) begin
      tracker_in_frame = 1'b0;
    end else if (eor) begin
      tracker_row++;
      tracker_beat = 0;
    end else begin
      tracker_beat++;
    end
  endfunction

  localparam int ERROR_LAG = 256;

  always @(posedge clk) begin
    if (checks_on && pix_valid === 1'b1 && pix_ready === 1'b1) begin
      beats_accepted++;
      track_beat(pix_sof, pix_eor);
    end
    tracker_history.push_back(tracker_errors);
    if (tracker_history.size() > ERROR_LAG) begin
      void'(tracker_history.pop_front());
    end
  end

  // =========================================================================
  // Reset bookkeeping
  // =========================================================================

  int     core_epoch = 0;
  int     axi_epoch = 0;
  longint core_assert_rd_edge = 0;
  longint core_release_edge = -100;
  longint axi_release_edge = -100;
  longint pk_drop_until = -1;
  bit     core_flush_armed = 1'b0;
  bit     core_quiet = 1'b0;
  int     core_flush_sendings = 0;
  bit     counter_bounds_on = 1'b0;
  bit     bounds_paused = 1'b0;
  longint bounds_resume_edge = 0;
  int     core_resets = 0;

  // scoreboard state used by the reset handlers
  typedef struct {
    logic [63:0] record;
    int          sending;
  } expected_t;

  expected_t   expected_queue [$];
  int          sending_total = 0;
  longint      written_bound = 0;
  longint      received_total = 0;
  longint      received_since_reset = 0;
  longint      lost_total = 0;
  bit          skip_armed = 1'b0;
  int          skip_limit = 0;
  bit          head_must_go = 1'b0;
  logic [63:0] head_lost_record = '0;

  // Records by half of the row, left below COLUMNS / 2. The expected count
  // is the model's records of the frames sent, less those lost to resets.
  longint      received_half [2] = '{0, 0};
  longint      expected_half [2] = '{0, 0};

  function automatic int column_half(input logic [63:0] record);
    return (record_column(record) >= COLUMNS / 2) ? 1 : 0;
  endfunction

  function automatic void forget_expected(input logic [63:0] record);
    expected_half[column_half(record)]--;
  endfunction

  always @(negedge rst_n) begin
    core_epoch++;
    core_resets++;
    core_assert_rd_edge = rd_edges;
    core_flush_armed = 1'b1;
    core_flush_sendings = sending_total;
    pk_drop_until = rd_edges + 4;
    tracker_in_frame = 1'b0;
    tracker_errors = 0;
    foreach (tracker_history[index]) begin
      tracker_history[index] = 0;
    end
    written_bound = 0;
    bounds_paused = 1'b1;
  end

  always @(posedge rst_n) begin
    core_release_edge = clk_edges;
    bounds_resume_edge = axi_edges + ERROR_LAG;
  end

  always @(negedge axi_rst_n) begin
    axi_epoch++;
  end

  always @(posedge axi_rst_n) begin
    axi_release_edge = axi_edges;
  end

  always @(negedge rd_rst_n) begin
    pk_drop_until = rd_edges + 4;
    skip_armed = 1'b1;
  end

  always @(posedge rd_rst_n) begin
    skip_limit = sending_total;
  end

  // resets, asserted a fraction of a period after a rising edge
  task automatic core_reset_pulse(input real cycles, input real phase);
    @(posedge clk);
    #(phase * clk_period_ns);
    rst_n = 1'b0;
    #0.001;
    if (pix_ready !== 1'b0) begin
      fail("pix_ready not low at once after rst_n asserted");
    end
    #(cycles * clk_period_ns - 0.001);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(input real cycles, input real phase);
    @(posedge axi_clk);
    #(phase * 2.0 * clk_period_ns);
    axi_rst_n = 1'b0;
    #0.001;
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0
        || axi_rvalid !== 1'b0) begin
      fail($sformatf("AXI outputs not low at once after axi_rst_n asserted (awready %b wready %b arready %b bvalid %b rvalid %b)",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end
    #(cycles * 2.0 * clk_period_ns - 0.001);
    axi_rst_n = 1'b1;
  endtask

  task automatic read_reset_pulse(input real cycles, input real phase);
    @(posedge rd_clk);
    #(phase * READ_PERIOD_NS);
    if (pk_valid === 1'b1 && expected_queue.size() > 0 && pk_data === expected_queue[0].record) begin
      head_must_go = 1'b1;
      head_lost_record = pk_data;
    end
    rd_rst_n = 1'b0;
    #0.001;
    if (pk_valid !== 1'b0) begin
      fail("pk_valid not low at once after rd_rst_n asserted");
    end
    #(cycles * READ_PERIOD_NS - 0.001);
    rd_rst_n = 1'b1;
  endtask

  // =========================================================================
  // Pixel port checks
  // =========================================================================

  // From power-up the reset acts at the first edge of each clock, so the
  // outputs are judged from the second edge on.
  always @(posedge clk) begin
    if (checks_on && clk_edges >= 1) begin
      if (rst_n !== 1'b1) begin
        if (pix_ready !== 1'b0) begin
          fail("pix_ready high while rst_n is asserted");
        end
      end else if (clk_edges >= core_release_edge + 3) begin
        if (pix_ready !== 1'b1) begin
          fail($sformatf("pix_ready low %0d clk cycles after rst_n released", clk_edges - core_release_edge));
        end
      end
    end
  end

  // =========================================================================
  // AXI4-Lite master
  // =========================================================================

  typedef struct {
    int          id;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          delay;
  } request_t;

  localparam int KIND_EXACT   = 0;
  localparam int KIND_COUNTER = 1;
  localparam int KIND_CONFIG  = 2;
  localparam int KIND_ANY     = 3;
  localparam int KIND_LATER   = 4;

  typedef struct {
    int          id;
    logic [7:0]  address;
    int          kind;
    logic [31:0] value_old;
    logic [31:0] value_new;
    longint      low;
    longint      high;
    int          epoch;
    longint      sample_edge;
  } read_expect_t;

  typedef struct {
    int          id;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } write_pending_t;

  request_t       ar_queue [$];
  request_t       aw_queue [$];
  request_t       w_queue [$];
  request_t       ar_current;
  request_t       aw_current;
  request_t       w_current;
  bit             ar_presenting = 1'b0;
  bit             aw_presenting = 1'b0;
  bit             w_presenting = 1'b0;
  int             ar_wait = 0;
  int             aw_wait = 0;
  int             w_wait = 0;
  request_t       aw_accepted [$];
  request_t       w_accepted [$];
  read_expect_t   read_pending [$];
  write_pending_t write_pending [$];

  int             next_id = 1;
  logic [31:0]    read_data [int];
  bit             read_finished [int];
  bit             read_aborted [int];
  longint         read_accept_edge [int];
  realtime        read_sample_time [int];
  bit             write_finished [int];
  bit             write_aborted [int];
  longint         write_accept_edge [int];
  longint         write_response_edge [int];
  realtime        write_present_time [int];
  realtime        write_response_time [int];
  realtime        write_sent_time [int];
  realtime        bvalid_rise_time = 0;

  logic [31:0]    shadow [7];
  logic [31:0]    shadow_next [7];
  bit             shadow_pending [7];
  int             register_busy [7];
  bit             config_known = 1'b0;
  logic [31:0]    config_value = '0;
  longint         counter_last [7];
  int             counter_last_epoch [7];
  longint         overflow_limit = -1;

  int             rready_percent = 100;
  int             bready_percent = 100;
  bit             present_in_reset = 1'b0;
  int             axi_abort_epoch = 0;
  bit             r_stalled = 1'b0;
  logic [31:0]    r_stalled_data = '0;
  bit             b_stalled = 1'b0;
  int             axi_stall_epoch = 0;
  int             aw_since_release = 0;
  int             w_since_release = 0;
  int             ar_since_release = 0;
  longint         axi_release_seen = -100;

  initial begin
    for (int index = 0; index < 7; index++) begin
      shadow[index] = '0;
      shadow_next[index] = '0;
      shadow_pending[index] = 1'b0;
      register_busy[index] = 0;
      counter_last[index] = 0;
      counter_last_epoch[index] = 0;
    end
    shadow[INDEX_ID] = ID_VALUE;
    shadow[INDEX_THRESHOLD] = THRESHOLD_RESET;
    shadow[INDEX_FACTOR] = FACTOR_RESET;
  end

  function automatic int register_index(input logic [7:0] address);
    return int'(address[7:2]);
  endfunction

  function automatic bit is_setting(input logic [7:0] address);
    return register_index(address) == INDEX_THRESHOLD || register_index(address) == INDEX_FACTOR;
  endfunction

  function automatic logic [31:0] setting_mask(input int index);
    return index == INDEX_THRESHOLD ? THRESHOLD_MASK : FACTOR_MASK;
  endfunction

  // Expected read data, set at the edge that accepts the address. A setting
  // follows the order rules of its write; a counter is judged at the next
  // edge, where its value is sampled.
  function automatic read_expect_t read_expectation(input request_t request);
    read_expect_t expectation;
    int           index;
    index = register_index(request.address);
    expectation.id = request.id;
    expectation.address = request.address;
    expectation.kind = KIND_EXACT;
    expectation.value_old = '0;
    expectation.value_new = '0;
    expectation.low = 0;
    expectation.high = 0;
    expectation.epoch = core_epoch;
    expectation.sample_edge = axi_edges + 1;
    case (index)
      INDEX_ID: begin
        expectation.value_old = ID_VALUE;
        expectation.value_new = ID_VALUE;
      end
      INDEX_THRESHOLD, INDEX_FACTOR: begin
        expectation.value_old = shadow[index];
        expectation.value_new = shadow_pending[index] ? shadow_next[index] : shadow[index];
      end
      INDEX_PEAK, INDEX_OVERFLOW, INDEX_FRAME_ERROR: begin
        expectation.kind = KIND_LATER;
      end
      INDEX_CONFIG: begin
        expectation.kind = KIND_CONFIG;
      end
      default: begin
        expectation.value_old = '0;
        expectation.value_new = '0;
      end
    endcase
    return expectation;
  endfunction

  // Counter bounds at the sampling edge. Beats and records seen at this
  // edge are already in the upper bounds, which only widens them.
  function automatic void counter_expectation(inout read_expect_t expectation);
    int index;
    index = register_index(expectation.address);
    expectation.epoch = core_epoch;
    if (bounds_paused && rst_n === 1'b1 && axi_edges >= bounds_resume_edge) begin
      bounds_paused = 1'b0;
    end
    if (!counter_bounds_on || bounds_paused) begin
      expectation.kind = KIND_ANY;
      return;
    end
    expectation.kind = KIND_COUNTER;
    expectation.low = 0;
    expectation.high = 64'h0000_0000_FFFF_FFFF;
    if (counter_last_epoch[index] == core_epoch) begin
      expectation.low = counter_last[index];
    end
    if (index == INDEX_PEAK) begin
      if (received_since_reset > expectation.low) begin
        expectation.low = received_since_reset;
      end
      expectation.high = written_bound;
    end else if (index == INDEX_OVERFLOW) begin
      if (overflow_limit >= 0) begin
        expectation.high = overflow_limit;
      end
    end else begin
      if (tracker_history.size() > 0 && tracker_history[0] > expectation.low) begin
        expectation.low = tracker_history[0];
      end
      expectation.high = tracker_errors;
    end
  endfunction

  function automatic void check_read(input read_expect_t expectation, input logic [31:0] data);
    int index;
    index = register_index(expectation.address);
    case (expectation.kind)
      KIND_EXACT: begin
        if (data !== expectation.value_old && data !== expectation.value_new) begin
          if (expectation.value_old == expectation.value_new) begin
            fail($sformatf("read of %02h returned %08h, expected %08h", expectation.address, data, expectation.value_old));
          end else begin
            fail($sformatf("read of %02h returned %08h, expected %08h or %08h", expectation.address, data,
                           expectation.value_old, expectation.value_new));
          end
        end
      end
      KIND_COUNTER: begin
        if ({32'd0, data} < expectation.low || {32'd0, data} > expectation.high) begin
          fail($sformatf("read of counter %02h returned %0d, expected %0d to %0d", expectation.address, data,
                         expectation.low, expectation.high));
        end
      end
      KIND_CONFIG: begin
        if (!config_known) begin
          if (data[31:6] != CONFIG_UPPER || data[5:0] < 8 || data[5:0] > 32) begin
            fail($sformatf("CONFIG reads %08h, expected bits 31:6 at %07h and 8 to 32 entries", data, CONFIG_UPPER));
          end
          config_known = 1'b1;
          config_value = data;
        end else if (data !== config_value) begin
          fail($sformatf("CONFIG reads %08h, earlier %08h", data, config_value));
        end
      end
      KIND_LATER: begin
        fail($sformatf("read of counter %02h answered before its sampling edge", expectation.address));
      end
      default: begin
      end
    endcase
    if (index == INDEX_PEAK || index == INDEX_OVERFLOW || index == INDEX_FRAME_ERROR) begin
      if (expectation.epoch == core_epoch) begin
        counter_last[index] = data;
        counter_last_epoch[index] = core_epoch;
      end
    end
  endfunction

  // every transaction in flight is lost with the AXI domain reset
  function automatic void abort_axi();
    if (ar_presenting) begin
      read_aborted[ar_current.id] = 1'b1;
    end
    if (aw_presenting) begin
      write_aborted[aw_current.id] = 1'b1;
    end
    if (w_presenting) begin
      write_aborted[w_current.id] = 1'b1;
    end
    foreach (ar_queue[index]) read_aborted[ar_queue[index].id] = 1'b1;
    foreach (aw_queue[index]) write_aborted[aw_queue[index].id] = 1'b1;
    foreach (w_queue[index]) write_aborted[w_queue[index].id] = 1'b1;
    foreach (aw_accepted[index]) write_aborted[aw_accepted[index].id] = 1'b1;
    foreach (w_accepted[index]) write_aborted[w_accepted[index].id] = 1'b1;
    foreach (read_pending[index]) read_aborted[read_pending[index].id] = 1'b1;
    foreach (write_pending[index]) write_aborted[write_pending[index].id] = 1'b1;
    ar_queue.delete();
    aw_queue.delete();
    w_queue.delete();
    aw_accepted.delete();
    w_accepted.delete();
    read_pending.delete();
    write_pending.delete();
    ar_presenting = 1'b0;
    aw_presenting = 1'b0;
    w_presenting = 1'b0;
    ar_wait = 0;
    aw_wait = 0;
    w_wait = 0;
    for (int index = 0; index < 7; index++) begin
      shadow_pending[index] = 1'b0;
      register_busy[index] = 0;
    end
    shadow[INDEX_THRESHOLD] = THRESHOLD_RESET;
    shadow[INDEX_FACTOR] = FACTOR_RESET;
    r_stalled = 1'b0;
    b_stalled = 1'b0;
  endfunction

  always @(posedge axi_clk) begin : axi_master
    read_expect_t   expectation;
    write_pending_t pending;
    request_t       address_half;
    request_t       data_half;
    int             index;
    bit             in_reset;

    in_reset = (axi_rst_n !== 1'b1);

    // reset
    if (in_reset && axi_abort_epoch != axi_epoch) begin
      abort_axi();
      axi_abort_epoch = axi_epoch;
    end
    if (in_reset && checks_on && axi_edges >= 1) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0
          || axi_rvalid !== 1'b0) begin
        fail("AXI ready or valid output high while axi_rst_n is asserted");
      end
    end

    if (!in_reset && checks_on) begin
      if (axi_release_seen != axi_release_edge) begin
        axi_release_seen = axi_release_edge;
        aw_since_release = 0;
        w_since_release = 0;
        ar_since_release = 0;
      end

      // ready within three cycles of release
      if (axi_edges == axi_release_edge + 3) begin
        if (aw_since_release == 0 && axi_awready !== 1'b1) begin
          fail("axi_awready low 3 axi_clk cycles after axi_rst_n released");
        end
        if (w_since_release == 0 && axi_wready !== 1'b1) begin
          fail("axi_wready low 3 axi_clk cycles after axi_rst_n released");
        end
        if (ar_since_release == 0 && axi_arready !== 1'b1) begin
          fail("axi_arready low 3 axi_clk cycles after axi_rst_n released");
        end
      end

      // counters sampled at the edge after acceptance
      foreach (read_pending[position]) begin
        if (read_pending[position].sample_edge == axi_edges) begin
          read_sample_time[read_pending[position].id] = $realtime;
          if (read_pending[position].kind == KIND_LATER) begin
            expectation = read_pending[position];
            counter_expectation(expectation);
            read_pending[position] = expectation;
          end
        end
      end

      // Write halves come before the read address, so that a read accepted
      // at the edge that completes a write may return either value.
      if (aw_presenting && axi_awready === 1'b1) begin
        aw_accepted.push_back(aw_current);
        aw_presenting = 1'b0;
        aw_since_release++;
      end
      if (w_presenting && axi_wready === 1'b1) begin
        w_accepted.push_back(w_current);
        w_presenting = 1'b0;
        w_since_release++;
      end
      while (aw_accepted.size() > 0 && w_accepted.size() > 0) begin
        address_half = aw_accepted.pop_front();
        data_half = w_accepted.pop_front();
        if (address_half.id != data_half.id) begin
          fail("bench write halves out of step");
        end
        pending.id = address_half.id;
        pending.address = address_half.address;
        pending.data = data_half.data;
        pending.strobe = data_half.strobe;
        write_pending.push_back(pending);
        write_accept_edge[pending.id] = axi_edges;
        index = register_index(pending.address);
        if (is_setting(pending.address)) begin
          shadow_pending[index] = 1'b1;
          shadow_next[index] = strobe_merge(shadow[index], pending.data, pending.strobe) & setting_mask(index);
        end
      end

      // read address
      if (ar_presenting && axi_arready === 1'b1) begin
        expectation = read_expectation(ar_current);
        read_pending.push_back(expectation);
        read_accept_edge[ar_current.id] = axi_edges;
        ar_presenting = 1'b0;
        ar_since_release++;
      end

      // read data
      if (r_stalled && axi_stall_epoch == axi_epoch) begin
        if (axi_rvalid !== 1'b1) begin
          fail("axi_rvalid fell before axi_rready");
        end else if (axi_rdata !== r_stalled_data) begin
          fail("axi_rdata changed while axi_rvalid waited");
        end
      end
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        if (read_pending.size() == 0) begin
          fail($sformatf("R response %08h with no read outstanding", axi_rdata));
        end else begin
          expectation = read_pending.pop_front();
          if (axi_rresp !== 2'b00) begin
            fail($sformatf("read of %02h answered with RRESP %b", expectation.address, axi_rresp));
          end
          check_read(expectation, axi_rdata);
          read_data[expectation.id] = axi_rdata;
          read_finished[expectation.id] = 1'b1;
        end
      end
      r_stalled = (axi_rvalid === 1'b1) && (axi_rready !== 1'b1);
      r_stalled_data = axi_rdata;

      // write response
      if (b_stalled && axi_stall_epoch == axi_epoch && axi_bvalid !== 1'b1) begin
        fail("axi_bvalid fell before axi_bready");
      end
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
        if (write_pending.size() == 0) begin
          fail("B response with no write outstanding");
        end else begin
          pending = write_pending.pop_front();
          if (axi_bresp !== 2'b00) begin
            fail($sformatf("write of %02h answered with BRESP %b", pending.address, axi_bresp));
          end
          index = register_index(pending.address);
          if (is_setting(pending.address)) begin
            shadow[index] = shadow_next[index];
            shadow_pending[index] = 1'b0;
          end
          if (index < 7 && register_busy[index] > 0) begin
            register_busy[index]--;
          end
          write_finished[pending.id] = 1'b1;
          write_response_edge[pending.id] = axi_edges;
          write_response_time[pending.id] = $realtime;
          write_sent_time[pending.id] = bvalid_rise_time;
        end
      end
      b_stalled = (axi_bvalid === 1'b1) && (axi_bready !== 1'b1);
      axi_stall_epoch = axi_epoch;
    end

    // next requests
    if (!in_reset || present_in_reset) begin
      if (!ar_presenting && ar_queue.size() > 0) begin
        if (ar_wait < ar_queue[0].delay) begin
          ar_wait++;
        end else begin
          ar_current = ar_queue.pop_front();
          ar_presenting = 1'b1;
          ar_wait = 0;
        end
      end
      if (!aw_presenting && aw_queue.size() > 0) begin
        if (aw_wait < aw_queue[0].delay) begin
          aw_wait++;
        end else begin
          aw_current = aw_queue.pop_front();
          aw_presenting = 1'b1;
          aw_wait = 0;
          write_present_time[aw_current.id] = $realtime;
        end
      end
      if (!w_presenting && w_queue.size() > 0) begin
        if (w_wait < w_queue[0].delay) begin
          w_wait++;
        end else begin
          w_current = w_queue.pop_front();
          w_presenting = 1'b1;
          w_wait = 0;
          write_present_time[w_current.id] = $realtime;
        end
      end
    end

    // drive
    axi_arvalid <= ar_presenting;
    axi_araddr <= ar_presenting ? ar_current.address : 8'($urandom);
    axi_awvalid <= aw_presenting;
    axi_awaddr <= aw_presenting ? aw_current.address : 8'($urandom);
    axi_wvalid <= w_presenting;
    axi_wdata <= w_presenting ? w_current.data : $urandom;
    axi_wstrb <= w_presenting ? w_current.strobe : 4'($urandom);
    axi_rready <= draw(rready_percent);
    axi_bready <= draw(bready_percent);
  end

  // Time of the edge that sends a B response. A response that follows
  // another with axi_bvalid held high keeps the earlier time.
  always @(posedge axi_bvalid) begin
    bvalid_rise_time = $realtime;
  end

  // requests
  function automatic int axi_read_start(input logic [7:0] address, input int delay = 0);
    request_t request;
    request.id = next_id++;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.delay = delay;
    ar_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int axi_write_start(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                         input int address_delay = 0, input int data_delay = 0);
    request_t request;
    int       index;
    request.id = next_id++;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.delay = address_delay;
    aw_queue.push_back(request);
    request.delay = data_delay;
    w_queue.push_back(request);
    index = register_index(address);
    if (index < 7) begin
      register_busy[index]++;
    end
    return request.id;
  endfunction

  task automatic axi_wait_read(input int id, output logic [31:0] data, output bit ok);
    while (!read_finished.exists(id) && !read_aborted.exists(id)) begin
      @(posedge axi_clk);
    end
    ok = read_finished.exists(id);
    data = ok ? read_data[id] : '0;
  endtask

  task automatic axi_wait_write(input int id, output bit ok);
    while (!write_finished.exists(id) && !write_aborted.exists(id)) begin
      @(posedge axi_clk);
    end
    ok = write_finished.exists(id);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output bit ok);
    axi_wait_read(axi_read_start(address), data, ok);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output bit ok);
    axi_wait_write(axi_write_start(address, data, strobe), ok);
  endtask

  // a read that must succeed
  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit ok;
    axi_read(address, data, ok);
    if (!ok) begin
      fail($sformatf("read of %02h lost", address));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit ok;
    axi_write(address, data, strobe, ok);
    if (!ok) begin
      fail($sformatf("write of %02h lost", address));
    end
  endtask

  task automatic axi_idle(input int cycles);
    repeat (cycles) @(posedge axi_clk);
  endtask

  // settings of a frame, in force before its first beat
  task automatic ensure_settings(input int frame);
    bit ok;
    forever begin
      while (register_busy[INDEX_THRESHOLD] != 0 || register_busy[INDEX_FACTOR] != 0 || axi_rst_n !== 1'b1) begin
        @(posedge axi_clk);
      end
      if (shadow[INDEX_THRESHOLD] == frame_threshold[frame] && shadow[INDEX_FACTOR] == frame_factor[frame]) begin
        break;
      end
      if (shadow[INDEX_THRESHOLD] != frame_threshold[frame]) begin
        axi_write(ADDRESS_THRESHOLD, frame_threshold[frame], 4'hF, ok);
      end else begin
        axi_write(ADDRESS_FACTOR, frame_factor[frame], 4'hF, ok);
      end
    end
  endtask

  // =========================================================================
  // Readout monitor and scoreboard
  // =========================================================================

  int          pk_percent = 100;
  bit          exact_mode = 1'b1;
  bit          prefix_check = 1'b0;
  int          prefix_length = 0;
  bit          pk_stalled = 1'b0;
  logic [63:0] pk_stalled_data = '0;
  bit          pk_previous = 1'b0;
  bit          rise_armed = 1'b0;
  realtime     rise_first_time = 0;
  int          order_row = -1;
  int          order_column = -1;
  int          order_runs = 0;

  function automatic void flush_sendings(input int below);
    expected_t kept [$];
    foreach (expected_queue[index]) begin
      if (expected_queue[index].sending >= below) begin
        kept.push_back(expected_queue[index]);
      end else begin
        forget_expected(expected_queue[index].record);
      end
    end
    expected_queue = kept;
    skip_armed = 1'b0;
    head_must_go = 1'b0;
  endfunction

  function automatic void match_record(input logic [63:0] record);
    int found;
    if (head_must_go) begin
      head_must_go = 1'b0;
      if (record === head_lost_record && expected_queue.size() > 0 && expected_queue[0].record === record) begin
        fail($sformatf("record %s offered at the readout reset delivered after it", record_text(record)));
        return;
      end
    end
    if (expected_queue.size() == 0) begin
      fail($sformatf("unexpected record %s", record_text(record)));
      return;
    end
    if (expected_queue[0].record === record) begin
      void'(expected_queue.pop_front());
      skip_armed = 1'b0;
      return;
    end
    if (skip_armed) begin
      found = -1;
      for (int index = 1; index < expected_queue.size(); index++) begin
        if (expected_queue[index - 1].sending >= skip_limit) begin
          break;
        end
        if (expected_queue[index].record === record) begin
          found = index;
          break;
        end
      end
      if (found > 0) begin
        note($sformatf("%0d records lost to a FIFO reset", found));
        lost_total += found;
        repeat (found) begin
          forget_expected(expected_queue[0].record);
          void'(expected_queue.pop_front());
        end
        void'(expected_queue.pop_front());
        skip_armed = 1'b0;
        return;
      end
    end
    // report, then resynchronise for the checks that follow
    found = -1;
    foreach (expected_queue[index]) begin
      if (found < 0 && expected_queue[index].record === record) begin
        found = index;
      end
    end
    if (found > 0) begin
      fail($sformatf("record %s received, expected %s; %0d expected records missing before it", record_text(record),
                     record_text(expected_queue[0].record), found));
      repeat (found + 1) void'(expected_queue.pop_front());
    end else begin
      fail($sformatf("record %s received, expected %s", record_text(record), record_text(expected_queue[0].record)));
    end
  endfunction

  function automatic void order_record(input logic [63:0] record);
    int row;
    int column;
    row = record_row(record);
    column = record_column(record);
    if (row < order_row || (row == order_row && column <= order_column)) begin
      order_runs++;
      if (order_runs >= sending_total) begin
        fail($sformatf("record %s out of raster order after (%0d, %0d)", record_text(record), order_row, order_column));
      end
    end
    order_row = row;
    order_column = column;
    if (prefix_check && received_total <= prefix_length) begin
      if (record !== model_record[received_total - 1]) begin
        fail($sformatf("record %0d is %s, the model gives %s", received_total - 1, record_text(record),
                       record_text(model_record[received_total - 1])));
      end
    end
  endfunction

  function automatic void receive_record(input logic [63:0] record);
    int row;
    int column;
    received_total++;
    received_since_reset++;
    received_half[column_half(record)]++;
    row = record_row(record);
    column = record_column(record);
    if (row < CENTER_FIRST || row > CENTER_LAST_ROW || column < CENTER_FIRST || column > CENTER_LAST_COLUMN) begin
      fail($sformatf("record %s outside the centers", record_text(record)));
    end
    if (exact_mode) begin
      match_record(record);
    end else begin
      order_record(record);
    end
  endfunction

  always @(posedge rd_clk) begin : readout_monitor
    bit drop_allowed;
    if (checks_on) begin
      // core reset: records offered up to the third edge still count
      if (core_flush_armed && rd_edges >= core_assert_rd_edge + 3) begin
        core_flush_armed = 1'b0;
        flush_sendings(core_flush_sendings);
        received_since_reset = 0;
        core_quiet = 1'b1;
      end
      if (rst_n === 1'b1) begin
        core_quiet = 1'b0;
      end
      if (rd_rst_n !== 1'b1 && pk_valid !== 1'b0 && rd_edges >= 1) begin
        fail("pk_valid high while rd_rst_n is asserted");
      end
      if (core_quiet && pk_valid !== 1'b0) begin
        fail("pk_valid high 3 rd_clk cycles after rst_n asserted");
      end

      // offered record held until taken
      drop_allowed = (rd_rst_n !== 1'b1) || (rst_n !== 1'b1) || (rd_edges <= pk_drop_until);
      if (pk_stalled) begin
        if (pk_valid !== 1'b1) begin
          if (!drop_allowed) begin
            fail("pk_valid fell before pk_ready");
          end
        end else if (pk_data !== pk_stalled_data) begin
          fail($sformatf("pk_data changed from %016h to %016h while pk_valid waited", pk_stalled_data, pk_data));
        end
      end
      if (pk_valid === 1'b1 && pk_previous == 1'b0) begin
        if (rise_armed) begin
          rise_first_time = $realtime;
          rise_armed = 1'b0;
        end
      end
      pk_previous = (pk_valid === 1'b1);

      // transfer
      if (pk_valid === 1'b1 && pk_ready === 1'b1) begin
        receive_record(pk_data);
      end
      pk_stalled = (pk_valid === 1'b1) && (pk_ready !== 1'b1);
      pk_stalled_data = pk_data;
    end
    pk_ready <= draw(pk_percent);
  end

  // =========================================================================
  // Pixel driver
  // =========================================================================

  int      driver_frame = -1;
  int      driver_row = 0;
  int      driver_beat = 0;
  bit      driver_busy = 1'b0;
  int      gap_percent = 0;
  bit      junk_between_frames = 1'b0;
  bit      block_waiting = 1'b1;
  bit      skip_next_gap = 1'b0;
  bit      prefetch_settings = 1'b1;
  bit      settings_by_run = 1'b0;
  realtime first_seen_time = 0;
  realtime first_accept_time = 0;
  realtime last_accept_time = 0;
  realtime sending_seen_time = 0;
  int      sending_seen_count = 0;

  // The pixel driver acts at each falling edge of clk. Inputs driven from a
  // task at the rising edge itself reach the DUT's flops at that same edge in
  // some simulators, so the driver stays off that edge. The falling edge adds
  // no time step of its own to the simulation.
  realtime drive_time = -1.0;

  task automatic next_drive_point();
    @(posedge clk);
    @(negedge clk);
    drive_time = $realtime;
  endtask

  task automatic align_drive();
    if ($realtime != drive_time) begin
      next_drive_point();
    end
  endtask

  task automatic idle_cycle();
    pix_valid = 1'b0;
    pix_data = $urandom;
    pix_sof = 1'($urandom);
    pix_eor = 1'($urandom);
    next_drive_point();
  endtask

  // One beat, held until taken or until a core reset drops it. pix_ready
  // changes only at a rising edge or at a reset, so its value between the
  // edges is the one the DUT samples at the next edge.
  task automatic offer_beat(input logic [31:0] data, input bit sof, input bit eor, input bit first, output bit taken);
    int      epoch;
    int      epoch_at_sample;
    bit      seen;
    bit      ready;
    realtime edge_time;
    epoch = core_epoch;
    seen = 1'b0;
    edge_time = 0;
    pix_data = data;
    pix_sof = sof;
    pix_eor = eor;
    pix_valid = 1'b1;
    taken = 1'b0;
    forever begin
      ready = (pix_ready === 1'b1);
      epoch_at_sample = core_epoch;
      @(posedge clk);
      edge_time = $realtime;
      @(negedge clk);
      drive_time = $realtime;
      if (first && !seen) begin
        first_seen_time = edge_time;
        seen = 1'b1;
      end
      if (ready && core_epoch == epoch_at_sample) begin
        taken = 1'b1;
        if (first) begin
          first_accept_time = edge_time;
        end
        break;
      end
      if (core_epoch != epoch) begin
        break;
      end
    end
    last_accept_time = edge_time;
  endtask

  // expected records of one sent frame
  function automatic void start_sending(input int frame);
    expected_t entry;
    for (int index = 0; index < frame_records[frame]; index++) begin
      entry.record = model_record[frame_first_record[frame] + index];
      entry.sending = sending_total;
      expected_queue.push_back(entry);
      expected_half[column_half(entry.record)]++;
    end
    sending_total++;
    written_bound += frame_records[frame];
    sending_seen_time = first_seen_time;
    sending_seen_count++;
  endfunction

  task automatic send_row_beats(input int frame, input int row, input int first_beat, input int last_beat,
                                input int eor_beat, input int peaks_below, output bit aborted);
    bit taken;
    bit first;
    aborted = 1'b0;
    for (int beat = first_beat; beat <= last_beat; beat++) begin
      first = (row == 0 && beat == 0);
      if (!first && gap_percent > 0 && draw(gap_percent)) begin
        repeat (1 + $urandom % 3) idle_cycle();
      end
      driver_row = row;
      driver_beat = beat;
      offer_beat(beat_data(frame, row, beat, beat < peaks_below), first, beat == eor_beat, first, taken);
      if (!taken) begin
        aborted = 1'b1;
        return;
      end
      if (first) begin
        start_sending(frame);
        if (prefetch_settings && frame + 1 < frame_total) begin
          fork
            ensure_settings(frame + 1);
          join_none
        end
      end
    end
  endtask

  // beats that the block throws away while it waits for a start of frame
  task automatic send_junk();
    bit taken;
    repeat (3 + $urandom % 4) begin
      offer_beat($urandom, 1'b0, 1'($urandom), 1'b0, taken);
    end
    pix_valid = 1'b0;
  endtask

  task automatic send_closing_start(input int frame);
    bit taken;
    offer_beat(beat_data(frame + 1, 0, 0, 1'b0), 1'b1, 1'b0, 1'b0, taken);
  endtask

  task automatic play_frame(input int frame, input bit closing, output bit aborted);
    int complete;
    int ending;
    ending = frame_error[frame];
    complete = (ending == END_NORMAL) ? ROWS : frame_rows[frame];
    aborted = 1'b0;
    driver_busy = 1'b1;
    prepare_peaks(frame);
    align_drive();
    if (!skip_next_gap) begin
      if (junk_between_frames && block_waiting) begin
        send_junk();
      end
      repeat (frame_gap[frame]) idle_cycle();
    end
    skip_next_gap = 1'b0;
    pix_valid = 1'b0;
    if (!settings_by_run) begin
      ensure_settings(frame);
    end
    align_drive();
    driver_frame = frame;
    for (int row = 0; row < complete && !aborted; row++) begin
      send_row_beats(frame, row, 0, BEATS - 1, BEATS - 1, BEATS, aborted);
    end
    if (!aborted && ending == END_SHORT) begin
      send_row_beats(frame, complete, 0, SHORT_ROW_LAST_BEAT, SHORT_ROW_LAST_BEAT, BEATS, aborted);
    end
    if (!aborted && ending == END_LONG) begin
      send_row_beats(frame, complete, 0, BEATS + LONG_ROW_EXTRA - 1, -1, BEATS, aborted);
    end
    if (!aborted && ending == END_FIRST) begin
      send_row_beats(frame, 0, 0, 0, 0, BEATS, aborted);
    end
    if (!aborted && ending == END_START && closing) begin
      send_closing_start(frame);
    end
    block_waiting = aborted || ending != END_START;
    if (aborted) begin
      block_waiting = 1'b1;
      skip_next_gap = 1'b1;
    end
    pix_valid = 1'b0;
    driver_busy = 1'b0;
  endtask

  task automatic play_frames(input int first, input int last);
    bit aborted;
    for (int frame = first; frame <= last; frame++) begin
      play_frame(frame, frame == frame_total - 1, aborted);
      note($sformatf("frame %0d %s, %0d records received", frame, aborted ? "cut by a core reset" : "sent",
                     received_total));
    end
  endtask

  // =========================================================================
  // Completion
  // =========================================================================

  longint expected_peak = -1;
  longint expected_overflow = -1;
  longint expected_frame_error = -1;

  // all expected records in, or lost to a FIFO reset with nothing after
  task automatic drain_records(input int quiet_cycles);
    int quiet;
    longint previous_total;
    quiet = 0;
    previous_total = received_total;
    // a shorter wait once every expected record is in
    while (quiet < quiet_cycles && !(exact_mode && expected_queue.size() == 0 && quiet >= 128)) begin
      @(posedge rd_clk);
      if (received_total != previous_total || pk_valid === 1'b1) begin
        quiet = 0;
        previous_total = received_total;
      end else begin
        quiet++;
      end
    end
    note($sformatf("stream drained, %0d records received", received_total));
    if (exact_mode && expected_queue.size() > 0) begin
      if (skip_armed && expected_queue[expected_queue.size() - 1].sending < skip_limit) begin
        note($sformatf("%0d records lost to a FIFO reset at the end of the stream", expected_queue.size()));
        lost_total += expected_queue.size();
        foreach (expected_queue[index]) begin
          forget_expected(expected_queue[index].record);
        end
        expected_queue.delete();
        skip_armed = 1'b0;
      end else begin
        fail($sformatf("%0d expected records missing, first %s", expected_queue.size(),
                       record_text(expected_queue[0].record)));
      end
    end
  endtask

  // received against expected records in each half of the row
  function automatic void check_halves();
    $display("bench %s: records per half %0d and %0d, the model %0d and %0d", test_name, received_half[0],
             received_half[1], expected_half[0], expected_half[1]);
    if (received_half[0] != expected_half[0] || received_half[1] != expected_half[1]) begin
      fail("records per half differ from the model's");
    end
  endfunction

  task automatic wait_stream_done();
    while (driver_busy) begin
      @(posedge clk);
    end
    repeat (64) @(posedge clk);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    counter_bounds_on = 1'b0;
    read_register(ADDRESS_ID, value);
    read_register(ADDRESS_CONFIG, value);
    read_register(ADDRESS_PEAK_COUNT, value);
    if (expected_peak >= 0 && value != expected_peak) begin
      fail($sformatf("PEAK_COUNT %0d, expected %0d", value, expected_peak));
    end
    read_register(ADDRESS_OVERFLOW_COUNT, value);
    if (expected_overflow >= 0 && value != expected_overflow) begin
      fail($sformatf("OVERFLOW_COUNT %0d, expected %0d", value, expected_overflow));
    end
    read_register(ADDRESS_FRAME_ERROR_COUNT, value);
    if (expected_frame_error >= 0 && value != expected_frame_error) begin
      fail($sformatf("FRAME_ERROR_COUNT %0d, expected %0d", value, expected_frame_error));
    end
    if (read_pending.size() != 0 || write_pending.size() != 0) begin
      fail($sformatf("%0d reads and %0d writes without response", read_pending.size(), write_pending.size()));
    end
  endtask

  // expected counters from the bench's own accounting
  function automatic void expect_own_counters();
    expected_peak = written_bound;
    expected_frame_error = tracker_errors;
    if (model_overflow == 0) begin
      expected_overflow = 0;
    end else begin
      expected_overflow = -1;
    end
  endfunction

  // model totals, checked against the bench's framing tracker too
  function automatic void expect_model_counters();
    expected_peak = model_peak;
    expected_overflow = model_overflow;
    expected_frame_error = model_frame_error;
    if (tracker_errors != model_frame_error) begin
      fail($sformatf("framing tracker counts %0d errors, the model %0d", tracker_errors, model_frame_error));
    end
    if (written_bound != model_peak && core_resets == 1) begin
      fail($sformatf("frames sent expect %0d records, the model counts %0d", written_bound, model_peak));
    end
  endfunction

  // =========================================================================
  // Readout and AXI traffic patterns
  // =========================================================================

  bit traffic_stop = 1'b0;

  task automatic readout_pattern();
    while (!traffic_stop) begin
      pk_percent = 100;
      repeat (3000) @(posedge rd_clk);
      pk_percent = 50;
      repeat (1500) @(posedge rd_clk);
      pk_percent = 0;
      repeat (150) @(posedge rd_clk);
      pk_percent = 90;
      repeat (1500) @(posedge rd_clk);
      pk_percent = 20;
      repeat (500) @(posedge rd_clk);
    end
    pk_percent = 100;
  endtask

  task automatic response_pattern();
    while (!traffic_stop) begin
      rready_percent = 100;
      bready_percent = 100;
      repeat (400) @(posedge axi_clk);
      rready_percent = 50;
      bready_percent = 50;
      repeat (300) @(posedge axi_clk);
      rready_percent = 0;
      bready_percent = 0;
      repeat (30) @(posedge axi_clk);
      rready_percent = 85;
      bready_percent = 30;
      repeat (300) @(posedge axi_clk);
    end
    rready_percent = 100;
    bready_percent = 100;
  endtask

  function automatic logic [7:0] traffic_address(input int pick);
    logic [7:0] address;
    case (pick % 10)
      0: address = ADDRESS_ID;
      1: address = ADDRESS_THRESHOLD;
      2: address = ADDRESS_FACTOR;
      3: address = ADDRESS_PEAK_COUNT;
      4: address = ADDRESS_OVERFLOW_COUNT;
      5: address = ADDRESS_FRAME_ERROR_COUNT;
      6: address = ADDRESS_CONFIG;
      7: address = 8'h1C;
      8: address = 8'h40 + 8'(4 * ($urandom % 16));
      default: address = 8'hFC;
    endcase
    return address | 8'($urandom % 4);
  endfunction

  function automatic logic [7:0] read_only_address(input int pick);
    logic [7:0] address;
    case (pick % 6)
      0: address = ADDRESS_ID;
      1: address = ADDRESS_PEAK_COUNT;
      2: address = ADDRESS_OVERFLOW_COUNT;
      3: address = ADDRESS_FRAME_ERROR_COUNT;
      4: address = ADDRESS_CONFIG;
      default: address = 8'h20 + 8'(4 * ($urandom % 50));
    endcase
    return address;
  endfunction

  // back-to-back reads of every register, writes to read-only ones
  task automatic register_traffic(input bit with_writes);
    int pick;
    pick = 0;
    while (!traffic_stop) begin
      repeat (12) begin
        while (axi_rst_n !== 1'b1 || read_pending.size() + ar_queue.size() >= 6) begin
          @(posedge axi_clk);
        end
        void'(axi_read_start(traffic_address(pick)));
        pick++;
      end
      if (with_writes) begin
        repeat (4) begin
          while (axi_rst_n !== 1'b1 || aw_queue.size() >= 2 || write_pending.size() >= 4) begin
            @(posedge axi_clk);
          end
          void'(axi_write_start(read_only_address($urandom), $urandom, 4'($urandom)));
        end
      end
      repeat ($urandom % 24) @(posedge axi_clk);
    end
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    repeat (40) @(posedge axi_clk);
    rready_percent = 100;
    bready_percent = 100;
    pk_percent = 100;
    while (ar_queue.size() > 0 || aw_queue.size() > 0 || read_pending.size() > 0 || write_pending.size() > 0
           || ar_presenting || aw_presenting || w_presenting) begin
      @(posedge axi_clk);
    end
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  // one full frame, a beat every cycle
  task automatic test_workload();
    longint cycles;
    pk_percent = 100;
    counter_bounds_on = 1'b1;
    play_frames(0, frame_total - 1);
    cycles = longint'((last_accept_time - sending_seen_time) / clk_period_ns) + 1;
    $display("FIGURE frame_cycles %0d", cycles);
    if (cycles > 280000) begin
      fail($sformatf("frame took %0d cycles, more than 280000", cycles));
    end
    wait_stream_done();
    drain_records(2000);
    expect_model_counters();
    check_counters();
  endtask

  // records and responses exactly once under held and random ready
  task automatic test_ready();
    gap_percent = 2;
    counter_bounds_on = 1'b1;
    fork
      readout_pattern();
      response_pattern();
      register_traffic(1'b1);
    join_none
    play_frames(0, frame_total - 1);
    wait_stream_done();
    drain_records(3000);
    stop_traffic();
    expect_model_counters();
    check_counters();
  endtask

  // every frame at full rate with the readout always ready
  task automatic test_full_rate();
    pk_percent = 100;
    counter_bounds_on = 1'b1;
    play_frames(0, frame_total - 1);
    wait_stream_done();
    drain_records(2000);
    expect_model_counters();
    check_counters();
  endtask

  // Time from a write's address and data being driven to its B response
  // being sent, measured on a write of the value already held.
  realtime response_latency = 0;

  task automatic measure_response_latency();
    int id;
    bit ok;
    id = axi_write_start(ADDRESS_THRESHOLD, shadow[INDEX_THRESHOLD], 4'hF);
    axi_wait_write(id, ok);
    if (!ok) begin
      fail("THRESHOLD write for the response latency lost");
      return;
    end
    response_latency = write_sent_time[id] - write_present_time[id];
    note($sformatf("B response sent %0.3f ns after the write is driven", response_latency));
    if (response_latency < 1.5 * clk_period_ns) begin
      fail($sformatf("B response sent %0.3f ns after the write is driven, too soon to place a first beat before it",
                     response_latency));
    end
  endtask

  // The first beat is accepted one clk edge before the B response of a
  // setting write is sent, so the frame must keep the old value.
  task automatic frame_before_response(input int frame, input logic [7:0] address, input logic [31:0] data);
    int      id;
    bit      ok;
    bit      aborted;
    realtime accept_target;
    realtime sent_after;
    id = axi_write_start(address, data, 4'hF);
    while (!write_present_time.exists(id)) begin
      @(negedge clk);
    end
    accept_target = write_present_time[id] + response_latency - clk_period_ns;
    if ($realtime > accept_target - 0.4 * clk_period_ns) begin
      fail($sformatf("frame %0d: no time to offer the first beat before the B response", frame));
    end
    while ($realtime < accept_target - 0.6 * clk_period_ns) begin
      @(negedge clk);
    end
    drive_time = $realtime;
    skip_next_gap = 1'b1;
    play_frame(frame, frame == frame_total - 1, aborted);
    axi_wait_write(id, ok);
    sent_after = ok ? write_sent_time[id] - first_accept_time : 0.0;
    note($sformatf("frame %0d: first beat accepted, write of %02h answered %0.3f ns later", frame, address,
                   sent_after));
    if (aborted || !ok) begin
      fail($sformatf("frame %0d or its write of %02h lost", frame, address));
    end else if (sent_after < 0.01 || sent_after > 1.5 * clk_period_ns) begin
      fail($sformatf("frame %0d: B response sent %0.3f ns after the first beat, not at the next axi_clk edge", frame,
                     sent_after));
    end
  endtask

  // The first beat is offered once the B response of a setting write is
  // taken and seen at the next clk edge, so the frame must use the new value.
  task automatic frame_after_response(input int frame, input logic [7:0] address, input logic [31:0] data);
    int      id;
    bit      aborted;
    realtime seen_after;
    id = axi_write_start(address, data, 4'hF);
    while (!write_finished.exists(id) && !write_aborted.exists(id)) begin
      @(negedge clk);
    end
    if (!write_finished.exists(id)) begin
      fail($sformatf("frame %0d: write of %02h lost", frame, address));
      return;
    end
    drive_time = $realtime;
    skip_next_gap = 1'b1;
    play_frame(frame, frame == frame_total - 1, aborted);
    seen_after = first_seen_time - write_response_time[id];
    note($sformatf("frame %0d: write of %02h answered, first beat seen %0.3f ns later", frame, address, seen_after));
    if (aborted || first_accept_time != first_seen_time) begin
      fail($sformatf("frame %0d: first beat not accepted where first seen", frame));
    end else if (seen_after < clk_period_ns - 0.01 || seen_after > clk_period_ns + 0.01) begin
      fail($sformatf("frame %0d: first beat seen %0.3f ns after the B response, not at the next clk edge", frame,
                     seen_after));
    end
  endtask

  // Writes of THRESHOLD and FACTOR answered just after and just before a
  // first beat, on the scene of the settings run. The model's records tell
  // which settings each frame used.
  task automatic test_settings_edge();
    if (frame_total < 6 || frame_threshold[1] == frame_threshold[0] || frame_factor[1] != frame_factor[0]
        || frame_factor[3] == frame_factor[2] || frame_threshold[3] != frame_threshold[2]) begin
      fail("scene is not six frames or more with THRESHOLD alone changed into frame 1 and FACTOR alone into frame 3");
      return;
    end
    pk_percent = 100;
    counter_bounds_on = 1'b1;
    prefetch_settings = 1'b0;
    settings_by_run = 1'b1;
    ensure_settings(0);
    measure_response_latency();

    // THRESHOLD: frame 0 keeps the old value, frame 1 takes the new one
    frame_before_response(0, ADDRESS_THRESHOLD, frame_threshold[1]);
    ensure_settings(0);
    frame_after_response(1, ADDRESS_THRESHOLD, frame_threshold[1]);

    // FACTOR: the same into frames 2 and 3
    ensure_settings(2);
    frame_before_response(2, ADDRESS_FACTOR, frame_factor[3]);
    ensure_settings(2);
    frame_after_response(3, ADDRESS_FACTOR, frame_factor[3]);

    // both changed, each in turn written last
    write_register(ADDRESS_FACTOR, frame_factor[4], 4'hF);
    frame_after_response(4, ADDRESS_THRESHOLD, frame_threshold[4]);
    write_register(ADDRESS_THRESHOLD, frame_threshold[5], 4'hF);
    frame_after_response(5, ADDRESS_FACTOR, frame_factor[5]);

    // later frames at full rate, settings written early in the frame before
    prefetch_settings = 1'b1;
    settings_by_run = 1'b0;
    play_frames(6, frame_total - 1);

    wait_stream_done();
    drain_records(2000);
    expect_model_counters();
    check_counters();
  endtask

  // framing errors in turn, then a clean frame
  task automatic test_framing();
    longint      errors_before;
    logic [31:0] value;
    bit          first_beat_sent;
    pk_percent = 90;
    junk_between_frames = 1'b1;
    counter_bounds_on = 1'b1;
    first_beat_sent = 1'b0;
    for (int frame = 0; frame < frame_total; frame++) begin
      errors_before = tracker_errors;
      play_frames(frame, frame);
      if (frame_error[frame] != END_FIRST) begin
        continue;
      end

      // Beat with pix_sof and pix_eor inside a frame: two errors. The count
      // is read once the counter bounds allow no later increment.
      first_beat_sent = 1'b1;
      if (frame == 0 || frame_error[frame - 1] != END_START) begin
        fail($sformatf("frame %0d with pix_sof and pix_eor does not follow a frame ended by a start of frame", frame));
      end
      if (tracker_errors != errors_before + 2) begin
        fail($sformatf("framing tracker counts %0d errors for the beat with pix_sof and pix_eor, expected 2",
                       tracker_errors - errors_before));
      end
      repeat (ERROR_LAG) @(posedge clk);
      read_register(ADDRESS_FRAME_ERROR_COUNT, value);
      if (value != errors_before + 2) begin
        fail($sformatf("FRAME_ERROR_COUNT %0d after the beat with pix_sof and pix_eor, expected %0d", value,
                       errors_before + 2));
      end else begin
        note($sformatf("FRAME_ERROR_COUNT %0d after the beat with pix_sof and pix_eor, %0d before it", value,
                       errors_before));
      end
    end
    if (!first_beat_sent) begin
      fail("scene sends no beat with pix_sof and pix_eor");
    end
    wait_stream_done();
    drain_records(2000);
    expect_model_counters();
    check_counters();
  endtask

  // a full seed table
  task automatic test_table();
    pk_percent = 100;
    counter_bounds_on = 1'b1;
    overflow_limit = model_overflow;
    play_frames(0, frame_total - 1);
    wait_stream_done();
    drain_records(2000);
    expect_model_counters();
    check_counters();
  endtask

  // readout stalled until the FIFO and the table fill
  task automatic test_fifo_full();
    logic [31:0] stalled_peak;
    logic [31:0] settled_peak;
    logic [31:0] stalled_overflow;
    logic [31:0] final_peak;
    logic [31:0] value;
    int          entries;
    read_register(ADDRESS_CONFIG, value);
    entries = int'(value[5:0]);
    if (model_overflow != 0 || model_record.size() <= FIFO_RECORDS + RETIRE_REGISTER + entries) begin
      fail($sformatf("scene does not overfill the FIFO, retire register and table without overflow (%0d records, %0d overflows)",
                     model_record.size(), model_overflow));
    end

    // The first records to become final fill the FIFO and the retire
    // register before any candidate can meet a full table, so they are
    // the model's. Later ones depend on the stall.
    exact_mode = 1'b0;
    prefix_check = 1'b1;
    prefix_length = FIFO_RECORDS + RETIRE_REGISTER;
    pk_percent = 0;
    play_frames(0, frame_total - 1);
    wait_stream_done();
    repeat (4000) @(posedge clk);
    if (received_total != 0) begin
      fail($sformatf("%0d records taken while pk_ready was low", received_total));
    end
    read_register(ADDRESS_PEAK_COUNT, stalled_peak);
    read_register(ADDRESS_OVERFLOW_COUNT, stalled_overflow);
    note($sformatf("stalled: PEAK_COUNT %0d, OVERFLOW_COUNT %0d, SEED_ENTRIES %0d", stalled_peak, stalled_overflow,
                   entries));
    if (stalled_peak != FIFO_RECORDS) begin
      fail($sformatf("PEAK_COUNT %0d with the readout stalled, expected %0d", stalled_peak, FIFO_RECORDS));
    end
    if (stalled_overflow == 0) begin
      fail("no overflow counted with the FIFO and the table full");
    end
    repeat (2000) @(posedge clk);
    read_register(ADDRESS_PEAK_COUNT, settled_peak);
    if (settled_peak != stalled_peak) begin
      fail($sformatf("PEAK_COUNT rose from %0d to %0d with the readout stalled", stalled_peak, settled_peak));
    end

    // release: the retire register, then the final entries of the table
    pk_percent = 100;
    drain_records(3000);
    read_register(ADDRESS_PEAK_COUNT, final_peak);
    if (final_peak != received_total) begin
      fail($sformatf("PEAK_COUNT %0d, records received %0d", final_peak, received_total));
    end
    if (final_peak > stalled_peak + entries + RETIRE_REGISTER) begin
      fail($sformatf("%0d records after release, the table and the retire register hold %0d",
                     final_peak - stalled_peak, entries + RETIRE_REGISTER));
    end
    if (final_peak == stalled_peak) begin
      fail("no record after release, the retire register held none");
    end
    note($sformatf("%0d records received, %0d after release, the model gives %0d without a stall", received_total,
                   final_peak - stalled_peak, model_record.size()));
    expected_peak = final_peak;
    expected_overflow = -1;
    expected_frame_error = model_frame_error;
    check_counters();
  endtask

  // core reset alone in mid-traffic
  task automatic test_reset_core();
    int          reset_frame;
    logic [31:0] value;
    reset_frame = (frame_total >= 3) ? 1 : 0;
    if (frame_total < 2) begin
      fail("scene needs two frames at least");
      return;
    end
    load_from_expectation(reset_frame + 1);
    fork
      readout_pattern();
    join_none
    fork
      begin
        while (!(driver_frame == reset_frame && driver_row >= frame_rows[reset_frame] / 2)) begin
          @(posedge clk);
        end
        core_reset_pulse(4.0, 0.37);
        repeat (6) @(posedge clk);
        read_register(ADDRESS_PEAK_COUNT, value);
        if (value != 0) begin
          fail($sformatf("PEAK_COUNT %0d after the core reset", value));
        end
        read_register(ADDRESS_OVERFLOW_COUNT, value);
        if (value != 0) begin
          fail($sformatf("OVERFLOW_COUNT %0d after the core reset", value));
        end
        read_register(ADDRESS_FRAME_ERROR_COUNT, value);
        if (value != 0) begin
          fail($sformatf("FRAME_ERROR_COUNT %0d after the core reset", value));
        end
      end
    join_none
    play_frames(0, frame_total - 1);
    wait_stream_done();
    traffic_stop = 1'b1;
    pk_percent = 100;
    drain_records(3000);
    if (core_resets != 2) begin
      fail("the core reset did not happen in the stream");
    end
    expected_peak = from_peak;
    expected_overflow = from_overflow;
    expected_frame_error = from_frame_error;
    if (written_bound != from_peak || tracker_errors != from_frame_error) begin
      fail($sformatf("frames after the reset expect %0d records and %0d errors, the model %0d and %0d",
                     written_bound, tracker_errors, from_peak, from_frame_error));
    end
    check_counters();
  endtask

  // AXI reset alone in mid-frame
  task automatic test_reset_axi();
    int          id_threshold;
    int          id_factor;
    int          id_write;
    logic [31:0] value;
    bit          ok;
    rready_percent = 80;
    bready_percent = 80;
    counter_bounds_on = 1'b1;
    fork
      register_traffic(1'b0);
    join_none
    fork
      begin
        // reset with reads in flight, then an access from the first cycle
        while (!(driver_frame == 0 && driver_row >= frame_rows[0] / 2)) begin
          @(posedge clk);
        end
        present_in_reset = 1'b1;
        fork
          axi_reset_pulse(4.0, 0.41);
        join_none
        @(negedge axi_rst_n);
        @(posedge axi_clk);
        @(posedge axi_clk);
        id_threshold = axi_read_start(ADDRESS_THRESHOLD);
        id_factor = axi_read_start(ADDRESS_FACTOR);
        id_write = axi_write_start(8'h40, 32'h1234_5678, 4'hF);
        @(posedge axi_rst_n);
        axi_wait_read(id_threshold, value, ok);
        if (!ok || value != THRESHOLD_RESET) begin
          fail($sformatf("THRESHOLD %08h after the AXI reset", value));
        end
        axi_wait_read(id_factor, value, ok);
        if (!ok || value != FACTOR_RESET) begin
          fail($sformatf("FACTOR %08h after the AXI reset", value));
        end
        axi_wait_write(id_write, ok);
        if (!ok) begin
          fail("write in the first cycle after the AXI reset lost");
        end
        present_in_reset = 1'b0;

        // reset with a response waiting in the B stage
        if (frame_total > 1) begin
          while (!(driver_frame == 1 && driver_row >= frame_rows[1] / 2)) begin
            @(posedge clk);
          end
          bready_percent = 0;
          id_write = axi_write_start(8'h44, 32'h0BAD_CAFE, 4'hF);
          repeat (12) @(posedge axi_clk);
          if (axi_bvalid !== 1'b1) begin
            fail("no B response waiting before the AXI reset");
          end
          axi_reset_pulse(4.0, 0.73);
          repeat (8) @(posedge axi_clk);
          if (axi_bvalid !== 1'b0) begin
            fail("B response survived the AXI reset");
          end
          bready_percent = 80;
        end
      end
    join_none
    play_frames(0, frame_total - 1);
    wait_stream_done();
    drain_records(2000);
    stop_traffic();
    expect_model_counters();
    check_counters();
  endtask

  // Every record counted by PEAK_COUNT before a readout reset and not yet
  // received is lost with the FIFO (interface 5.1).
  localparam int SHORT_RESET_WAITING = 16;

  function automatic void check_short_loss(input longint lost, input longint waiting);
    if (lost < waiting) begin
      fail($sformatf("short readout reset lost %0d records, but %0d waited in the FIFO", lost, waiting));
    end else begin
      note($sformatf("short readout reset lost %0d records, %0d counted before it", lost, waiting));
    end
  endfunction

  // readout reset alone while records flow
  task automatic test_reset_read();
    longint      lost_before;
    longint      received_before;
    logic [31:0] peak_in_reset;
    logic [31:0] peak_before_short;
    logic [31:0] value;
    longint      received_at_short;
    longint      lost_at_short;
    bit          long_reset_done;
    bit          short_checked;
    lost_before = 0;
    received_at_short = 0;
    lost_at_short = 0;
    peak_before_short = '0;
    short_checked = 1'b0;
    received_before = 0;
    peak_in_reset = '0;
    long_reset_done = 1'b0;
    counter_bounds_on = 1'b1;
    fork
      begin
        // a short reset with records waiting in the FIFO
        while (!(driver_frame == 0 && driver_row >= frame_rows[0] / 3)) begin
          @(posedge clk);
        end
        pk_percent = 0;
        while (pk_valid !== 1'b1) begin
          @(posedge rd_clk);
        end

        // More records wait than the read pipeline holds, so a FIFO that
        // is not emptied by the reset shows in the records after it.
        read_register(ADDRESS_PEAK_COUNT, peak_before_short);
        while (peak_before_short - received_total < SHORT_RESET_WAITING && driver_frame == 0) begin
          repeat (100) @(posedge rd_clk);
          read_register(ADDRESS_PEAK_COUNT, peak_before_short);
        end
        if (peak_before_short - received_total < SHORT_RESET_WAITING) begin
          fail($sformatf("only %0d records wait at the short readout reset", peak_before_short - received_total));
        end
        received_at_short = received_total;
        lost_at_short = lost_total;
        read_reset_pulse(4.0, 0.29);
        if (!head_must_go) begin
          fail("no record offered at the readout reset");
        end
        pk_percent = 70;

        // a long reset while records are taken
        if (frame_total > 2) begin
          while (!(driver_frame == 2 && driver_row >= frame_rows[2] / 2)) begin
            @(posedge clk);
          end
          pk_percent = 100;
          while (pk_valid !== 1'b1) begin
            @(posedge rd_clk);
          end
          if (skip_armed) begin
            fail("records lost to the short readout reset not yet accounted");
          end
          check_short_loss(lost_total - lost_at_short, peak_before_short - received_at_short);
          short_checked = 1'b1;
          fork
            read_reset_pulse(40.0, 0.61);
          join_none
          @(negedge rd_rst_n);
          received_before = received_total;
          lost_before = lost_total;
          repeat (15) @(posedge axi_clk);

          // Retirement has stopped. PEAK_COUNT counts every record written,
          // so the records still in the FIFO, which are lost, are those it
          // counted less those received and those lost to the short reset.
          read_register(ADDRESS_PEAK_COUNT, peak_in_reset);
          while (rd_rst_n !== 1'b1) begin
            read_register(ADDRESS_PEAK_COUNT, value);
            if (rd_rst_n !== 1'b1 && value != peak_in_reset) begin
              fail($sformatf("PEAK_COUNT rose from %0d to %0d while rd_rst_n was asserted", peak_in_reset, value));
              peak_in_reset = value;
            end
          end
          long_reset_done = 1'b1;
        end
      end
    join_none
    play_frames(0, frame_total - 1);
    wait_stream_done();
    drain_records(3000);
    if (lost_total == 0) begin
      fail("no record lost to the readout resets");
    end
    if (!short_checked) begin
      check_short_loss(lost_total - lost_at_short, peak_before_short - received_at_short);
    end
    if (long_reset_done && lost_total - lost_before != peak_in_reset - received_before - lost_before) begin
      fail($sformatf("long readout reset lost %0d records, the FIFO held %0d (PEAK_COUNT %0d, %0d received, %0d lost)",
                     lost_total - lost_before, peak_in_reset - received_before - lost_before, peak_in_reset,
                     received_before, lost_before));
    end
    note($sformatf("%0d records received, %0d lost to the readout resets", received_total, lost_total));
    expect_model_counters();
    check_counters();
  endtask

  // frame whose first record crossing the sweep aims at
  function automatic int sweep_frame();
    for (int frame = 3; frame < frame_total; frame++) begin
      if (frame_records[frame] > 0 && frame_error[frame] != END_NORMAL) begin
        return frame;
      end
    end
    return -1;
  endfunction

  // time of the first read that sees PEAK_COUNT above a base
  task automatic poll_peak_count(input longint base, output realtime found_time);
    int ids [$];
    int id;
    found_time = 0;
    while (found_time == 0 || ids.size() > 0) begin
      if (found_time == 0 && ar_queue.size() == 0 && ids.size() < 3) begin
        ids.push_back(axi_read_start(ADDRESS_PEAK_COUNT));
      end
      @(posedge axi_clk);
      while (ids.size() > 0 && (read_finished.exists(ids[0]) || read_aborted.exists(ids[0]))) begin
        id = ids.pop_front();
        if (found_time == 0 && read_finished.exists(id) && read_data[id] > base) begin
          found_time = read_sample_time[id];
        end
      end
    end
  endtask

  task automatic sweep_point(input int frame, input int domain, input int offset, input real phase);
    bit aborted;
    fork
      begin
        int count;
        count = sending_seen_count;
        while (sending_seen_count == count) begin
          @(posedge clk);
        end
        repeat (offset) @(posedge clk);
        #(phase * clk_period_ns);
        case (domain)
          0: begin
            rst_n = 1'b0;
            #(4.0 * clk_period_ns);
            rst_n = 1'b1;
          end
          1: begin
            rd_rst_n = 1'b0;
            #(4.0 * READ_PERIOD_NS);
            rd_rst_n = 1'b1;
          end
          default: begin
            void'(axi_read_start(ADDRESS_PEAK_COUNT));
            axi_rst_n = 1'b0;
            #(8.0 * clk_period_ns);
            axi_rst_n = 1'b1;
          end
        endcase
      end
    join_none
    play_frame(frame, 1'b1, aborted);
    wait_stream_done();
    repeat (200) @(posedge clk);
    drain_records(400);
  endtask

  // all resets together, then each reset swept over a record crossing
  task automatic test_reset_all();
    int          frame;
    int          latency;
    int          written;
    bit          aborted;
    real         phase;
    realtime     write_time;
    logic [31:0] value;
    pk_percent = 100;
    counter_bounds_on = 1'b1;

    // all three together in mid-frame
    play_frame(0, 1'b1, aborted);
    fork
      begin
        while (!(driver_frame == 1 && driver_row >= frame_rows[1] / 2)) begin
          @(posedge clk);
        end
        @(posedge clk);
        #(0.45 * clk_period_ns);
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        rd_rst_n = 1'b0;
        #(4.0 * clk_period_ns);
        rst_n = 1'b1;
        #(4.0 * READ_PERIOD_NS - 4.0 * clk_period_ns);
        rd_rst_n = 1'b1;
        #(8.0 * clk_period_ns - 4.0 * READ_PERIOD_NS);
        axi_rst_n = 1'b1;
      end
    join_none
    play_frame(1, 1'b1, aborted);
    if (!aborted) begin
      fail("frame 1 not cut by the resets");
    end
    play_frame(2, 1'b1, aborted);
    wait_stream_done();
    drain_records(400);

    // crossing of the first record of one frame
    frame = sweep_frame();
    if (frame < 0) begin
      fail("scene has no frame for the reset sweep");
      return;
    end
    read_register(ADDRESS_PEAK_COUNT, value);
    rise_armed = 1'b1;
    fork
      poll_peak_count(value, write_time);
    join_none
    play_frame(frame, 1'b1, aborted);
    while (rise_armed || write_time == 0) begin
      @(posedge rd_clk);
    end
    latency = int'((rise_first_time - sending_seen_time) / clk_period_ns);
    written = int'((write_time - sending_seen_time) / clk_period_ns);
    note($sformatf("first record of frame %0d counted %0d and offered %0d clk cycles after its first beat", frame,
                   written, latency));
    if (written > latency || latency - written > 40) begin
      fail("record crossing not found");
    end
    wait_stream_done();
    drain_records(400);

    // each reset in each cycle of the crossing
    for (int domain = 0; domain < 3; domain++) begin
      for (int offset = written - 6; offset <= latency + 1; offset++) begin
        phase = 0.15 + 0.1 * ((offset + domain) % 8);
        sweep_point(frame, domain, offset, phase);
      end
    end

    // clean frames after the sweep
    for (int next = frame + 1; next < frame_total; next++) begin
      play_frame(next, 1'b1, aborted);
    end
    wait_stream_done();
    drain_records(2000);
    expect_own_counters();
    check_counters();
  endtask

  // every register, strobes, stalls and requests that meet
  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] old_value;
    int          ids [$];
    int          id_write;
    int          id_read;
    bit          ok;
    int          accepted;
    logic [31:0] new_value;
    int          before_count;
    int          between_count;
    int          after_count;

    // reset values and unmapped addresses
    for (int address = 0; address < 256; address += 4) begin
      read_register(8'(address), value);
      if (address == ADDRESS_ID && value != ID_VALUE) fail($sformatf("ID %08h", value));
      if (address == ADDRESS_THRESHOLD && value != THRESHOLD_RESET) fail($sformatf("THRESHOLD reset %08h", value));
      if (address == ADDRESS_FACTOR && value != FACTOR_RESET) fail($sformatf("FACTOR reset %08h", value));
      if (address >= 8'h0C && address <= 8'h14 && value != 0) fail($sformatf("counter %02h reset %08h", address, value));
      if (address > 8'h18 && value != 0) fail($sformatf("unmapped %02h reads %08h", address, value));
    end
    for (int address = 0; address < 8'h20; address++) begin
      read_register(8'(address), value);
    end

    // every address written with ones
    for (int address = 0; address < 256; address += 4) begin
      write_register(8'(address) | 8'(address % 3), 32'hFFFF_FFFF, 4'hF);
    end
    for (int address = 0; address < 256; address += 4) begin
      read_register(8'(address), value);
    end
    read_register(ADDRESS_THRESHOLD, value);
    if (value != 32'h0000_FFFF) fail($sformatf("THRESHOLD %08h after writing ones", value));
    read_register(ADDRESS_FACTOR, value);
    if (value != 32'h0000_00FF) fail($sformatf("FACTOR %08h after writing ones", value));
    read_register(ADDRESS_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID %08h after a write", value));

    // byte strobes
    write_register(ADDRESS_THRESHOLD, 32'h0000_0000, 4'hF);
    write_register(ADDRESS_THRESHOLD, 32'hA5A5_5AC3, 4'b0001);
    read_register(ADDRESS_THRESHOLD, value);
    if (value != 32'h0000_00C3) fail($sformatf("THRESHOLD %08h after a low-byte write", value));
    write_register(ADDRESS_THRESHOLD, 32'h1234_7E99, 4'b0010);
    read_register(ADDRESS_THRESHOLD, value);
    if (value != 32'h0000_7EC3) fail($sformatf("THRESHOLD %08h after a second-byte write", value));
    write_register(ADDRESS_THRESHOLD, 32'hFFFF_FFFF, 4'b1100);
    write_register(ADDRESS_THRESHOLD, 32'hFFFF_FFFF, 4'b0000);
    read_register(ADDRESS_THRESHOLD, value);
    if (value != 32'h0000_7EC3) fail($sformatf("THRESHOLD %08h after writes of unused bytes", value));
    write_register(ADDRESS_FACTOR, 32'h0000_00AB, 4'b0001);
    write_register(ADDRESS_FACTOR, 32'h0000_CD00, 4'b0010);
    read_register(ADDRESS_FACTOR, value);
    if (value != 32'h0000_00AB) fail($sformatf("FACTOR %08h after byte writes", value));

    // address before data, and data before address
    id_write = axi_write_start(ADDRESS_FACTOR, 32'h0000_0011, 4'hF, 0, 8);
    repeat (5) @(posedge axi_clk);
    if (axi_awready !== 1'b0 || axi_bvalid !== 1'b0) fail("address held without data: awready or bvalid high");
    axi_wait_write(id_write, ok);
    id_write = axi_write_start(ADDRESS_FACTOR, 32'h0000_0022, 4'hF, 8, 0);
    repeat (5) @(posedge axi_clk);
    if (axi_wready !== 1'b0 || axi_bvalid !== 1'b0) fail("data held without address: wready or bvalid high");
    axi_wait_write(id_write, ok);
    read_register(ADDRESS_FACTOR, value);
    if (value != 32'h0000_0022) fail($sformatf("FACTOR %08h after split writes", value));

    // write held while the B stage is full
    bready_percent = 0;
    ids.delete();
    ids.push_back(axi_write_start(8'h60, 32'h1, 4'hF));
    ids.push_back(axi_write_start(8'h64, 32'h2, 4'hF));
    repeat (10) @(posedge axi_clk);
    old_value = shadow[INDEX_THRESHOLD];
    ids.push_back(axi_write_start(ADDRESS_THRESHOLD, 32'h0000_4321, 4'hF));
    repeat (10) @(posedge axi_clk);
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0) fail("third write not held with the B stage full");
    id_read = axi_read_start(ADDRESS_THRESHOLD);
    axi_wait_read(id_read, value, ok);
    if (value != old_value) fail($sformatf("THRESHOLD %08h before its write could take effect, expected %08h", value, old_value));
    bready_percent = 100;
    foreach (ids[index]) begin
      axi_wait_write(ids[index], ok);
      if (!ok) fail("write lost behind a full B stage");
    end
    read_register(ADDRESS_THRESHOLD, value);
    if (value != 32'h0000_4321) fail($sformatf("THRESHOLD %08h after the held write", value));

    // A read and a write of one register, the read started 0 to 7 cycles
    // after the write and the write data late or not. The read must return
    // the old value when accepted before the edge that completes the write,
    // the new one when accepted after the B response, and either between.
    before_count = 0;
    between_count = 0;
    after_count = 0;
    for (int data_delay = 0; data_delay <= 3; data_delay += 3) begin
      for (int delay = 0; delay <= 7; delay++) begin
        old_value = shadow[INDEX_THRESHOLD];
        new_value = 32'h0000_2000 + 32'(16 * data_delay + delay);
        id_write = axi_write_start(ADDRESS_THRESHOLD, new_value, 4'hF, 0, data_delay);
        id_read = axi_read_start(ADDRESS_THRESHOLD, delay);
        axi_wait_read(id_read, value, ok);
        axi_wait_write(id_write, ok);
        if (read_accept_edge[id_read] < write_accept_edge[id_write]) begin
          before_count++;
          if (value != old_value) begin
            fail($sformatf("THRESHOLD %08h read before its write completed, expected the old %08h", value, old_value));
          end
        end else if (read_accept_edge[id_read] > write_response_edge[id_write]) begin
          after_count++;
          if (value != new_value) begin
            fail($sformatf("THRESHOLD %08h read after the write's response, expected %08h", value, new_value));
          end
        end else begin
          between_count++;
          if (value != old_value && value != new_value) fail($sformatf("THRESHOLD %08h read during its write", value));
        end
      end
    end
    note($sformatf("read and write of one register: %0d reads before the write, %0d during, %0d after", before_count,
                   between_count, after_count));
    if (before_count == 0 || between_count == 0 || after_count == 0) begin
      fail("the read and write sweep missed a case");
    end

    // read between address and data: old value
    old_value = shadow[INDEX_FACTOR];
    id_write = axi_write_start(ADDRESS_FACTOR, 32'h0000_0033, 4'hF, 0, 6);
    id_read = axi_read_start(ADDRESS_FACTOR, 2);
    axi_wait_read(id_read, value, ok);
    axi_wait_write(id_write, ok);
    if (read_accept_edge[id_read] >= write_accept_edge[id_write]) fail("read not accepted before the write's data");
    if (value != old_value) fail($sformatf("FACTOR %08h read before the write's data, expected %08h", value, old_value));

    // write of one register with a read of another
    id_write = axi_write_start(ADDRESS_THRESHOLD, 32'h0000_0B0B, 4'hF);
    id_read = axi_read_start(ADDRESS_FACTOR);
    axi_wait_read(id_read, value, ok);
    axi_wait_write(id_write, ok);

    // frames, then read-only counters written
    pk_percent = 100;
    counter_bounds_on = 1'b1;
    overflow_limit = model_overflow;
    play_frames(0, frame_total - 1);
    wait_stream_done();
    drain_records(2000);
    expect_model_counters();
    check_counters();
    for (int index = INDEX_ID; index <= INDEX_CONFIG; index++) begin
      if (index != INDEX_THRESHOLD && index != INDEX_FACTOR) begin
        write_register(8'(4 * index), 32'h0000_0000, 4'hF);
        write_register(8'(4 * index), 32'hFFFF_FFFF, 4'hF);
      end
    end
    check_counters();

    // Reads with rready low: two responses fill the R stage and one more
    // address waits in the hold at the pins, with arready low. Last in the
    // run, so that a miss here hides no other check.
    rready_percent = 0;
    ids.delete();
    ids.push_back(axi_read_start(ADDRESS_ID));
    ids.push_back(axi_read_start(ADDRESS_PEAK_COUNT));
    ids.push_back(axi_read_start(ADDRESS_FACTOR));
    ids.push_back(axi_read_start(ADDRESS_CONFIG));
    ids.push_back(axi_read_start(8'h24));
    repeat (20) @(posedge axi_clk);
    accepted = read_pending.size();
    if (accepted != OUTPUT_STAGE + 1) begin
      fail($sformatf("%0d reads accepted with rready low, expected %0d in the R stage and one held", accepted,
                     OUTPUT_STAGE));
    end
    if (axi_arready !== 1'b0) fail("arready high with an address held behind a full R stage");
    rready_percent = 100;
    foreach (ids[index]) begin
      axi_wait_read(ids[index], value, ok);
      if (!ok) fail("read lost behind a full R stage");
    end
    check_counters();
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  realtime watchdog_ns = 0;
  bit      all_at_minimum = 1'b0;

  // runs that replay the scene of another
  function automatic string case_name(input string name);
    return name == "settings_edge" ? "settings" : name;
  endfunction

  initial begin : main
    real period;
    longint beats;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("max_errors=%d", error_limit)) begin
      if (error_limit < 1) error_limit = 1;
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_period_ns = period;
    end
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    clocks_ready = 1'b1;
    $display("bench %s: clk %0.3f ns, axi_clk %0.3f ns, rd_clk %0.3f ns", test_name, clk_period_ns,
             2.0 * clk_period_ns, READ_PERIOD_NS);

    load_scene($sformatf("%s/%s.scene.hex", CASE_FOLDER, case_name(test_name)));
    load_expectation($sformatf("%s/%s.expect.hex", CASE_FOLDER, case_name(test_name)));
    if (error_count > 0) begin
      $finish;
    end

    // watchdog from the beats of the scene
    beats = 0;
    for (int frame = 0; frame < frame_total; frame++) begin
      beats += longint'(frame_rows[frame] + 1) * BEATS + frame_gap[frame];
    end
    if (test_name == "reset_all" && sweep_frame() >= 0) begin
      beats += 48 * longint'(frame_rows[sweep_frame()] + 1) * BEATS;
    end
    watchdog_ns = (2.0 * beats + 200000.0) * clk_period_ns;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run not done after %0.0f ns", watchdog_ns));
        $finish;
      end
    join_none

    // resets from power-up, all at their minimum for reset_all
    all_at_minimum = (test_name == "reset_all");
    #1.3;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    checks_on = 1'b1;
    if (all_at_minimum) begin
      fork
        begin
          #(4.0 * clk_period_ns);
          rst_n = 1'b1;
        end
        begin
          #(4.0 * READ_PERIOD_NS);
          rd_rst_n = 1'b1;
        end
        begin
          #(8.0 * clk_period_ns);
          axi_rst_n = 1'b1;
        end
      join
    end else begin
      #(20.0 * clk_period_ns);
      rst_n = 1'b1;
      #(0.3 * clk_period_ns);
      axi_rst_n = 1'b1;
      #(0.9 * clk_period_ns);
      rd_rst_n = 1'b1;
    end
    repeat (4) @(posedge axi_clk);

    case (test_name)
      "workload":      test_workload();
      "ready":         test_ready();
      "settings":      test_full_rate();
      "settings_edge": test_settings_edge();
      "framing":       test_framing();
      "table":         test_table();
      "fifo_full":     test_fifo_full();
      "reset_core":    test_reset_core();
      "reset_axi":     test_reset_axi();
      "reset_read":    test_reset_read();
      "reset_all":     test_reset_all();
      "axi":           test_axi();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    if (exact_mode) begin
      check_halves();
    end

    $display("bench %s: %0d beats, %0d records received, %0d lost to resets, %0.1f us simulated", test_name,
             beats_accepted, received_total, lost_total, $realtime / 1000.0);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, error_count);
    end
    $finish;
  end

endmodule
