// ===========================================================================
// register_values.sv  ID and CONFIG read after each reset
// ===========================================================================

`timescale 1ns / 1ps

module register_values_tb;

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
  logic        pk_ready = 1'b1;

  logic [7:0]  axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  wire         axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  wire         axi_wready;
  wire  [1:0]  axi_bresp;
  wire         axi_bvalid;
  logic        axi_bready = 1'b1;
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

  localparam int RESET_CYCLES = 4;

  // Asserted together at a random point of the clock periods, each for
  // exactly four periods of its own clock
  task automatic reset_pulse(bit core, bit axi, bit read);
    #(0.001 * $urandom_range(0, 11428));
    fork
      if (core) begin
        rst_n = 1'b0;
        #(RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;
      end
      if (axi) begin
        axi_rst_n = 1'b0;
        #(RESET_CYCLES * AXI_PERIOD) axi_rst_n = 1'b1;
      end
      if (read) begin
        rd_rst_n = 1'b0;
        #(RESET_CYCLES * RD_PERIOD) rd_rst_n = 1'b1;
      end
    join
  endtask

  // =========================================================================
  // Reads
  // =========================================================================

  // Bound on each wait for arready or rvalid, in axi_clk cycles
  localparam int RESPONSE_CYCLES = 32;

  int reads;
  int mismatches;

  task automatic no_response(string after, string name, string signal);
    $display("register_values: after %s, %s: no %s within %0d axi_clk cycles FAIL", after, name, signal,
             RESPONSE_CYCLES);
    $display("REGISTER VALUES FAIL");
    $fatal(1, "register_values: %s read after %s got no %s", name, after, signal);
  endtask

  // The address is offered from the first axi_clk cycle after the call.
  task automatic read_register(string after, string name, logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    int cycles;

    @(posedge axi_clk);
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;

    cycles = 0;
    do begin
      @(posedge axi_clk);
      cycles++;
    end while (axi_arready !== 1'b1 && cycles < RESPONSE_CYCLES);
    if (axi_arready !== 1'b1) no_response(after, name, "axi_arready");
    axi_arvalid <= 1'b0;

    cycles = 0;
    do begin
      @(posedge axi_clk);
      cycles++;
    end while (axi_rvalid !== 1'b1 && cycles < RESPONSE_CYCLES);
    if (axi_rvalid !== 1'b1) no_response(after, name, "axi_rvalid");
    value = axi_rdata;
    axi_rready <= 1'b0;

    reads++;
    if (value !== expected) begin
      mismatches++;
      $display("register_values: after %s, %s read 0x%h, expected 0x%h FAIL", after, name, value, expected);
      $error("register_values: %s after %s reads 0x%h, not 0x%h", name, after, value, expected);
    end else begin
      $display("register_values: after %s, %s read 0x%h, expected 0x%h PASS", after, name, value, expected);
    end
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  localparam int PHASES = 4;

  string part;
  logic [31:0] expected_id;
  logic [31:0] expected_config;

  task automatic read_both(string after);
    read_register(after, "ID", 8'h00, expected_id);
    read_register(after, "CONFIG", 8'h18, expected_config);
    repeat ($urandom_range(2, 20)) @(posedge axi_clk);
  endtask

  initial begin
    if (!$value$plusargs("part=%s", part) || !$value$plusargs("id=%h", expected_id) ||
        !$value$plusargs("config=%h", expected_config)) begin
      $display("REGISTER VALUES FAIL");
      $fatal(1, "register_values: +part, +id and +config are required");
    end
    $display("register_values: part %s, ID 0x%h, CONFIG 0x%h expected", part, expected_id, expected_config);

    // Every flop starts unknown, and the ports are undefined until the
    // first reset of their domain.
    repeat ($urandom_range(10, 30)) @(posedge clk);

    reset_pulse(1'b1, 1'b1, 1'b1);
    read_both("all resets");

    reset_pulse(1'b0, 1'b1, 1'b0);
    read_both("AXI reset");

    reset_pulse(1'b1, 1'b0, 1'b0);
    read_both("core reset");

    reset_pulse(1'b0, 1'b0, 1'b1);
    read_both("readout reset");

    $display("register_values: %0d reads, %0d mismatches", reads, mismatches);
    if (mismatches == 0 && reads == 2 * PHASES) begin
      $display("REGISTER VALUES PASS");
    end else begin
      $display("REGISTER VALUES FAIL");
      $error("register_values failed");
    end
    $finish;
  end

  // whole run, far beyond four resets and eight reads
  initial begin
    #100us;
    $display("REGISTER VALUES FAIL");
    $fatal(1, "register_values: not finished after 100 us");
  end

endmodule
