// =============================================================================
// ctb_sram_256x32.sv  -  single-port 256x32 line-buffer bank
// =============================================================================

module ctb_sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // ===========================================================================
  // Bank clock
  // ===========================================================================
  // The bank is clocked only in a cycle with a read or a write, in scan shift
  // and capture too. The macro's clock pin draws its full energy on every
  // edge, whatever the enable.
  logic bank_clk;

  ctb_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .clk_gated   (bank_clk)
  );

  // ===========================================================================
  // Macro
  // ===========================================================================
  fakeram7_256x32 u_macro (
    .clk     (bank_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // ===========================================================================
  // Assertions
  // ===========================================================================
  // The gated clock is high in the second half of a cycle exactly when the
  // enable was high ahead of the cycle's rising edge.
  bank_clock_on_access : assert property (@(negedge clk) bank_clk === $past(enable))
    else $error("ctb_sram_256x32: bank clock pulse does not match an access");

endmodule
