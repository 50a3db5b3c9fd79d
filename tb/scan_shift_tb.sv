// ===========================================================================
// scan_shift_tb.sv  Shift through every scan chain of the placed netlist
// ===========================================================================

`timescale 1ns / 10ps

module scan_shift_tb;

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

  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Chain table, flop outputs and reset nets of the netlist
  `include "scan_chains.svh"

  // =========================================================================
  // Schedule
  // =========================================================================

  // Each segment outlasts the longest chain, so every bit of a pattern
  // passes every flop and leaves at scan_out before the next segment ends.
  // A walking bit follows a full segment of its complement.
  localparam int SEGMENT = LONGEST_CHAIN + 8;
  localparam int PAIRS_START = 1;
  localparam int COMPLEMENT_START = PAIRS_START + 2 * SEGMENT;
  localparam int WALKING_ONE_START = COMPLEMENT_START + 2 * SEGMENT;
  localparam int WALKING_ZERO_START = WALKING_ONE_START + 2 * SEGMENT;
  localparam int RANDOM_START = WALKING_ZERO_START + 2 * SEGMENT;
  localparam int RESET_START = RANDOM_START + 2 * SEGMENT;
  localparam int FINAL_START = RESET_START + 3 * 2 * SEGMENT;
  localparam int CYCLES = FINAL_START + SEGMENT;
  localparam int WALKING_ONE = WALKING_ONE_START + SEGMENT;
  localparam int WALKING_ZERO = WALKING_ZERO_START + SEGMENT;

  // One domain's reset port is asserted for RESET_CYCLES in each of three
  // reset segments, RESET_OFFSET cycles into the segment.
  localparam int RESET_OFFSET = 8;
  localparam int RESET_CYCLES = 16;
  localparam string DOMAIN_NAME [3] = '{"clk", "axi_clk", "rd_clk"};

  function automatic int reset_domain(int cycle);
    for (int domain = 0; domain < 3; domain++) begin
      int first = RESET_START + domain * 2 * SEGMENT + RESET_OFFSET;
      if (cycle >= first && cycle < first + RESET_CYCLES) begin
        return domain;
      end
    end
    return -1;
  endfunction

  // A chain's comparisons pause while its domain's reset clears it, until
  // the bits shifted in after the release have reached scan_out.
  function automatic bit in_reset_shadow(int chain, int cycle);
    int first = RESET_START + CHAIN_DOMAIN[chain] * 2 * SEGMENT + RESET_OFFSET;
    return cycle >= first && cycle <= first + RESET_CYCLES + CHAIN_LENGTH[chain] + 1;
  endfunction

  // =========================================================================
  // Patterns
  // =========================================================================

  bit stream [CHAIN_COUNT][CYCLES + 1];

  // Patterns differ between chains, so two swapped chains cannot pass.
  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic logic [15:0] lfsr = 16'hace1 ^ (16'h1f35 * (chain + 1));
      for (int cycle = 1; cycle <= CYCLES; cycle++) begin
        automatic bit random_bit = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        if (cycle < COMPLEMENT_START) begin
          stream[chain][cycle] = ((cycle + chain) % 4) >= 2;
        end else if (cycle < WALKING_ONE_START) begin
          stream[chain][cycle] = ((cycle + chain) % 4) < 2;
        end else if (cycle < WALKING_ZERO_START) begin
          stream[chain][cycle] = cycle == WALKING_ONE;
        end else if (cycle < RANDOM_START) begin
          stream[chain][cycle] = cycle != WALKING_ZERO;
        end else begin
          stream[chain][cycle] = random_bit;
        end
      end
    end
  end

  // =========================================================================
  // Checks
  // =========================================================================

  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int unknowns [CHAIN_COUNT];
  int measured_length [CHAIN_COUNT];
  int flop_checks;
  int flop_errors;
  int fifo_checks;
  int fifo_errors;
  bit in_fifo [FLOP_COUNT];
  int reset_errors;
  int errors_shown;

  logic [2:0] reset_asserted = '0;

  function automatic logic reset_net_level(int domain);
    case (domain)
      0: return &reset_nets_0;
      1: return &reset_nets_1;
      default: return &reset_nets_2;
    endcase
  endfunction

  function automatic logic reset_net_any(int domain);
    case (domain)
      0: return |reset_nets_0;
      1: return |reset_nets_1;
      default: return |reset_nets_2;
    endcase
  endfunction

  // In test mode each reset port reaches its own domain's reset pins and
  // no other domain's.
  task automatic check_reset_nets(int cycle, string when);
    for (int domain = 0; domain < 3; domain++) begin
      logic all_high = reset_net_level(domain);
      logic any_high = reset_net_any(domain);
      bit wrong = reset_asserted[domain] ? (any_high !== 1'b0) : (all_high !== 1'b1);
      if (wrong) begin
        reset_errors++;
        if (errors_shown < 40) begin
          errors_shown++;
          $display("scan_shift: cycle %0d %s: %s reset nets %s with rst_n %b, axi_rst_n %b, rd_rst_n %b",
                   cycle, when, DOMAIN_NAME[domain], reset_asserted[domain] ? "not all low" : "not all high",
                   rst_n, axi_rst_n, rd_rst_n);
        end
      end
    end
  endtask

  // scan_out at cycle j shows the bit driven at cycle j - length.
  task automatic check_outputs(int domain, int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int source = cycle - CHAIN_LENGTH[chain];
      logic seen = scan_out[chain];
      if (CHAIN_DOMAIN[chain] != domain) continue;

      if (cycle > WALKING_ONE && cycle <= WALKING_ONE + SEGMENT && seen === 1'b1 && measured_length[chain] < 0) begin
        measured_length[chain] = cycle - WALKING_ONE;
      end

      if (source < 1 || in_reset_shadow(chain, cycle)) continue;
      compared[chain]++;
      if (seen !== stream[chain][source]) begin
        mismatches[chain]++;
        if ($isunknown(seen)) unknowns[chain]++;
        if (errors_shown < 40) begin
          errors_shown++;
          $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen,
                   stream[chain][source]);
        end
      end
    end
  endtask

  // Flop at position p holds the bit driven p cycles before the last edge.
  task automatic check_flops(int domain, int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_DOMAIN[chain] != domain || in_reset_shadow(chain, cycle)) continue;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        int source = cycle - 1 - position;
        logic seen = chain_flops[CHAIN_OFFSET[chain] + position];
        if (source < 1) continue;
        flop_checks++;
        fifo_checks += in_fifo[CHAIN_OFFSET[chain] + position];
        if (seen !== stream[chain][source]) begin
          flop_errors++;
          fifo_errors += in_fifo[CHAIN_OFFSET[chain] + position];
          if (errors_shown < 40) begin
            errors_shown++;
            $display("scan_shift: chain %0d position %0d cycle %0d: Q %b, expected %b", chain, position, cycle,
                     seen, stream[chain][source]);
          end
        end
      end
    end
  endtask

  // =========================================================================
  // Shift
  // =========================================================================

  // A cycle is 40 ns. The core chains are sampled and driven at 0 ns, where
  // clk and axi_clk fall, and the readout chain at 10 ns, where rd_clk falls;
  // clk and axi_clk rise at 20 ns and rd_clk at 30 ns.
  task automatic drive(int domain, int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_DOMAIN[chain] == domain) scan_in[chain] = stream[chain][cycle];
    end
  endtask

  initial begin
    int total_mismatches;
    int total_compared;
    int length_errors;
    bit passed;

    foreach (measured_length[chain]) measured_length[chain] = -1;
    foreach (FIFO_FLOP_INDEX[index]) in_fifo[FIFO_FLOP_INDEX[index]] = 1'b1;
    if (CHAIN_COUNT != $bits(scan_out) || CHAIN_COUNT != $bits(scan_in)) begin
      $error("scan_shift: %0d chains in the table, %0d scan outputs", CHAIN_COUNT, $bits(scan_out));
    end
    #1;

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      automatic int asserted = reset_domain(cycle);

      // core chains, functional inputs at random
      clk = 1'b0;
      axi_clk = 1'b0;
      check_reset_nets(cycle, "before the core edge");
      check_outputs(0, cycle);
      check_outputs(1, cycle);
      if (cycle >= RANDOM_START) begin
        check_flops(0, cycle);
        check_flops(1, cycle);
      end
      drive(0, cycle);
      drive(1, cycle);
      {pix_valid, pix_sof, pix_eor, pk_ready} = 4'($urandom);
      pix_data = $urandom;
      {axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready} = 5'($urandom);
      axi_awaddr = 8'($urandom);
      axi_araddr = 8'($urandom);
      axi_wdata = $urandom;
      axi_wstrb = 4'($urandom);

      // reset ports, held high but for one domain in a reset segment
      #5;
      rst_n = asserted != 0;
      axi_rst_n = asserted != 1;
      rd_rst_n = asserted != 2;
      reset_asserted = {asserted == 2, asserted == 1, asserted == 0};

      // readout chain
      #5;
      rd_clk = 1'b0;
      check_reset_nets(cycle, "before the readout edge");
      check_outputs(2, cycle);
      if (cycle >= RANDOM_START) check_flops(2, cycle);
      drive(2, cycle);

      #10;
      clk = 1'b1;
      axi_clk = 1'b1;
      #10;
      rd_clk = 1'b1;
      #10;
    end

    // Results
    $display("scan_shift: chain     clock  length  measured  compared  mismatches  unknown");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan_shift: %5d  %8s  %6d  %8d  %8d  %10d  %7d", chain, DOMAIN_NAME[CHAIN_DOMAIN[chain]],
               CHAIN_LENGTH[chain], measured_length[chain], compared[chain], mismatches[chain], unknowns[chain]);
      total_mismatches += mismatches[chain];
      total_compared += compared[chain];
      if (measured_length[chain] != CHAIN_LENGTH[chain]) length_errors++;
    end
    $display("scan_shift: %0d chains, %0d flops, %0d cycles of 40 ns", CHAIN_COUNT, FLOP_COUNT, CYCLES);
    $display("scan_shift: scan_out %0d bits compared, %0d mismatches, %0d chains of another length",
             total_compared, total_mismatches, length_errors);
    $display("scan_shift: flop outputs %0d checks, %0d errors", flop_checks, flop_errors);
    $display("scan_shift: of them %0d peak FIFO flops, %0d checks, %0d errors", FIFO_FLOP_COUNT, fifo_checks,
             fifo_errors);
    $display("scan_shift: reset nets %0d errors, %0d flops with a reset pin tied high", reset_errors, TIED_RESET_PINS);

    passed = total_mismatches == 0 && length_errors == 0 && flop_errors == 0 && reset_errors == 0 &&
             total_compared > 0 && flop_checks > 0 && fifo_checks > 0;
    if (passed) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
