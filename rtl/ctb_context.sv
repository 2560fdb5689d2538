// =============================================================================
// ctb_context.sv  -  neighbour stores, line-buffer traffic and contexts
// =============================================================================

module ctb_context
  import ctb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Nodes from the walker
  input  logic        node_valid,
  output logic        node_ready,
  input  node_t       node,

  // Lookup requests from the walker
  input  logic        request_valid,
  output logic        request_ready,
  input  lookup_t     request,
  input  logic        prefetch_valid,
  output logic        prefetch_ready,
  input  logic [5:0]  prefetch_ctu_x,

  // Wavefront scoreboard
  input  logic [6:0]  above_count,
  output logic        ctu_written,
  output logic        row_completed,

  // Bank crossbar
  output logic        lookup_valid,
  input  logic        lookup_ready,
  output logic [5:0]  lookup_ctu_x,
  output logic [4:0]  lookup_column,
  input  logic        answer_valid,
  input  logic [31:0] answer_data,
  output logic        writeback_valid,
  input  logic        writeback_ready,
  output logic [5:0]  writeback_ctu_x,
  output logic [4:0]  writeback_column,
  output logic [31:0] writeback_data,

  // Context record, held while advance is low
  input  logic        advance,
  output logic        context_valid,
  output logic [2:0]  context_split,
  output logic [4:0]  context_allow,            // qt, bt_hor, bt_ver, tt_hor, tt_ver
  output logic        context_in_picture,
  output logic [3:0]  context_split_cu_increment,
  output logic [2:0]  context_split_qt_increment,
  output logic [2:0]  context_vertical_increment,
  output logic        context_mtt_shallow,      // mttDepth <= 1
  output logic [1:0]  context_mip_increment,
  output modes_t      context_modes,
  output logic [2:0]  context_log2_width,
  output logic [2:0]  context_log2_height,
  output logic [4:0]  context_tools,            // mip, mrl, isp, lfnst, mts
  output logic        context_below_top,        // y0 mod 128 > 0
  output logic [6:0]  context_cand_a,
  output logic [6:0]  context_cand_b
);

  // ---------------------------------------------------------------------------
  // Store layouts
  // ---------------------------------------------------------------------------
  // The shape fields are the ones a lookup answer brings in; the detail fields
  // are written by CUs alone.
  typedef struct packed {
    logic [2:0] qt_depth;
    logic [2:0] log2_width;
    logic       mip;
  } shape_t;

  typedef struct packed {
    logic [2:0] mtt_depth;
    logic [2:0] log2_height;
    logic [6:0] luma_mode;
  } detail_t;

  typedef struct packed {
    logic [2:0] qt_depth;
    logic [2:0] log2_height;
    logic       mip;
    logic [6:0] luma_mode;
  } left_t;

  // Answers return in grant order. A tag names where each one goes: a column
  // of the working store, or the prefetch register of a CTU parity.
  typedef struct packed {
    logic       prefetch;
    logic [4:0] column;           // the CTU parity in bit 0 for a prefetch
  } tag_t;

  localparam int TAG_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Node geometry
  // ---------------------------------------------------------------------------
  logic               node_cu;
  logic [4:0]         column_first;
  logic [4:0]         column_right;
  logic [4:0]         row_first;
  logic [4:0]         row_bottom;
  logic [COLUMNS-1:0] column_cover;
  logic [COLUMNS-1:0] row_cover;

  assign node_cu      = node.split == SPLIT_NONE;
  assign column_first = node.x0[6:2];
  assign row_first    = node.y0[6:2];
  assign column_right = column_first + 5'((6'd1 << (node.log2_width - 3'd2)) - 6'd1);
  assign row_bottom   = row_first + 5'((6'd1 << (node.log2_height - 3'd2)) - 6'd1);

  always_comb begin
    for (int index = 0; index < COLUMNS; index++) begin
      column_cover[index] = 5'(index) >= column_first && 5'(index) <= column_right;
      row_cover[index]    = 5'(index) >= row_first && 5'(index) <= row_bottom;
    end
  end

  // ---------------------------------------------------------------------------
  // Answers
  // ---------------------------------------------------------------------------
  entry_t     answer_entry;
  shape_t     answer_shape;
  tag_t       tag_queue [TAG_DEPTH];
  tag_t       tag_head;
  logic [1:0] tag_read;
  logic [1:0] tag_write;
  logic [2:0] tag_count;
  logic       answer_column;
  logic       answer_prefetch;

  assign answer_entry    = entry_t'(answer_data[22:0]);
  assign answer_shape    = '{qt_depth:   answer_entry.qt_depth,
                             log2_width: answer_entry.log2_width,
                             mip:        answer_entry.mip};
  assign tag_head        = tag_queue[tag_read];
  assign answer_column   = answer_valid && !tag_head.prefetch;
  assign answer_prefetch = answer_valid && tag_head.prefetch;

  // ---------------------------------------------------------------------------
  // Node handshake
  // ---------------------------------------------------------------------------
  // A top-edge node waits for its column, or for its CTU's prefetch register
  // at the root. An answer that arrives in the node's own cycle is used at once.
  logic               fire;
  logic               stage_free;
  logic               working;
  logic [1:0]         store_busy;
  logic               parity;
  logic               root_lookup;
  logic               column_bypass;
  logic               prefetch_bypass;
  logic               above_arrived;
  logic [COLUMNS-1:0] column_ready;
  logic [1:0]         prefetch_arrived;
  shape_t             prefetch_shape [2];
  logic [2:0]         prefetch_step  [2];
  shape_t             root_shape;
  logic [2:0]         root_step;

  assign parity          = node.ctu_x[0];
  assign root_lookup     = node.ctu_first && node.lookup;
  assign column_bypass   = node.lookup && answer_column && tag_head.column == column_first;
  assign prefetch_bypass = answer_prefetch && tag_head.column[0] == parity;
  assign above_arrived   = node.ctu_first ? prefetch_arrived[parity] || prefetch_bypass
                                          : column_ready[column_first] || column_bypass;
  assign root_shape      = prefetch_bypass ? answer_shape : prefetch_shape[parity];
  assign root_step       = prefetch_bypass ? answer_entry.step : prefetch_step[parity];

  assign stage_free = advance || !context_valid;
  assign node_ready = stage_free
                   && !(node.lookup && !above_arrived)
                   && !(node.ctu_first && store_busy[working]);
  assign fire       = node_valid && node_ready;

  // ---------------------------------------------------------------------------
  // Working CTU
  // ---------------------------------------------------------------------------
  // Lookups other than column 0 go out only for the CTU that the node step is
  // on, so that every answer lands in the working store.
  logic       working_active;
  logic [5:0] working_ctu;
  logic [2:0] working_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working_active <= 1'b0;
    end else if (fire && node.ctu_last) begin
      working_active <= 1'b0;
    end else if (fire && node.ctu_first) begin
      working_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && node.ctu_first) begin
      working_ctu  <= node.ctu_x;
      working_step <= root_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_ready <= '0;
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (answer_column && tag_head.column == 5'(column)) begin
          column_ready[column] <= 1'b1;
        end else if (fire && node.ctu_first) begin
          column_ready[column] <= column == 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup requests
  // ---------------------------------------------------------------------------
  // The working CTU's columns go first. A prefetch waits for the row above and
  // for its parity's register, which the CTU's root empties.
  logic       column_send;
  logic       prefetch_send;
  logic       grant;
  tag_t       grant_tag;
  logic [1:0] prefetch_reserved;

  assign column_send   = request_valid && working_active && request.ctu_x == working_ctu
                      && tag_count != 3'(TAG_DEPTH);
  assign prefetch_send = prefetch_valid && {1'b0, prefetch_ctu_x} < above_count
                      && !prefetch_reserved[prefetch_ctu_x[0]] && tag_count != 3'(TAG_DEPTH);

  assign lookup_valid   = column_send || prefetch_send;
  assign lookup_ctu_x   = column_send ? request.ctu_x : prefetch_ctu_x;
  assign lookup_column  = column_send ? request.column & ~((5'd1 << working_step) - 5'd1) : 5'd0;
  assign grant          = lookup_valid && lookup_ready;
  assign request_ready  = grant && column_send;
  assign prefetch_ready = grant && !column_send;
  assign grant_tag      = column_send ? '{prefetch: 1'b0, column: request.column}
                                      : '{prefetch: 1'b1, column: {4'd0, prefetch_ctu_x[0]}};

  always_ff @(posedge clk) begin
    if (grant) begin
      tag_queue[tag_write] <= grant_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_read  <= '0;
      tag_write <= '0;
      tag_count <= '0;
    end else begin
      tag_read  <= tag_read + 2'(answer_valid);
      tag_write <= tag_write + 2'(grant);
      tag_count <= tag_count + 3'(grant) - 3'(answer_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_reserved <= '0;
      prefetch_arrived  <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (fire && root_lookup && parity == 1'(index)) begin
          prefetch_reserved[index] <= 1'b0;
          prefetch_arrived[index]  <= 1'b0;
        end else begin
          if (prefetch_ready && prefetch_ctu_x[0] == 1'(index)) begin
            prefetch_reserved[index] <= 1'b1;
          end
          if (answer_prefetch && tag_head.column[0] == 1'(index)) begin
            prefetch_arrived[index] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (answer_prefetch && tag_head.column[0] == 1'(index)) begin
        prefetch_shape[index] <= answer_shape;
        prefetch_step[index]  <= answer_entry.step;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stores
  // ---------------------------------------------------------------------------
  left_t                            left_store [COLUMNS];
  shape_t  [1:0][COLUMNS-1:0]       above_shape;
  detail_t [1:0][COLUMNS-1:0]       above_detail;
  left_t                            cu_left;
  shape_t                           cu_shape;
  detail_t                          cu_detail;
  shape_t                           shape_write;
  logic    [6:0]                    cu_mode;
  logic                             node_store;
  logic                             left_clock;

  // A MIP CU is stored as Planar, which is what both neighbour rules want.
  assign cu_mode     = node.modes.mip ? 7'd0 : node.modes.luma_mode;
  assign cu_left     = '{qt_depth:    node.qt_depth,
                         log2_height: node.log2_height,
                         mip:         node.modes.mip,
                         luma_mode:   cu_mode};
  assign cu_shape    = '{qt_depth:    node.qt_depth,
                         log2_width:  node.log2_width,
                         mip:         node.modes.mip};
  assign cu_detail   = '{mtt_depth:   node.mtt_depth > 4'd7 ? 3'd7 : node.mtt_depth[2:0],
                         log2_height: node.log2_height,
                         luma_mode:   cu_mode};
  assign shape_write = node_cu ? cu_shape : root_shape;
  assign node_store  = fire && (node_cu || root_lookup);

  ctb_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (fire && node_cu),
    .test_enable (scan_en),
    .clk_gated   (left_clock)
  );

  always_ff @(posedge left_clock) begin
    for (int row = 0; row < COLUMNS; row++) begin
      if (row_cover[row]) begin
        left_store[row] <= cu_left;
      end
    end
  end

  // The working store takes a CU over every column it covers, the root's
  // prefetched entry at column 0, and each answer at its own column only. A CU
  // that closes in its answer's cycle wins.
  for (genvar store = 0; store < 2; store++) begin : gen_above
    shape_t  [COLUMNS-1:0] shape;
    detail_t [COLUMNS-1:0] detail;
    logic                  above_clock;

    ctb_clock_gate u_above_gate (
      .clk         (clk),
      .enable      (working == 1'(store) && (node_store || answer_column)),
      .test_enable (scan_en),
      .clk_gated   (above_clock)
    );

    always_ff @(posedge above_clock) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (node_store && (node_cu ? column_cover[column] : column == 0)) begin
          shape[column] <= shape_write;
        end else if (answer_column && tag_head.column == 5'(column)) begin
          shape[column] <= answer_shape;
        end
        if (node_store && node_cu && column_cover[column]) begin
          detail[column] <= cu_detail;
        end
      end
    end

    assign above_shape[store]  = shape;
    assign above_detail[store] = detail;
  end

  // ---------------------------------------------------------------------------
  // Neighbours
  // ---------------------------------------------------------------------------
  logic       left_available;
  logic       above_available;
  left_t      left_near;
  shape_t     above_near;
  logic [6:0] left_mode;
  logic [6:0] above_mode;

  assign left_available  = node.x0 != 13'd0;
  assign above_available = node.y0 != 13'd0;
  assign left_near       = left_store[row_first];
  assign above_near      = node.ctu_first ? root_shape
                         : column_bypass ? answer_shape : above_shape[working][column_first];
  assign left_mode       = left_store[row_bottom].luma_mode;
  assign above_mode      = above_detail[working][column_right].luma_mode;

  // ---------------------------------------------------------------------------
  // Context increments
  // ---------------------------------------------------------------------------
  logic        left_shorter;
  logic        above_narrower;
  logic        left_deeper;
  logic        above_deeper;
  logic [2:0]  allowed_sum;
  logic [1:0]  allowed_set;
  logic [1:0]  vertical_count;
  logic [1:0]  horizontal_count;
  logic signed [3:0] above_ratio;
  logic signed [3:0] left_ratio;
  logic [2:0]  vertical_increment;
  logic [2:0]  size_skew;
  logic [1:0]  mip_increment;

  assign left_shorter     = left_available && left_near.log2_height < node.log2_height;
  assign above_narrower   = above_available && above_near.log2_width < node.log2_width;
  assign left_deeper      = left_available && left_near.qt_depth > node.qt_depth;
  assign above_deeper     = above_available && above_near.qt_depth > node.qt_depth;

  assign allowed_sum      = 3'(node.allow_bt_ver) + 3'(node.allow_bt_hor) + 3'(node.allow_tt_ver)
                          + 3'(node.allow_tt_hor) + {1'b0, node.allow_qt, 1'b0};
  assign allowed_set      = allowed_sum == 3'd0 ? 2'd0 : 2'((allowed_sum - 3'd1) >> 1);

  assign vertical_count   = 2'(node.allow_bt_ver) + 2'(node.allow_tt_ver);
  assign horizontal_count = 2'(node.allow_bt_hor) + 2'(node.allow_tt_hor);

  // Quotients w / above width and h / left height, with every quotient below
  // one clamped to -1 so that all of them compare as the integer division does
  always_comb begin
    above_ratio = signed'({1'b0, node.log2_width}) - signed'({1'b0, above_near.log2_width});
    left_ratio  = signed'({1'b0, node.log2_height}) - signed'({1'b0, left_near.log2_height});
    if (above_ratio < 0) begin
      above_ratio = -4'sd1;
    end
    if (left_ratio < 0) begin
      left_ratio = -4'sd1;
    end
    if (vertical_count > horizontal_count) begin
      vertical_increment = 3'd4;
    end else if (vertical_count < horizontal_count) begin
      vertical_increment = 3'd3;
    end else if (!left_available || !above_available || above_ratio == left_ratio) begin
      vertical_increment = 3'd0;
    end else if (above_ratio < left_ratio) begin
      vertical_increment = 3'd1;
    end else begin
      vertical_increment = 3'd2;
    end
  end

  assign size_skew     = node.log2_width > node.log2_height ? node.log2_width - node.log2_height
                                                              : node.log2_height - node.log2_width;
  assign mip_increment = size_skew > 3'd1 ? 2'd3
                       : 2'(left_available && left_near.mip) + 2'(above_available && above_near.mip);

  // ---------------------------------------------------------------------------
  // Context record
  // ---------------------------------------------------------------------------
  logic context_clock;

  ctb_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .clk_gated   (context_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= 1'b0;
    end else if (stage_free) begin
      context_valid <= fire;
    end
  end

  always_ff @(posedge context_clock) begin
    context_split              <= node.split;
    context_allow              <= {node.allow_qt, node.allow_bt_hor, node.allow_bt_ver,
                                   node.allow_tt_hor, node.allow_tt_ver};
    context_in_picture         <= node.in_picture;
    context_split_cu_increment <= 4'(left_shorter) + 4'(above_narrower) + 4'(allowed_set) * 4'd3;
    context_split_qt_increment <= 3'(left_deeper) + 3'(above_deeper) + (node.qt_depth >= 3'd2 ? 3'd3 : 3'd0);
    context_vertical_increment <= vertical_increment;
    context_mtt_shallow        <= node.mtt_depth <= 4'd1;
    context_mip_increment      <= mip_increment;
    context_modes              <= node.modes;
    context_log2_width         <= node.log2_width;
    context_log2_height        <= node.log2_height;
    context_tools              <= {node.mip_enable, node.mrl_enable, node.isp_enable,
                                   node.lfnst_enable, node.mts_enable};
    context_below_top          <= node.y0[6:0] != 7'd0;
    context_cand_a             <= left_available ? left_mode : 7'd0;
    context_cand_b             <= node.y0[6:0] != 7'd0 ? above_mode : 7'd0;
  end

  // ---------------------------------------------------------------------------
  // Store hand-over
  // ---------------------------------------------------------------------------
  logic [5:0] store_ctu_x   [2];
  logic [5:0] store_columns [2];
  logic       store_row_last[2];
  logic       drain;
  logic       writing;
  logic       writeback_last;
  logic       drain_done;

  assign drain_done = writeback_valid && writeback_ready && writeback_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working    <= 1'b0;
      store_busy <= '0;
      drain      <= 1'b0;
    end else begin
      if (fire && node.ctu_last) begin
        working <= !working;
      end
      for (int index = 0; index < 2; index++) begin
        if (fire && node.ctu_last && working == 1'(index)) begin
          store_busy[index] <= 1'b1;
        end else if (drain_done && drain == 1'(index)) begin
          store_busy[index] <= 1'b0;
        end
      end
      if (drain_done) begin
        drain <= !drain;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire && node.ctu_last) begin
      store_ctu_x[working]    <= node.ctu_x;
      store_columns[working]  <= node.ctu_columns;
      store_row_last[working] <= node.row_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Write-back
  // ---------------------------------------------------------------------------
  logic [1:0][5:0] width_seen;
  logic [2:0] narrowest;
  logic [2:0] writeback_step;
  logic [5:0] step_columns;
  logic [4:0] writeback_next;
  logic       writeback_start;
  logic       stepping;
  shape_t     drain_shape;
  detail_t    drain_detail;
  entry_t     drain_entry;

  // Narrowest CU width over the columns inside the picture, as log2 of the
  // write-back step in columns. Each store is searched on its own, so that the
  // store select comes last.
  always_comb begin
    for (int store = 0; store < 2; store++) begin
      width_seen[store] = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        for (int step = 0; step < 6; step++) begin
          if (6'(column) < store_columns[store] && above_shape[store][column].log2_width == 3'(step + 2)) begin
            width_seen[store][step] = 1'b1;
          end
        end
      end
    end
    narrowest = 3'd5;
    for (int step = 5; step >= 0; step--) begin
      if (width_seen[drain][step]) begin
        narrowest = 3'(step);
      end
    end
  end

  // The step is registered a cycle ahead of the first write, to keep the
  // 32-column compare off the write path.
  assign writeback_start = !writing && !stepping && store_busy[drain];
  assign step_columns    = 6'd1 << writeback_step;
  assign writeback_next  = writeback_column + step_columns[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      writing  <= 1'b0;
    end else begin
      stepping <= writeback_start;
      if (stepping) begin
        writing <= 1'b1;
      end else if (drain_done) begin
        writing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_start) begin
      writeback_step <= narrowest;
    end
    if (stepping) begin
      writeback_column <= 5'd0;
      writeback_last   <= step_columns >= store_columns[drain];
      drain_shape      <= above_shape[drain][0];
      drain_detail     <= above_detail[drain][0];
    end else if (writeback_valid && writeback_ready) begin
      writeback_column <= writeback_next;
      writeback_last   <= {1'b0, writeback_next} + step_columns >= store_columns[drain];
      drain_shape      <= above_shape[drain][writeback_next];
      drain_detail     <= above_detail[drain][writeback_next];
    end
  end

  assign drain_entry     = '{step:        writeback_step,
                             mip:         drain_shape.mip,
                             luma_mode:   drain_detail.luma_mode,
                             log2_height: drain_detail.log2_height,
                             log2_width:  drain_shape.log2_width,
                             mtt_depth:   drain_detail.mtt_depth,
                             qt_depth:    drain_shape.qt_depth};
  assign writeback_data  = entry_word(drain_entry);
  assign writeback_ctu_x = store_ctu_x[drain];
  assign writeback_valid = writing && {1'b0, store_ctu_x[drain]} < above_count;
  assign ctu_written     = drain_done;
  assign row_completed   = drain_done && store_row_last[drain];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  answer_expected : assert property (@(posedge clk) disable iff (!rst_n)
    answer_valid |-> tag_count != 3'd0);

  // One lookup and one answer a column
  column_once : assert property (@(posedge clk) disable iff (!rst_n)
    answer_column |-> !column_ready[tag_head.column]);

  prefetch_once : assert property (@(posedge clk) disable iff (!rst_n)
    answer_prefetch |-> !prefetch_arrived[tag_head.column[0]]);

  // Rule 1 holds for a column because it held for the CTU's column 0
  column_permitted : assert property (@(posedge clk) disable iff (!rst_n)
    column_send |-> {1'b0, request.ctu_x} < above_count);

  lookup_granted : assert property (@(posedge clk) disable iff (!rst_n)
    lookup_ready |-> lookup_valid);

  writeback_granted : assert property (@(posedge clk) disable iff (!rst_n)
    writeback_ready |-> writeback_valid);

endmodule
