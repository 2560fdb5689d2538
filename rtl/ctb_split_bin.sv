// =============================================================================
// ctb_split_bin.sv  -  split flags of coding_tree()
// =============================================================================

module ctb_split_bin
  import ctb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            advance,

  // Context record
  input  logic            context_valid,
  input  logic [2:0]      context_split,
  input  logic [4:0]      context_allow,        // qt, bt_hor, bt_ver, tt_hor, tt_ver
  input  logic            context_in_picture,
  input  logic [3:0]      context_split_cu_increment,
  input  logic [2:0]      context_split_qt_increment,
  input  logic [2:0]      context_vertical_increment,
  input  logic            context_mtt_shallow,

  // Split bins of the node, packed from bin 0
  output logic            split_valid,
  output logic [2:0]      split_count,
  output logic [3:0]      split_value,
  output logic [3:0][5:0] split_context
);

  localparam logic [5:0] SPLIT_CU_OFFSET = 6'd0;
  localparam logic [5:0] SPLIT_QT_OFFSET = 6'd9;
  localparam logic [5:0] VERTICAL_OFFSET = 6'd15;
  localparam logic [5:0] BINARY_OFFSET   = 6'd20;

  // ---------------------------------------------------------------------------
  // Stage 1: register the record
  // ---------------------------------------------------------------------------
  logic       held_valid;
  logic [2:0] split;
  logic       allow_qt;
  logic       allow_bt_hor;
  logic       allow_bt_ver;
  logic       allow_tt_hor;
  logic       allow_tt_ver;
  logic       in_picture;
  logic [3:0] split_cu_increment;
  logic [2:0] split_qt_increment;
  logic [2:0] vertical_increment;
  logic       mtt_shallow;
  logic       record_clock;
  logic       bins_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid  <= 1'b0;
      split_valid <= 1'b0;
    end else if (advance) begin
      held_valid  <= context_valid;
      split_valid <= held_valid;
    end
  end

  ctb_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (advance && context_valid),
    .test_enable (scan_en),
    .clk_gated   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    split              <= context_split;
    {allow_qt, allow_bt_hor, allow_bt_ver, allow_tt_hor, allow_tt_ver} <= context_allow;
    in_picture         <= context_in_picture;
    split_cu_increment <= context_split_cu_increment;
    split_qt_increment <= context_split_qt_increment;
    vertical_increment <= context_vertical_increment;
    mtt_shallow        <= context_mtt_shallow;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: flags and packing
  // ---------------------------------------------------------------------------
  logic            split_any;
  logic            multi_type;
  logic            vertical;
  logic [3:0]      coded;
  logic [3:0]      value;
  logic [3:0][5:0] context_index;
  logic [2:0]      packed_count;
  logic [3:0]      packed_value;
  logic [3:0][5:0] packed_context;

  assign split_any  = allow_qt || allow_bt_hor || allow_bt_ver || allow_tt_hor || allow_tt_ver;
  assign multi_type = allow_bt_hor || allow_bt_ver || allow_tt_hor || allow_tt_ver;
  assign vertical   = split == SPLIT_BT_VER || split == SPLIT_TT_VER;

  // split_cu_flag
  assign coded[0]         = in_picture && split_any;
  assign value[0]         = split != SPLIT_NONE;
  assign context_index[0] = SPLIT_CU_OFFSET + 6'(split_cu_increment);

  // split_qt_flag
  assign coded[1]         = split != SPLIT_NONE && allow_qt && multi_type;
  assign value[1]         = split == SPLIT_QT;
  assign context_index[1] = SPLIT_QT_OFFSET + 6'(split_qt_increment);

  // mtt_split_cu_vertical_flag
  assign coded[2]         = split != SPLIT_NONE && split != SPLIT_QT
                         && (allow_bt_hor || allow_tt_hor) && (allow_bt_ver || allow_tt_ver);
  assign value[2]         = vertical;
  assign context_index[2] = VERTICAL_OFFSET + 6'(vertical_increment);

  // mtt_split_cu_binary_flag
  assign coded[3]         = split != SPLIT_NONE && split != SPLIT_QT
                         && (vertical ? allow_bt_ver && allow_tt_ver : allow_bt_hor && allow_tt_hor);
  assign value[3]         = split == SPLIT_BT_HOR || split == SPLIT_BT_VER;
  assign context_index[3] = BINARY_OFFSET + {3'd0, vertical, 1'b0} + 6'(mtt_shallow);

  always_comb begin
    packed_count   = 3'd0;
    packed_value   = '0;
    packed_context = '0;
    for (int flag = 0; flag < 4; flag++) begin
      if (coded[flag]) begin
        packed_value[packed_count[1:0]]   = value[flag];
        packed_context[packed_count[1:0]] = context_index[flag];
        packed_count                      = packed_count + 3'd1;
      end
    end
  end

  ctb_clock_gate u_bins_gate (
    .clk         (clk),
    .enable      (advance && held_valid),
    .test_enable (scan_en),
    .clk_gated   (bins_clock)
  );

  always_ff @(posedge bins_clock) begin
    split_count   <= packed_count;
    split_value   <= packed_value;
    split_context <= packed_context;
  end

endmodule
