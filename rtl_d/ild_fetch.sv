// -----------------------------------------------------------------------------
// ild_fetch.sv  Fetch port pipeline, F0 to F4
// -----------------------------------------------------------------------------

`default_nettype none

module ild_fetch
  import ild_pkg::*;
#(
  parameter int NUM_SLOTS = 14
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        active,

  // Fetch pins
  input  logic                        fetch_valid,
  input  logic [SET_W-1:0]            fetch_set,
  input  logic [WAY_W-1:0]            fetch_way,
  input  logic [5:0]                  fetch_offset,

  // Lines in flight
  input  logic [NUM_SLOTS-1:0]        busy_valid,
  input  logic [NUM_SLOTS*LINE_W-1:0] busy_line,
  input  logic                        marks_valid,

  // Array read
  output logic                        rd_en,
  output logic [WAY_W-1:0]            rd_way,
  output logic [ARRAY_AW-1:0]         rd_addr,
  output logic [NUM_WAYS-1:0]         rd_way_busy,
  output logic [NUM_WAYS-1:0]         rd_way_request,
  input  logic [NUM_WAYS*MARK_W-1:0]  rd_data_e,
  input  logic [NUM_WAYS*MARK_W-1:0]  rd_data_o,

  // Decoder pins
  output logic                        dec_valid,
  output logic [31:0]                 dec_begin,
  output logic [31:0]                 dec_end,
  output logic [31:0]                 dec_prefix,
  output logic [19:0]                 dec_start,
  output logic [3:0]                  dec_start_valid,
  output logic                        dec_parity_err,
  output logic                        dec_stale,

  // Parity error capture
  output logic                        par_err,
  output logic                        par_upper,
  output logic [WAY_W-1:0]            par_way,
  output logic                        par_half,
  output logic [SET_W-1:0]            par_set,
  output logic                        par_err_late
);

  // ---------------------------------------------------------------------------
  // F0: input registers
  // ---------------------------------------------------------------------------
  logic             f0_clk;
  logic             f0_valid_q;
  logic [SET_W-1:0] f0_set_q;
  logic [WAY_W-1:0] f0_way_q;
  logic [5:0]       f0_offset_q;

  // Requests are dropped until the block is out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f0_valid_q <= 1'b0;
    end
    else begin
      f0_valid_q <= fetch_valid & active;
    end
  end

  ild_clock_gate u_f0_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (f0_clk)
  );

  always_ff @(posedge f0_clk) begin
    f0_set_q    <= fetch_set;
    f0_way_q    <= fetch_way;
    f0_offset_q <= fetch_offset;
  end

  // ---------------------------------------------------------------------------
  // F1: stale compare, way arbitration, array address
  // ---------------------------------------------------------------------------
  logic [LINE_W-1:0]    f0_line;
  logic [NUM_SLOTS-1:0] slot_match;
  logic                 stale;
  logic [NUM_WAYS-1:0]  way_onehot;

  assign f0_line = {f0_set_q, f0_way_q};

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_match[s] = busy_valid[s] & (busy_line[s * LINE_W +: LINE_W] == f0_line);
    end
  end

  assign stale = ~marks_valid | (|slot_match);

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      way_onehot[w] = f0_way_q == WAY_W'(w);
    end
  end

  // A stale fetch leaves its way to the write buffer.
  assign rd_en       = f0_valid_q & ~stale;
  assign rd_way      = f0_way_q;
  assign rd_addr     = {f0_set_q, f0_offset_q[5]};
  assign rd_way_busy = way_onehot & {NUM_WAYS{rd_en}};

  // Ways that may be read this cycle, from registers only, for the array
  // clock gates
  assign rd_way_request = way_onehot & {NUM_WAYS{f0_valid_q}};

  // F1 registers
  logic                f1_clk;
  logic                f1_valid_q;
  logic                f1_read_q;
  logic [NUM_WAYS-1:0] f1_select_q;
  logic [5:0]          f1_offset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid_q <= 1'b0;
      f1_read_q  <= 1'b0;
    end
    else begin
      f1_valid_q <= f0_valid_q;
      f1_read_q  <= rd_en;
    end
  end

  ild_clock_gate u_f1_gate (
    .clk         (clk),
    .enable      (f0_valid_q),
    .test_enable (scan_en),
    .gated_clk   (f1_clk)
  );

  always_ff @(posedge f1_clk) begin
    f1_select_q <= way_onehot;
    f1_offset_q <= f0_offset_q;
  end

  // PARERR's set is copied to F2 beside its fetch, because the next fetch
  // reloads F0. The copies need no enable, since the pipeline never stalls.
  logic [SET_W-1:0] f1_set_q;
  logic [SET_W-1:0] f2_set_q;

  always_ff @(posedge clk) begin
    f1_set_q <= f0_set_q;
    f2_set_q <= f1_set_q;
  end

  // ---------------------------------------------------------------------------
  // F2: way multiplexer, read register
  // ---------------------------------------------------------------------------
  // Ways 0 to 3 and 4 to 7 are selected in two halves, each with its own half
  // of the one-hot select. The half that does not hold the way returns zero,
  // so an OR takes the place of the final 2:1.
  logic [MARK_W-1:0] pair_word_e [2];
  logic [MARK_W-1:0] pair_word_o [2];
  logic [MARK_W-1:0] read_word_e;
  logic [MARK_W-1:0] read_word_o;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_word_e[p] = '0;
      pair_word_o[p] = '0;
      for (int w = 4 * p; w < 4 * p + 4; w++) begin
        pair_word_e[p] = pair_word_e[p] | ({MARK_W{f1_select_q[w]}} & rd_data_e[w * MARK_W +: MARK_W]);
        pair_word_o[p] = pair_word_o[p] | ({MARK_W{f1_select_q[w]}} & rd_data_o[w * MARK_W +: MARK_W]);
      end
    end
  end

  assign read_word_e = pair_word_e[0] | pair_word_e[1];
  assign read_word_o = pair_word_o[0] | pair_word_o[1];

  // The arrays' outputs are unknown after a cycle without a read, so the
  // read register loads only behind a read.
  logic              f2_clk;
  logic              f2_valid_q;
  logic              f2_read_q;
  logic [MARK_W-1:0] f2_word_e_q;
  logic [MARK_W-1:0] f2_word_o_q;
  logic [4:0]        f2_offset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid_q <= 1'b0;
      f2_read_q  <= 1'b0;
    end
    else begin
      f2_valid_q <= f1_valid_q;
      f2_read_q  <= f1_read_q;
    end
  end

  ild_clock_gate u_f2_gate (
    .clk         (clk),
    .enable      (f1_read_q),
    .test_enable (scan_en),
    .gated_clk   (f2_clk)
  );

  always_ff @(posedge f2_clk) begin
    f2_word_e_q <= read_word_e;
    f2_word_o_q <= read_word_o;
    f2_offset_q <= f1_offset_q[4:0];
  end

  // ---------------------------------------------------------------------------
  // F3: parity check, start extraction
  // ---------------------------------------------------------------------------
  logic [31:0] window_begin;
  logic [31:0] window_end;
  logic [31:0] window_prefix;
  logic [31:0] window_parity;
  logic [31:0] byte_parity_err;
  logic [19:0] start_position;
  logic [3:0]  start_valid;

  // Window bytes 0 to 15 come from E, 16 to 31 from O
  assign window_begin  = {f2_word_o_q[MARK_BEGIN_LSB  +: 16], f2_word_e_q[MARK_BEGIN_LSB  +: 16]};
  assign window_end    = {f2_word_o_q[MARK_END_LSB    +: 16], f2_word_e_q[MARK_END_LSB    +: 16]};
  assign window_prefix = {f2_word_o_q[MARK_PREFIX_LSB +: 16], f2_word_e_q[MARK_PREFIX_LSB +: 16]};
  assign window_parity = {f2_word_o_q[MARK_PARITY_LSB +: 16], f2_word_e_q[MARK_PARITY_LSB +: 16]};

  assign byte_parity_err = window_begin ^ window_end ^ window_prefix ^ window_parity;

  ild_start_extract u_start_extract (
    .begin_marks    (window_begin),
    .end_marks      (window_end),
    .prefix_marks   (window_prefix),
    .offset         (f2_offset_q),
    .start_position (start_position),
    .start_valid    (start_valid)
  );

  // F3 registers
  logic        f3_clk;
  logic        f3_valid_q;
  logic        f3_read_q;
  logic [31:0] f3_begin_q;
  logic [31:0] f3_end_q;
  logic [31:0] f3_prefix_q;
  logic [19:0] f3_start_q;
  logic [3:0]  f3_start_valid_q;
  logic        f3_parity_err_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f3_valid_q <= 1'b0;
      f3_read_q  <= 1'b0;
    end
    else begin
      f3_valid_q <= f2_valid_q;
      f3_read_q  <= f2_read_q;
    end
  end

  ild_clock_gate u_f3_gate (
    .clk         (clk),
    .enable      (f2_read_q),
    .test_enable (scan_en),
    .gated_clk   (f3_clk)
  );

  always_ff @(posedge f3_clk) begin
    f3_begin_q       <= window_begin;
    f3_end_q         <= window_end;
    f3_prefix_q      <= window_prefix;
    f3_start_q       <= start_position;
    f3_start_valid_q <= start_valid;
    f3_parity_err_q  <= |byte_parity_err;
  end

  // ---------------------------------------------------------------------------
  // F4: output registers
  // ---------------------------------------------------------------------------
  // Marks, starts and parity stay zero for a stale answer and between answers.
  logic        dec_valid_q;
  logic [31:0] dec_begin_q;
  logic [31:0] dec_end_q;
  logic [31:0] dec_prefix_q;
  logic [19:0] dec_start_q;
  logic [3:0]  dec_start_valid_q;
  logic        dec_parity_err_q;
  logic        dec_stale_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid_q       <= 1'b0;
      dec_begin_q       <= '0;
      dec_end_q         <= '0;
      dec_prefix_q      <= '0;
      dec_start_q       <= '0;
      dec_start_valid_q <= '0;
      dec_parity_err_q  <= 1'b0;
      dec_stale_q       <= 1'b0;
    end
    else begin
      dec_valid_q       <= f3_valid_q;
      dec_begin_q       <= f3_begin_q & {32{f3_read_q}};
      dec_end_q         <= f3_end_q & {32{f3_read_q}};
      dec_prefix_q      <= f3_prefix_q & {32{f3_read_q}};
      dec_start_q       <= f3_start_q & {20{f3_read_q}};
      dec_start_valid_q <= f3_start_valid_q & {4{f3_read_q}};
      dec_parity_err_q  <= f3_parity_err_q & f3_read_q;
      dec_stale_q       <= f3_valid_q & ~f3_read_q;
    end
  end

  assign dec_valid       = dec_valid_q;
  assign dec_begin       = dec_begin_q;
  assign dec_end         = dec_end_q;
  assign dec_prefix      = dec_prefix_q;
  assign dec_start       = dec_start_q;
  assign dec_start_valid = dec_start_valid_q;
  assign dec_parity_err  = dec_parity_err_q;
  assign dec_stale       = dec_stale_q;

  // ---------------------------------------------------------------------------
  // Parity error capture
  // ---------------------------------------------------------------------------
  // The error is known in F3, the way and window half of a fetch only up to
  // F2, so PARERR takes them one cycle ahead of the error.
  always_comb begin
    par_way = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      par_way |= WAY_W'(w) & {WAY_W{f1_select_q[w]}};
    end
  end

  assign par_half     = f1_offset_q[5];
  assign par_err      = f2_read_q & (|byte_parity_err);
  assign par_upper    = ~(|byte_parity_err[15:0]);

  // The set of the fetch in F3, whose error the next edge captures, and the
  // error of the fetch that left F3 at the last edge
  assign par_set      = f2_set_q;
  assign par_err_late = f3_read_q & f3_parity_err_q;

endmodule

`default_nettype wire
