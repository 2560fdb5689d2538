// =============================================================================
// ctb_ring_node.sv  -  register ring node and configuration registers
// =============================================================================

// The metal revision comes from a define, set by the design file of a
// metal-only change. Each bit is a pair of tie cells (ctb_revision_cell).
`ifndef CTB_METAL_REV
`define CTB_METAL_REV 0
`endif

module ctb_ring_node
  import ctb_pkg::*;
#(
  parameter int         LANES     = 4,
  parameter logic [5:0] RING_NODE = 6'd1
) (
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,

  // Frames
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [FRAME_BITS-1:0]  in_data,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [FRAME_BITS-1:0]  out_data,

  // Committed set
  output config_t                committed,
  output logic                   committed_flag,

  // Status copy
  input  logic [LANES-1:0]       status_error,
  input  logic [LANES-1:0][15:0] status_error_count,
  input  logic [LANES-1:0][31:0] status_cu_count,
  input  logic [31:0]            status_conflicts
);

  localparam logic [1:0]  CMD_READ       = 2'd0;
  localparam logic [1:0]  CMD_WRITE      = 2'd1;

  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_PIC_SIZE  = 8'h01;
  localparam logic [7:0]  ADDR_PARTITION = 8'h02;
  localparam logic [7:0]  ADDR_TOOLS     = 8'h03;
  localparam logic [7:0]  ADDR_COMMIT    = 8'h04;
  localparam logic [7:0]  ADDR_REVISION  = 8'h06;
  localparam logic [7:0]  ADDR_ERROR     = 8'h08;
  localparam logic [7:0]  ADDR_ERROR_CNT = 8'h10;
  localparam logic [7:0]  ADDR_CU_CNT    = 8'h18;
  localparam logic [7:0]  ADDR_CONFLICTS = 8'h20;

  localparam logic [31:0] ID_VALUE       = 32'h4354_4200 + 32'(LANES);
  localparam logic [7:0]  BASE_REVISION  = 8'h03;
  localparam logic [7:0]  METAL_REVISION = 8'(`CTB_METAL_REV);

  // ===========================================================================
  // Frame decode
  // ===========================================================================
  logic [1:0]  command;
  logic [5:0]  node;
  logic [7:0]  address;
  logic [31:0] data;
  logic        accept;
  logic        addressed;
  logic        write_strobe;

  assign command      = in_data[47:46];
  assign node         = in_data[45:40];
  assign address      = in_data[39:32];
  assign data         = in_data[31:0];
  assign accept       = in_valid && in_ready;
  assign addressed    = node == RING_NODE && (command == CMD_READ || command == CMD_WRITE);
  assign write_strobe = accept && addressed && command == CMD_WRITE;

  // ===========================================================================
  // Configuration registers
  // ===========================================================================
  config_t     staged;
  logic [13:0] staged_width;
  logic [13:0] staged_height;
  logic [2:0]  staged_min_cb;
  logic [2:0]  staged_min_qt;
  logic [3:0]  staged_max_mtt;
  logic [2:0]  staged_max_bt;
  logic [2:0]  staged_max_tt;
  logic [4:0]  staged_tools;
  logic        refused;

  // One gate a register, opened by a write to it or by the reset
  logic [ADDR_COMMIT:ADDR_PIC_SIZE] register_clk;

  for (genvar a = int'(ADDR_PIC_SIZE); a <= int'(ADDR_COMMIT); a++) begin : gen_register_gate
    ctb_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (!ring_rst_n || (write_strobe && address == 8'(a))),
      .test_enable (scan_en),
      .clk_gated   (register_clk[a])
    );
  end

  always_ff @(posedge register_clk[ADDR_PIC_SIZE]) begin
    if (!ring_rst_n) begin
      staged_width  <= CONFIG_RESET.width;
      staged_height <= CONFIG_RESET.height;
    end else begin
      staged_width  <= data[13:0];
      staged_height <= data[29:16];
    end
  end

  always_ff @(posedge register_clk[ADDR_PARTITION]) begin
    if (!ring_rst_n) begin
      staged_min_cb  <= CONFIG_RESET.log2_min_cb;
      staged_min_qt  <= CONFIG_RESET.log2_min_qt;
      staged_max_mtt <= CONFIG_RESET.max_mtt;
      staged_max_bt  <= CONFIG_RESET.log2_max_bt;
      staged_max_tt  <= CONFIG_RESET.log2_max_tt;
    end else begin
      staged_min_cb  <= data[2:0];
      staged_min_qt  <= data[6:4];
      staged_max_mtt <= data[11:8];
      staged_max_bt  <= data[14:12];
      staged_max_tt  <= data[18:16];
    end
  end

  always_ff @(posedge register_clk[ADDR_TOOLS]) begin
    if (!ring_rst_n) begin
      staged_tools <= {CONFIG_RESET.mts_enable,
                       CONFIG_RESET.lfnst_enable,
                       CONFIG_RESET.isp_enable,
                       CONFIG_RESET.mrl_enable,
                       CONFIG_RESET.mip_enable};
    end else begin
      staged_tools <= data[4:0];
    end
  end

  always_comb begin
    staged.width        = staged_width;
    staged.height       = staged_height;
    staged.log2_min_cb  = staged_min_cb;
    staged.log2_min_qt  = staged_min_qt;
    staged.max_mtt      = staged_max_mtt;
    staged.log2_max_bt  = staged_max_bt;
    staged.log2_max_tt  = staged_max_tt;
    staged.mip_enable   = staged_tools[0];
    staged.mrl_enable   = staged_tools[1];
    staged.isp_enable   = staged_tools[2];
    staged.lfnst_enable = staged_tools[3];
    staged.mts_enable   = staged_tools[4];
  end

  // ===========================================================================
  // Commit
  // ===========================================================================
  logic size_legal;
  logic partition_legal;
  logic commit_legal;

  // A size must be a multiple of MinCb, and of MinQt when no MTT split is
  // allowed, or a boundary node can be left with no legal split.
  logic [2:0] log2_size_unit;

  assign log2_size_unit = (staged.max_mtt == 4'd0) ? staged.log2_min_qt : staged.log2_min_cb;

  function automatic logic picture_size_legal(input logic [13:0] size, input logic [2:0] log2_unit);
    logic [13:0] unit_mask;
    unit_mask = (14'd1 << log2_unit) - 14'd1;
    return size >= 14'd8 && size <= 14'd8192 && size[2:0] == 3'd0 && (size & unit_mask) == 14'd0;
  endfunction

  assign size_legal = picture_size_legal(staged.width, log2_size_unit) &&
                      picture_size_legal(staged.height, log2_size_unit);

  assign partition_legal = staged.log2_min_cb >= 3'd3 &&
                           staged.log2_min_cb <= 3'd6 &&
                           staged.log2_min_qt >= staged.log2_min_cb &&
                           staged.log2_min_qt <= 3'd6 &&
                           staged.max_mtt <= {(3'd7 - staged.log2_min_cb), 1'b0} &&
                           staged.log2_max_bt >= staged.log2_min_qt &&
                           staged.log2_max_tt >= staged.log2_min_qt &&
                           staged.log2_max_tt <= 3'd6;

  assign commit_legal = size_legal && partition_legal;

  always_ff @(posedge register_clk[ADDR_COMMIT]) begin
    if (!ring_rst_n) begin
      committed      <= CONFIG_RESET;
      committed_flag <= 1'b0;
      refused        <= 1'b0;
    end else if (commit_legal) begin
      committed      <= staged;
      committed_flag <= 1'b1;
      refused        <= 1'b0;
    end else begin
      refused        <= 1'b1;
    end
  end

  // ===========================================================================
  // Metal revision
  // ===========================================================================
  logic [7:0] metal_revision;

  for (genvar i = 0; i < 8; i++) begin : gen_metal_revision
    ctb_revision_cell #(
      .VALUE (METAL_REVISION[i])
    ) u_revision_cell (
      .value (metal_revision[i])
    );
  end

  // ===========================================================================
  // Register reads
  // ===========================================================================
  logic [31:0] read_value;

  always_comb begin
    case (address)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_PIC_SIZE:  read_value = {2'd0, staged.height, 2'd0, staged.width};
      ADDR_PARTITION: read_value = {13'd0, staged.log2_max_tt,
                                    1'b0, staged.log2_max_bt,
                                    staged.max_mtt,
                                    1'b0, staged.log2_min_qt,
                                    1'b0, staged.log2_min_cb};
      ADDR_TOOLS:     read_value = {27'd0, staged_tools};
      ADDR_COMMIT:    read_value = {30'd0, refused, committed_flag};
      ADDR_REVISION:  read_value = {16'd0, BASE_REVISION, metal_revision};
      ADDR_ERROR:     read_value = 32'(status_error);
      ADDR_CONFLICTS: read_value = status_conflicts;
      default:        read_value = '0;
    endcase
    for (int l = 0; l < LANES; l++) begin
      if (address == ADDR_ERROR_CNT + 8'(l)) begin
        read_value = {16'd0, status_error_count[l]};
      end
      if (address == ADDR_CU_CNT + 8'(l)) begin
        read_value = status_cu_count[l];
      end
    end
  end

  // ===========================================================================
  // Holding register
  // ===========================================================================
  // A request to this node leaves as its response. The node accepts a frame
  // only when empty, to avoid a path from out_ready to in_ready that the ring
  // ports' budgets leave no time for.
  logic [FRAME_BITS-1:0] response;
  logic                  held_valid;
  logic [FRAME_BITS-1:0] held_frame;

  always_comb begin
    response = in_data;
    if (addressed) begin
      response[47:46] = {1'b1, command[0]};
      if (command == CMD_READ) begin
        response[31:0] = read_value;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held_valid <= 1'b0;
    end else if (accept) begin
      held_valid <= 1'b1;
    end else if (out_ready) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      held_frame <= response;
    end
  end

  assign in_ready  = !held_valid;
  assign out_valid = held_valid;
  assign out_data  = held_frame;

endmodule
