// =============================================================================
// fakeregfile_128x64.sv  -  behavioural model of the 128x64 register file
// =============================================================================

// Signal pins as the macro's LEF names them. rdata_out is loaded at the read
// clock's edge and holds until the next read. A read of the word written at
// the same edge returns the old word.

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] words [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= words[raddr_in];
    end
  end

  // A port is clocked only with its enable, which an unknown enable passes
  read_clock_with_enable : assert property (@(posedge rclk) ren_in !== 1'b0)
    else $error("fakeregfile_128x64: rclk rises without ren_in");

  write_clock_with_enable : assert property (@(posedge wclk) wen_in !== 1'b0)
    else $error("fakeregfile_128x64: wclk rises without wen_in");

endmodule
