// =============================================================================
// ctb_sram_128x64.sv  -  128x64 register file, one read and one write port
// =============================================================================

module ctb_sram_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // ===========================================================================
  // Port clocks
  // ===========================================================================
  // Each port's clock pulses only in a cycle in which that port reads or
  // writes, in scan shift and capture too. The macro's clock pins draw their
  // full energy on every edge, whatever the enables.
  logic read_clk;
  logic write_clk;

  ctb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .clk_gated   (read_clk)
  );

  ctb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .clk_gated   (write_clk)
  );

  // ===========================================================================
  // Macro
  // ===========================================================================
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // ===========================================================================
  // Assertions
  // ===========================================================================
  // A gated clock is high in the second half of a cycle exactly when its
  // enable was high ahead of the cycle's rising edge.
  read_clock_on_access : assert property (@(negedge clk) read_clk === $past(read_enable))
    else $error("ctb_sram_128x64: read clock pulse does not match a read");

  write_clock_on_access : assert property (@(negedge clk) write_clk === $past(write_enable))
    else $error("ctb_sram_128x64: write clock pulse does not match a write");

endmodule
