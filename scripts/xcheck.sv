// ===========================================================================
// xcheck.sv  Control outputs known after reset from an unknown start
// ===========================================================================

`timescale 1ns / 1ps

module xcheck_tb;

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
  wire         pix_ready;
  wire  [63:0] pk_data;
  wire         pk_valid;
  logic        pk_ready = 1'b0;

  logic [7:0]  axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  wire         axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  wire         axi_wready;
  wire  [1:0]  axi_bresp;
  wire         axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [7:0]  axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  wire         axi_arready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         axi_rvalid;
  logic        axi_rready = 1'b0;

  wire  [15:0] scan_out;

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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Clocks
  // =========================================================================

  localparam real CLK_PERIOD = 5.714;
  localparam real AXI_PERIOD = 2 * CLK_PERIOD;
  localparam real RD_PERIOD = 10.0;

  // axi_clk changes in the same step as clk, so both edges coincide
  initial begin
    forever begin
      #(CLK_PERIOD / 2);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      rd_clk = 1'b1;
      #(RD_PERIOD / 2);
      rd_clk = 1'b0;
      #(RD_PERIOD / 2);
    end
  end

  // =========================================================================
  // Resets at their minimum lengths
  // =========================================================================

  // Every flop starts unknown. The clocks run for a random number of cycles
  // with the resets inactive, then each reset is asserted at a random offset
  // for exactly four periods of its own clock.
  localparam int TRAFFIC_DELAY = 2;
  localparam realtime SETTLE = 0.1;

  bit core_checked = 1'b0;
  bit axi_checked = 1'b0;
  bit read_checked = 1'b0;
  bit core_running = 1'b0;
  bit axi_running = 1'b0;
  bit read_running = 1'b0;
  int unknown_before_reset;

  // Control outputs are checked from the assertion of their domain's reset,
  // since assertion is asynchronous for a domain's own logic, to the end.
  // Traffic starts TRAFFIC_DELAY cycles of each clock after the release.
  initial begin
    realtime start;
    realtime core_assert;
    realtime axi_assert;
    realtime read_assert;

    start = CLK_PERIOD * $urandom_range(10, 30) + 0.001 * $urandom_range(0, 7000);
    core_assert = start + 0.001 * $urandom_range(0, 10000);
    axi_assert = start + 0.001 * $urandom_range(0, 10000);
    read_assert = start + 0.001 * $urandom_range(0, 10000);
    $display("xcheck: rst_n %0.3f to %0.3f ns, axi_rst_n %0.3f to %0.3f ns, rd_rst_n %0.3f to %0.3f ns",
             core_assert, core_assert + 4 * CLK_PERIOD, axi_assert, axi_assert + 4 * AXI_PERIOD,
             read_assert, read_assert + 4 * RD_PERIOD);

    fork
      begin
        #(start - SETTLE);
        unknown_before_reset = $countones({$isunknown(pix_ready), $isunknown(pk_valid), $isunknown(axi_awready),
                                           $isunknown(axi_wready), $isunknown(axi_arready), $isunknown(axi_bvalid),
                                           $isunknown(axi_rvalid)});
        $display("xcheck: %0d of 7 control outputs unknown before reset (pix_ready, pk_valid, axi_awready, %s",
                 unknown_before_reset, $sformatf("axi_wready, axi_arready, axi_bvalid, axi_rvalid: %b%b%b%b%b%b%b)",
                 $isunknown(pix_ready), $isunknown(pk_valid), $isunknown(axi_awready), $isunknown(axi_wready),
                 $isunknown(axi_arready), $isunknown(axi_bvalid), $isunknown(axi_rvalid)));
      end
      begin
        #(core_assert) rst_n = 1'b0;
        #(SETTLE) core_checked = 1'b1;
        #(4 * CLK_PERIOD - SETTLE) rst_n = 1'b1;
        repeat (TRAFFIC_DELAY) @(posedge clk);
        core_running = 1'b1;
      end
      begin
        #(axi_assert) axi_rst_n = 1'b0;
        #(SETTLE) axi_checked = 1'b1;
        #(4 * AXI_PERIOD - SETTLE) axi_rst_n = 1'b1;
        repeat (TRAFFIC_DELAY) @(posedge axi_clk);
        axi_running = 1'b1;
      end
      begin
        #(read_assert) rd_rst_n = 1'b0;
        #(SETTLE) read_checked = 1'b1;
        #(4 * RD_PERIOD - SETTLE) rd_rst_n = 1'b1;
        repeat (TRAFFIC_DELAY) @(posedge rd_clk);
        read_running = 1'b1;
      end
    join
  end

  // =========================================================================
  // Checks
  // =========================================================================

  int unknown_count;
  int unknown_shown;

  task automatic unknown(string name, string value);
    unknown_count++;
    if (unknown_shown < 20) begin
      unknown_shown++;
      $display("xcheck: %0.3f ns: %s is %s", $realtime, name, value);
    end
  endtask

  task automatic check_core();
    if (core_checked && $isunknown(pix_ready)) unknown("pix_ready", $sformatf("%b", pix_ready));
  endtask

  task automatic check_axi();
    if (!axi_checked) return;
    if ($isunknown(axi_awready)) unknown("axi_awready", $sformatf("%b", axi_awready));
    if ($isunknown(axi_wready)) unknown("axi_wready", $sformatf("%b", axi_wready));
    if ($isunknown(axi_arready)) unknown("axi_arready", $sformatf("%b", axi_arready));
    if ($isunknown(axi_bvalid)) unknown("axi_bvalid", $sformatf("%b", axi_bvalid));
    if ($isunknown(axi_rvalid)) unknown("axi_rvalid", $sformatf("%b", axi_rvalid));
    if ($isunknown(axi_bresp)) unknown("axi_bresp", $sformatf("%b", axi_bresp));
    if ($isunknown(axi_rresp)) unknown("axi_rresp", $sformatf("%b", axi_rresp));
  endtask

  task automatic check_read();
    if (read_checked && $isunknown(pk_valid)) unknown("pk_valid", $sformatf("%b", pk_valid));
  endtask

  // every change of a control output, and every edge of its clock
  always @(pix_ready or core_checked) check_core();
  always @(axi_awready or axi_wready or axi_arready or axi_bvalid or axi_rvalid or axi_bresp or axi_rresp or
           axi_checked) check_axi();
  always @(pk_valid or read_checked) check_read();

  always @(posedge clk) check_core();
  always @(posedge axi_clk) check_axi();
  always @(posedge rd_clk) check_read();

  // data under its valid
  always @(posedge axi_clk) begin
    if (axi_checked && axi_rvalid === 1'b1 && $isunknown(axi_rdata)) begin
      unknown("axi_rdata", $sformatf("%h", axi_rdata));
    end
  end

  always @(posedge rd_clk) begin
    if (read_checked && pk_valid === 1'b1 && $isunknown(pk_data)) unknown("pk_data", $sformatf("%h", pk_data));
  end

  // =========================================================================
  // Pixel stream
  // =========================================================================

  // A frame of background with two bright pixels, cut short by a start of
  // frame after row 15 so that its candidates are flushed into records.
  localparam int BEATS = xcheck_geometry_pkg::BEATS;
  localparam int ROWS = 16;

  function automatic logic [15:0] pixel(int row, int column);
    if (row == 10 && column == 100) return 16'd3000;
    if (row == 11 && column == 600) return 16'd2500;
    if (row == 12 && column == 300) return 16'hffff;
    return 16'(10 + (row * 3 + column) % 7);
  endfunction

  int beats_taken;

  task automatic send_beat(int row, int beat, bit start);
    pix_data <= {pixel(row, 2 * beat + 1), pixel(row, 2 * beat)};
    pix_sof <= start;
    pix_eor <= beat == BEATS - 1;
    pix_valid <= 1'b1;
    do @(posedge clk); while (pix_ready !== 1'b1);
    beats_taken++;
    pix_valid <= 1'b0;
    repeat ($urandom_range(0, 9) == 0) @(posedge clk);
  endtask

  initial begin
    wait (core_running);
    for (int row = 0; row < ROWS; row++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        send_beat(row, beat, row == 0 && beat == 0);
      end
    end
    for (int beat = 0; beat < 40; beat++) begin
      send_beat(0, beat, beat == 0);
    end
  end

  // =========================================================================
  // Readout
  // =========================================================================

  int records;

  always @(posedge rd_clk) begin
    if (pk_valid === 1'b1 && pk_ready === 1'b1) begin
      records++;
      $display("xcheck: record %0d: %016h", records, pk_data);
    end
    pk_ready <= read_running && $urandom_range(0, 3) != 0;
  end

  // =========================================================================
  // AXI4-Lite traffic
  // =========================================================================

  int writes;
  int reads;

  always @(posedge axi_clk) begin
    axi_bready <= axi_running && $urandom_range(0, 2) != 0;
    axi_rready <= axi_running && $urandom_range(0, 2) != 0;
    if (axi_bvalid === 1'b1 && axi_bready === 1'b1) writes++;
    if (axi_rvalid === 1'b1 && axi_rready === 1'b1) reads++;
  end

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    fork
      begin
        axi_awaddr <= address;
        axi_awvalid <= 1'b1;
        do @(posedge axi_clk); while (axi_awready !== 1'b1);
        axi_awvalid <= 1'b0;
      end
      begin
        repeat ($urandom_range(0, 2)) @(posedge axi_clk);
        axi_wdata <= data;
        axi_wstrb <= 4'hf;
        axi_wvalid <= 1'b1;
        do @(posedge axi_clk); while (axi_wready !== 1'b1);
        axi_wvalid <= 1'b0;
      end
    join
  endtask

  task automatic read_register(logic [7:0] address);
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    do @(posedge axi_clk); while (axi_arready !== 1'b1);
    axi_arvalid <= 1'b0;
  endtask

  initial begin
    wait (axi_running);
    write_register(8'h04, 32'h0000_0200);
    write_register(8'h08, 32'h0000_0040);
    forever begin
      read_register(8'h00);
      read_register(8'h0c);
      read_register(8'h14);
      write_register(8'h04, 32'h0000_0100);
      read_register(8'h04);
      read_register(8'h18);
      read_register(8'h1c);
      repeat ($urandom_range(0, 30)) @(posedge axi_clk);
    end
  end

  // =========================================================================
  // End
  // =========================================================================

  // Traffic counts are required, so a bench that drove nothing fails.
  localparam int CYCLES = ROWS * BEATS * 5 / 4 + 2000;

  initial begin
    bit passed;
    repeat (CYCLES) @(posedge clk);
    $display("xcheck: %0d clk cycles, %0d beats, %0d records, %0d writes, %0d reads", CYCLES, beats_taken,
             records, writes, reads);
    $display("xcheck: %0d unknown values on checked outputs", unknown_count);
    passed = unknown_count == 0 && unknown_before_reset > 0 && core_running && axi_running && read_running &&
             beats_taken > ROWS * BEATS && records >= 2 && writes > 0 && reads > 0;
    if (passed) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("xcheck failed");
    end
    $finish;
  end

endmodule
