// ===========================================================================
// reset_sync.sv  Reset synchronizer with test-mode bypass
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] release_stages;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // Scan controls every reset in test mode. A multiplexer cell, not gates,
  // drives the reset pins so the bypass cannot glitch.
  sg13g2_mux2_1 u_bypass (
    .A0 (release_stages[1]),
    .A1 (reset_in_n),
    .S  (test_mode),
    .X  (reset_out_n)
  );

endmodule
