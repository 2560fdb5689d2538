// =============================================================================
// ctb_bin_pack.sv  -  bin beats, beat FIFO and port register
// =============================================================================

module ctb_bin_pack #(
  parameter int INTRA_BINS = 22,
  parameter int DEPTH      = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Split bins
  input  logic                       split_valid,
  input  logic [2:0]                 split_count,
  input  logic [3:0]                 split_value,
  input  logic [3:0][5:0]            split_context,

  // Intra bins
  input  logic                       intra_cu,
  input  logic [1:0]                 intra_tail,
  input  logic [2:0]                 intra_last_beat,
  input  logic [INTRA_BINS-1:0]      intra_present,
  input  logic [INTRA_BINS-1:0][4:0] intra_position,
  input  logic [INTRA_BINS-1:0]      intra_value,
  input  logic [INTRA_BINS-1:0]      intra_bypass,
  input  logic [INTRA_BINS-1:0][5:0] intra_context,

  // Pipeline control
  output logic                       advance,
  output logic                       cu_done,

  // Bin port
  output logic                       bin_valid,
  input  logic                       bin_ready,
  output logic [2:0]                 bin_count,
  output logic [3:0]                 bin_value,
  output logic [3:0]                 bin_bypass,
  output logic [35:0]                bin_ctx
);

  typedef struct packed {
    logic [2:0]      count;
    logic [3:0]      value;
    logic [3:0]      bypass;
    logic [3:0][5:0] context_index;
  } beat_t;

  // ---------------------------------------------------------------------------
  // Beat selection
  // ---------------------------------------------------------------------------
  logic [2:0] beat;
  logic [2:0] last_beat;
  logic [1:0] tail;
  logic       empty;
  logic       room;
  logic       emit;
  logic       finish;
  beat_t      incoming;

  assign last_beat = intra_cu ? intra_last_beat : 3'd0;
  assign tail      = intra_cu ? intra_tail : split_count[1:0];
  assign empty     = !intra_cu && split_count == 3'd0;
  assign emit      = split_valid && !empty && room;
  assign finish    = emit && beat == last_beat;
  assign advance   = !split_valid || empty || finish;

  always_comb begin
    incoming       = '0;
    incoming.count = beat != last_beat || tail == 2'd0 ? 3'd4 : {1'b0, tail};

    // Split bins lead the node's string
    for (int slot = 0; slot < 4; slot++) begin
      if (beat == 3'd0 && 3'(slot) < split_count) begin
        incoming.value[slot]         = split_value[slot];
        incoming.context_index[slot] = split_context[slot];
      end
    end

    // A bin belongs to the beat whose number is its position over 4
    for (int bin = 0; bin < INTRA_BINS; bin++) begin
      if (intra_present[bin] && intra_position[bin][4:2] == beat) begin
        incoming.value[intra_position[bin][1:0]]         |= intra_value[bin];
        incoming.bypass[intra_position[bin][1:0]]        |= intra_bypass[bin];
        incoming.context_index[intra_position[bin][1:0]] |= intra_context[bin];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat    <= 3'd0;
      cu_done <= 1'b0;
    end else begin
      if (finish) begin
        beat <= 3'd0;
      end else if (emit) begin
        beat <= beat + 3'd1;
      end
      cu_done <= finish && intra_cu;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat FIFO, entry 0 drives the port
  // ---------------------------------------------------------------------------
  beat_t            entry       [DEPTH];
  beat_t            moved_entry [DEPTH];
  beat_t            next_entry  [DEPTH];
  logic [DEPTH-1:0] full;
  logic [DEPTH-1:0] moved_full;
  logic [DEPTH-1:0] next_full;
  logic             pop;
  logic             fifo_clock;

  assign pop  = full[0] && bin_ready;
  assign room = !full[DEPTH-1];

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      moved_entry[slot] = pop ? entry[(slot + 1) % DEPTH] : entry[slot];
      moved_full[slot]  = pop ? slot + 1 < DEPTH && full[(slot + 1) % DEPTH] : full[slot];
    end
    next_entry = moved_entry;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (emit && !moved_full[slot] && (slot == 0 || moved_full[(slot + DEPTH - 1) % DEPTH])) begin
        next_entry[slot] = incoming;
      end
    end
    next_full = emit ? {moved_full[DEPTH-2:0], 1'b1} : moved_full;
  end

  ctb_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (emit || pop || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (fifo_clock)
  );

  // The port register is cleared so that no output is unknown after reset.
  always_ff @(posedge fifo_clock) begin
    if (!rst_n) begin
      entry[0] <= '0;
    end else begin
      entry[0] <= next_entry[0];
    end
    for (int slot = 1; slot < DEPTH; slot++) begin
      entry[slot] <= next_entry[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      full <= next_full;
    end
  end

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------
  assign bin_valid  = full[0];
  assign bin_count  = entry[0].count;
  assign bin_value  = entry[0].value;
  assign bin_bypass = entry[0].bypass;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      bin_ctx[9 * slot +: 9] = {3'b000, entry[0].context_index[slot]};
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  beat_count : assert property (@(posedge clk) disable iff (!rst_n)
    bin_valid |-> bin_count != 3'd0 && bin_count <= 3'd4);

  beat_held : assert property (@(posedge clk) disable iff (!rst_n)
    bin_valid && !bin_ready |=> bin_valid && $stable({bin_count, bin_value, bin_bypass, bin_ctx}));

  for (genvar slot = 0; slot < 4; slot++) begin : gen_slot_checks
    slot_clear : assert property (@(posedge clk) disable iff (!rst_n)
      bin_valid && 3'(slot) >= bin_count |-> !bin_value[slot] && !bin_bypass[slot] && bin_ctx[9 * slot +: 9] == 9'd0);

    bypass_context : assert property (@(posedge clk) disable iff (!rst_n)
      bin_valid && bin_bypass[slot] |-> bin_ctx[9 * slot +: 9] == 9'd0);
  end

endmodule
