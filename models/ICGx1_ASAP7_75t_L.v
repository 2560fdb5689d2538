// =============================================================================
// ICGx1_ASAP7_75t_L.v  -  simulation model of the integrated clock gate
// =============================================================================

// The enable is latched while CLK is low, so GCLK never glitches.

module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
