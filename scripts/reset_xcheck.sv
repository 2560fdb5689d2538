// =============================================================================
// reset_xcheck.sv  -  control outputs known after both resets, from all-X
// =============================================================================

`timescale 1ns / 1ps

module reset_xcheck;

  localparam int LANES = 3;

  logic                clk;
  logic                rst_n;
  logic [LANES-1:0]    cu_valid;
  logic [LANES-1:0]    cu_ready;
  logic [64*LANES-1:0] cu_data;
  logic [LANES-1:0]    bin_valid;
  logic [LANES-1:0]    bin_ready;
  logic [3*LANES-1:0]  bin_count;
  logic [4*LANES-1:0]  bin_value;
  logic [4*LANES-1:0]  bin_bypass;
  logic [36*LANES-1:0] bin_ctx;
  logic                ring_clk;
  logic                ring_rst_n;
  logic                ring_in_valid;
  logic                ring_in_ready;
  logic [47:0]         ring_in_data;
  logic                ring_out_valid;
  logic                ring_out_ready;
  logic [47:0]         ring_out_data;
  logic [16:0]         scan_in;
  logic [16:0]         scan_out;

  ctb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cu_valid       (cu_valid),
    .cu_ready       (cu_ready),
    .cu_data        (cu_data),
    .bin_valid      (bin_valid),
    .bin_ready      (bin_ready),
    .bin_count      (bin_count),
    .bin_value      (bin_value),
    .bin_bypass     (bin_bypass),
    .bin_ctx        (bin_ctx),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ---------------------------------------------------------------------------
  // Checks, from the third edge of each clock with its reset low
  // ---------------------------------------------------------------------------
  int  unknowns = 0;
  int  core_edges = 0;
  int  ring_edges = 0;
  bit  core_armed = 1'b0;
  bit  ring_armed = 1'b0;

  always @(posedge clk) begin
    core_edges = (rst_n === 1'b0) ? core_edges + 1 : core_edges;
    if (core_edges >= 3)
      core_armed = 1'b1;
    if (core_armed && $isunknown({cu_ready, bin_valid, bin_count})) begin
      unknowns++;
      if (unknowns <= 10)
        $display("%0t: cu_ready %b bin_valid %b bin_count %b", $realtime, cu_ready, bin_valid, bin_count);
    end

    // No record is offered, so the bin port keeps the 0 that the reset left
    if (core_armed && {bin_count, bin_value, bin_bypass, bin_ctx} !== '0) begin
      unknowns++;
      if (unknowns <= 10)
        $display("%0t: bin slots not 0: value %b bypass %b ctx %h", $realtime, bin_value, bin_bypass,
                 bin_ctx);
    end
  end

  always @(posedge ring_clk) begin
    ring_edges = (ring_rst_n === 1'b0) ? ring_edges + 1 : ring_edges;
    if (ring_edges >= 3)
      ring_armed = 1'b1;
    if (ring_armed && $isunknown({ring_in_ready, ring_out_valid})) begin
      unknowns++;
      if (unknowns <= 10)
        $display("%0t: ring_in_ready %b ring_out_valid %b", $realtime, ring_in_ready, ring_out_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Resets from unknown, then idle traffic with unknown data
  // ---------------------------------------------------------------------------
  // Valid and ready inputs are driven, data stays unknown, so that only the
  // design's own state can leave a control output unknown. The resets start
  // high and fall 1 ps later, a falling edge that the asynchronous reset
  // synchronizers act on before the first clock edge.
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.001;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cu_valid = '0;
    cu_data = 'x;
    bin_ready = '1;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    ring_out_ready = 1'b1;
    scan_in = 'x;
    #40.0;
    ring_rst_n = 1'b1;
    #20.3;
    rst_n = 1'b1;
    #600.0;
    if (!core_armed || !ring_armed) begin
      $error("the resets were never seen to act");
      $display("XCHECK FAIL");
    end else if (unknowns > 0) begin
      $error("%0d samples with an unknown control output or a bin slot not 0", unknowns);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
