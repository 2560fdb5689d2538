// =============================================================================
// ctb_bank_xbar.sv  -  lane-to-bank crossbar of the line buffer
// =============================================================================

module ctb_bank_xbar
  import ctb_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Lookups
  input  logic [LANES-1:0]       lookup_valid,
  output logic [LANES-1:0]       lookup_ready,
  input  logic [LANES-1:0][5:0]  lookup_ctu_x,
  input  logic [LANES-1:0][4:0]  lookup_column,
  output logic [LANES-1:0]       answer_valid,
  output logic [LANES-1:0][31:0] answer_data,

  // Write-backs
  input  logic [LANES-1:0]       writeback_valid,
  output logic [LANES-1:0]       writeback_ready,
  input  logic [LANES-1:0][5:0]  writeback_ctu_x,
  input  logic [LANES-1:0][4:0]  writeback_column,
  input  logic [LANES-1:0][31:0] writeback_data,

  // Banks
  output logic [BANKS-1:0]       bank_enable,
  output logic [BANKS-1:0]       bank_write,
  output logic [BANKS-1:0][7:0]  bank_address,
  output logic [BANKS-1:0][31:0] bank_write_data,
  input  logic [BANKS-1:0][31:0] bank_read_data,

  // Requests that waited two cycles ago
  output logic [3:0]             conflicts
);

  // Port 2l is the lookup port of lane l, port 2l+1 its write-back port
  localparam int PORTS = 2 * LANES;

  function automatic logic [PORTS-1:0] lowest_one(input logic [PORTS-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // ===========================================================================
  // Requests
  // ===========================================================================
  logic [PORTS-1:0]      port_valid;
  logic [PORTS-1:0]      port_ready;
  logic [PORTS-1:0][2:0] port_bank;
  logic [PORTS-1:0][7:0] port_address;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      port_valid[2*l]     = lookup_valid[l];
      port_bank[2*l]      = lookup_ctu_x[l][2:0];
      port_address[2*l]   = {lookup_ctu_x[l][5:3], lookup_column[l]};
      port_valid[2*l+1]   = writeback_valid[l];
      port_bank[2*l+1]    = writeback_ctu_x[l][2:0];
      port_address[2*l+1] = {writeback_ctu_x[l][5:3], writeback_column[l]};
    end
  end

  // ===========================================================================
  // Round-robin arbitration per bank
  // ===========================================================================
  logic [BANKS-1:0][PORTS-1:0] request;
  logic [BANKS-1:0][PORTS-1:0] grant;
  logic [BANKS-1:0][PORTS-1:1] after_last;

  for (genvar b = 0; b < BANKS; b++) begin : gen_arbiter
    logic [PORTS-1:0] masked;

    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        request[b][p] = port_valid[p] && port_bank[p] == 3'(b);
      end
    end

    assign masked   = request[b] & {after_last[b], 1'b0};
    assign grant[b] = (|masked) ? lowest_one(masked) : lowest_one(request[b]);

    // Ports above the one granted last go first. No port lies above port 0's
    // place, so the mask has no bit for it.
    logic [PORTS-1:0] not_above;

    assign not_above = grant[b] | (grant[b] - 1'b1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        after_last[b] <= '0;
      end else if (|request[b]) begin
        after_last[b] <= ~not_above[PORTS-1:1];
      end
    end
  end

  always_comb begin
    port_ready = '0;
    for (int b = 0; b < BANKS; b++) begin
      port_ready = port_ready | grant[b];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lookup_ready[l]    = port_ready[2*l];
      writeback_ready[l] = port_ready[2*l+1];
    end
  end

  // ===========================================================================
  // Bank command registers
  // ===========================================================================
  logic [BANKS-1:0]            command_valid;
  logic [BANKS-1:0]            command_write;
  logic [BANKS-1:0][7:0]       command_address;
  logic [BANKS-1:0][31:0]      command_data;
  logic [BANKS-1:0][LANES-1:0] command_reader;

  for (genvar b = 0; b < BANKS; b++) begin : gen_command
    logic [7:0]       address;
    logic [31:0]      data;
    logic [LANES-1:0] reader;
    logic [LANES-1:0] writer;

    always_comb begin
      address = '0;
      data    = '0;
      for (int p = 0; p < PORTS; p++) begin
        address = address | ({8{grant[b][p]}} & port_address[p]);
      end
      for (int l = 0; l < LANES; l++) begin
        reader[l] = grant[b][2*l];
        writer[l] = grant[b][2*l+1];
        data      = data | ({32{writer[l]}} & writeback_data[l]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        command_valid[b]  <= 1'b0;
        command_write[b]  <= 1'b0;
        command_reader[b] <= '0;
      end else begin
        command_valid[b]  <= |request[b];
        command_write[b]  <= |writer;
        command_reader[b] <= reader;
      end
    end

    always_ff @(posedge clk) begin
      if (|request[b]) begin
        command_address[b] <= address;
        command_data[b]    <= data;
      end
    end
  end

  assign bank_enable     = command_valid;
  assign bank_write      = command_write;
  assign bank_address    = command_address;
  assign bank_write_data = command_data;

  // ===========================================================================
  // Answers, three cycles after the grant
  // ===========================================================================
  logic [BANKS-1:0][LANES-1:0] read_owner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_owner <= '0;
    end else begin
      read_owner <= command_reader;
    end
  end

  logic [LANES-1:0]       answer_valid_next;
  logic [LANES-1:0][31:0] answer_data_next;

  always_comb begin
    answer_valid_next = '0;
    answer_data_next  = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        answer_valid_next[l] = answer_valid_next[l] | read_owner[b][l];
        answer_data_next[l]  = answer_data_next[l] | ({32{read_owner[b][l]}} & bank_read_data[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= '0;
    end else begin
      answer_valid <= answer_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    answer_data <= answer_data_next;
  end

  // ===========================================================================
  // Bank conflicts
  // ===========================================================================
  logic [PORTS-1:0] waiting;
  logic [3:0]       waiting_count;

  always_comb begin
    waiting_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      waiting_count = waiting_count + 4'(waiting[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting   <= '0;
      conflicts <= '0;
    end else begin
      waiting   <= port_valid & ~port_ready;
      conflicts <= waiting_count;
    end
  end

  // ===========================================================================
  // Interface rules
  // ===========================================================================
  // The wavefront rules never let a lookup and a write-back of one entry wait
  // together, so the order in which a bank serves them does not matter.
  for (genvar l = 0; l < LANES; l++) begin : gen_lookup_check
    for (genvar k = 0; k < LANES; k++) begin : gen_writeback_check
      entry_not_shared : assert property (@(posedge clk) disable iff (!rst_n)
        !(lookup_valid[l] && writeback_valid[k] &&
          lookup_ctu_x[l] == writeback_ctu_x[k] &&
          lookup_column[l] == writeback_column[k]));
    end
  end

endmodule
