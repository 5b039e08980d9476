// -----------------------------------------------------------------------------
// ild_write_buffer.sv  Eight-beat mark write buffer
// -----------------------------------------------------------------------------

`default_nettype none

module ild_write_buffer
  import ild_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Beats from the mark generator
  input  logic                        mk_valid,
  // Only set, way and beat are stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TAG_W-1:0]            mk_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [MARK_W-1:0]           mk_word_e,
  input  logic [MARK_W-1:0]           mk_word_o,

  // Ways read by a fetch this cycle
  input  logic [NUM_WAYS-1:0]         rd_way_busy,

  // Array write
  output logic                        wr_valid,
  output logic [WAY_W-1:0]            wr_way,
  output logic [ARRAY_AW-1:0]         wr_addr,
  output logic [MARK_W-1:0]           wr_word_e,
  output logic [MARK_W-1:0]           wr_word_o,

  // Lines in flight
  output logic [WB_DEPTH-1:0]         slot_valid,
  output logic [WB_DEPTH*LINE_W-1:0]  slot_line,
  output logic [NUM_WAYS-1:0]         way_held,
  output logic                        empty
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic [WB_DEPTH-1:0]                valid_q;
  logic [WB_DEPTH-1:0][WB_DEPTH-1:0]  older_q;
  logic [WB_DEPTH-1:0][SET_W-1:0]     slot_set;
  logic [WB_DEPTH-1:0][WAY_W-1:0]     slot_way;
  logic [WB_DEPTH-1:0]                slot_beat;
  logic [WB_DEPTH-1:0][MARK_W-1:0]    slot_word_e;
  logic [WB_DEPTH-1:0][MARK_W-1:0]    slot_word_o;

  logic [WB_DEPTH-1:0]                free_slot;
  logic [WB_DEPTH-1:0]                alloc;
  logic [WB_DEPTH-1:0]                eligible;
  logic [WB_DEPTH-1:0]                drain;

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------
  // The fill credits keep at most eight beats in flight, so a free slot
  // always exists when a beat arrives.
  assign free_slot = ~valid_q;

  always_comb begin
    alloc = '0;
    for (int i = WB_DEPTH - 1; i >= 0; i--) begin
      if (free_slot[i]) begin
        alloc = '0;
        alloc[i] = mk_valid;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < WB_DEPTH; s++) begin : g_slot
    logic [SET_W-1:0]   set_q;
    logic [WAY_W-1:0]   way_q;
    logic               beat_q;
    logic [MARK_W-1:0]  word_e_q;
    logic [MARK_W-1:0]  word_o_q;
    logic               slot_clk;

    ild_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (alloc[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      set_q    <= mk_tag[TAG_SET_LSB +: SET_W];
      way_q    <= mk_tag[TAG_WAY_LSB +: WAY_W];
      beat_q   <= mk_tag[TAG_BEAT];
      word_e_q <= mk_word_e;
      word_o_q <= mk_word_o;
    end

    assign slot_set[s]    = set_q;
    assign slot_way[s]    = way_q;
    assign slot_beat[s]   = beat_q;
    assign slot_word_e[s] = word_e_q;
    assign slot_word_o[s] = word_o_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~drain) | alloc;
    end
  end

  // Age matrix: older_q[i][j] is set when slot i was filled before slot j.
  // A new beat is younger than every beat already held.
  always_ff @(posedge clk) begin
    for (int j = 0; j < WB_DEPTH; j++) begin
      if (alloc[j]) begin
        for (int i = 0; i < WB_DEPTH; i++) begin
          if (i != j) begin
            older_q[i][j] <= valid_q[i] & ~drain[i];
            older_q[j][i] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drain selection
  // ---------------------------------------------------------------------------
  // The oldest beat whose way is not read this cycle is written. Order is
  // kept within a way because an older beat of the same way is blocked too.
  always_comb begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      eligible[i] = valid_q[i] & ~rd_way_busy[slot_way[i]];
    end
  end

  always_comb begin
    for (int j = 0; j < WB_DEPTH; j++) begin
      logic older_eligible;
      older_eligible = 1'b0;
      for (int i = 0; i < WB_DEPTH; i++) begin
        if (i != j) begin
          older_eligible = older_eligible | (eligible[i] & older_q[i][j]);
        end
      end
      drain[j] = eligible[j] & ~older_eligible;
    end
  end

  always_comb begin
    wr_way    = '0;
    wr_addr   = '0;
    wr_word_e = '0;
    wr_word_o = '0;
    for (int i = 0; i < WB_DEPTH; i++) begin
      wr_way    = wr_way    | ({WAY_W{drain[i]}}    & slot_way[i]);
      wr_addr   = wr_addr   | ({ARRAY_AW{drain[i]}} & {slot_set[i], slot_beat[i]});
      wr_word_e = wr_word_e | ({MARK_W{drain[i]}}   & slot_word_e[i]);
      wr_word_o = wr_word_o | ({MARK_W{drain[i]}}   & slot_word_o[i]);
    end
  end

  assign wr_valid = |eligible;

  // ---------------------------------------------------------------------------
  // Lines in flight
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      slot_line[i*LINE_W +: LINE_W] = {slot_set[i], slot_way[i]};
    end
  end

  // A beat drains no earlier than the cycle after it arrives, so the ways of
  // the held beats cover every write and come from registers only
  always_comb begin
    way_held = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      for (int i = 0; i < WB_DEPTH; i++) begin
        way_held[w] = way_held[w] | (valid_q[i] & (slot_way[i] == WAY_W'(w)));
      end
    end
  end

  assign slot_valid = valid_q;
  assign empty      = ~|valid_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      slot_available: assert (!mk_valid || |free_slot);
      single_drain: assert ((drain & (drain - 1'b1)) == '0);
    end
  end

endmodule

`default_nettype wire
