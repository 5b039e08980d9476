// -----------------------------------------------------------------------------
// ild_mark_gen.sv  Begin, end, prefix and parity marks
// -----------------------------------------------------------------------------

`default_nettype none

module ild_mark_gen
  import ild_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Resolver P4 register
  input  logic                    in_valid,
  input  logic [TAG_W-1:0]        in_tag,
  input  logic [BEAT_BYTES-1:0]   in_start,
  input  logic [3:0]              in_carry,
  input  logic [4*BEAT_BYTES-1:0] in_npfx,
  input  logic [BEAT_BYTES-1:0]   in_far,
  input  logic [BEAT_BYTES-1:0]   in_ovf,

  // Mark words to the write buffer
  output logic                    mk_valid,
  output logic [TAG_W-1:0]        mk_tag,
  output logic [MARK_W-1:0]       mk_word_e,
  output logic [MARK_W-1:0]       mk_word_o
);

  // An instruction has at most eight prefix bytes, so the prefixes of the
  // last start reach at most seven bytes into the next beat.
  localparam int MAX_PREFIX = 8;
  localparam int CARRY_W    = MAX_PREFIX - 1;
  localparam int HALF       = BEAT_BYTES / 2;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic                           use_entry;
  logic                           entry_none;
  logic [4:0]                     entry_pos;
  logic                           chained;

  logic [BEAT_BYTES-1:0]          before_entry;
  logic [BEAT_BYTES-1:0]          stopped;
  logic [BEAT_BYTES-1:0]          unresolved;
  logic [BEAT_BYTES+CARRY_W-1:0]  prefix_run;
  logic [CARRY_W-1:0]             prefix_carry_q;

  logic [BEAT_BYTES-1:0]          decoded_begin;
  logic [BEAT_BYTES-1:0]          decoded_end;
  logic [BEAT_BYTES-1:0]          decoded_prefix;
  logic [BEAT_BYTES-1:0]          decoded_parity;
  logic [BEAT_BYTES-1:0]          parity_flip;

  logic [BEAT_BYTES-1:0]          begin_mark;
  logic [BEAT_BYTES-1:0]          end_mark;
  logic [BEAT_BYTES-1:0]          prefix_mark;
  logic [BEAT_BYTES-1:0]          parity_mark;

  // ---------------------------------------------------------------------------
  // Beat kind
  // ---------------------------------------------------------------------------
  assign use_entry  = in_tag[TAG_USE_ENTRY];
  assign entry_none = in_tag[TAG_ENTRY_NONE];
  assign entry_pos  = in_tag[TAG_ENTRY_POS_LSB +: TAG_ENTRY_POS_W];
  assign chained    = ~use_entry;

  // ---------------------------------------------------------------------------
  // Unresolved bytes
  // ---------------------------------------------------------------------------
  // Bytes ahead of an entry point were never decoded. They carry the
  // unresolved code, so that a later fetch there does not take them for the
  // interior of an instruction. Byte 31 is never ahead of an entry, so its
  // compare is constant by design.
  /* verilator lint_off CMPCONST */
  for (genvar i = 0; i < BEAT_BYTES; i++) begin : g_entry
    assign before_entry[i] = use_entry & (entry_none | (5'(i) < entry_pos));
  end
  /* verilator lint_on CMPCONST */

  // Every byte from the first overflow start on carries the unresolved code.
  // The prefix carry of such a beat is never used, because the beat behind
  // it restarts at its entry or is unresolved in full.
  assign stopped[0] = in_start[0] & in_ovf[0];

  for (genvar i = 1; i < BEAT_BYTES; i++) begin : g_stopped
    assign stopped[i] = stopped[i-1] | (in_start[i] & in_ovf[i]);
  end

  assign unresolved = before_entry | stopped;

  // ---------------------------------------------------------------------------
  // Begin and end
  // ---------------------------------------------------------------------------
  // The byte before an entry point is unresolved, so its end mark needs no
  // exception here.
  assign decoded_begin = in_start;

  assign decoded_end[BEAT_BYTES-2:0] = in_start[BEAT_BYTES-1:1];

  // A far start lies at byte 22 or later and steps 15 bytes, so it never
  // ends the chain at byte 31 and needs no term here.
  assign decoded_end[BEAT_BYTES-1] = (in_carry == 4'd0);

  // ---------------------------------------------------------------------------
  // Prefix
  // ---------------------------------------------------------------------------
  // Bit i of the run is set when byte i lies among the prefix bytes of a
  // start that is not far. Bits 32 and up spill into the next beat. Prefix
  // bytes lie inside their own instruction, so only the last start can spill.
  always_comb begin
    prefix_run = '0;
    for (int j = 0; j < BEAT_BYTES; j++) begin
      for (int d = 0; d < MAX_PREFIX; d++) begin
        prefix_run[j+d] |= in_start[j] & ~in_far[j] & (in_npfx[4*j +: 4] > 4'(d));
      end
    end
  end

  assign decoded_prefix = prefix_run[BEAT_BYTES-1:0]
                        | {{(BEAT_BYTES-CARRY_W){1'b0}}, prefix_carry_q & {CARRY_W{chained}}};

  // Prefix carry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_carry_q <= '0;
    end else if (in_valid) begin
      prefix_carry_q <= prefix_run[BEAT_BYTES +: CARRY_W];
    end
  end

  // ---------------------------------------------------------------------------
  // Parity
  // ---------------------------------------------------------------------------
  always_comb begin
    parity_flip       = '0;
    parity_flip[0]    = in_tag[TAG_PARITY_INJECT];
    parity_flip[HALF] = in_tag[TAG_PARITY_INJECT];
  end

  assign decoded_parity = decoded_begin ^ decoded_end ^ decoded_prefix ^ parity_flip;

  // ---------------------------------------------------------------------------
  // Unresolved code
  // ---------------------------------------------------------------------------
  // Three set marks give parity 1, inverted where injection applies
  assign begin_mark  = decoded_begin  | unresolved;
  assign end_mark    = decoded_end    | unresolved;
  assign prefix_mark = decoded_prefix | unresolved;
  assign parity_mark = (unresolved & ~parity_flip) | (~unresolved & decoded_parity);

  // ---------------------------------------------------------------------------
  // Mark words
  // ---------------------------------------------------------------------------
  assign mk_valid  = in_valid;
  assign mk_tag    = in_tag;
  assign mk_word_e = {parity_mark[HALF-1:0], prefix_mark[HALF-1:0],
                      end_mark[HALF-1:0], begin_mark[HALF-1:0]};
  assign mk_word_o = {parity_mark[BEAT_BYTES-1:HALF], prefix_mark[BEAT_BYTES-1:HALF],
                      end_mark[BEAT_BYTES-1:HALF], begin_mark[BEAT_BYTES-1:HALF]};

endmodule

`default_nettype wire
