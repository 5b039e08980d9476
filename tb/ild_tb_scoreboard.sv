// -----------------------------------------------------------------------------
// ild_tb_scoreboard.sv  Expected marks, registers and answer checks
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package ild_tb_scoreboard_pkg;

  import ild_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Timing of the fill pipeline
  // ---------------------------------------------------------------------------
  // A beat stays unwritten for at least 7 edges after its acceptance and 6
  // after its successor arrives. Once ready it is written within 7 pipeline
  // edges, 7 more for older beats in the buffer, and every edge its way is
  // read by a fetch.
  localparam longint RESIDENT_AFTER_ACCEPT = 7;
  localparam longint RESIDENT_AFTER_READY  = 6;
  localparam longint SETTLE_FREE_CYCLES    = 14;
  localparam longint HISTORY               = 8192;

  // MARKS_VALID as a fetch sees it. MV_INIT holds from the edge at which an
  // init executes up to its response.
  localparam int MV_CLEAR = 0;
  localparam int MV_SET   = 1;
  localparam int MV_INIT  = 2;

  // PARERR takes an error at the edge that ends F3, which is edge n+3 for a
  // fetch presented in cycle n
  localparam longint PARERR_CAPTURE = 3;

  // parerr: the value is PARERR as the packet found it, known only when the
  // response comes. clears: a write of 1 to PARERR bit 0.
  typedef struct {
    logic [15:0] value;
    longint      accepted;
    longint      deadline;
    bit          optional;
    bit          any_value;
    bit          init;
    bit          parerr;
    bit          clears;
    string       what;
  } response_t;

  typedef struct {
    longint      cycle;
    int          set;
    int          way;
    int          offset;
    bit          must_check;
    int          marks_valid;
    int          init_serial;
    bit          known;
    logic [63:0] word_e;
    logic [63:0] word_o;
    longint      accepted[2];
    longint      ready[2];
  } fetch_exp_t;

  class ild_scoreboard;
    // stepping_b: the B stepping's marks and PARERR, in the B and C
    // steppings. stepping_c: PARERR's SET and OVERFLOW as well.
    bit          stepping_b;
    bit          stepping_c;

    // The kit's array model ORs every write into the old word, where a real
    // array and the sign-off simulation overwrite it. Set only for runs on
    // the kit's model.
    bit          array_or;

    // Array contents as seen by the fetch port, and as they were before the
    // last init for fetches presented with its packet
    logic [63:0] word_e    [NUM_SETS][NUM_WAYS][2];
    logic [63:0] word_o    [NUM_SETS][NUM_WAYS][2];
    bit          known     [NUM_SETS][NUM_WAYS][2];
    logic [63:0] old_e     [NUM_SETS][NUM_WAYS][2];
    logic [63:0] old_o     [NUM_SETS][NUM_WAYS][2];
    bit          old_known [NUM_SETS][NUM_WAYS][2];

    // Beats in flight: acceptance and the arrival of their successor
    longint      accepted_at [NUM_SETS][NUM_WAYS][2];
    longint      ready_at    [NUM_SETS][NUM_WAYS][2];
    bit          awaiting;
    int          await_set;
    int          await_way;
    int          await_beat;
    bit          line_open;
    int          open_set;
    int          open_way;

    // MARKS_VALID and array init. An init accepted at edge a executes at
    // edge a+1. MARKS_VALID is set again at the edge that raises rsp_valid,
    // so a fetch accepted at that edge is answered with marks.
    int          marks_valid;
    int          valid_before_init;
    bit          init_pending;
    longint      init_accepted;
    int          init_serial;
    int          init_done_serial;
    longint      init_done_cycle;

    // Registers
    int          mode_reg;
    int          chicken_reg;
    int          status_reg;
    bit          parerr_valid;
    int          parerr_way;
    int          parerr_quarter;
    int          parerr_set;
    bit          parerr_overflow;
    longint      overflow_edge;
    longint      parerr_clear_edge;
    longint      parerr_reset_edge;

    // Reset
    bit          in_reset;
    longint      reset_cycle;
    bit          released;
    longint      release_cycle;
    bit          active;
    longint      active_from;

    // Expected answers
    response_t   responses[$];
    fetch_exp_t  fetches[$];

    // Cycles in which each way was free of fetch reads, cumulative
    longint      free_sum [NUM_WAYS][HISTORY];
    longint      accounted;

    // Results of the last answer
    longint      last_answer_cycle;
    bit          last_answer_stale;
    bit          last_answer_ok;
    fetch_exp_t  last_answer;
    int unsigned answers;
    int unsigned stale_answers;
    int unsigned responses_seen;
    longint      max_latency;

    function new(bit stepping_b, bit stepping_c, bit array_or);
      this.stepping_b = stepping_b;
      this.stepping_c = stepping_c;
      this.array_or   = array_or;
      for (int s = 0; s < NUM_SETS; s++)
        for (int w = 0; w < NUM_WAYS; w++)
          for (int b = 0; b < 2; b++) begin
            word_e[s][w][b]      = '0;
            word_o[s][w][b]      = '0;
            known[s][w][b]       = array_or;
            old_e[s][w][b]       = '0;
            old_o[s][w][b]       = '0;
            old_known[s][w][b]   = 0;
            accepted_at[s][w][b] = -1;
            ready_at[s][w][b]    = -1;
          end
      for (int w = 0; w < NUM_WAYS; w++)
        for (int i = 0; i < int'(HISTORY); i++)
          free_sum[w][i] = 0;
      awaiting          = 0;
      await_set         = 0;
      await_way         = 0;
      await_beat        = 0;
      line_open         = 0;
      open_set          = 0;
      open_way          = 0;
      marks_valid       = MV_CLEAR;
      valid_before_init = MV_CLEAR;
      init_pending      = 0;
      init_accepted     = 0;
      init_serial       = 0;
      init_done_serial  = -1;
      init_done_cycle   = -1;
      mode_reg          = MODE_RESET;
      chicken_reg       = 0;
      status_reg        = 0;
      parerr_valid      = 0;
      parerr_way        = 0;
      parerr_quarter    = 0;
      parerr_set        = 0;
      parerr_overflow   = 0;
      overflow_edge     = -1;
      parerr_clear_edge = -1;
      parerr_reset_edge = -1;
      in_reset          = 1;
      reset_cycle       = 0;
      released          = 0;
      release_cycle     = 0;
      active            = 0;
      active_from       = 0;
      accounted         = -1;
      last_answer_cycle = -1000;
      last_answer_stale = 0;
      last_answer_ok    = 0;
      answers           = 0;
      stale_answers     = 0;
      responses_seen    = 0;
      max_latency       = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------
    // A packet executes at the edge before its response is seen, and PARERR
    // is followed edge by edge in the order in which the bench learns of its
    // events. A clear at edge e is known at e+1, before the capture at e is
    // judged with its answer at e+2, and a capture at e-1 is judged in the
    // cycle of that response, ahead of it.
    //
    // The C stepping's OVERFLOW rises at e+1 for an error captured at e, so
    // the capture is judged in the cycle of the response to a read executing
    // at e+1, which must not see it yet. OVERFLOW therefore keeps the edge at
    // which it rose, and a packet executing at edge x sees it only when that
    // edge is before x. A clear executing at e+1 is judged after the capture
    // in the same cycle and clears OVERFLOW again, since it wins at its edge.
    // Whether VALID was set before e is known when the capture is judged, as
    // every capture before e and every clear up to e is.
    //
    // A reset clears PARERR at edge k+2. Answers and responses up to cycle
    // k+2 come from before that edge, so the state is cleared only after
    // them.
    function int parerr_value(longint executed);
      int value;
      if (!stepping_b || !parerr_valid)
        return 0;
      value = (parerr_quarter << 4) | (parerr_way << 1) | 1;
      if (stepping_c) begin
        value |= parerr_set << 7;
        if (parerr_overflow && overflow_edge < executed)
          value |= 1 << 6;
      end
      return value;
    endfunction

    // PARERR is valued when its response comes
    function int register_value(int addr);
      case (addr)
        REG_MODE:    return mode_reg;
        REG_CHICKEN: return chicken_reg;
        REG_STATUS:  return status_reg;
        default:     return 0;
      endcase
    endfunction

    // An error captured at edge e. A clear at e wins, and with VALID set
    // already the error raises OVERFLOW at e+1 instead.
    function void parerr_capture(fetch_exp_t f, int first_bad_byte);
      longint captured;

      captured = f.cycle + PARERR_CAPTURE;
      if (captured == parerr_clear_edge)
        return;
      if (!parerr_valid) begin
        parerr_valid   = 1;
        parerr_way     = f.way;
        parerr_quarter = 2 * (f.offset / 32) + ((first_bad_byte >= 16) ? 1 : 0);
        parerr_set     = f.set;
        bench_note($sformatf("PARERR takes the error of set %0d, way %0d at edge %0d", f.set, f.way, captured));
      end else if (stepping_c && !parerr_overflow) begin
        parerr_overflow = 1;
        overflow_edge   = captured + 1;
        bench_note($sformatf("PARERR OVERFLOW rises at edge %0d", captured + 1));
      end
    endfunction

    function void parerr_clear_all();
      parerr_valid    = 0;
      parerr_overflow = 0;
    endfunction

    function int decode_mode();
      return (mode_reg == 3) ? 2 : mode_reg;
    endfunction

    // -------------------------------------------------------------------------
    // Reset
    // -------------------------------------------------------------------------
    // rst_n is first driven low in cycle k: control registers clear at edge
    // k+2, so answers due up to cycle k+2 still come and none after.
    function void reset_asserted(longint k);
      fetch_exp_t kept[$];

      foreach (fetches[i])
        if (fetches[i].cycle < k - 2)
          kept.push_back(fetches[i]);
      fetches = kept;
      foreach (responses[i])
        if (responses[i].deadline > k + 2) begin
          responses[i].optional = 1;
          responses[i].deadline = k + 2;
        end

      // Arrays keep their contents, except beats that may not have been written
      for (int s = 0; s < NUM_SETS; s++)
        for (int w = 0; w < NUM_WAYS; w++)
          for (int b = 0; b < 2; b++) begin
            if (accepted_at[s][w][b] >= 0 &&
                (ready_at[s][w][b] < 0 || ready_at[s][w][b] + 4 * SETTLE_FREE_CYCLES > k))
              known[s][w][b] = 0;
            accepted_at[s][w][b] = -1;
            ready_at[s][w][b]    = -1;
          end
      awaiting          = 0;
      line_open         = 0;
      marks_valid       = MV_CLEAR;
      init_pending      = 0;
      mode_reg          = MODE_RESET;
      chicken_reg       = 0;
      status_reg        = 0;
      parerr_reset_edge = k + 2;
      in_reset          = 1;
      reset_cycle       = k;
      released          = 0;
      active            = 0;
      bench_note("reset asserted");
    endfunction

    // rst_n is first driven high in cycle j: fill_ready must rise in j+3
    function void reset_released(longint j);
      released      = 1;
      release_cycle = j;
      active_from   = j + 3;
      bench_note("reset released");
    endfunction

    // -------------------------------------------------------------------------
    // Fill channel
    // -------------------------------------------------------------------------
    function void take_successor(longint cycle);
      if (awaiting)
        ready_at[await_set][await_way][await_beat] = cycle;
      awaiting = 0;
    endfunction

    // Returns 0 when the beat was dropped by a reset
    function bit accept_data(fill_item_t item, longint cycle);
      int          s;
      int          w;
      int          b;
      logic [63:0] e;
      logic [63:0] o;

      if (in_reset)
        return 0;
      s = item.set;
      w = item.way;
      b = int'(item.beat);
      take_successor(cycle);

      if (b == 0) begin
        if (line_open)
          bench_error("bench: beat 0 sent before the previous line's beat 1");
        line_open = 1;
        open_set  = s;
        open_way  = w;
      end else begin
        if (!line_open || open_set != s || open_way != w)
          bench_error("bench: beat 1 without its beat 0");
        line_open = 0;
      end
      if (item.mode != decode_mode() || item.no_vex != chicken_reg[2] ||
          item.no_line_chain != chicken_reg[1])
        bench_error($sformatf("bench: line (%0d,%0d) needs MODE %0d CHICKEN %0d%0dx, registers hold %0d %03b",
                              s, w, item.mode, item.no_vex, item.no_line_chain, mode_reg, chicken_reg));

      e = item.word_e;
      o = item.word_o;
      if (chicken_reg[0]) begin
        e = inject_parity(e);
        o = inject_parity(o);
      end
      if (array_or) begin
        e = e | word_e[s][w][b];
        o = o | word_o[s][w][b];
      end
      word_e[s][w][b]      = e;
      word_o[s][w][b]      = o;
      known[s][w][b]       = array_or ? known[s][w][b] : 1'b1;
      accepted_at[s][w][b] = cycle;
      ready_at[s][w][b]    = (b == 1 && !item.seq) ? cycle : -1;
      bench_note($sformatf("beat %0d of line (%0d,%0d) accepted", b, s, w));
      if (b == 0 || item.seq) begin
        awaiting   = 1;
        await_set  = s;
        await_way  = w;
        await_beat = b;
      end
      return 1;
    endfunction

    function void accept_packet(fill_item_t item, longint cycle);
      response_t rsp;

      rsp.accepted  = cycle;
      rsp.deadline  = cycle + RSP_MAX_CYCLES;
      rsp.optional  = 0;
      rsp.any_value = 0;
      rsp.init      = 0;
      rsp.parerr    = 0;
      rsp.clears    = 0;
      rsp.value     = '0;
      rsp.what      = $sformatf("op %0d addr %0d wdata %04h", item.op, item.addr, item.wdata);

      // Packets taken while the reset acts may be answered up to k+2
      if (in_reset) begin
        rsp.optional  = 1;
        rsp.any_value = 1;
        rsp.deadline  = reset_cycle + 2;
        responses.push_back(rsp);
        return;
      end

      // The bench keeps every init to the exact timing of section 5.4
      if (item.op == OP_INIT && awaiting && await_beat == 1)
        bench_error("bench: init packet right behind a beat 1 with fill_seq");
      if (item.op == OP_INIT && init_pending)
        bench_error("bench: init packet accepted while another init runs");
      take_successor(cycle);
      if (line_open)
        bench_error("bench: packet sent between the beats of a line");

      case (item.op)
        OP_WRITE: begin
          case (item.addr)
            REG_MODE:    mode_reg    = int'(item.wdata[1:0]);
            REG_CHICKEN: chicken_reg = int'(item.wdata[2:0]);
            default: ;
          endcase
          rsp.value  = 16'(register_value(item.addr));
          rsp.parerr = (item.addr == REG_PARERR);
          rsp.clears = (item.addr == REG_PARERR) && item.wdata[0];
        end
        OP_READ: begin
          rsp.value  = 16'(register_value(item.addr));
          rsp.parerr = (item.addr == REG_PARERR);
        end
        OP_INIT: begin
          rsp.value    = 16'h0001;
          rsp.init     = 1;
          rsp.deadline = cycle + INIT_MAX_CYCLES;
          start_init(cycle);
        end
        default:
          rsp.value = '0;
      endcase

      bench_note($sformatf("packet accepted: %s", rsp.what));

      // A packet queued behind an init is answered after it
      if (responses.size() != 0 && responses[$].deadline + RSP_MAX_CYCLES > rsp.deadline)
        rsp.deadline = responses[$].deadline + RSP_MAX_CYCLES;
      responses.push_back(rsp);
    endfunction

    // Beats accepted before the packet are written first, then cleared
    function void start_init(longint cycle);
      for (int s = 0; s < NUM_SETS; s++)
        for (int w = 0; w < NUM_WAYS; w++)
          for (int b = 0; b < 2; b++) begin
            old_e[s][w][b]     = word_e[s][w][b];
            old_o[s][w][b]     = word_o[s][w][b];
            old_known[s][w][b] = known[s][w][b];
            if (!array_or) begin
              word_e[s][w][b]  = '0;
              word_o[s][w][b]  = '0;
              known[s][w][b]   = 1;
            end
          end
      valid_before_init = marks_valid;
      marks_valid       = MV_INIT;
      init_pending      = 1;
      init_accepted     = cycle;
      status_reg        = 1;
      init_serial++;
    endfunction

    // -------------------------------------------------------------------------
    // Fetch port
    // -------------------------------------------------------------------------
    function bit fetch_presented(fetch_req_t req, longint cycle);
      fetch_exp_t f;
      int         b;

      if (!active || cycle < active_from)
        return 0;
      b             = req.offset / 32;
      f.cycle       = cycle;
      f.set         = req.set;
      f.way         = req.way;
      f.offset      = req.offset;
      f.must_check  = req.must_check;
      f.marks_valid = marks_valid;
      f.init_serial = init_serial;
      f.known       = known[req.set][req.way][b];
      f.word_e      = word_e[req.set][req.way][b];
      f.word_o      = word_o[req.set][req.way][b];

      // A fetch accepted with the init packet comes before its execution
      if (init_pending && cycle == init_accepted) begin
        f.marks_valid = valid_before_init;
        f.known       = old_known[req.set][req.way][b];
        f.word_e      = old_e[req.set][req.way][b];
        f.word_o      = old_o[req.set][req.way][b];
      end
      for (int i = 0; i < 2; i++) begin
        f.accepted[i] = accepted_at[req.set][req.way][i];
        f.ready[i]    = ready_at[req.set][req.way][i];
      end
      fetches.push_back(f);
      bench_note($sformatf("fetch (%0d,%0d) offset %0d presented, MARKS_VALID state %0d",
                           f.set, f.way, f.offset, f.marks_valid));
      return 1;
    endfunction

    function longint free_at(int way, longint cycle);
      if (cycle < 0)
        return 0;
      return free_sum[way][int'(cycle % HISTORY)];
    endfunction

    // Cycles in [from, to] in which the way was not read by a fetch
    function longint free_cycles(int way, longint from, longint to);
      if (to < from)
        return 0;
      if (to > accounted)
        $fatal(1, "free_cycles asked for cycle %0d, accounted to %0d", to, accounted);
      if (from - 1 <= accounted - HISTORY)
        return to - from + 1;
      return free_at(way, to) - free_at(way, from - 1);
    endfunction

    function void account_cycle(longint cycle, int read_way);
      if (cycle < 0)
        return;
      for (int w = 0; w < NUM_WAYS; w++)
        free_sum[w][int'(cycle % HISTORY)] = free_at(w, cycle - 1) + ((w == read_way) ? 0 : 1);
      accounted = cycle;
    endfunction

    // A fetch presented during an init sees MARKS_VALID set only when it is
    // accepted at the edge that raises the init's response
    function int marks_valid_seen(fetch_exp_t f);
      if (f.marks_valid != MV_INIT)
        return f.marks_valid;
      if (init_done_serial == f.init_serial && f.cycle >= init_done_cycle - 1)
        return MV_SET;
      return MV_INIT;
    endfunction

    // Stale is required while a beat of the line cannot have been written by
    // the end of the request's cycle, and forbidden once every beat must have
    function void classify(fetch_exp_t f, output bit must_stale, output bit must_fresh);
      longint n;
      int     state;

      n          = f.cycle;
      state      = marks_valid_seen(f);
      must_stale = (state != MV_SET);
      must_fresh = (state == MV_SET);
      for (int b = 0; b < 2; b++) begin
        if (f.accepted[b] < 0)
          continue;
        if (f.accepted[b] + RESIDENT_AFTER_ACCEPT > n)
          must_stale = 1;
        if (f.ready[b] < 0 || f.ready[b] + RESIDENT_AFTER_READY > n)
          must_stale = 1;
        if (f.ready[b] < 0 || free_cycles(f.way, f.ready[b] + 1, n) < SETTLE_FREE_CYCLES)
          must_fresh = 0;
      end
    endfunction

    function bit window_matches(outputs_t o, window_t w);
      return o.dec_begin === w.begin_marks && o.dec_end === w.end_marks &&
             o.dec_prefix === w.prefix_marks && o.dec_start === w.starts &&
             o.dec_start_valid === w.start_valid && o.dec_parity_err === w.parity_err;
    endfunction

    function int check_answer(fetch_exp_t f, outputs_t o, longint cycle);
      int unsigned errors_before;
      int          read_way;

      errors_before  = error_count;
      read_way       = judge_answer(f, o, cycle);
      last_answer_ok = (error_count == errors_before);
      return read_way;
    endfunction

    // Returns the way that the answer read, or -1 for a stale answer
    function int judge_answer(fetch_exp_t f, outputs_t o, longint cycle);
      bit      must_stale;
      bit      must_fresh;
      int      state;
      window_t expected;
      string   where;

      where = $sformatf("fetch (set %0d, way %0d, offset %0d) presented in cycle %0d",
                        f.set, f.way, f.offset, f.cycle);
      classify(f, must_stale, must_fresh);
      bench_note($sformatf("%s: answered %s (must be stale %0d, fresh %0d)", where,
                           o.dec_stale ? "stale" : "fresh", must_stale, must_fresh));
      answers++;
      if (cycle - f.cycle > max_latency)
        max_latency = cycle - f.cycle;
      last_answer_cycle = cycle;
      last_answer_stale = o.dec_stale;
      last_answer       = f;

      if (o.dec_stale) begin
        stale_answers++;
        if (must_fresh)
          bench_error({where, ": answered stale, but every beat of the line was written long before and MARKS_VALID is set"});
        if (o.dec_begin !== '0 || o.dec_end !== '0 || o.dec_prefix !== '0 || o.dec_start !== '0 ||
            o.dec_start_valid !== '0 || o.dec_parity_err !== 1'b0)
          bench_error({where, ": stale answer with marks, starts or parity error not 0: ",
                       window_text(o.dec_begin, o.dec_end, o.dec_prefix, o.dec_start,
                                   o.dec_start_valid, o.dec_parity_err)});
        return -1;
      end

      if (must_stale) begin
        state = marks_valid_seen(f);
        if (state == MV_CLEAR)
          bench_error({where, ": answered with marks while MARKS_VALID is clear"});
        else if (state == MV_INIT)
          bench_error({where, $sformatf(": answered with marks, but the init accepted in cycle %0d executed before it",
                                        init_accepted)});
        else
          bench_error({where, ": answered with marks while a beat of the line is still in flight"});
        return f.way;
      end
      // On the kit's array model a beat that a reset may have cut stays unknown
      if (!f.known) begin
        if (array_or)
          bench_note({where, ": contents unknown on the kit's array model, not compared"});
        else
          bench_error({where, ": answered with marks of a line whose contents are unknown"});
        return f.way;
      end

      expected = expected_window(f.word_e, f.word_o, f.offset);
      if (!window_matches(o, expected))
        bench_error({where, ": marks differ\n  expected ",
                     window_text(expected.begin_marks, expected.end_marks, expected.prefix_marks,
                                 expected.starts, expected.start_valid, expected.parity_err),
                     "\n  got      ",
                     window_text(o.dec_begin, o.dec_end, o.dec_prefix, o.dec_start,
                                 o.dec_start_valid, o.dec_parity_err)});

      if (stepping_b && expected.parity_err)
        parerr_capture(f, expected.first_bad_byte);
      return f.way;
    endfunction

    // -------------------------------------------------------------------------
    // Per-cycle output check
    // -------------------------------------------------------------------------
    function void check_cycle(longint cycle, outputs_t o);
      int        read_way;
      bit        expecting;
      bit        init_running;
      response_t rsp;
      fetch_exp_t f;

      init_running = init_pending;
      if (parerr_reset_edge >= 0 && cycle > parerr_reset_edge) begin
        parerr_clear_all();
        parerr_reset_edge = -1;
      end

      // Decoder port
      read_way  = -1;
      expecting = fetches.size() != 0 && fetches[0].cycle + FETCH_LATENCY == cycle;
      if (o.dec_valid) begin
        if (!expecting)
          bench_error("dec_valid high with no request presented five cycles before");
        else begin
          f = fetches.pop_front();
          read_way = check_answer(f, o, cycle);
        end
      end else begin
        if (expecting) begin
          f = fetches.pop_front();
          bench_error($sformatf("no answer to the fetch (set %0d, way %0d, offset %0d) presented in cycle %0d",
                                f.set, f.way, f.offset, f.cycle));
        end
        if (o.dec_begin !== '0 || o.dec_end !== '0 || o.dec_prefix !== '0 || o.dec_start !== '0 ||
            o.dec_start_valid !== '0 || o.dec_parity_err !== 1'b0 || o.dec_stale !== 1'b0)
          bench_error("dec_* outputs not 0 while dec_valid is low");
      end
      account_cycle(cycle - FETCH_LATENCY + 1, read_way);

      // Configuration responses
      if (o.rsp_valid) begin
        responses_seen++;
        if (responses.size() == 0)
          bench_error($sformatf("response %04h with no packet outstanding", o.rsp_data));
        else begin
          rsp = responses.pop_front();
          bench_note($sformatf("response %04h to packet (%s) accepted in cycle %0d", o.rsp_data,
                               rsp.what, rsp.accepted));
          if (rsp.parerr) begin
            rsp.value = rsp.clears ? 16'h0000 : 16'(parerr_value(cycle - 1));
            if (rsp.clears) begin
              parerr_clear_all();
              parerr_clear_edge = cycle - 1;
            end
          end
          if (cycle - rsp.accepted < RSP_MIN_CYCLES)
            bench_error($sformatf("response to packet (%s) too early", rsp.what));
          if (!rsp.any_value && o.rsp_data !== rsp.value)
            bench_error($sformatf("response to packet (%s) accepted in cycle %0d: expected %04h, got %04h",
                                  rsp.what, rsp.accepted, rsp.value, o.rsp_data));
          if (rsp.init && !rsp.optional) begin
            init_pending     = 0;
            marks_valid      = MV_SET;
            init_done_serial = init_serial;
            init_done_cycle  = cycle;
          end
        end
      end else if (o.rsp_data !== '0)
        bench_error($sformatf("rsp_data %04h while rsp_valid is low", o.rsp_data));
      while (responses.size() != 0 && responses[0].deadline < cycle) begin
        rsp = responses.pop_front();
        if (!rsp.optional)
          bench_error($sformatf("no response to packet (%s) accepted in cycle %0d", rsp.what, rsp.accepted));
      end

      // fill_ready
      if (in_reset) begin
        if (released && cycle == release_cycle + 3) begin
          if (o.fill_ready !== 1'b1)
            bench_error("fill_ready not high in the third cycle after reset release");
          in_reset = 0;
          active   = 1;
        end else if (cycle >= reset_cycle + 3 && o.fill_ready !== 1'b0)
          bench_error("fill_ready high while the reset acts");
      end
      // Low from edge a+1 up to the response, which may be in this cycle
      if (init_running && cycle >= init_accepted + 2 && o.fill_ready !== 1'b0)
        bench_error($sformatf("fill_ready high during the array init accepted in cycle %0d", init_accepted));
    endfunction

    // -------------------------------------------------------------------------
    // Queries for the test sequences
    // -------------------------------------------------------------------------
    function bit quiet();
      return fetches.size() == 0;
    endfunction

    function bit idle();
      return fetches.size() == 0 && responses.size() == 0;
    endfunction

    // The line can be fetched and must be answered fresh
    function bit settled(int set, int way, longint cycle);
      if (marks_valid != MV_SET)
        return 0;
      for (int b = 0; b < 2; b++)
        if (accepted_at[set][way][b] >= 0 &&
            (ready_at[set][way][b] < 0 || ready_at[set][way][b] + 2 * SETTLE_FREE_CYCLES > cycle))
          return 0;
      return 1;
    endfunction
  endclass

endpackage
