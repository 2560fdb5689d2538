// =============================================================================
// ctb_walker.sv  -  coding-tree walker of one lane
// =============================================================================

module ctb_walker
  import ctb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        record_valid,
  output logic        record_ready,
  input  logic [63:0] record_data,
  output logic        row_request,
  output logic        row_settle,
  input  logic        row_grant,
  input  row_t        row_info,
  output logic        node_valid,
  input  logic        node_ready,
  output node_t       node,
  output logic        lookup_valid,
  input  logic        lookup_ready,
  output lookup_t     lookup,
  output logic        prefetch_valid,
  input  logic        prefetch_ready,
  output logic [5:0]  prefetch_ctu_x,
  output logic        error
);

  // ===========================================================================
  // Types
  // ===========================================================================
  // Every split takes at least one step off log2 width + log2 height, and no
  // node is smaller than 8x8, so a CTU is at most eight splits deep and the
  // stack of pending siblings needs eight frames.
  localparam int STACK_DEPTH = 8;

  // A split on the top edge gives at most two lookups (TT_VER), and the walk
  // stalls on the top edge only when fewer than two slots are free.
  localparam int LOOKUP_DEPTH = 4;

  typedef struct packed {
    logic [4:0] x;                // 4-sample column within the CTU
    logic [4:0] y;                // 4-sample row within the CTU
    logic [2:0] log2_width;
    logic [2:0] log2_height;
    logic [2:0] qt_depth;
    logic [3:0] mtt_depth;
    logic [3:0] depth_offset;
    logic       tt_middle_hor;    // partIdx 1 of a TT_HOR split
    logic       tt_middle_ver;    // partIdx 1 of a TT_VER split
    logic       first;            // root of the CTU
  } block_t;

  typedef struct packed {
    logic tt_ver;
    logic tt_hor;
    logic bt_ver;
    logic bt_hor;
    logic qt;
  } splits_t;

  typedef struct packed {
    block_t  block;
    splits_t allow;
    logic    right;               // x0 + w inside the picture
    logic    bottom;              // y0 + h inside the picture
  } visit_t;

  typedef struct packed {
    logic [4:0] x;
    logic [4:0] y;
    logic [2:0] log2_width;
    logic [2:0] log2_height;
    logic [2:0] qt_depth;
    logic [3:0] mtt_depth;
    logic [3:0] depth_offset;
    logic       right;
    logic       bottom;
    logic [2:0] split;
    logic [1:0] index;            // next child to visit
    logic       right_half;       // the right half starts inside the picture
    logic       lower_half;       // the lower half starts inside the picture
  } frame_t;

  typedef enum logic [1:0] {
    REQUEST,
    SETUP,
    WALK,
    DRAIN
  } phase_t;

  // ===========================================================================
  // Tree geometry
  // ===========================================================================
  function automatic visit_t visit_of(input block_t block, input logic [5:0] columns,
                                   input logic [5:0] rows, input config_t settings);
    logic [5:0] width;
    logic [5:0] height;
    logic       wide;
    logic       tall;
    logic       mtt_room;
    logic       bt_fits;
    logic [2:0] tt_limit;
    logic       tt_fits;
    visit_t     visit;

    width        = 6'd1 << (block.log2_width - 3'd2);
    height       = 6'd1 << (block.log2_height - 3'd2);
    visit.block  = block;
    visit.right  = {1'b0, block.x} + width <= columns;
    visit.bottom = {1'b0, block.y} + height <= rows;

    wide     = block.log2_width > 3'd6;
    tall     = block.log2_height > 3'd6;
    mtt_room = {1'b0, block.mtt_depth} < {1'b0, settings.max_mtt} + {1'b0, block.depth_offset};
    bt_fits  = mtt_room && block.log2_width <= settings.log2_max_bt
            && block.log2_height <= settings.log2_max_bt;
    tt_limit = settings.log2_max_tt < 3'd6 ? settings.log2_max_tt : 3'd6;
    tt_fits  = mtt_room && block.log2_width <= tt_limit && block.log2_height <= tt_limit
            && visit.right && visit.bottom;

    visit.allow.qt     = block.mtt_depth == 4'd0 && block.log2_width > settings.log2_min_qt;
    visit.allow.bt_ver = bt_fits && block.log2_width > settings.log2_min_cb
                      && visit.bottom
                      && !(tall && !visit.right)
                      && !block.tt_middle_ver
                      && !(tall && !wide);
    visit.allow.bt_hor = bt_fits && block.log2_height > settings.log2_min_cb
                      && !(wide && !visit.bottom)
                      && !(!visit.right && !visit.bottom && block.log2_width > settings.log2_min_qt)
                      && !(!visit.right && visit.bottom)
                      && !block.tt_middle_hor
                      && !(wide && !tall);
    visit.allow.tt_ver = tt_fits && block.log2_width > settings.log2_min_cb + 3'd1;
    visit.allow.tt_hor = tt_fits && block.log2_height > settings.log2_min_cb + 3'd1;
    return visit;
  endfunction

  function automatic frame_t frame_of(input visit_t visit, input logic [2:0] split,
                                      input logic right_half, input logic lower_half);
    frame_t frame;

    frame.x            = visit.block.x;
    frame.y            = visit.block.y;
    frame.log2_width   = visit.block.log2_width;
    frame.log2_height  = visit.block.log2_height;
    frame.qt_depth     = visit.block.qt_depth;
    frame.mtt_depth    = visit.block.mtt_depth;
    frame.depth_offset = visit.block.depth_offset;
    frame.right        = visit.right;
    frame.bottom       = visit.bottom;
    frame.split        = split;
    frame.index        = 2'd0;
    frame.right_half   = right_half;
    frame.lower_half   = lower_half;
    return frame;
  endfunction

  function automatic block_t child_of(input frame_t frame);
    logic [4:0] half_width;
    logic [4:0] half_height;
    logic [4:0] quarter_width;
    logic [4:0] quarter_height;
    logic       middle;
    logic       last;
    block_t     child;

    half_width     = 5'd1 << (frame.log2_width - 3'd3);
    half_height    = 5'd1 << (frame.log2_height - 3'd3);
    quarter_width  = 5'd1 << (frame.log2_width - 3'd4);
    quarter_height = 5'd1 << (frame.log2_height - 3'd4);
    middle         = frame.index == 2'd1;
    last           = frame.index == 2'd2;

    child.x             = frame.x;
    child.y             = frame.y;
    child.log2_width    = frame.log2_width;
    child.log2_height   = frame.log2_height;
    child.qt_depth      = frame.qt_depth;
    child.mtt_depth     = frame.mtt_depth + 4'd1;
    child.depth_offset  = frame.depth_offset;
    child.tt_middle_hor = 1'b0;
    child.tt_middle_ver = 1'b0;
    child.first         = 1'b0;

    case (frame.split)
      SPLIT_QT: begin
        child.x            = frame.x + (frame.index[0] ? half_width : 5'd0);
        child.y            = frame.y + (frame.index[1] ? half_height : 5'd0);
        child.log2_width   = frame.log2_width - 3'd1;
        child.log2_height  = frame.log2_height - 3'd1;
        child.qt_depth     = frame.qt_depth + 3'd1;
        child.mtt_depth    = 4'd0;
        child.depth_offset = 4'd0;
      end
      SPLIT_BT_HOR: begin
        child.y            = frame.y + (frame.index[0] ? half_height : 5'd0);
        child.log2_height  = frame.log2_height - 3'd1;
        child.depth_offset = frame.depth_offset + {3'd0, !frame.bottom};
      end
      SPLIT_BT_VER: begin
        child.x            = frame.x + (frame.index[0] ? half_width : 5'd0);
        child.log2_width   = frame.log2_width - 3'd1;
        child.depth_offset = frame.depth_offset + {3'd0, !frame.right};
      end
      SPLIT_TT_HOR: begin
        child.y             = frame.y + (middle ? quarter_height : 5'd0)
                                      + (last ? half_height + quarter_height : 5'd0);
        child.log2_height   = frame.log2_height - (middle ? 3'd1 : 3'd2);
        child.tt_middle_hor = middle;
      end
      default: begin
        child.x             = frame.x + (middle ? quarter_width : 5'd0)
                                      + (last ? half_width + quarter_width : 5'd0);
        child.log2_width    = frame.log2_width - (middle ? 3'd1 : 3'd2);
        child.tt_middle_ver = middle;
      end
    endcase
    return child;
  endfunction

  // Next child after frame.index that starts inside the picture, as {found, index}
  function automatic logic [2:0] following(input frame_t frame);
    logic [2:0] next;

    next = 3'b000;
    case (frame.split)
      SPLIT_QT: begin
        case (frame.index)
          2'd0:    next = frame.right_half ? 3'b101 : (frame.lower_half ? 3'b110 : 3'b000);
          2'd1:    next = frame.lower_half ? 3'b110 : 3'b000;
          2'd2:    next = frame.right_half ? 3'b111 : 3'b000;
          default: next = 3'b000;
        endcase
      end
      SPLIT_BT_HOR: next = frame.index == 2'd0 && frame.lower_half ? 3'b101 : 3'b000;
      SPLIT_BT_VER: next = frame.index == 2'd0 && frame.right_half ? 3'b101 : 3'b000;
      default:      next = frame.index == 2'd2 ? 3'b000 : {1'b1, frame.index + 2'd1};
    endcase
    return next;
  endfunction

  // ===========================================================================
  // State
  // ===========================================================================
  phase_t      phase;
  config_t     settings;
  logic [5:0]  row;
  logic [5:0]  rows;              // 4-sample rows of this CTU row inside the picture
  logic [5:0]  ctu_x;
  logic [5:0]  columns;           // 4-sample columns of this CTU inside the picture
  logic        ctu_final;         // this CTU ends the row
  visit_t      current;
  frame_t      stack [STACK_DEPTH];
  logic [3:0]  depth;             // frames on the stack
  logic        fallback;          // finishing the CTU with default records
  logic        discarding;        // dropping records up to the next ctu_start

  logic [1:0]  node_count;
  node_t       node_head;
  node_t       node_tail;
  lookup_t     lookup_queue [LOOKUP_DEPTH];
  logic [1:0]  lookup_read;
  logic [1:0]  lookup_write;
  logic [2:0]  lookup_count;
  logic        prefetch_pending;
  logic [5:0]  prefetch_x;

  // ===========================================================================
  // Row and CTU sizes
  // ===========================================================================
  logic [6:0] full_ctus;
  logic [5:0] last_ctu;
  logic [5:0] root_x;
  logic [5:0] root_columns;
  logic [5:0] row_rows;
  block_t     root;
  visit_t     root_visit;

  // A picture is a multiple of 8 samples wide and high, so the part of a
  // CTU inside it is always a whole number of 4-sample columns and rows.
  // In SETUP the first CTU is laid out from the row's set as the scoreboard
  // gives it, which for row 0 is the pending set until the first record.
  config_t    walk_settings;
  logic [5:0] walk_rows;

  assign walk_settings = phase == SETUP ? row_info.settings : settings;
  assign walk_rows     = phase == SETUP ? row_rows : rows;

  assign full_ctus    = walk_settings.width[13:7];
  assign last_ctu     = 6'(full_ctus - {6'd0, walk_settings.width[6:0] == 7'd0});
  assign root_x       = phase == WALK ? ctu_x + 6'd1 : 6'd0;
  assign root_columns = {1'b0, root_x} < full_ctus ? 6'd32 : {1'b0, walk_settings.width[6:2]};
  assign row_rows     = {1'b0, row_info.row} < row_info.settings.height[13:7]
                      ? 6'd32 : {1'b0, row_info.settings.height[6:2]};

  always_comb begin
    root             = '0;
    root.log2_width  = 3'd7;
    root.log2_height = 3'd7;
    root.first       = 1'b1;
    root_visit       = visit_of(root, root_columns, walk_rows, walk_settings);
  end

  // ===========================================================================
  // Candidates for the next node
  // ===========================================================================
  // Every candidate and its allowed splits are worked out in parallel with the
  // record checks, and the split only selects one of them. This keeps the node
  // step to one level of selection after the checks.
  logic       right_half;
  logic       lower_half;
  visit_t     child_qt;
  visit_t     child_bt_hor;
  visit_t     child_bt_ver;
  visit_t     child_tt_hor;
  visit_t     child_tt_ver;
  visit_t     pending;
  logic       stacked;
  logic       top_more;
  logic [1:0] top_index;

  assign right_half = {1'b0, current.block.x} + (6'd1 << (current.block.log2_width - 3'd3)) < columns;
  assign lower_half = {1'b0, current.block.y} + (6'd1 << (current.block.log2_height - 3'd3)) < rows;
  assign stacked    = depth != 4'd0;
  assign {top_more, top_index} = following(stack[0]);

  always_comb begin
    child_qt     = visit_of(child_of(frame_of(current, SPLIT_QT, right_half, lower_half)),
                         columns, rows, settings);
    child_bt_hor = visit_of(child_of(frame_of(current, SPLIT_BT_HOR, right_half, lower_half)),
                         columns, rows, settings);
    child_bt_ver = visit_of(child_of(frame_of(current, SPLIT_BT_VER, right_half, lower_half)),
                         columns, rows, settings);
    child_tt_hor = visit_of(child_of(frame_of(current, SPLIT_TT_HOR, right_half, lower_half)),
                         columns, rows, settings);
    child_tt_ver = visit_of(child_of(frame_of(current, SPLIT_TT_VER, right_half, lower_half)),
                         columns, rows, settings);
    pending      = visit_of(child_of(stack[0]), columns, rows, settings);
  end

  // ===========================================================================
  // Record checks
  // ===========================================================================
  logic [1:0] kind;
  logic       start;
  logic [2:0] code;
  modes_t     modes;
  logic       inside_picture;
  logic       fits_64;
  logic       fits_32;
  logic       at_least_16;
  logic [3:0] mip_limit;
  logic       mip_coded;
  logic       ref_coded;
  logic       isp_coded;
  logic       lfnst_coded;
  logic       mts_coded;
  logic       code_allowed;
  logic       range_fault;
  logic       uncoded_fault;
  logic       record_fault;

  assign kind           = record_kind(record_data);
  assign start          = record_ctu_start(record_data);
  assign code           = record_split(record_data);
  assign modes          = record_modes(record_data);
  assign inside_picture = current.right && current.bottom;
  assign fits_64        = current.block.log2_width <= 3'd6 && current.block.log2_height <= 3'd6;
  assign fits_32        = current.block.log2_width <= 3'd5 && current.block.log2_height <= 3'd5;
  assign at_least_16    = current.block.log2_width >= 3'd4 && current.block.log2_height >= 3'd4;

  // No node is smaller than 8x8, so the cMax of 15 for 4x4 and of 7 for 4xN
  // never applies.
  assign mip_limit = current.block.log2_width == 3'd3 && current.block.log2_height == 3'd3
                   ? 4'd7 : 4'd5;

  // Every node holds at least 64 samples, so the ISP condition w * h > 16
  // always holds.
  assign mip_coded   = settings.mip_enable && fits_64;
  assign ref_coded   = !modes.mip && settings.mrl_enable && current.block.y != 5'd0;
  assign isp_coded   = !modes.mip && settings.isp_enable && modes.ref_idx == 2'd0 && fits_64;
  assign lfnst_coded = settings.lfnst_enable && !modes.isp && fits_64
                    && (!modes.mip || at_least_16);
  assign mts_coded   = settings.mts_enable && modes.lfnst_idx == 2'd0 && !modes.isp
                    && !modes.mip && fits_32;

  always_comb begin
    case (code)
      SPLIT_QT:     code_allowed = current.allow.qt;
      SPLIT_BT_HOR: code_allowed = current.allow.bt_hor;
      SPLIT_BT_VER: code_allowed = current.allow.bt_ver;
      SPLIT_TT_HOR: code_allowed = current.allow.tt_hor;
      SPLIT_TT_VER: code_allowed = current.allow.tt_ver;
      default:      code_allowed = 1'b0;
    endcase
  end

  assign range_fault = (!modes.mip && modes.luma_mode > 7'd66)
                    || modes.chroma_mode > 3'd4
                    || modes.ref_idx == 2'd3
                    || modes.lfnst_idx == 2'd3
                    || modes.mts_idx > 3'd4
                    || (modes.mip && modes.mip_mode > mip_limit);

  assign uncoded_fault = (modes.mip && !mip_coded)
                      || (modes.ref_idx != 2'd0 && !ref_coded)
                      || (modes.isp && !isp_coded)
                      || (modes.lfnst_idx != 2'd0 && !lfnst_coded)
                      || (modes.mts_idx != 3'd0 && !mts_coded);

  assign record_fault = kind[1]
                     || start != current.block.first
                     || (kind == KIND_SPLIT && !code_allowed)
                     || (kind == KIND_CU && (!inside_picture || range_fault || uncoded_fault));

  // ===========================================================================
  // Node step
  // ===========================================================================
  logic       walking;
  logic       top_edge;
  logic [1:0] staged_count;
  logic       node_room;
  logic       lookup_room;
  logic       drop;
  logic       fire;
  logic       keep;
  logic       faulted;
  logic [2:0] inferred;
  logic [2:0] split;
  logic       leaf;
  logic       ctu_end;
  logic [2:0] first_next;
  logic       push;
  logic       step;
  logic       pop;
  visit_t     upcoming;
  node_t      node_new;

  assign walking      = phase == WALK;
  assign top_edge     = current.block.y == 5'd0 && row != 6'd0;
  assign node_room    = node_count != 2'd2;
  assign lookup_room  = lookup_count + {1'b0, staged_count} <= 3'(LOOKUP_DEPTH - 2);
  assign drop         = record_valid && discarding && !start;
  assign fire         = walking && node_room && (lookup_room || !top_edge)
                     && (fallback || (record_valid && !drop));

  // A ctu_start record in the middle of a CTU is in error but belongs to the
  // next CTU, so it stays in the queue.
  assign keep         = start && !current.block.first;
  assign faulted      = !fallback && record_fault;
  assign record_ready = drop || (fire && !fallback && !keep);

  assign inferred = current.allow.qt ? SPLIT_QT : (!current.bottom ? SPLIT_BT_HOR : SPLIT_BT_VER);

  always_comb begin
    if (fallback || record_fault) begin
      split = inside_picture ? SPLIT_NONE : inferred;
    end else if (kind == KIND_CU) begin
      split = SPLIT_NONE;
    end else begin
      split = code;
    end
  end

  assign leaf       = split == SPLIT_NONE;
  assign ctu_end    = leaf && !stacked;
  assign first_next = following(frame_of(current, split, right_half, lower_half));
  assign push       = !leaf && first_next[2];
  assign step       = leaf && stacked && top_more;
  assign pop        = leaf && stacked && !top_more;

  always_comb begin
    case (split)
      SPLIT_NONE:   upcoming = stacked ? pending : root_visit;
      SPLIT_QT:     upcoming = child_qt;
      SPLIT_BT_HOR: upcoming = child_bt_hor;
      SPLIT_BT_VER: upcoming = child_bt_ver;
      SPLIT_TT_HOR: upcoming = child_tt_hor;
      default:      upcoming = child_tt_ver;
    endcase
  end

  // ===========================================================================
  // Outgoing node and lookup
  // ===========================================================================
  always_comb begin
    node_new.x0           = {ctu_x, current.block.x, 2'b00};
    node_new.y0           = {row, current.block.y, 2'b00};
    node_new.log2_width   = current.block.log2_width;
    node_new.log2_height  = current.block.log2_height;
    node_new.qt_depth     = current.block.qt_depth;
    node_new.mtt_depth    = current.block.mtt_depth;
    node_new.allow_qt     = current.allow.qt;
    node_new.allow_bt_hor = current.allow.bt_hor;
    node_new.allow_bt_ver = current.allow.bt_ver;
    node_new.allow_tt_hor = current.allow.tt_hor;
    node_new.allow_tt_ver = current.allow.tt_ver;
    node_new.in_picture   = inside_picture;
    node_new.split        = split;
    node_new.modes        = fallback || record_fault ? MODES_DEFAULT : modes;
    node_new.mip_enable   = settings.mip_enable;
    node_new.mrl_enable   = settings.mrl_enable;
    node_new.isp_enable   = settings.isp_enable;
    node_new.lfnst_enable = settings.lfnst_enable;
    node_new.mts_enable   = settings.mts_enable;
    node_new.ctu_x        = ctu_x;
    node_new.ctu_columns  = columns;
    node_new.ctu_first    = current.block.first;
    node_new.ctu_last     = ctu_end;
    node_new.row_last     = ctu_end && ctu_final;
    node_new.lookup       = top_edge;
  end

  // ===========================================================================
  // Row sequencing
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= REQUEST;
    end else begin
      case (phase)
        REQUEST: if (row_grant) phase <= SETUP;
        SETUP:   if (row != 6'd0 || (record_valid && !drop)) phase <= WALK;
        WALK:    if (fire && ctu_end && ctu_final) phase <= DRAIN;
        default: if (node_count == 2'd0 && lookup_count == 3'd0 && staged_count == 2'd0
                     && !prefetch_pending) phase <= REQUEST;
      endcase
    end
  end

  // Row 0 of a picture waits in SETUP for its first record and takes the
  // pending set then, so that a set committed before the picture's records
  // reaches it. A record discarded after an error belongs to the CTU before
  // and is no record of the picture, so it neither settles the row nor ends
  // SETUP.
  assign row_request = phase == REQUEST;
  assign row_settle  = phase == SETUP && row == 6'd0 && record_valid && !drop;

  always_ff @(posedge clk) begin
    if (phase == REQUEST && row_grant) begin
      settings <= row_info.settings;
      row      <= row_info.row;
      rows     <= row_rows;
    end else if (row_settle) begin
      settings <= row_info.settings;
      rows     <= row_rows;
    end
  end

  // ===========================================================================
  // Walk state
  // ===========================================================================
  logic start_ctu;

  assign start_ctu = phase == SETUP || (fire && ctu_end && !ctu_final);

  always_ff @(posedge clk) begin
    if (start_ctu) begin
      current   <= root_visit;
      ctu_x     <= root_x;
      columns   <= root_columns;
      ctu_final <= root_x == last_ctu;
    end else if (fire) begin
      current   <= upcoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fallback <= 1'b0;
    end else if (start_ctu) begin
      fallback <= 1'b0;
    end else if (fire && faulted) begin
      fallback <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding <= 1'b0;
    end else if (fire && faulted && !keep) begin
      discarding <= 1'b1;
    end else if (record_valid && start) begin
      discarding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= fire && faulted;
    end
  end

  // ===========================================================================
  // Stack of pending siblings
  // ===========================================================================
  frame_t pushed;

  always_comb begin
    pushed       = frame_of(current, split, right_half, lower_half);
    pushed.index = first_next[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth <= 4'd0;
    end else if (phase == SETUP) begin
      depth <= 4'd0;
    end else if (fire && push) begin
      depth <= depth + 4'd1;
    end else if (fire && pop) begin
      depth <= depth - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && push) begin
      stack[0] <= pushed;
      for (int level = 1; level < STACK_DEPTH; level++) begin
        stack[level] <= stack[level - 1];
      end
    end else if (fire && pop) begin
      for (int level = 0; level < STACK_DEPTH - 1; level++) begin
        stack[level] <= stack[level + 1];
      end
    end else if (fire && step) begin
      stack[0].index <= top_index;
    end
  end

  // ===========================================================================
  // Node slots
  // ===========================================================================
  // Two slots keep node_ready out of the node step, which only looks at
  // whether a slot is free.
  logic node_push;
  logic node_pop;
  logic head_from_tail;
  logic head_from_new;
  logic tail_from_new;

  assign node_push      = fire;
  assign node_pop       = node_valid && node_ready;
  assign head_from_tail = node_pop && node_count == 2'd2;
  assign head_from_new  = node_push && (node_count == 2'd0 || (node_count == 2'd1 && node_pop));
  assign tail_from_new  = node_push && node_count == 2'd1 && !node_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_count <= 2'd0;
    end else begin
      node_count <= node_count + {1'b0, node_push} - {1'b0, node_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_tail) begin
      node_head <= node_tail;
    end else if (head_from_new) begin
      node_head <= node_new;
    end
    if (tail_from_new) begin
      node_tail <= node_new;
    end
  end

  assign node_valid = node_count != 2'd0;
  assign node       = node_head;

  // ===========================================================================
  // Lookup FIFO
  // ===========================================================================
  // A split on the top edge looks up every child that starts a new column:
  // the top-right child of QT, the right child of BT_VER, and the middle and
  // right children of TT_VER. The split is staged for a cycle, so that none of
  // this loads the node step.
  logic       staged;
  logic [2:0] staged_split;
  logic [4:0] staged_x;
  logic [2:0] staged_log2_width;
  logic       staged_right_half;
  logic [5:0] staged_ctu_x;
  logic [4:0] half_column;
  logic [4:0] quarter_column;
  logic       first_lookup;
  logic       second_lookup;
  lookup_t    lookup_first;
  lookup_t    lookup_second;
  logic       lookup_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else begin
      staged <= fire && top_edge;
    end
  end

  always_ff @(posedge clk) begin
    if (walking && top_edge) begin
      staged_split      <= split;
      staged_x          <= current.block.x;
      staged_log2_width <= current.block.log2_width;
      staged_right_half <= right_half;
      staged_ctu_x      <= ctu_x;
    end
  end

  assign half_column    = staged_x + (5'd1 << (staged_log2_width - 3'd3));
  assign quarter_column = staged_x + (5'd1 << (staged_log2_width - 3'd4));

  // TT_VER is only allowed inside the picture
  assign first_lookup  = staged && (staged_split == SPLIT_TT_VER
                      || ((staged_split == SPLIT_QT || staged_split == SPLIT_BT_VER) && staged_right_half));
  assign second_lookup = staged && staged_split == SPLIT_TT_VER;
  assign staged_count  = {second_lookup, first_lookup && !second_lookup};

  assign lookup_first.ctu_x   = staged_ctu_x;
  assign lookup_first.column  = staged_split == SPLIT_TT_VER ? quarter_column : half_column;
  assign lookup_second.ctu_x  = staged_ctu_x;
  assign lookup_second.column = half_column + (5'd1 << (staged_log2_width - 3'd4));

  assign lookup_pop = lookup_valid && lookup_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_read  <= '0;
      lookup_write <= '0;
      lookup_count <= '0;
    end else begin
      lookup_read  <= lookup_read + 2'(lookup_pop);
      lookup_write <= lookup_write + staged_count;
      lookup_count <= lookup_count + {1'b0, staged_count} - 3'(lookup_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (first_lookup) begin
      lookup_queue[lookup_write] <= lookup_first;
    end
    if (second_lookup) begin
      lookup_queue[lookup_write + 2'd1] <= lookup_second;
    end
  end

  assign lookup_valid = lookup_count != 3'd0;
  assign lookup       = lookup_queue[lookup_read];

  // ===========================================================================
  // Column-0 prefetch
  // ===========================================================================
  // Column 0 of CTU 0 is asked for at the row grant, and column 0 of CTU x + 1
  // once the walk has reached CTU x. The context unit holds each request until
  // the row above allows it.
  logic prefetch_take;

  assign prefetch_valid = prefetch_pending
                       && (prefetch_x == 6'd0
                           || ((phase == WALK || phase == DRAIN)
                               && {1'b0, prefetch_x} <= {1'b0, ctu_x} + 7'd1));
  assign prefetch_ctu_x = prefetch_x;
  assign prefetch_take  = prefetch_valid && prefetch_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_pending <= 1'b0;
    end else if (phase == REQUEST && row_grant) begin
      prefetch_pending <= row_info.row != 6'd0;
    end else if (prefetch_take && prefetch_x == last_ctu) begin
      prefetch_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == REQUEST && row_grant) begin
      prefetch_x <= 6'd0;
    end else if (prefetch_take) begin
      prefetch_x <= prefetch_x + 6'd1;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================
  stack_bound : assert property (@(posedge clk) disable iff (!rst_n)
    !(fire && push && depth == 4'(STACK_DEPTH)));

  node_bound : assert property (@(posedge clk) disable iff (!rst_n)
    !(node_push && node_count == 2'd2));

  lookup_bound : assert property (@(posedge clk) disable iff (!rst_n)
    lookup_count + {1'b0, staged_count} <= 3'(LOOKUP_DEPTH) + 3'(lookup_pop));

endmodule
