// ===========================================================================
// pfe_counters.sv  Peak, overflow and framing error counters
// ===========================================================================

module pfe_counters (
  input  logic        clk,
  input  logic        reset_port_n,
  input  logic        scan_en,

  input  logic        peak_written,
  input  logic        overflow,
  input  logic        frame_error,

  output logic [31:0] peak_count,
  output logic [31:0] overflow_count,
  output logic [31:0] frame_error_count
);

  // The AXI domain reads the counters, so they are cleared from a
  // synchronized copy of the reset port and never asynchronously.
  logic clear_n;

  synchronizer u_clear_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (reset_port_n),
    .data_out (clear_n)
  );

  logic [2:0]       events;
  logic [2:0][31:0] counts;

  // The event sources are cleared asynchronously by the core reset. Take
  // them through flops without reset before the gate enables, so a reset
  // at a clk edge can only add or drop that edge's event and never upsets
  // a gate. Every event is counted one clk cycle after it happens.
  always_ff @(posedge clk) begin
    events <= {frame_error, overflow, peak_written};
  end

  // The upper half counts on a registered carry: low_full is set while the
  // lower half holds all ones, so no path runs through 32 bits.
  for (genvar counter = 0; counter < 3; counter++) begin : g_counter
    logic        counter_clk;
    logic        counter_enable;
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic        low_full;

    assign counter_enable = ~clear_n | events[counter];

    clock_gate u_gate (
      .clk       (clk),
      .enable    (counter_enable),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!clear_n) begin
        count_low  <= 16'd0;
        count_high <= 16'd0;
        low_full   <= 1'b0;
      end else begin
        count_low  <= count_low + 16'd1;
        count_high <= count_high + 16'(low_full);
        low_full   <= count_low == 16'hFFFE;
      end
    end

    assign counts[counter] = {count_high, count_low};
  end

  assign peak_count = counts[0];
  assign overflow_count = counts[1];
  assign frame_error_count = counts[2];

endmodule
