// =============================================================================
// ctb_pkg.sv  -  shared types and constants of ctb
// =============================================================================

package ctb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int CTU_LOG2      = 7;
  localparam int COLUMNS       = 32;    // 4-sample columns in a CTU
  localparam int MAX_CTUS      = 64;    // CTUs in a row of 8192 samples
  localparam int BANKS         = 8;
  localparam int BANK_DEPTH    = 256;
  localparam int RECORD_BITS   = 64;
  localparam int CONTEXT_BITS  = 9;
  localparam int BINS_PER_BEAT = 4;
  localparam int FRAME_BITS    = 48;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [13:0] width;
    logic [13:0] height;
    logic [2:0]  log2_min_cb;
    logic [2:0]  log2_min_qt;
    logic [3:0]  max_mtt;
    logic [2:0]  log2_max_bt;
    logic [2:0]  log2_max_tt;
    logic        mip_enable;
    logic        mrl_enable;
    logic        isp_enable;
    logic        lfnst_enable;
    logic        mts_enable;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    width:        14'd7680,
    height:       14'd4320,
    log2_min_cb:  3'd3,
    log2_min_qt:  3'd3,
    max_mtt:      4'd3,
    log2_max_bt:  3'd5,
    log2_max_tt:  3'd5,
    mip_enable:   1'b1,
    mrl_enable:   1'b1,
    isp_enable:   1'b1,
    lfnst_enable: 1'b1,
    mts_enable:   1'b1
  };

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------
  localparam logic [1:0] KIND_SPLIT = 2'd0;
  localparam logic [1:0] KIND_CU    = 2'd1;

  localparam logic [2:0] SPLIT_NONE   = 3'd0;
  localparam logic [2:0] SPLIT_QT     = 3'd1;
  localparam logic [2:0] SPLIT_BT_HOR = 3'd2;
  localparam logic [2:0] SPLIT_BT_VER = 3'd3;
  localparam logic [2:0] SPLIT_TT_HOR = 3'd4;
  localparam logic [2:0] SPLIT_TT_VER = 3'd5;

  typedef struct packed {
    logic       mip;
    logic       mip_transposed;
    logic [3:0] mip_mode;
    logic [1:0] ref_idx;
    logic       isp;
    logic       isp_split;
    logic [6:0] luma_mode;
    logic [2:0] chroma_mode;
    logic [1:0] lfnst_idx;
    logic [2:0] mts_idx;
  } modes_t;

  localparam modes_t MODES_DEFAULT = '{
    mip:            1'b0,
    mip_transposed: 1'b0,
    mip_mode:       4'd0,
    ref_idx:        2'd0,
    isp:            1'b0,
    isp_split:      1'b0,
    luma_mode:      7'd0,
    chroma_mode:    3'd4,
    lfnst_idx:      2'd0,
    mts_idx:        3'd0
  };

  function automatic logic [1:0] record_kind(input logic [63:0] record);
    return record[63:62];
  endfunction

  function automatic logic record_ctu_start(input logic [63:0] record);
    return record[61];
  endfunction

  function automatic logic [2:0] record_split(input logic [63:0] record);
    return record[60:58];
  endfunction

  function automatic modes_t record_modes(input logic [63:0] record);
    return record[57:33];
  endfunction

  // ---------------------------------------------------------------------------
  // Tree nodes, walker to context unit
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [12:0] x0;
    logic [12:0] y0;
    logic [2:0]  log2_width;
    logic [2:0]  log2_height;
    logic [2:0]  qt_depth;
    logic [3:0]  mtt_depth;
    logic        allow_qt;
    logic        allow_bt_hor;
    logic        allow_bt_ver;
    logic        allow_tt_hor;
    logic        allow_tt_ver;
    logic        in_picture;
    logic [2:0]  split;          // SPLIT_NONE for a CU
    modes_t      modes;          // valid for a CU
    logic        mip_enable;
    logic        mrl_enable;
    logic        isp_enable;
    logic        lfnst_enable;
    logic        mts_enable;
    logic [5:0]  ctu_x;
    logic [5:0]  ctu_columns;    // columns of the CTU inside the picture, 1 to 32
    logic        ctu_first;      // first node of the CTU
    logic        ctu_last;       // last node of the CTU
    logic        row_last;       // last node of the row
    logic        lookup;         // above entry comes from the line buffer
  } node_t;

  // Lookup request, walker to context unit
  typedef struct packed {
    logic [5:0] ctu_x;
    logic [4:0] column;
  } lookup_t;

  // ---------------------------------------------------------------------------
  // Line-buffer entry
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [2:0] step;
    logic       mip;
    logic [6:0] luma_mode;
    logic [2:0] log2_height;
    logic [2:0] log2_width;
    logic [2:0] mtt_depth;
    logic [2:0] qt_depth;
  } entry_t;

  function automatic logic [31:0] entry_word(input entry_t entry);
    return {9'd0, entry};
  endfunction

  // ---------------------------------------------------------------------------
  // Rows, wavefront scoreboard to lane
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [5:0] row;             // CTU row within the picture
    config_t    settings;        // the row's copy of the configuration
  } row_t;

endpackage
