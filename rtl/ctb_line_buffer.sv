// =============================================================================
// ctb_line_buffer.sv  -  eight single-port banks of the above row
// =============================================================================

module ctb_line_buffer
  import ctb_pkg::*;
(
  input  logic                   clk,
  input  logic [BANKS-1:0]       bank_enable,
  input  logic [BANKS-1:0]       bank_write,
  input  logic [BANKS-1:0][7:0]  bank_address,
  input  logic [BANKS-1:0][31:0] bank_write_data,
  output logic [BANKS-1:0][31:0] bank_read_data
);

  // CTU column x lives in bank x mod 8
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    ctb_sram_256x32 u_sram (
      .clk          (clk),
      .enable       (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (bank_write_data[b]),
      .read_data    (bank_read_data[b])
    );
  end

endmodule
