// =============================================================================
// ctb_intra_bin.sv  -  intra syntax bins of a coding unit
// =============================================================================

module ctb_intra_bin
  import ctb_pkg::*;
#(
  parameter int BINS = 22
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 advance,

  // Context record and MPM compare
  input  logic                 context_valid,
  input  logic [2:0]           context_split,
  input  logic [4:0]           context_allow,
  input  modes_t               context_modes,
  input  logic [2:0]           context_log2_width,
  input  logic [2:0]           context_log2_height,
  input  logic [4:0]           context_tools,     // mip, mrl, isp, lfnst, mts
  input  logic                 context_below_top,
  input  logic [1:0]           context_mip_increment,
  input  logic [4:0]           mpm_equal,
  input  logic [4:0]           mpm_below,

  // Bins of the CU at their positions in the node's bin string
  output logic                 intra_cu,
  output logic [1:0]           intra_tail,          // bins in the last beat, 0 for 4
  output logic [2:0]           intra_last_beat,
  output logic [BINS-1:0]      intra_present,
  output logic [BINS-1:0][4:0] intra_position,
  output logic [BINS-1:0]      intra_value,
  output logic [BINS-1:0]      intra_bypass,
  output logic [BINS-1:0][5:0] intra_context,
  output logic                 mpm_error
);

  // ---------------------------------------------------------------------------
  // Bin slots and syntax elements
  // ---------------------------------------------------------------------------
  localparam int BIN_MIP        = 0;
  localparam int BIN_REFERENCE  = 1;    // 2 bins
  localparam int BIN_ISP        = 3;
  localparam int BIN_ISP_SPLIT  = 4;
  localparam int BIN_MPM        = 5;
  localparam int BIN_NOT_PLANAR = 6;
  localparam int BIN_LUMA       = 7;    // 6 bins: MIP mode, MPM index or remainder
  localparam int BIN_CHROMA     = 13;   // 3 bins
  localparam int BIN_LFNST      = 16;   // 2 bins
  localparam int BIN_MTS        = 18;   // 4 bins

  localparam int ELEMENTS = 10;

  localparam int ELEMENT_MIP        = 0;
  localparam int ELEMENT_REFERENCE  = 1;
  localparam int ELEMENT_ISP        = 2;
  localparam int ELEMENT_ISP_SPLIT  = 3;
  localparam int ELEMENT_MPM        = 4;
  localparam int ELEMENT_NOT_PLANAR = 5;
  localparam int ELEMENT_LUMA       = 6;
  localparam int ELEMENT_CHROMA     = 7;
  localparam int ELEMENT_LFNST      = 8;
  localparam int ELEMENT_MTS        = 9;

  // Element and bin index of every slot
  localparam int SLOT_ELEMENT [BINS] = '{0, 1, 1, 2, 3, 4, 5, 6, 6, 6, 6, 6, 6, 7, 7, 7, 8, 8, 9, 9, 9, 9};
  localparam int SLOT_INDEX   [BINS] = '{0, 0, 1, 0, 0, 0, 0, 0, 1, 2, 3, 4, 5, 0, 1, 2, 0, 1, 0, 1, 2, 3};

  // Bits of the longest length of each element
  localparam int LENGTH_BITS [ELEMENTS] = '{1, 2, 1, 1, 1, 1, 3, 2, 2, 3};

  // Truncated Rice with cRiceParam 0, bin 0 in bit 0
  function automatic logic [3:0] rice_bins(input logic [2:0] value);
    return 4'((5'd1 << value) - 5'd1);
  endfunction

  function automatic logic [2:0] rice_length(input logic [2:0] value, input logic [2:0] limit);
    return value < limit ? value + 3'd1 : limit;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: element decisions
  // ---------------------------------------------------------------------------
  modes_t     incoming;
  logic       size_small;
  logic       reference_coded;
  logic       list_hit;
  logic       list_miss;
  logic [1:0] reference;
  logic       mpm_flag;
  logic       mpm_coded;
  logic       isp_coded;
  logic       lfnst_coded;
  logic       mts_coded;
  logic [2:0] list_index;
  logic [3:0] mip_code;
  logic [2:0] mip_code_length;
  logic [2:0] luma_early;
  logic [2:0] length [ELEMENTS];
  logic       record_clock;

  assign incoming        = context_modes;
  assign size_small      = context_log2_width <= 3'd6 && context_log2_height <= 3'd6;
  assign reference_coded = !incoming.mip && context_tools[3] && context_below_top;
  assign list_hit        = mpm_equal != 5'd0;

  // A reference line other than 0 needs an angular mode in the list; anything
  // else is coded with line 0 and reported.
  assign list_miss       = reference_coded && incoming.ref_idx != 2'd0
                        && (incoming.luma_mode == 7'd0 || !list_hit);
  assign reference       = list_miss ? 2'd0 : incoming.ref_idx;
  assign mpm_flag        = incoming.luma_mode == 7'd0 || list_hit;
  assign mpm_coded       = !incoming.mip && reference == 2'd0;
  assign isp_coded       = mpm_coded && context_tools[2] && size_small;
  assign lfnst_coded     = context_tools[1] && !incoming.isp && size_small
                        && (!incoming.mip || (context_log2_width >= 3'd4 && context_log2_height >= 3'd4));
  assign mts_coded       = context_tools[0] && incoming.lfnst_idx == 2'd0 && !incoming.isp && !incoming.mip
                        && context_log2_width <= 3'd5 && context_log2_height <= 3'd5;

  always_comb begin
    list_index = 3'd0;
    for (int entry = 4; entry >= 0; entry--) begin
      if (mpm_equal[entry]) begin
        list_index = 3'(entry);
      end
    end
  end

  // Truncated binary of the MIP mode: cMax 7 at 8x8 and 5 above. The 4xN
  // sizes of cMax 15 and 7 cannot occur, since log2 MinCb is 3 or more.
  always_comb begin
    if (context_log2_width == 3'd3 && context_log2_height == 3'd3) begin
      mip_code        = {incoming.mip_mode[2:0], 1'b0};
      mip_code_length = 3'd3;
    end else if (incoming.mip_mode < 4'd2) begin
      mip_code        = {incoming.mip_mode[1:0], 2'b00};
      mip_code_length = 3'd2;
    end else begin
      mip_code        = {3'(incoming.mip_mode + 4'd2), 1'b0};
      mip_code_length = 3'd3;
    end
  end

  // Luma length, short by one where the remainder turns out to be 3 or more
  always_comb begin
    if (incoming.mip) begin
      luma_early = mip_code_length + 3'd1;
    end else if (mpm_flag && incoming.luma_mode != 7'd0) begin
      luma_early = rice_length(list_index, 3'd4);
    end else if (!mpm_flag) begin
      luma_early = 3'd5;
    end else begin
      luma_early = 3'd0;
    end
  end

  // Element lengths
  always_comb begin
    length[ELEMENT_MIP]        = 3'(context_tools[4] && size_small);
    length[ELEMENT_REFERENCE]  = reference_coded ? rice_length(3'(reference), 3'd2) : 3'd0;
    length[ELEMENT_ISP]        = 3'(isp_coded);
    length[ELEMENT_ISP_SPLIT]  = 3'(incoming.isp);
    length[ELEMENT_MPM]        = 3'(mpm_coded);
    length[ELEMENT_NOT_PLANAR] = 3'(mpm_coded && mpm_flag);
    length[ELEMENT_LUMA]       = luma_early;
    length[ELEMENT_CHROMA]     = incoming.chroma_mode == 3'd4 ? 3'd1 : 3'd3;
    length[ELEMENT_LFNST]      = lfnst_coded ? rice_length(3'(incoming.lfnst_idx), 3'd2) : 3'd0;
    length[ELEMENT_MTS]        = mts_coded ? rice_length(incoming.mts_idx, 3'd4) : 3'd0;
  end

  // ---------------------------------------------------------------------------
  // Stage 1 registers
  // ---------------------------------------------------------------------------
  logic       cu_compared;
  logic       split_coded;
  logic [1:0] mip_increment;
  logic       miss_held;
  logic       mip;
  logic       mip_transposed;
  logic [3:0] mip_bits;
  logic [1:0] reference_held;
  logic       isp;
  logic       isp_split;
  logic       mpm_flag_held;
  logic [6:0] luma_mode;
  logic [2:0] chroma_mode;
  logic [1:0] lfnst_idx;
  logic [2:0] mts_idx;
  logic [2:0] mpm_index;
  logic [4:0] mpm_lower_flags;
  logic [2:0] length_held [ELEMENTS];

  ctb_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (advance && context_valid),
    .test_enable (scan_en),
    .clk_gated   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    split_coded     <= context_allow != 5'd0;
    mip_increment   <= context_mip_increment;
    miss_held       <= list_miss;
    mip             <= incoming.mip;
    mip_transposed  <= incoming.mip_transposed;
    mip_bits        <= mip_code;
    reference_held  <= reference;
    isp             <= incoming.isp;
    isp_split       <= incoming.isp_split;
    mpm_flag_held   <= mpm_flag;
    luma_mode       <= incoming.luma_mode;
    chroma_mode     <= incoming.chroma_mode;
    lfnst_idx       <= incoming.lfnst_idx;
    mts_idx         <= incoming.mts_idx;
    mpm_index       <= list_index;
    mpm_lower_flags <= mpm_below;
  end

  // Each length is held at its own width. The bits above it would be flops
  // with no reset that hold 0 from their first load on, which the RTL
  // comparison cannot prove constant.
  for (genvar element = 0; element < ELEMENTS; element++) begin : gen_length
    logic [LENGTH_BITS[element]-1:0] held;

    always_ff @(posedge record_clock) begin
      held <= length[element][LENGTH_BITS[element]-1:0];
    end

    assign length_held[element] = 3'(held);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: luma bins and positions
  // ---------------------------------------------------------------------------
  logic       index_coded;
  logic       remainder_coded;
  logic [2:0] mpm_lower;
  logic [6:0] remainder;
  logic       remainder_short;
  logic [5:0] remainder_code;
  logic [5:0] luma_bins;
  logic [2:0] luma_length;
  logic       remainder_long;
  logic [2:0] front_group;
  logic [2:0] flag_group;
  logic [3:0] before_luma;
  logic [4:0] before_tail;
  logic [4:0] lead [ELEMENTS];
  logic [4:0] lead_end;
  logic [1:0] tail;
  logic [BINS-1:0]      present;
  logic [BINS-1:0]      value;
  logic [BINS-1:0][4:0] position;

  assign index_coded     = !mip && mpm_flag_held && luma_mode != 7'd0;
  assign remainder_coded = !mip && !mpm_flag_held;

  always_comb begin
    mpm_lower = '0;
    for (int entry = 0; entry < 5; entry++) begin
      mpm_lower = mpm_lower + 3'(mpm_lower_flags[entry]);
    end
  end

  // Truncated binary: cMax 60 gives 5 bins below 3 and 6 bins of value + 3
  assign remainder       = luma_mode - 7'd1 - 7'(mpm_lower);
  assign remainder_short = luma_mode <= 7'(mpm_lower) + 7'd3;
  assign remainder_code  = remainder_short ? {remainder[4:0], 1'b0} : 6'(remainder + 7'd3);

  assign remainder_long = remainder_coded && !remainder_short;
  assign luma_length    = length_held[ELEMENT_LUMA] + 3'(remainder_long);

  // Luma bins, bin 0 first
  always_comb begin
    luma_bins = '0;
    if (mip) begin
      luma_bins[0] = mip_transposed;
      for (int bin = 0; bin < 4; bin++) begin
        luma_bins[bin + 1] = mip_bits[3 - bin];
      end
    end else if (index_coded) begin
      luma_bins[3:0] = rice_bins(mpm_index);
    end else if (remainder_coded) begin
      for (int bin = 0; bin < 6; bin++) begin
        luma_bins[bin] = remainder_code[5 - bin];
      end
    end
  end

  // Bin values, bin 0 of each element first
  always_comb begin
    value = '0;
    value[BIN_MIP]            = mip;
    value[BIN_REFERENCE +: 2] = {reference_held == 2'd2, reference_held != 2'd0};
    value[BIN_ISP]            = isp;
    value[BIN_ISP_SPLIT]      = isp_split;
    value[BIN_MPM]            = mpm_flag_held;
    value[BIN_NOT_PLANAR]     = luma_mode != 7'd0;
    value[BIN_LUMA +: 6]      = luma_bins;
    value[BIN_CHROMA]         = chroma_mode != 3'd4;
    value[BIN_CHROMA + 1]     = chroma_mode[1];
    value[BIN_CHROMA + 2]     = chroma_mode[0];
    value[BIN_LFNST +: 2]     = {lfnst_idx == 2'd2, lfnst_idx != 2'd0};
    value[BIN_MTS +: 4]       = rice_bins(mts_idx);
  end

  // Positions run on from the split_cu_flag of the CU. The lengths are summed
  // in four groups, so that no lead position waits on a chain of ten adders,
  // and the one late bit of the luma length is added behind the luma bins.
  always_comb begin
    front_group  = 3'(split_coded) + length_held[ELEMENT_MIP] + length_held[ELEMENT_REFERENCE];
    flag_group   = length_held[ELEMENT_ISP] + length_held[ELEMENT_ISP_SPLIT]
                 + length_held[ELEMENT_MPM] + length_held[ELEMENT_NOT_PLANAR];
    before_luma  = 4'(front_group) + 4'(flag_group);
    before_tail  = 5'(before_luma) + 5'(length_held[ELEMENT_LUMA]);

    lead[ELEMENT_MIP]        = 5'(split_coded);
    lead[ELEMENT_REFERENCE]  = 5'(split_coded) + 5'(length_held[ELEMENT_MIP]);
    lead[ELEMENT_ISP]        = 5'(front_group);
    lead[ELEMENT_ISP_SPLIT]  = 5'(front_group) + 5'(length_held[ELEMENT_ISP]);
    lead[ELEMENT_MPM]        = 5'(front_group) + 5'(length_held[ELEMENT_ISP]) + 5'(length_held[ELEMENT_ISP_SPLIT]);
    lead[ELEMENT_NOT_PLANAR] = 5'(front_group) + 5'(length_held[ELEMENT_ISP]) + 5'(length_held[ELEMENT_ISP_SPLIT])
                             + 5'(length_held[ELEMENT_MPM]);
    lead[ELEMENT_LUMA]       = 5'(before_luma);
    lead[ELEMENT_CHROMA]     = before_tail;
    lead[ELEMENT_LFNST]      = before_tail + 5'(length_held[ELEMENT_CHROMA]);
    lead[ELEMENT_MTS]        = before_tail + 5'(length_held[ELEMENT_CHROMA]) + 5'(length_held[ELEMENT_LFNST]);
    lead_end                 = before_tail + 5'(length_held[ELEMENT_CHROMA]) + 5'(length_held[ELEMENT_LFNST])
                             + 5'(length_held[ELEMENT_MTS]);

    for (int bin = 0; bin < BINS; bin++) begin
      position[bin] = lead[SLOT_ELEMENT[bin]] + 5'(SLOT_INDEX[bin]);
      if (SLOT_ELEMENT[bin] > ELEMENT_LUMA) begin
        position[bin] = position[bin] + 5'(remainder_long);
      end
      if (SLOT_ELEMENT[bin] == ELEMENT_LUMA) begin
        present[bin] = 3'(SLOT_INDEX[bin]) < luma_length;
      end else begin
        present[bin] = 3'(SLOT_INDEX[bin]) < length_held[SLOT_ELEMENT[bin]];
      end
    end
    tail = 2'(lead_end + 5'(remainder_long));
  end

  // ---------------------------------------------------------------------------
  // Stage 2 registers
  // ---------------------------------------------------------------------------
  logic            cu_binarized;
  logic            error_held;
  logic [BINS-1:0] present_held;
  logic [1:0]      mip_increment_held;
  logic            isp_held;
  logic            bins_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_compared  <= 1'b0;
      cu_binarized <= 1'b0;
      mpm_error    <= 1'b0;
    end else begin
      if (advance) begin
        cu_compared  <= context_valid && context_split == SPLIT_NONE;
        cu_binarized <= cu_compared;
      end
      mpm_error <= advance && cu_binarized && error_held;
    end
  end

  ctb_clock_gate u_bins_gate (
    .clk         (clk),
    .enable      (advance && cu_compared),
    .test_enable (scan_en),
    .clk_gated   (bins_clock)
  );

  always_ff @(posedge bins_clock) begin
    error_held         <= miss_held;
    present_held       <= present;
    intra_value        <= value;
    intra_position     <= position;
    mip_increment_held <= mip_increment;
    isp_held           <= isp;
    intra_tail         <= tail;
    intra_last_beat    <= 3'((lead_end - 5'd1 + 5'(remainder_long)) >> 2);
  end

  // ---------------------------------------------------------------------------
  // Bin list
  // ---------------------------------------------------------------------------
  assign intra_cu      = cu_binarized;
  assign intra_present = cu_binarized ? present_held : '0;

  always_comb begin
    intra_bypass  = '0;
    intra_context = '0;
    intra_context[BIN_MIP]            = 6'd24 + 6'(mip_increment_held);
    intra_context[BIN_REFERENCE]      = 6'd28;
    intra_context[BIN_REFERENCE + 1]  = 6'd29;
    intra_context[BIN_ISP]            = 6'd30;
    intra_context[BIN_ISP_SPLIT]      = 6'd31;
    intra_context[BIN_MPM]            = 6'd32;
    intra_context[BIN_NOT_PLANAR]     = isp_held ? 6'd33 : 6'd34;
    intra_bypass[BIN_LUMA +: 6]       = '1;
    intra_context[BIN_CHROMA]         = 6'd35;
    intra_bypass[BIN_CHROMA + 1 +: 2] = '1;
    intra_context[BIN_LFNST]          = 6'd36;
    intra_context[BIN_LFNST + 1]      = 6'd38;
    for (int bin = 0; bin < 4; bin++) begin
      intra_context[BIN_MTS + bin]    = 6'd39 + 6'(bin);
    end
  end

endmodule
