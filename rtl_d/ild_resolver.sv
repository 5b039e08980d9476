// -----------------------------------------------------------------------------
// ild_resolver.sv  Start-chain resolver, composition and loop
// -----------------------------------------------------------------------------

`default_nettype none

module ild_resolver
  import ild_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Calculator results (P2 register)
  input  logic                    in_valid,
  input  logic [TAG_W-1:0]        in_tag,
  input  logic [4*BEAT_BYTES-1:0] in_code,
  input  logic [4*BEAT_BYTES-1:0] in_npfx,
  input  logic [BEAT_BYTES-1:0]   in_far,

  // P3 register, for the stale compare
  output logic                    p3_valid,
  output logic [TAG_W-1:0]        p3_tag,

  // P4 register
  output logic                    out_valid,
  output logic [TAG_W-1:0]        out_tag,
  output logic [BEAT_BYTES-1:0]   out_start,
  output logic [3:0]              out_carry,
  output logic [4*BEAT_BYTES-1:0] out_npfx,
  output logic [BEAT_BYTES-1:0]   out_far,
  output logic [BEAT_BYTES-1:0]   out_ovf
);

  localparam int ROWS   = 16;
  localparam int LEVELS = 5;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic                          p3_clk;
  logic                          p3_valid_q;
  logic [TAG_W-1:0]              p3_tag_q;
  logic [3:0]                    p3_exit_q [ROWS];
  logic [ROWS-1:0]               p3_high_start_q;
  logic [3:0]                    p3_high_exit_q;
  logic [4*BEAT_BYTES-1:0]       p3_npfx_q;
  logic [BEAT_BYTES-1:0]         p3_far_q;
  logic [BEAT_BYTES-1:0]         p3_ovf_q;

  logic [3:0]                    entry_low;
  logic [ROWS-1:0]               high_start;
  logic [3:0]                    high_exit;
  logic [BEAT_BYTES-1:0]         code_zero;

  logic [BEAT_BYTES-1:0]         row_start [ROWS];
  logic [4:0]                    p3_entry_pos;
  logic                          take_chain;
  logic                          take_entry;
  logic                          carry_lost;
  logic                          entry_late;
  logic                          restart;
  logic                          unresolved;
  logic [ROWS-1:0]               chain_sel;
  logic [ROWS-1:0]               entry_sel;
  logic                          entry_high;
  logic [BEAT_BYTES-1:0]         chain_start;
  logic [3:0]                    chain_carry;
  logic [BEAT_BYTES-1:0]         entry_start;
  logic [3:0]                    entry_carry;
  logic [TAG_W-1:0]              next_tag;
  logic [BEAT_BYTES-1:0]         next_start;
  logic [3:0]                    next_carry;
  logic [BEAT_BYTES-1:0]         next_ovf;

  logic                          p4_clk;
  logic                          p4_valid_q;
  logic [TAG_W-1:0]              p4_tag_q;
  logic [BEAT_BYTES-1:0]         p4_start_q;
  logic [3:0]                    carry_q;
  logic [4*BEAT_BYTES-1:0]       p4_npfx_q;
  logic [BEAT_BYTES-1:0]         p4_far_q;
  logic [BEAT_BYTES-1:0]         p4_ovf_q;

  // ---------------------------------------------------------------------------
  // P3 composition
  // ---------------------------------------------------------------------------
  // Level l holds segments of 2**l bytes. Row r of a segment is the chain that
  // enters it r bytes past its first byte: the start bits inside the segment
  // and the exit, the first chain position past the segment less its size.
  // Rows at or past the segment size skip it, so they are constants, and the
  // selections below fold them away.
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int SIZE = 1 << l;
    localparam int SEGS = BEAT_BYTES >> l;
    localparam int HALF = SIZE / 2;

    logic [SIZE-1:0] start [SEGS][ROWS];
    logic [3:0]      exit  [SEGS][ROWS];

    for (genvar s = 0; s < SEGS; s++) begin : g_seg
      for (genvar r = 0; r < ROWS; r++) begin : g_row
        if (l == 0) begin : g_leaf
          // Code 0 wraps to an exit of 15, the 16-byte step
          if (r == 0) begin : g_start
            assign start[s][r] = 1'b1;
            assign exit[s][r]  = in_code[4*s +: 4] - 4'd1;
          end else begin : g_skip
            assign start[s][r] = 1'b0;
            assign exit[s][r]  = 4'(r - 1);
          end
        end else if (r >= HALF) begin : g_skip
          assign start[s][r] = {g_level[l-1].start[2*s+1][r-HALF], {HALF{1'b0}}};
          assign exit[s][r]  = g_level[l-1].exit[2*s+1][r-HALF];
        end else begin : g_join
          logic [3:0]      left_exit;
          logic [HALF-1:0] right_start;
          logic [3:0]      right_exit;

          assign left_exit = g_level[l-1].exit[2*s][r];

          always_comb begin
            right_start = '0;
            right_exit  = '0;
            for (int k = 0; k < ROWS; k++) begin
              right_start |= g_level[l-1].start[2*s+1][k] & {HALF{left_exit == 4'(k)}};
              right_exit  |= g_level[l-1].exit[2*s+1][k]  & {4{left_exit == 4'(k)}};
            end
          end

          assign start[s][r] = {right_start, g_level[l-1].start[2*s][r]};
          assign exit[s][r]  = right_exit;
        end
      end
    end
  end

  // Entry in the upper half
  // The rows of bytes 16 to 31 settle one level before the beat's rows, so
  // this selection runs beside the last level. Entries 0 to 15 are the
  // carry rows themselves and are picked in P4.
  assign entry_low = in_tag[TAG_ENTRY_POS_LSB +: 4];

  always_comb begin
    high_start = '0;
    high_exit  = '0;
    for (int k = 0; k < ROWS; k++) begin
      high_start |= g_level[LEVELS-1].start[1][k] & {ROWS{entry_low == 4'(k)}};
      high_exit  |= g_level[LEVELS-1].exit[1][k]  & {4{entry_low == 4'(k)}};
    end
  end

  // Overflow flags
  for (genvar j = 0; j < BEAT_BYTES; j++) begin : g_code_zero
    assign code_zero[j] = (in_code[4*j +: 4] == 4'd0);
  end

  // ---------------------------------------------------------------------------
  // P3 register
  // ---------------------------------------------------------------------------
  ild_clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid_q <= 1'b0;
    end else begin
      p3_valid_q <= in_valid;
    end
  end

  always_ff @(posedge p3_clk) begin
    p3_tag_q        <= in_tag;
    p3_high_start_q <= high_start;
    p3_high_exit_q  <= high_exit;
    p3_npfx_q       <= in_npfx;
    p3_far_q        <= in_far;
    p3_ovf_q        <= code_zero;
  end

  // Row r always starts at byte r and has no start below it, so only the
  // bits above r are stored.
  for (genvar r = 0; r < ROWS; r++) begin : g_row_q
    logic [BEAT_BYTES-r-2:0] tail_q;

    always_ff @(posedge p3_clk) begin
      tail_q       <= g_level[LEVELS].start[0][r][BEAT_BYTES-1:r+1];
      p3_exit_q[r] <= g_level[LEVELS].exit[0][r];
    end

    if (r == 0) begin : g_first
      assign row_start[r] = {tail_q, 1'b1};
    end else begin : g_later
      assign row_start[r] = {tail_q, 1'b1, {r{1'b0}}};
    end
  end

  // ---------------------------------------------------------------------------
  // P4 loop
  // ---------------------------------------------------------------------------
  // The row of the registered carry and the row of the entry byte are
  // selected side by side, and the beat's kind picks one. A beat with no
  // entry in it picks neither and gets no start.
  assign p3_entry_pos = p3_tag_q[TAG_ENTRY_POS_LSB +: TAG_ENTRY_POS_W];

  // Chain stop
  // The beat in P4 has lost the carry when its chain reached an overflow
  // start, which includes a beat written unresolved in full (start and
  // overflow forced at byte 0). A chained beat 0 then restarts at its entry
  // and a chained beat 1 is written unresolved. A restarted beat 0 whose
  // entry lies in beat 1 leaves that entry to the beat 1 behind it.
  assign carry_lost = |(p4_start_q & p4_ovf_q);
  assign entry_late = p4_tag_q[TAG_USE_ENTRY] & p4_tag_q[TAG_ENTRY_NONE];
  assign restart    = ~p3_tag_q[TAG_USE_ENTRY] & ((carry_lost & ~p3_tag_q[TAG_BEAT]) | entry_late);
  assign unresolved = ~p3_tag_q[TAG_USE_ENTRY] & carry_lost & p3_tag_q[TAG_BEAT];

  assign take_chain = ~p3_tag_q[TAG_USE_ENTRY] & ~carry_lost & ~entry_late;
  assign take_entry = (p3_tag_q[TAG_USE_ENTRY] | restart) & ~p3_tag_q[TAG_ENTRY_NONE];

  for (genvar k = 0; k < ROWS; k++) begin : g_sel
    assign chain_sel[k] = (carry_q == 4'(k));
    assign entry_sel[k] = ~p3_entry_pos[4] & (p3_entry_pos[3:0] == 4'(k));
  end

  assign entry_high = p3_entry_pos[4];

  always_comb begin
    chain_start = '0;
    chain_carry = '0;
    entry_start = {p3_high_start_q, {ROWS{1'b0}}} & {BEAT_BYTES{entry_high}};
    entry_carry = p3_high_exit_q & {4{entry_high}};
    for (int k = 0; k < ROWS; k++) begin
      chain_start |= row_start[k] & {BEAT_BYTES{chain_sel[k]}};
      chain_carry |= p3_exit_q[k] & {4{chain_sel[k]}};
      entry_start |= row_start[k] & {BEAT_BYTES{entry_sel[k]}};
      entry_carry |= p3_exit_q[k] & {4{entry_sel[k]}};
    end
  end

  // Row pick
  // A chained beat 1 that has lost the carry gets a start with an overflow at
  // byte 0, which writes it unresolved in full.
  assign next_start = (chain_start & {BEAT_BYTES{take_chain}})
                    | (entry_start & {BEAT_BYTES{take_entry}})
                    | BEAT_BYTES'(unresolved);
  assign next_carry = (chain_carry & {4{take_chain}}) | (entry_carry & {4{take_entry}});
  assign next_ovf   = p3_ovf_q | BEAT_BYTES'(unresolved);

  // A restarted beat is marked as one that takes its entry
  always_comb begin
    next_tag                = p3_tag_q;
    next_tag[TAG_USE_ENTRY] = p3_tag_q[TAG_USE_ENTRY] | restart;
  end

  // ---------------------------------------------------------------------------
  // P4 register
  // ---------------------------------------------------------------------------
  // carry_q is loaded only by a beat, so it holds the carry of the last beat
  // for the next one however long the gap between them.
  ild_clock_gate u_p4_gate (
    .clk         (clk),
    .enable      (p3_valid_q),
    .test_enable (scan_en),
    .gated_clk   (p4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid_q <= 1'b0;
    end else begin
      p4_valid_q <= p3_valid_q;
    end
  end

  always_ff @(posedge p4_clk) begin
    p4_tag_q   <= next_tag;
    p4_start_q <= next_start;
    carry_q    <= next_carry;
    p4_npfx_q  <= p3_npfx_q;
    p4_far_q   <= p3_far_q;
    p4_ovf_q   <= next_ovf;
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign p3_valid  = p3_valid_q;
  assign p3_tag    = p3_tag_q;
  assign out_valid = p4_valid_q;
  assign out_tag   = p4_tag_q;
  assign out_start = p4_start_q;
  assign out_carry = carry_q;
  assign out_npfx  = p4_npfx_q;
  assign out_far   = p4_far_q;
  assign out_ovf   = p4_ovf_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The step of a far start is 15 only because its code is 15
  for (genvar j = 0; j < BEAT_BYTES; j++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n && in_valid && in_far[j]) begin
        far_code: assert (in_code[4*j +: 4] == 4'd15);
      end
    end
  end

endmodule

`default_nettype wire
