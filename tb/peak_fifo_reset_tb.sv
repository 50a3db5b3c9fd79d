// ===========================================================================
// peak_fifo_reset_tb.sv  Peak FIFO reset handshake between the clocks
// ===========================================================================

`timescale 1ns / 1ps

module peak_fifo_reset_tb;

  import pfe_pkg::*;

  // =========================================================================
  // Periods and limits
  // =========================================================================

  localparam realtime RD_PERIOD         = 10.0;
  localparam realtime READ_RESET_LENGTH = 4 * RD_PERIOD;
  localparam realtime QUIET_DELAY       = 3 * RD_PERIOD;
  localparam int      RESUME_CYCLES     = 12;
  localparam int      CAPACITY          = 260;

  // resets are asserted this long after a clk or rd_clk edge
  localparam realtime RESET_OFFSET      = 3.0;
  localparam realtime SETTLE            = 0.001;
  localparam realtime NEVER             = 1.0e15;

  localparam int      FAULTS_SHOWN      = 3;
  localparam int      FAULTS_TO_STOP    = 60;

  // clk period from +clk_period_ps, 5714 by default
  function automatic int clock_period_ps();
    int period_ps = 5714;
    void'($value$plusargs("clk_period_ps=%d", period_ps));
    return period_ps;
  endfunction

  int      clk_period_ps     = clock_period_ps();
  realtime clk_low           = 0.001 * (clock_period_ps() / 2);
  realtime clk_high          = 0.001 * (clock_period_ps() - clock_period_ps() / 2);
  realtime clk_period        = 0.001 * clock_period_ps();
  realtime core_reset_length = 4 * 0.001 * clock_period_ps();

  // =========================================================================
  // Block under test
  // =========================================================================

  logic        clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rd_rst_n = 1'b1;
  wire         core_rst_n;
  wire         read_rst_n;

  logic        offer_valid;
  logic [63:0] offer_data;
  wire         write_ready;
  wire  [63:0] pk_data;
  wire         pk_valid;
  logic        pk_ready = 1'b0;

  // reset synchronizers as the block has them
  reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (1'b0),
    .reset_out_n (core_rst_n)
  );

  reset_sync u_read_reset (
    .clk         (rd_clk),
    .reset_in_n  (rd_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (read_rst_n)
  );

  peak_fifo u_peak_fifo (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rd_clk       (rd_clk),
    .rd_rst_n     (read_rst_n),
    .scan_en      (1'b0),
    .write_record (record_t'(offer_data)),
    .write_valid  (offer_valid),
    .write_ready  (write_ready),
    .pk_data      (pk_data),
    .pk_valid     (pk_valid),
    .pk_ready     (pk_ready)
  );

  // =========================================================================
  // Clocks
  // =========================================================================

  initial begin
    forever begin
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  // An alignment stretches one low phase of rd_clk, so that its next rising
  // edge falls rd_phase after a rising edge of clk. The period is never
  // shortened.
  realtime rd_phase = 0.0;
  bit      rd_align_request = 1'b0;
  realtime last_rd_rise = 0.0;

  initial begin
    #3.217;
    forever begin
      rd_clk = 1'b1;
      last_rd_rise = $realtime;
      #(RD_PERIOD / 2);
      rd_clk = 1'b0;
      #(RD_PERIOD / 2);
      if (rd_align_request) begin
        @(posedge clk);
        #(rd_phase);
        rd_align_request = 1'b0;
      end
    end
  end

  task automatic align_read_clock(input realtime phase);
    rd_phase = phase;
    rd_align_request = 1'b1;
    wait (!rd_align_request);
    repeat (8) @(posedge clk);
  endtask

  // =========================================================================
  // Records
  // =========================================================================

  // The upper word numbers the record and the lower word is a hash of that
  // number, so a record mixed from two is seen in either half.
  function automatic logic [31:0] check_word(input logic [31:0] serial);
    logic [31:0] mixed;
    mixed = serial * 32'h9E37_79B1;
    mixed = mixed ^ (mixed >> 15) ^ 32'h5A3C_96E1;
    return mixed;
  endfunction

  // =========================================================================
  // Case label and faults
  // =========================================================================

  string   case_label = "power-up";
  int      fault_count = 0;
  int      faults_by_name[string];

  task automatic fault(input string name, input string detail);
    fault_count++;
    if (!faults_by_name.exists(name)) faults_by_name[name] = 0;
    faults_by_name[name]++;
    if (faults_by_name[name] <= FAULTS_SHOWN) begin
      $display("FAULT %s: %s at %0.3f ns: %s", name, case_label, $realtime, detail);
    end
    if (fault_count == FAULTS_TO_STOP) begin
      $display("fifo_reset: stopped after %0d faults", fault_count);
      finish_run();
    end
  endtask

  // =========================================================================
  // Write side: the seed table's retire register
  // =========================================================================

  // offers_left < 0 offers without end; first_access offers every cycle
  int          offers_left = 0;
  int          offer_percent = 100;
  int unsigned next_serial = 1;
  bit          first_access = 1'b0;

  function automatic bit want_offer();
    if (first_access) return 1'b1;
    if (offers_left == 0) return 1'b0;
    if ($urandom_range(99) >= offer_percent) return 1'b0;
    if (offers_left > 0) offers_left--;
    return 1'b1;
  endfunction

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      offer_valid <= 1'b0;
    end else if (!offer_valid || write_ready === 1'b1) begin
      if (want_offer()) begin
        offer_valid <= 1'b1;
        offer_data  <= {next_serial, check_word(next_serial)};
        next_serial++;
      end else begin
        offer_valid <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Read side: pk_ready changes at the falling edge of rd_clk
  // =========================================================================

  typedef enum int {SINK_LOW, SINK_HIGH, SINK_RANDOM, SINK_PULSE} sink_mode_t;

  sink_mode_t sink_mode = SINK_LOW;
  int         sink_percent = 50;

  always @(negedge rd_clk) begin
    if (first_access) begin
      pk_ready <= 1'b1;
    end else begin
      case (sink_mode)
        SINK_LOW:    pk_ready <= 1'b0;
        SINK_HIGH:   pk_ready <= 1'b1;
        SINK_RANDOM: pk_ready <= ($urandom_range(99) < sink_percent);
        SINK_PULSE: begin
          pk_ready  <= 1'b1;
          sink_mode = SINK_LOW;
        end
      endcase
    end
  end

  // =========================================================================
  // Scoreboard
  // =========================================================================

  // One entry per accepted record, in the order of acceptance. A record may
  // be lost only when a reset finds it in the FIFO or takes it while the
  // FIFO is emptied, and then never appears after its deadline.
  int unsigned accepted_serial[$];
  realtime     accepted_time[$];
  bit          discard_allowed[$];
  realtime     discard_deadline[$];
  bit          delivered[$];
  int          index_of_serial[int unsigned];

  int          accept_count = 0;
  int          deliver_count = 0;
  int          lost_count = 0;
  int          last_delivered = -1;
  int          first_post_index = 0;
  int          post_delivered = 0;

  realtime     valid_rise_time = 0.0;
  realtime     last_take_time = 0.0;
  realtime     write_resume_max = 0.0;
  realtime     read_resume_max = 0.0;
  realtime     read_margin_min = NEVER;
  realtime     latency_limit = 0.0;
  realtime     read_limit = 0.0;
  bit          latency_known = 1'b0;

  // A synchronizer model that resolves either way near an edge adds its
  // window to the delays counted from an assertion.
  realtime     sync_window = 0.0;
  realtime     quiet_delay = QUIET_DELAY;

  // reset episodes: from the first assertion to the moment both are released
  int          episode = 0;
  bit          episode_active = 1'b0;
  realtime     episode_end = 0.0;
  realtime     write_quiet_from = NEVER;
  realtime     valid_quiet_from = NEVER;
  realtime     last_assertion = -NEVER;

  function automatic realtime earliest(input realtime first, input realtime second);
    return (first < second) ? first : second;
  endfunction

  task automatic accept_record(input logic [63:0] data);
    int unsigned serial;
    int          index;
    serial = data[63:32];
    index = accept_count;
    if (index_of_serial.exists(serial)) begin
      fault("record_accepted_twice", $sformatf("record %0d", serial));
    end
    index_of_serial[serial] = index;
    accepted_serial.push_back(serial);
    accepted_time.push_back($realtime);
    delivered.push_back(1'b0);
    if (episode_active) begin
      if ($realtime >= write_quiet_from) begin
        fault("retired_in_reset", $sformatf("record %0d accepted %0.3f ns after the write side was due idle",
                                            serial, $realtime - write_quiet_from));
      end
      discard_allowed.push_back(1'b1);
      discard_deadline.push_back($realtime);
    end else begin
      discard_allowed.push_back(1'b0);
      discard_deadline.push_back(NEVER);
    end
    if (index == first_post_index && !episode_active && $realtime - episode_end > write_resume_max) begin
      write_resume_max = $realtime - episode_end;
    end
    accept_count++;
  endtask

  task automatic deliver_record(input logic [63:0] data);
    int unsigned serial;
    int          index;
    realtime     deadline;
    if ($isunknown(data)) begin
      fault("data_unknown", $sformatf("pk_data %h taken", data));
      return;
    end
    serial = data[63:32];
    if (data[31:0] !== check_word(serial)) begin
      fault("record_corrupted", $sformatf("pk_data %h", data));
      return;
    end
    if (!index_of_serial.exists(serial)) begin
      fault("record_never_written", $sformatf("record %0d", serial));
      return;
    end
    index = index_of_serial[serial];
    if (delivered[index]) begin
      fault("record_repeated", $sformatf("record %0d", serial));
      return;
    end
    if (index < last_delivered) begin
      fault("record_out_of_order", $sformatf("record %0d after record %0d", serial,
                                             accepted_serial[last_delivered]));
      return;
    end
    if (discard_allowed[index] && $realtime > discard_deadline[index]) begin
      fault("record_after_reset", $sformatf("record %0d, accepted at %0.3f ns, taken %0.3f ns after the FIFO was due empty",
                                            serial, accepted_time[index], $realtime - discard_deadline[index]));
    end
    for (int skipped = last_delivered + 1; skipped < index; skipped++) begin
      if (!discard_allowed[skipped]) begin
        fault("record_lost", $sformatf("record %0d, accepted at %0.3f ns, skipped for record %0d",
                                       accepted_serial[skipped], accepted_time[skipped], serial));
      end
      lost_count++;
    end
    delivered[index] = 1'b1;
    last_delivered = index;
    last_take_time = $realtime;
    deliver_count++;
    if (index >= first_post_index) post_delivered++;

    // First record after a reset: the read side has resumed within 12
    // rd_clk cycles, and then presents a record whose pointer has crossed
    // as fast as in a clean transfer.
    if (first_access && index >= first_post_index && !episode_active) begin
      deadline = episode_end + RESUME_CYCLES * RD_PERIOD + read_limit;
      if (accepted_time[index] + latency_limit > deadline) deadline = accepted_time[index] + latency_limit;
      if (valid_rise_time - episode_end > read_resume_max) read_resume_max = valid_rise_time - episode_end;
      if (latency_known && deadline - valid_rise_time < read_margin_min) read_margin_min = deadline - valid_rise_time;
      if (latency_known && valid_rise_time > deadline) begin
        fault("read_resume_late", $sformatf("record %0d offered %0.3f ns after release, %0.3f ns late",
                                            serial, valid_rise_time - episode_end, valid_rise_time - deadline));
      end
      first_access = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (offer_valid === 1'b1 && write_ready === 1'b1) accept_record(offer_data);
  end

  always @(posedge rd_clk) begin
    if (pk_valid === 1'b1 && pk_ready === 1'b1) deliver_record(pk_data);
  end

  always @(posedge pk_valid) valid_rise_time = $realtime;

  // =========================================================================
  // Reset episodes
  // =========================================================================

  task automatic reset_asserted(input bit core);
    realtime deadline;
    if (!episode_active) begin
      episode_active = 1'b1;
      episode++;
      write_quiet_from = NEVER;
      valid_quiet_from = NEVER;
    end
    last_assertion = $realtime;
    if (core) begin
      write_quiet_from = earliest(write_quiet_from, $realtime);
      valid_quiet_from = earliest(valid_quiet_from, $realtime + quiet_delay);
      deadline = $realtime + quiet_delay;
    end else begin
      write_quiet_from = earliest(write_quiet_from, $realtime + quiet_delay);
      valid_quiet_from = earliest(valid_quiet_from, $realtime);
      deadline = $realtime;
    end

    // every record in the FIFO is lost
    for (int index = last_delivered + 1; index < accept_count; index++) begin
      if (!delivered[index]) begin
        discard_allowed[index] = 1'b1;
        discard_deadline[index] = earliest(discard_deadline[index], deadline);
      end
    end

    fork
      begin
        #(write_quiet_from - $realtime + SETTLE);
        if (write_ready !== 1'b0) fault("ready_in_reset", $sformatf("write_ready %b", write_ready));
      end
      begin
        #(valid_quiet_from - $realtime + SETTLE);
        if (pk_valid !== 1'b0) fault("valid_in_reset", $sformatf("pk_valid %b", pk_valid));
      end
    join_none
  endtask

  task automatic reset_released();
    int this_episode;
    episode_active = 1'b0;
    episode_end = $realtime;
    first_post_index = accept_count;
    post_delivered = 0;
    first_access = 1'b1;
    this_episode = episode;

    // retirement resumes within 12 clk cycles of the later release
    fork
      begin
        #(RESUME_CYCLES * clk_period + SETTLE);
        if (episode == this_episode && accept_count == first_post_index) begin
          fault("write_resume_late", $sformatf("no record taken %0d clk cycles after release", RESUME_CYCLES));
        end
      end
    join_none
  endtask

  always @(negedge rst_n) reset_asserted(1'b1);
  always @(negedge rd_rst_n) reset_asserted(1'b0);

  always @(posedge rst_n or posedge rd_rst_n) begin
    if (rst_n && rd_rst_n && episode_active) reset_released();
  end

  always @(posedge write_ready) begin
    if (episode_active && $realtime >= write_quiet_from) begin
      fault("ready_in_reset", "write_ready rose");
    end
  end

  always @(posedge pk_valid) begin
    if (episode_active && $realtime >= valid_quiet_from) begin
      fault("valid_in_reset", "pk_valid rose");
    end
  end

  // =========================================================================
  // Output checks
  // =========================================================================

  // Controls are known from the first assertion of their domain's reset.
  // pk_data is free while pk_valid is low, and unknown there only counted.
  bit write_checked = 1'b0;
  bit read_checked = 1'b0;
  int data_unknown_idle = 0;

  always @(negedge rst_n) #(SETTLE) write_checked = 1'b1;
  always @(negedge rd_rst_n) #(SETTLE) read_checked = 1'b1;

  always @(write_ready or write_checked) begin
    if (write_checked && $isunknown(write_ready)) fault("control_unknown", $sformatf("write_ready %b", write_ready));
  end

  always @(pk_valid or read_checked) begin
    if (read_checked && $isunknown(pk_valid)) fault("control_unknown", $sformatf("pk_valid %b", pk_valid));
  end

  // a record on offer stays until taken, except across a reset
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  realtime     held_edge = 0.0;

  always @(posedge rd_clk) begin
    if (read_checked) begin
      if (pk_valid === 1'b1 && $isunknown(pk_data)) fault("data_unknown", $sformatf("pk_data %h under pk_valid", pk_data));
      if (pk_valid === 1'b0 && $isunknown(pk_data)) data_unknown_idle++;
    end
    if (read_checked && held_valid && !episode_active && last_assertion < held_edge - quiet_delay - SETTLE) begin
      if (pk_valid !== 1'b1) begin
        fault("valid_dropped", $sformatf("pk_valid fell before the record was taken, %0.3f ns after the last assertion",
                                         $realtime - last_assertion));
      end else if (pk_data !== held_data) begin
        fault("data_changed", $sformatf("pk_data %h changed to %h before it was taken", held_data, pk_data));
      end
    end
    held_valid = (pk_valid === 1'b1) && (pk_ready !== 1'b1);
    held_data = pk_data;
    held_edge = $realtime;
  end

  // =========================================================================
  // Sequence helpers
  // =========================================================================

  int pulses_pending = 0;

  task automatic pulse_reset(input bit core, input realtime delay, input realtime length);
    pulses_pending++;
    fork
      begin
        #(delay);
        if (core) rst_n = 1'b0;
        else rd_rst_n = 1'b0;
        #(length);
        if (core) rst_n = 1'b1;
        else rd_rst_n = 1'b1;
        pulses_pending--;
      end
    join_none
  endtask

  // kind 0: rst_n, 1: rd_rst_n, 2: both at once
  task automatic start_reset(input int kind, input realtime delay);
    if (kind != 1) pulse_reset(1'b1, delay, core_reset_length);
    if (kind != 0) pulse_reset(1'b0, delay, READ_RESET_LENGTH);
  endtask

  function automatic string kind_name(input int kind);
    return (kind == 0) ? "core" : (kind == 1) ? "read" : "both";
  endfunction

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // waits for the end of the episode and the first record after it
  task automatic wait_first_access();
    int waited;
    wait (pulses_pending == 0 && rst_n && rd_rst_n && !episode_active);
    waited = 0;
    while (first_access && waited < 400) begin
      @(posedge rd_clk);
      waited++;
    end
    if (first_access) begin
      fault("no_first_access", "no record taken within 400 rd_clk cycles of release");
      first_access = 1'b0;
    end
  endtask

  function automatic int outstanding();
    return accept_count - first_post_index - post_delivered;
  endfunction

  // With the readout stalled, the FIFO must take exactly its capacity.
  task automatic check_capacity();
    int low_cycles;
    int waited;
    sink_mode = SINK_LOW;
    offers_left = -1;
    offer_percent = 100;
    low_cycles = 0;
    waited = 0;
    while (low_cycles < 24 && waited < 2000) begin
      @(posedge clk);
      waited++;
      low_cycles = (write_ready === 1'b0) ? low_cycles + 1 : 0;
    end
    if (outstanding() != CAPACITY) begin
      fault("capacity", $sformatf("%0d records held with the readout stalled, %0d expected", outstanding(), CAPACITY));
    end
  endtask

  task automatic drain();
    int waited;
    offers_left = 0;
    sink_mode = SINK_HIGH;
    waited = 0;
    while ((offer_valid === 1'b1 || outstanding() > 0 || pk_valid === 1'b1) && waited < 4000) begin
      @(posedge rd_clk);
      waited++;
    end
    if (outstanding() > 0) fault("drain", $sformatf("%0d records never taken", outstanding()));
    wait_clk(16);
  endtask

  // =========================================================================
  // Calibration: one clean transfer at each phase
  // =========================================================================

  localparam int MAX_PHASES = 64;

  int      phase_count = 8;
  realtime phase_of[MAX_PHASES];
  realtime write_phase[MAX_PHASES];
  realtime sync_end[MAX_PHASES];
  realtime valid_latency[MAX_PHASES];
  realtime refill_latency[MAX_PHASES];
  realtime valid_latency_max = 0.0;
  realtime read_latency_max = 0.0;
  realtime refill_latency_max = 0.0;

  function automatic bit accepted_at(input int index, input realtime moment);
    return index < accept_count && accepted_time[index] > moment - SETTLE && accepted_time[index] < moment + SETTLE;
  endfunction

  // one record into an empty FIFO; returns its write edge
  task automatic write_one(output realtime write_time, output int index);
    @(negedge clk);
    offers_left = 1;
    offer_percent = 100;
    write_time = $realtime + clk_low + clk_period;
    index = accept_count;
  endtask

  task automatic calibrate_valid(input int phase_index);
    realtime write_time;
    int      index;
    int      rises;
    int      waited;
    align_read_clock(phase_of[phase_index]);
    write_one(write_time, index);
    @(posedge clk);
    @(posedge clk);
    #(SETTLE);
    if (!accepted_at(index, write_time)) fault("calibration", $sformatf("record not accepted at %0.3f ns", write_time));
    write_phase[phase_index] = write_time - last_rd_rise;
    rises = 0;
    while (rises < 2) begin
      @(posedge rd_clk);
      if ($realtime > write_time) rises++;
    end
    sync_end[phase_index] = $realtime - write_time;
    waited = 0;
    while (!delivered[index] && waited < 200) begin
      @(posedge rd_clk);
      waited++;
    end
    if (!delivered[index]) fault("calibration", "record not taken");
    valid_latency[phase_index] = valid_rise_time - write_time;
    if (valid_latency[phase_index] > valid_latency_max) valid_latency_max = valid_latency[phase_index];
    if (valid_latency[phase_index] - sync_end[phase_index] > read_latency_max) begin
      read_latency_max = valid_latency[phase_index] - sync_end[phase_index];
    end
    wait_clk(16);
  endtask

  // FIFO full: one record taken, the freed slot filled
  task automatic calibrate_refill(input int phase_index);
    realtime take_time;
    int      index;
    int      waited;
    align_read_clock(phase_of[phase_index]);
    @(posedge rd_clk);
    take_time = $realtime + RD_PERIOD;
    index = accept_count;
    sink_mode = SINK_PULSE;
    waited = 0;
    while (accept_count <= index && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (accept_count <= index) begin
      fault("calibration", "freed slot not filled");
      return;
    end
    refill_latency[phase_index] = accepted_time[index] - take_time;
    if (refill_latency[phase_index] > refill_latency_max) refill_latency_max = refill_latency[phase_index];
    wait_clk(16);
  endtask

  // =========================================================================
  // Sweeps
  // =========================================================================

  // cases by kind and stage of the transfer
  localparam int STAGES = 8;

  string stage_names[STAGES] = '{"write", "pointer synchronization", "read", "offered", "acknowledge", "idle",
                                 "take from full", "refill"};
  int    stage_cases[3][STAGES];
  int    sweep_cases = 0;

  function automatic int stage_of_write(input int phase_index, input realtime since_write);
    realtime taken;
    taken = valid_latency[phase_index] + RD_PERIOD;
    if (since_write < 0.0) return 0;
    if (since_write < sync_end[phase_index]) return 1;
    if (since_write < valid_latency[phase_index]) return 2;
    if (since_write < taken) return 3;
    if (since_write < taken + refill_latency[phase_index]) return 4;
    return 5;
  endfunction

  function automatic int stage_of_take(input int phase_index, input realtime since_take);
    if (since_take < 0.0) return 6;
    if (since_take < refill_latency[phase_index]) return 4;
    return 7;
  endfunction

  // FIFO empty and idle, one record written, the reset swept across it
  task automatic sweep_transfer(input int kind, input int phase_index, input int offset);
    realtime write_time;
    realtime since_write;
    int      index;
    int      stage;
    align_read_clock(phase_of[phase_index]);
    sink_mode = SINK_HIGH;
    write_one(write_time, index);
    since_write = offset * clk_period + RESET_OFFSET;
    stage = stage_of_write(phase_index, since_write);
    stage_cases[kind][stage]++;
    sweep_cases++;
    case_label = $sformatf("case %0d transfer %s phase %0.3f ns offset %0d (%s)", sweep_cases, kind_name(kind),
                           write_phase[phase_index], offset, stage_names[stage]);
    start_reset(kind, write_time - $realtime + since_write);
    wait (episode_active);
    wait_first_access();
    if (offset >= 0 && !accepted_at(index, write_time)) begin
      fault("case_setup", $sformatf("record not written at %0.3f ns", write_time));
    end
    check_capacity();
    drain();
  endtask

  // FIFO full, one record taken, the reset swept across the freed slot
  task automatic sweep_take(input int kind, input int phase_index, input int offset);
    realtime take_time;
    realtime since_take;
    int      stage;
    align_read_clock(phase_of[phase_index]);
    @(posedge rd_clk);
    take_time = $realtime + RD_PERIOD;
    sink_mode = SINK_PULSE;
    since_take = offset * clk_period + RESET_OFFSET;
    stage = stage_of_take(phase_index, since_take);
    stage_cases[kind][stage]++;
    sweep_cases++;
    case_label = $sformatf("case %0d take %s phase %0.3f ns offset %0d (%s)", sweep_cases, kind_name(kind),
                           write_phase[phase_index], offset, stage_names[stage]);
    start_reset(kind, take_time - $realtime + since_take);
    wait (episode_active);
    if (offset >= 0 && (last_take_time < take_time - SETTLE || last_take_time > take_time + SETTLE)) begin
      fault("case_setup", $sformatf("no record taken at %0.3f ns", take_time));
    end
    wait_first_access();
    check_capacity();
  endtask

  // =========================================================================
  // Random resets from random states
  // =========================================================================

  int random_resets = 150;
  int fill_empty = 0;
  int fill_partial = 0;
  int fill_full = 0;
  int random_overlaps = 0;
  int random_long = 0;

  task automatic random_reset(input int number);
    int      kind;
    int      held;
    realtime first_delay;
    realtime second_delay;
    realtime core_length;
    realtime read_length;

    // traffic into a random fill level
    offers_left = -1;
    offer_percent = ($urandom_range(2) == 0) ? 100 : $urandom_range(10, 100);
    case ($urandom_range(3))
      0: sink_mode = SINK_LOW;
      1: sink_mode = SINK_HIGH;
      default: begin
        sink_mode = SINK_RANDOM;
        sink_percent = $urandom_range(5, 95);
      end
    endcase
    // rd_clk keeps its period from any assertion to the first record after it
    if ($urandom_range(1) == 0 && !first_access) align_read_clock(0.001 * $urandom_range(1, 9999));
    if ($urandom_range(4) == 0) begin
      wait_clk($urandom_range(0, 20));
    end else begin
      wait_clk($urandom_range(20, 700));
    end
    #(0.001 * $urandom_range(0, clk_period_ps - 1));

    held = outstanding();
    if (episode_active || first_access) random_overlaps++;
    else if (held <= 0) fill_empty++;
    else if (held >= CAPACITY) fill_full++;
    else fill_partial++;

    kind = $urandom_range(2);
    core_length = core_reset_length;
    read_length = READ_RESET_LENGTH;
    if ($urandom_range(5) == 0) begin
      core_length += clk_period * $urandom_range(1, 60);
      read_length += RD_PERIOD * $urandom_range(1, 60);
      random_long++;
    end else begin
      core_length += clk_period * $urandom_range(0, 3);
      read_length += RD_PERIOD * $urandom_range(0, 3);
    end
    first_delay = 0.0;
    second_delay = 0.001 * $urandom_range(0, 80000);
    case_label = $sformatf("random reset %0d %s holding %0d", number, kind_name(kind), held);
    case (kind)
      0: pulse_reset(1'b1, first_delay, core_length);
      1: pulse_reset(1'b0, first_delay, read_length);
      default: begin
        if ($urandom_range(1) == 0) begin
          pulse_reset(1'b1, first_delay, core_length);
          pulse_reset(1'b0, second_delay, read_length);
        end else begin
          pulse_reset(1'b0, first_delay, read_length);
          pulse_reset(1'b1, second_delay, core_length);
        end
      end
    endcase
    #(SETTLE);

    // a later reset may start before this one's first access
    if ($urandom_range(4) != 0) wait_first_access();
    else wait (pulses_pending == 0 && rst_n && rd_rst_n && !episode_active);
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  int window_ps = 0;
  int transfer_offsets;
  int take_offsets;
  realtime start_wall;

  task automatic finish_run();
    $display("fifo_reset: %0d records accepted, %0d taken, %0d lost to resets, %0d resets", accept_count,
             deliver_count, lost_count, episode);
    $display("fifo_reset: pk_data unknown at %0d rd_clk edges with pk_valid low", data_unknown_idle);
    $display("fifo_reset: first record taken in at most %0.3f clk cycles after the later release (limit %0d)",
             write_resume_max / clk_period, RESUME_CYCLES);
    $display("fifo_reset: first pk_valid at most %0.3f rd_clk cycles after the later release, %0.3f ns %s",
             read_resume_max / RD_PERIOD, read_margin_min, "before its limit at the closest");
    foreach (faults_by_name[name]) $display("fifo_reset: %0d faults %s", faults_by_name[name], name);
    if (fault_count == 0) begin
      $display("FIFO RESET PASS");
    end else begin
      $display("FIFO RESET FAIL");
      $error("fifo_reset: %0d faults", fault_count);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("phases=%d", phase_count));
    void'($value$plusargs("random_resets=%d", random_resets));
    if ($value$plusargs("sync_window_ps=%d", window_ps)) begin
      sync_window = 0.001 * window_ps;
      quiet_delay = QUIET_DELAY + sync_window;
      $display("fifo_reset: synchronizers may resolve either way within %0.3f ns of an edge", sync_window);
    end
    if (phase_count < 1 || phase_count > MAX_PHASES) phase_count = 8;
    $display("fifo_reset: clk %0.3f ns, rd_clk %0.3f ns", clk_period, RD_PERIOD);
    for (int index = 0; index < phase_count; index++) phase_of[index] = (index + 0.5) * RD_PERIOD / phase_count;

    // power-up: clocks first, then both resets from an unknown state
    #(clk_period * $urandom_range(10, 30) + 0.001 * $urandom_range(0, clk_period_ps - 1));
    start_reset(2, 0.0);
    #(SETTLE);
    wait_first_access();
    drain();

    // clean transfers
    case_label = "calibration";
    for (int index = 0; index < phase_count; index++) calibrate_valid(index);
    check_capacity();
    for (int index = 0; index < phase_count; index++) calibrate_refill(index);
    latency_limit = valid_latency_max + RD_PERIOD;
    read_limit = read_latency_max + RD_PERIOD;
    latency_known = 1'b1;
    for (int index = 0; index < phase_count; index++) begin
      $display("fifo_reset: phase %0.3f ns: write to pk_valid %0.3f ns, write to second rd_clk edge %0.3f ns, %s",
               write_phase[index], valid_latency[index], sync_end[index],
               $sformatf("take to refill %0.3f ns", refill_latency[index]));
    end

    transfer_offsets = $rtoi((valid_latency_max + RD_PERIOD + refill_latency_max) / clk_period) + 2;
    take_offsets = $rtoi(refill_latency_max / clk_period) + 3;
    $display("fifo_reset: transfer offsets -1 to %0d, take offsets -1 to %0d clk cycles", transfer_offsets,
             take_offsets);

    // full FIFO first, as the capacity check leaves it
    for (int kind = 0; kind < 3; kind++) begin
      for (int phase_index = 0; phase_index < phase_count; phase_index++) begin
        for (int offset = -1; offset <= take_offsets; offset++) sweep_take(kind, phase_index, offset);
      end
    end
    case_label = "drain after the take sweep";
    drain();

    for (int kind = 0; kind < 3; kind++) begin
      for (int phase_index = 0; phase_index < phase_count; phase_index++) begin
        for (int offset = -1; offset <= transfer_offsets; offset++) sweep_transfer(kind, phase_index, offset);
      end
    end

    for (int kind = 0; kind < 3; kind++) begin
      $display("fifo_reset: %s reset cases by stage:", kind_name(kind));
      for (int stage = 0; stage < STAGES; stage++) begin
        if (stage_cases[kind][stage] > 0) begin
          $display("fifo_reset:   %4d %s", stage_cases[kind][stage], stage_names[stage]);
        end
      end
    end
    $display("fifo_reset: %0d swept cases at %0d phases", sweep_cases, phase_count);

    for (int number = 1; number <= random_resets; number++) random_reset(number);
    case_label = "final drain";
    wait_first_access();
    drain();
    for (int index = 0; index < accept_count; index++) begin
      if (!delivered[index] && !discard_allowed[index]) begin
        fault("record_lost", $sformatf("record %0d, accepted at %0.3f ns, never taken", accepted_serial[index],
                                       accepted_time[index]));
      end
    end
    $display("fifo_reset: %0d random resets from %0d empty, %0d partly full, %0d full FIFOs, %0d %s",
             random_resets, fill_empty, fill_partial, fill_full, random_overlaps,
             $sformatf("during another reset's handshake, %0d long", random_long));
    finish_run();
  end

  // watchdog
  initial begin
    #20ms;
    fault("watchdog", "run did not finish");
    finish_run();
  end

endmodule
