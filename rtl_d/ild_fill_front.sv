// -----------------------------------------------------------------------------
// ild_fill_front.sv  Fill input registers, window hold and credits
// -----------------------------------------------------------------------------

`default_nettype none

module ild_fill_front
  import ild_pkg::*;
#(
  parameter int CALCS_PER_PASS = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Fill pins
  input  logic                        fill_valid,
  output logic                        fill_ready,
  input  logic                        fill_cfg,
  input  logic                        fill_beat,
  input  logic                        fill_seq,
  input  logic [SET_W-1:0]            fill_set,
  input  logic [WAY_W-1:0]            fill_way,
  input  logic [5:0]                  fill_entry,
  input  logic [8*BEAT_BYTES-1:0]     fill_data,

  // Configuration
  input  logic [1:0]                  mode,
  input  logic [CHICKEN_W-1:0]        chicken,
  input  logic                        cfg_busy,
  output logic                        pkt_valid,
  output logic [1:0]                  pkt_op,
  output logic [3:0]                  pkt_addr,
  output logic [REG_W-1:0]            pkt_wdata,
  output logic                        drained,

  // Array writes
  input  logic                        wr_valid,

  // Window to the length unit
  output logic                        win_valid,
  input  logic                        win_ready,
  output logic [8*WIN_BYTES-1:0]      win_bytes,
  output logic                        win_ahead,
  output logic [1:0]                  win_mode,
  output logic                        win_no_vex,
  output logic [TAG_W-1:0]            win_tag,

  // Lines in flight
  output logic                        p0_line_valid,
  output logic [LINE_W-1:0]           p0_line,
  output logic                        hold_line_valid,
  output logic [LINE_W-1:0]           hold_line
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic                       fill_ready_q;
  logic                       accept;

  logic                       p0_valid_q;
  logic                       p0_cfg_q;
  logic                       p0_beat_q;
  logic                       p0_seq_q;
  logic [SET_W-1:0]           p0_set_q;
  logic [WAY_W-1:0]           p0_way_q;
  logic [5:0]                 p0_entry_q;
  logic [8*BEAT_BYTES-1:0]    p0_data_q;
  logic                       p0_clk;

  logic                       hold_valid_q;
  logic                       hold_needs_next_q;
  logic [1:0]                 hold_mode_q;
  logic                       hold_no_vex_q;
  logic [TAG_W-1:0]           hold_tag_q;
  logic [8*BEAT_BYTES-1:0]    hold_data_q;
  logic                       hold_clk;

  logic                       prev_seq_q;
  logic                       line_use_entry_q;
  logic [4:0]                 line_entry_q;

  logic [3:0]                 inflight_q;
  logic [3:0]                 inflight_plus;

  logic                       p0_init;
  logic                       p0_data_beat;
  logic                       p0_leave;
  logic                       p0_to_hold;
  logic                       win_fire;
  logic                       chained;
  logic [TAG_W-1:0]           attach_tag;
  logic [1:0]                 attach_mode;
  logic                       credit_ok;
  logic                       init_block;
  logic                       flow_block;

  // ---------------------------------------------------------------------------
  // P0 input registers
  // ---------------------------------------------------------------------------
  assign accept = fill_valid & fill_ready_q;

  ild_clock_gate u_p0_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (p0_clk)
  );

  always_ff @(posedge p0_clk) begin
    p0_cfg_q   <= fill_cfg;
    p0_beat_q  <= fill_beat;
    p0_seq_q   <= fill_seq;
    p0_set_q   <= fill_set;
    p0_way_q   <= fill_way;
    p0_entry_q <= fill_entry;
    p0_data_q  <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid_q <= 1'b0;
    end else begin
      p0_valid_q <= accept | (p0_valid_q & ~p0_leave);
    end
  end

  assign p0_data_beat = p0_valid_q & ~p0_cfg_q;
  assign p0_init      = p0_valid_q & p0_cfg_q & (p0_data_q[PKT_OP_LSB +: 2] == OP_INIT);

  // ---------------------------------------------------------------------------
  // Leaving P0
  // ---------------------------------------------------------------------------
  // A transfer leaves P0 only once the beat in the hold register has taken
  // its window, because that window reads the first bytes of P0. While an
  // array init runs, the transfer behind the init packet stays in P0.
  assign win_fire   = win_valid & win_ready;
  assign p0_leave   = p0_valid_q & ~cfg_busy & (~hold_valid_q | win_fire);
  assign p0_to_hold = p0_leave & ~p0_cfg_q;

  // Configuration hand-off
  assign pkt_valid = p0_leave & p0_cfg_q;
  assign pkt_op    = p0_data_q[PKT_OP_LSB +: 2];
  assign pkt_addr  = p0_data_q[PKT_ADDR_LSB +: 4];
  assign pkt_wdata = p0_data_q[PKT_WDATA_LSB +: REG_W];

  // ---------------------------------------------------------------------------
  // Chaining and beat tag
  // ---------------------------------------------------------------------------
  // Any transfer other than a beat 1 with fill_seq breaks the chain, so a
  // packet between two lines makes the second start at its fill_entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_seq_q <= 1'b0;
    end else if (p0_leave) begin
      prev_seq_q <= ~p0_cfg_q & p0_beat_q & p0_seq_q;
    end
  end

  assign chained = prev_seq_q & ~chicken[CHICKEN_NO_LINE_CHAIN];

  // Entry of the line for its beat 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_use_entry_q <= 1'b0;
    end else if (p0_to_hold & ~p0_beat_q) begin
      line_use_entry_q <= ~chained & p0_entry_q[5];
    end
  end

  always_ff @(posedge clk) begin
    if (p0_to_hold & ~p0_beat_q) begin
      line_entry_q <= p0_entry_q[4:0];
    end
  end

  // The entry fields of a beat 0 are kept even when it is chained, so that a
  // beat that loses its carry can restart at the entry point.
  always_comb begin
    attach_tag                                             = '0;
    attach_tag[TAG_SET_LSB +: SET_W]                       = p0_set_q;
    attach_tag[TAG_WAY_LSB +: WAY_W]                       = p0_way_q;
    attach_tag[TAG_BEAT]                                   = p0_beat_q;
    attach_tag[TAG_PARITY_INJECT]                          = chicken[CHICKEN_PARITY_INJECT];
    if (p0_beat_q) begin
      attach_tag[TAG_USE_ENTRY]                            = line_use_entry_q;
      attach_tag[TAG_ENTRY_NONE]                           = 1'b0;
      attach_tag[TAG_ENTRY_POS_LSB +: TAG_ENTRY_POS_W]     = line_entry_q;
    end else begin
      attach_tag[TAG_USE_ENTRY]                            = ~chained;
      attach_tag[TAG_ENTRY_NONE]                           = p0_entry_q[5];
      attach_tag[TAG_ENTRY_POS_LSB +: TAG_ENTRY_POS_W]     = p0_entry_q[4:0];
    end
  end

  // Code size 3 decodes as 64-bit
  assign attach_mode = (mode == 2'd3) ? MODE_64 : mode;

  // ---------------------------------------------------------------------------
  // Window hold register
  // ---------------------------------------------------------------------------
  ild_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (p0_to_hold),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_needs_next_q <= ~p0_beat_q | p0_seq_q;
    hold_mode_q       <= attach_mode;
    hold_no_vex_q     <= chicken[CHICKEN_NO_VEX];
    hold_tag_q        <= attach_tag;
    hold_data_q       <= p0_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= p0_to_hold | (hold_valid_q & ~win_fire);
    end
  end

  // ---------------------------------------------------------------------------
  // Window issue
  // ---------------------------------------------------------------------------
  // The next transfer supplies the following bytes only when it is the
  // expected beat. A packet or an out-of-order beat leaves them unavailable.
  assign win_valid  = hold_valid_q & (~hold_needs_next_q | p0_valid_q);
  assign win_ahead  = hold_needs_next_q & p0_data_beat & (p0_beat_q ^ hold_tag_q[TAG_BEAT]);
  assign win_bytes  = {p0_data_q[8*AHEAD_BYTES-1:0], hold_data_q};
  assign win_mode   = hold_mode_q;
  assign win_no_vex = hold_no_vex_q;
  assign win_tag    = hold_tag_q;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // The count never exceeds FILL_CREDITS, so bit 3 alone flags a full count.
  // A write this cycle always leaves room, which keeps the late wr_valid at
  // the last gate before fill_ready_q.
  assign inflight_plus = inflight_q + {3'd0, accept & ~fill_cfg};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_q <= '0;
    end else begin
      inflight_q <= inflight_plus - {3'd0, wr_valid};
    end
  end

  assign credit_ok = wr_valid | ~inflight_plus[3];

  // ---------------------------------------------------------------------------
  // fill_ready
  // ---------------------------------------------------------------------------
  // The init block looks at the registered P0, so one transfer can still be
  // accepted right behind an init packet. It waits in P0 until the response.
  assign init_block = p0_init | cfg_busy;

  // With two passes per beat the window is refused for a cycle after each
  // issue, and P0 must not be loaded when it cannot move on.
  generate
    if (CALCS_PER_PASS >= BEAT_BYTES) begin : g_flow_full
      assign flow_block = 1'b0;
    end else begin : g_flow_split
      logic p0_full_next;
      logic hold_full_next;

      assign p0_full_next   = accept | (p0_valid_q & ~p0_leave);
      assign hold_full_next = p0_to_hold | (hold_valid_q & ~win_fire);
      assign flow_block     = p0_full_next & hold_full_next & win_fire;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_q <= 1'b0;
    end else begin
      fill_ready_q <= credit_ok & ~init_block & ~flow_block;
    end
  end

  assign fill_ready = fill_ready_q;

  // Array init starts once only the held transfer remains
  assign drained = (inflight_q == {3'd0, p0_data_beat});

  // ---------------------------------------------------------------------------
  // Lines in flight
  // ---------------------------------------------------------------------------
  assign p0_line_valid   = p0_data_beat;
  assign p0_line         = {p0_set_q, p0_way_q};
  assign hold_line_valid = hold_valid_q;
  assign hold_line       = {hold_tag_q[TAG_SET_LSB +: SET_W], hold_tag_q[TAG_WAY_LSB +: WAY_W]};

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      p0_overrun: assert (!accept || !p0_valid_q || p0_leave);
      credit_limit: assert (inflight_q <= 4'(FILL_CREDITS));
    end
  end

endmodule

`default_nettype wire
