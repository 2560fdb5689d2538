// =============================================================================
// ctb_mpm.sv  -  MPM list of a CU, compared with its mode
// =============================================================================

module ctb_mpm (
  input  logic [6:0] cand_a,
  input  logic [6:0] cand_b,
  input  logic [6:0] luma_mode,
  output logic [4:0] mpm_equal,       // list entry i equals luma_mode
  output logic [4:0] mpm_below        // list entry i is below luma_mode
);

  // ---------------------------------------------------------------------------
  // Sources of list entries
  // ---------------------------------------------------------------------------
  // The mode is compared with every value that can enter the list, and the
  // results are then routed as the entries would be. This keeps the compare
  // beside the list selection rather than behind it.
  localparam int SOURCES = 16;

  localparam logic [3:0] FROM_A  = 4'd0;
  localparam logic [3:0] FROM_B  = 4'd1;
  localparam logic [3:0] WRAP_A  = 4'd2;     // 2 + ((a + offset) mod 64), four offsets
  localparam logic [3:0] WRAP_B  = 4'd6;
  localparam logic [3:0] FIXED   = 4'd10;    // 1, 50, 18, 46, 54

  localparam logic [3:0] PLUS_61 = 4'd0;
  localparam logic [3:0] MINUS_1 = 4'd1;
  localparam logic [3:0] PLUS_60 = 4'd2;
  localparam logic [3:0] PLUS_0  = 4'd3;

  localparam logic [5:0] OFFSET [4] = '{6'd61, 6'd63, 6'd60, 6'd0};
  localparam logic [6:0] DEFAULT_LIST [5] = '{7'd1, 7'd50, 7'd18, 7'd46, 7'd54};

  logic [SOURCES-1:0][6:0] source;
  logic [SOURCES-1:0]      source_equal;
  logic [SOURCES-1:0]      source_below;

  always_comb begin
    source[FROM_A] = cand_a;
    source[FROM_B] = cand_b;
    for (int wrap = 0; wrap < 4; wrap++) begin
      source[WRAP_A + 4'(wrap)] = {1'b0, cand_a[5:0] + OFFSET[wrap]} + 7'd2;
      source[WRAP_B + 4'(wrap)] = {1'b0, cand_b[5:0] + OFFSET[wrap]} + 7'd2;
    end
    for (int entry = 0; entry < 5; entry++) begin
      source[FIXED + 4'(entry)] = DEFAULT_LIST[entry];
    end
    source[SOURCES-1] = 7'd0;    // pads the table to a power of two
    for (int index = 0; index < SOURCES; index++) begin
      source_equal[index] = source[index] == luma_mode;
      source_below[index] = source[index] < luma_mode;
    end
  end

  // ---------------------------------------------------------------------------
  // List selection
  // ---------------------------------------------------------------------------
  logic       angular_a;
  logic       angular_b;
  logic       a_lower;
  logic [6:0] spread;
  logic [3:0] low;
  logic [3:0] high;
  logic [3:0] pick [5];

  assign angular_a = cand_a > 7'd1;
  assign angular_b = cand_b > 7'd1;
  assign a_lower   = cand_a < cand_b;
  assign spread    = a_lower ? cand_b - cand_a : cand_a - cand_b;

  always_comb begin
    low  = a_lower ? WRAP_A : WRAP_B;
    high = a_lower ? WRAP_B : WRAP_A;
    if (angular_a && angular_b && cand_a == cand_b) begin
      pick = '{FROM_A, WRAP_A + PLUS_61, WRAP_A + MINUS_1, WRAP_A + PLUS_60, WRAP_A + PLUS_0};
    end else if (angular_a && angular_b && spread == 7'd1) begin
      pick = '{FROM_A, FROM_B, low + PLUS_61, high + MINUS_1, low + PLUS_60};
    end else if (angular_a && angular_b && spread >= 7'd62) begin
      pick = '{FROM_A, FROM_B, low + MINUS_1, high + PLUS_61, low + PLUS_0};
    end else if (angular_a && angular_b && spread == 7'd2) begin
      pick = '{FROM_A, FROM_B, low + MINUS_1, low + PLUS_61, high + MINUS_1};
    end else if (angular_a && angular_b) begin
      pick = '{FROM_A, FROM_B, low + PLUS_61, low + MINUS_1, high + PLUS_61};
    end else if (angular_a || angular_b) begin
      pick = angular_a ? '{FROM_A, WRAP_A + PLUS_61, WRAP_A + MINUS_1, WRAP_A + PLUS_60, WRAP_A + PLUS_0}
                       : '{FROM_B, WRAP_B + PLUS_61, WRAP_B + MINUS_1, WRAP_B + PLUS_60, WRAP_B + PLUS_0};
    end else begin
      pick = '{FIXED, FIXED + 4'd1, FIXED + 4'd2, FIXED + 4'd3, FIXED + 4'd4};
    end
  end

  always_comb begin
    for (int entry = 0; entry < 5; entry++) begin
      mpm_equal[entry] = source_equal[pick[entry]];
      mpm_below[entry] = source_below[pick[entry]];
    end
  end

endmodule
