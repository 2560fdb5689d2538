// =============================================================================
// fakeram7_256x32.sv  -  behavioural model of the 256x32 macro
// =============================================================================

// Signal pins as the macro's LEF names them. A read loads rd_out at the clock
// edge and rd_out holds until the next read; a write leaves it unchanged.

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] words [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= words[addr_in];
    end
  end

  // Access counts for the testbench
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1)
      ctb_bank_access::writes++;
    else if (ce_in === 1'b1 && we_in === 1'b0)
      ctb_bank_access::reads++;
  end

  // The bank is clocked only with its enable, which an unknown enable passes
  clock_with_enable : assert property (@(posedge clk) ce_in !== 1'b0)
    else $error("fakeram7_256x32: clk rises without ce_in");

endmodule
