// =============================================================================
// ctb_reset_sync.sv  -  reset synchronizer with test bypass
// =============================================================================

module ctb_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] stages;
  logic       test_mode_n;

  // Asserted at once, released after two edges
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Test bypass as a kit cell: a written mux is built with a consensus term
  // that joins the pin to the output even with test_mode at 0, which the
  // reset-crossing check cannot cut.
  assign test_mode_n = ~test_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_async),
    .B1 (test_mode_n),
    .B2 (stages[1]),
    .Y  (rst_n_sync)
  );

endmodule
