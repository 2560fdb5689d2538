// =============================================================================
// ctb_queue.sv  -  CU-record queue of one lane
// =============================================================================

module ctb_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        cu_valid,
  output logic        cu_ready,
  input  logic [63:0] cu_data,
  output logic        record_valid,
  input  logic        record_ready,
  output logic [63:0] record_data
);

  // The count covers every record held in the unit (input register, memory,
  // read in flight and prefetch), so the memory is never full when the input
  // register writes it and a read never meets a write to the same word.
  localparam int CAPACITY = 128;

  // ===========================================================================
  // Input register
  // ===========================================================================
  logic        ready;
  logic        accept;
  logic        held;
  logic [63:0] held_data;
  logic        held_clk;

  assign cu_ready = ready && enable;
  assign accept   = cu_valid && cu_ready;

  ctb_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .clk_gated   (held_clk)
  );

  // The input register empties in the cycle after every transfer, into the
  // prefetch or into the memory.
  always_ff @(posedge held_clk) begin
    held_data <= cu_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= accept;
    end
  end

  // ===========================================================================
  // Occupancy and cu_ready
  // ===========================================================================
  logic [7:0] occupancy;
  logic [7:0] occupancy_next;
  logic       take;

  assign take           = record_valid && record_ready;
  assign occupancy_next = occupancy + {7'd0, accept} - {7'd0, take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 8'd0;
      ready     <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      ready     <= occupancy_next < 8'(CAPACITY);
    end
  end

  // ===========================================================================
  // Memory
  // ===========================================================================
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  stored;
  logic        reading;
  logic        read;
  logic        write;
  logic        bypass;
  logic [63:0] memory_data;
  logic [1:0]  buffered;

  assign bypass = held && stored == 8'd0 && !reading && (buffered != 2'd2 || take);
  assign write  = held && !bypass;
  assign read   = stored != 8'd0
               && {1'b0, buffered} + {2'd0, reading} - {2'd0, take} < 3'd2;

  ctb_sram_128x64 u_sram (
    .clk           (clk),
    .read_enable   (read),
    .read_address  (read_pointer),
    .read_data     (memory_data),
    .write_enable  (write),
    .write_address (write_pointer),
    .write_data    (held_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      stored        <= 8'd0;
      reading       <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {6'd0, write};
      read_pointer  <= read_pointer + {6'd0, read};
      stored        <= stored + {7'd0, write} - {7'd0, read};
      reading       <= read;
    end
  end

  // ===========================================================================
  // Prefetch
  // ===========================================================================
  // Two registers ahead of the walker, head first. A record enters from the
  // memory's read port or, while the memory is empty, straight from the input
  // register.
  logic        arriving;
  logic [63:0] arriving_data;
  logic        head_load;
  logic        spare_load;
  logic        head_clk;
  logic        spare_clk;
  logic [63:0] head_data;
  logic [63:0] spare_data;

  assign arriving      = reading || bypass;
  assign arriving_data = reading ? memory_data : held_data;
  assign head_load     = (take && buffered == 2'd2)
                      || (arriving && (buffered == 2'd0 || (buffered == 2'd1 && take)));
  assign spare_load    = arriving && ((buffered == 2'd1 && !take) || (buffered == 2'd2 && take));

  ctb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .clk_gated   (head_clk)
  );

  ctb_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .clk_gated   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= buffered == 2'd2 ? spare_data : arriving_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= arriving_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffered <= 2'd0;
    end else begin
      buffered <= buffered + {1'b0, arriving} - {1'b0, take};
    end
  end

  assign record_valid = buffered != 2'd0;
  assign record_data  = head_data;

  // ===========================================================================
  // Assertions
  // ===========================================================================
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(write && stored == 8'(CAPACITY)));

  prefetch_bound : assert property (@(posedge clk) disable iff (!rst_n)
    !(arriving && buffered == 2'd2 && !take));

endmodule
