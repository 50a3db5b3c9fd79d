// ===========================================================================
// synchronizer_metastable.sv  Two-flop synchronizer that resolves either way
// ===========================================================================

`timescale 1ns / 1ps

// Stands in for rtl/synchronizer.sv in the peak FIFO reset test. The
// simulation has no delays, so a bit that changed less than the window
// (+sync_window_ps) before the sampling edge is taken at its old or its
// new value at random, each bit on its own, as a first stage near
// metastability may settle in silicon. The value is then at most one
// cycle late.
module synchronizer #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;
  logic [WIDTH-1:0] latest_input;
  logic [WIDTH-1:0] before_change;
  realtime          change_time = -1.0e9;
  int               late_bits = 0;
  int               window_ps = 1000;
  realtime          window;

  initial begin
    void'($value$plusargs("sync_window_ps=%d", window_ps));
    window = 0.001 * window_ps;
  end

  always @(data_in) begin
    before_change = latest_input;
    latest_input = data_in;
    change_time = $realtime;
  end

  always @(posedge clk or negedge rst_n) begin
    logic [WIDTH-1:0] unsure;
    logic [WIDTH-1:0] pick;
    if (!rst_n) begin
      first_stage  <= RESET_VALUE;
      second_stage <= RESET_VALUE;
    end else begin
      unsure = '0;
      if ($realtime - change_time < window) unsure = data_in ^ before_change;
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) pick[bit_index] = $urandom_range(1);
      first_stage  <= (data_in & ~unsure) | (data_in & unsure & pick) | (before_change & unsure & ~pick);
      late_bits += $countones(unsure & ~pick);
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

  final $display("fifo_reset: %m took %0d bits one cycle late", late_bits);

endmodule
