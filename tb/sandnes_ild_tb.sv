// -----------------------------------------------------------------------------
// sandnes_ild_tb.sv  Self-checking top-level testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sandnes_ild_tb;

  import ild_tb_pkg::*;
  import ild_tb_scoreboard_pkg::*;
  import ild_tb_drivers_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam longint MAX_CYCLES  = 150000;
  localparam int     ERROR_LIMIT = 20;

  // RTL assertions are off from time 0 until the reset, held low from the
  // first edge, has cleared every register. Registers that start at random
  // values would otherwise trip them before the reset arrives.
  localparam longint ASSERT_ON_CYCLE = 4;

  // An init accepted at edge a executes at a+1, after which no fetch reads
  // the arrays. The eight beats that the credits allow then pass the 7-cycle
  // pipeline and leave the buffer one per cycle, the init writes 256
  // addresses, and the response takes two edges as for a write packet.
  localparam longint INIT_RESPONSE_BOUND = 1 + 7 + 8 + 256 + 2;

  localparam real GOAL_FILL_CYCLES_PER_LINE    = 2.0;
  localparam real GOAL_FETCH_CYCLES_PER_WINDOW = 1.0;
  localparam int  GOAL_FETCH_LATENCY           = 5;

  real   period_ns;
  int    error_limit;
  string test_name;
  string cases_dir;
  int    seed;
  int    random_groups;
  string stepping;
  bit    write_monitor;

  // The C stepping marks lines as the B stepping does and adds SET and
  // OVERFLOW to PARERR
  bit    stepping_b;
  bit    stepping_c;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         fill_valid;
  logic         fill_ready;
  logic         fill_cfg;
  logic         fill_beat;
  logic         fill_seq;
  logic [6:0]   fill_set;
  logic [2:0]   fill_way;
  logic [5:0]   fill_entry;
  logic [255:0] fill_data;
  logic         rsp_valid;
  logic [15:0]  rsp_data;
  logic         fetch_valid;
  logic [6:0]   fetch_set;
  logic [2:0]   fetch_way;
  logic [5:0]   fetch_offset;
  logic         dec_valid;
  logic [31:0]  dec_begin;
  logic [31:0]  dec_end;
  logic [31:0]  dec_prefix;
  logic [19:0]  dec_start;
  logic [3:0]   dec_start_valid;
  logic         dec_parity_err;
  logic         dec_stale;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  sandnes_ild dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_cfg        (fill_cfg),
    .fill_beat       (fill_beat),
    .fill_seq        (fill_seq),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_entry      (fill_entry),
    .fill_data       (fill_data),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .fetch_valid     (fetch_valid),
    .fetch_set       (fetch_set),
    .fetch_way       (fetch_way),
    .fetch_offset    (fetch_offset),
    .dec_valid       (dec_valid),
    .dec_begin       (dec_begin),
    .dec_end         (dec_end),
    .dec_prefix      (dec_prefix),
    .dec_start       (dec_start),
    .dec_start_valid (dec_start_valid),
    .dec_parity_err  (dec_parity_err),
    .dec_stale       (dec_stale),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  ild_scoreboard   sb;
  ild_fill_driver  fill_drv;
  ild_fetch_driver fetch_drv;
  ild_line_builder builder;

  logic [RECORD_W-1:0] record_mem [MAX_RECORDS];

  longint cycle       = -1;
  bit     rst_request = 0;
  bit     rst_state   = 0;

  // Register values after every queued packet
  int     queued_mode    = MODE_RESET;
  int     queued_chicken = 0;

  // Lines written since the last init. The kit's array model ORs a write into
  // the old word, so no line is filled twice between inits.
  bit     line_used [NUM_SETS][NUM_WAYS];
  int     placed_lines[$];

  // Fill statistics
  longint beats_accepted   = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle  = -1;
  longint way_last_accept [NUM_WAYS];
  int     last_fill_way    = 0;

  // Beats accepted in the cycle right after an init packet
  longint last_init_cycle   = -10;
  int     beats_behind_init = 0;

  // Fetch statistics
  bit     measure_fetch      = 0;
  longint fresh_windows      = 0;
  longint first_window_cycle = -1;
  longint last_window_cycle  = -1;

  // Fetches that must be checked are presented again while answered stale
  longint retries = 0;

  // Every handshake on the fill channel, with those that a reset drops
  longint transfers_taken = 0;
  longint last_take_cycle = -1;

  // No fetch is presented from a PARERR packet's acceptance to its response
  bit     quiet_hold = 0;

  // Background fetch traffic
  typedef enum {FETCH_NONE, FETCH_WORKLOAD, FETCH_RANDOM, FETCH_HAMMER} policy_t;
  policy_t    policy      = FETCH_NONE;
  int         policy_rate = 100;
  fetch_req_t hammer_targets[$];
  int         hammer_next = 0;

  // Windows of filled lines that the random traffic checks
  fetch_req_t check_queue[$];

  // Offsets of each line answered with the expected marks since the line
  // was queued
  bit [63:0]  matched_offsets [NUM_SETS*NUM_WAYS];

  // Answers kept for the directed checks
  typedef struct {
    longint presented;
    int     line_id;
    bit     stale;
  } answer_note_t;

  bit           log_answers = 0;
  answer_note_t answer_log[$];

  // Packet acceptance cycles and response data for the timed checks
  bit           log_packets = 0;
  longint       packet_log[$];
  logic [15:0]  response_log[$];

  // ---------------------------------------------------------------------------
  // Cycle step
  // ---------------------------------------------------------------------------
  function automatic outputs_t sample_outputs();
    outputs_t o;
    o.fill_ready      = fill_ready;
    o.rsp_valid       = rsp_valid;
    o.rsp_data        = rsp_data;
    o.dec_valid       = dec_valid;
    o.dec_begin       = dec_begin;
    o.dec_end         = dec_end;
    o.dec_prefix      = dec_prefix;
    o.dec_start       = dec_start;
    o.dec_start_valid = dec_start_valid;
    o.dec_parity_err  = dec_parity_err;
    o.dec_stale       = dec_stale;
    return o;
  endfunction

  task automatic finish_bench();
    if (write_monitor && array_monitors != NUM_ARRAYS)
      bench_error($sformatf("bench: +write_monitor, but the write monitor is bound to %0d arrays, expected %0d",
                            array_monitors, NUM_ARRAYS));
    $display("summary: test %s, %0d cycles, %0d fetch answers (%0d stale), %0d responses, %0d beats, %0d retries",
             test_name, cycle, sb.answers, sb.stale_answers, sb.responses_seen, beats_accepted, retries);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  function automatic void note_accept(fill_item_t item);
    if (item.packet) begin
      if (item.op == OP_INIT && !sb.in_reset)
        close_write_lock(cycle, 0);
      if (log_packets)
        packet_log.push_back(cycle);
      if (item.quiet)
        quiet_hold = 1;
      if (item.op == OP_INIT)
        last_init_cycle = cycle;
      return;
    end
    close_write_lock(cycle, 1);
    if (cycle == last_init_cycle + 1)
      beats_behind_init++;
    beats_accepted++;
    if (first_beat_cycle < 0)
      first_beat_cycle = cycle;
    last_beat_cycle           = cycle;
    way_last_accept[item.way] = cycle;
    last_fill_way             = item.way;
  endfunction

  // Inputs change at the falling edge and outputs are sampled there, so
  // each cycle takes the outputs of the cycle, then drives the inputs for
  // its edge. The tests wait for one cycle at a time with step().
  event cycle_done;

  always @(negedge clk) begin : cycle_work
    outputs_t    o;
    fill_pins_t  fill_pins;
    fetch_pins_t fetch_pins;
    fill_item_t  item;
    fetch_req_t  req;
    bit          accepted;
    bit          presented;
    bit          quiet_ok;
    int          answered_line;

    cycle++;
    bench_cycle = cycle;
    if (cycle == ASSERT_ON_CYCLE) begin
      if (rst_state !== 1'b0)
        bench_error("bench: assertions enabled after the reset was released");
      $asserton;
    end

    // Outputs of this cycle
    o = sample_outputs();
    if (cycle >= 3)
      sb.check_cycle(cycle, o);
    if (log_packets && o.rsp_valid)
      response_log.push_back(o.rsp_data);
    if (o.dec_valid && measure_fetch && !o.dec_stale) begin
      fresh_windows++;
      if (first_window_cycle < 0)
        first_window_cycle = cycle;
      last_window_cycle = cycle;
    end
    if (o.dec_valid && sb.last_answer_cycle == cycle) begin
      answered_line = sb.last_answer.set * NUM_WAYS + sb.last_answer.way;
      if (!o.dec_stale && sb.last_answer_ok)
        matched_offsets[answered_line][sb.last_answer.offset] = 1'b1;
      if (log_answers)
        answer_log.push_back('{sb.last_answer.cycle, answered_line, o.dec_stale});
    end
    if (o.dec_valid && o.dec_stale && sb.last_answer_cycle == cycle && sb.last_answer.must_check &&
        sb.last_answer.marks_valid != MV_CLEAR) begin
      retries++;
      fetch_drv.push(sb.last_answer.set, sb.last_answer.way, sb.last_answer.offset, cycle + 4);
    end
    if (quiet_hold && sb.responses.size() == 0)
      quiet_hold = 0;
    if (error_count >= error_limit)
      finish_bench();
    if (cycle >= MAX_CYCLES) begin
      bench_error("cycle limit reached");
      finish_bench();
    end

    // Reset pin
    if (rst_request != rst_state) begin
      if (!rst_request) begin
        sb.reset_asserted(cycle);
        open_write_lock(cycle);
      end
      else
        sb.reset_released(cycle);
      rst_state = rst_request;
    end

    // Fill channel
    quiet_ok = sb.quiet() && cycle - sb.last_answer_cycle >= 3;
    fill_drv.drive(o.fill_ready, quiet_ok, fill_pins, accepted, item);
    if (fill_pins.valid && !o.fill_ready)
      bench_note("transfer waits for fill_ready");
    if (accepted) begin
      transfers_taken++;
      last_take_cycle = cycle;
      if (item.packet)
        sb.accept_packet(item, cycle);
      else if (!sb.accept_data(item, cycle))
        accepted = 0;
      if (accepted)
        note_accept(item);
    end

    // Fetch port
    background_fetch();
    fetch_drv.drive(cycle, quiet_hold || fill_drv.head_quiet(), fetch_pins, presented, req);
    if (presented)
      void'(sb.fetch_presented(req, cycle));

    rst_n        = rst_state;
    fill_valid   = fill_pins.valid;
    fill_cfg     = fill_pins.cfg;
    fill_beat    = fill_pins.beat;
    fill_seq     = fill_pins.seq;
    fill_set     = fill_pins.set;
    fill_way     = fill_pins.way;
    fill_entry   = fill_pins.entry;
    fill_data    = fill_pins.data;
    fetch_valid  = fetch_pins.valid;
    fetch_set    = fetch_pins.set;
    fetch_way    = fetch_pins.way;
    fetch_offset = fetch_pins.offset;
    -> cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic run_cycles(int count);
    repeat (count)
      step();
  endtask

  task automatic wait_fill_idle(int limit = 20000);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (!fill_drv.idle()) begin
      step();
      if (cycle > deadline) begin
        bench_error($sformatf("fill channel stalled with %0d transfers queued", fill_drv.pending()));
        finish_bench();
      end
    end
  endtask

  // Waits for every queued transfer, request, answer and response, and for
  // the last beat to be written
  task automatic drain(int limit = 20000);
    longint deadline;
    policy   = FETCH_NONE;
    deadline = cycle + longint'(limit);
    while (!(fill_drv.idle() && fetch_drv.idle() && sb.idle() && cycle - last_beat_cycle > 40)) begin
      step();
      if (cycle > deadline) begin
        bench_error($sformatf("bench stalled: %0d transfers, %0d requests, %0d answers, %0d responses pending",
                              fill_drv.pending(), fetch_drv.pending(), sb.fetches.size(), sb.responses.size()));
        finish_bench();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Fill channel tasks
  // ---------------------------------------------------------------------------
  function automatic void send_packet(int op, int addr, int wdata, int gap = 0, bit quiet = 0);
    fill_item_t item;
    item        = '{default: 0};
    item.packet = 1;
    item.op     = op;
    item.addr   = addr;
    item.wdata  = 16'(wdata);
    item.gap    = gap;
    item.quiet  = quiet;
    fill_drv.push(item);
    if (op == OP_WRITE && addr == REG_MODE)
      queued_mode = wdata & 3;
    if (op == OP_WRITE && addr == REG_CHICKEN)
      queued_chicken = wdata & 7;
    if (op == OP_INIT) begin
      foreach (line_used[s, w])
        line_used[s][w] = 0;
    end
  endfunction

  // Bits above the register's field are written with random values
  function automatic void write_register(int addr, int value, bit quiet = 0);
    int upper;
    int junk;
    upper = (addr == REG_MODE) ? 2 : (addr == REG_CHICKEN) ? 3 : (addr == REG_PARERR) ? 1 : 0;
    junk  = int'($urandom_range(65535)) << upper;
    send_packet(OP_WRITE, addr, value | (junk & 'hFFFF), 0, quiet);
  endfunction

  function automatic void read_register(int addr, bit quiet = 0);
    send_packet(OP_READ, addr, $urandom, 0, quiet);
  endfunction

  function automatic void send_init();
    send_packet(OP_INIT, 0, $urandom);
  endfunction

  // On the kit's array model a line can read unknown marks, and so PARERR an
  // unknown error. PARERR is then accessed with no fetch in flight.
  function automatic bit needs_quiet(int addr);
    return addr == REG_PARERR && sb.array_or;
  endfunction

  function automatic int chicken_for(line_t line, bit inject);
    return (line.no_vex ? CHICKEN_NO_VEX : 0) | (line.no_line_chain ? CHICKEN_NO_LINE_CHAIN : 0) |
           (inject ? CHICKEN_PARITY_INJECT : 0);
  endfunction

  function automatic void configure_for(line_t line, bit inject);
    int queued;
    queued = (queued_mode == 3) ? 2 : queued_mode;
    if (queued != line.mode)
      write_register(REG_MODE, (line.mode == 2 && $urandom_range(3) == 0) ? 3 : line.mode);
    if (queued_chicken != chicken_for(line, inject))
      write_register(REG_CHICKEN, chicken_for(line, inject));
  endfunction

  function automatic int free_lines(int ways);
    int count;
    count = 0;
    foreach (line_used[s, w])
      if (ways[w] && !line_used[s][w])
        count++;
    return count;
  endfunction

  function automatic bit allocate_line(int ways, output int set, output int way);
    int s;
    int w;
    for (int tries = 0; tries < 32; tries++) begin
      s = $urandom_range(NUM_SETS - 1);
      w = $urandom_range(NUM_WAYS - 1);
      if (ways[w] && !line_used[s][w]) begin
        set = s;
        way = w;
        return 1;
      end
    end
    foreach (line_used[s2, w2])
      if (ways[w2] && !line_used[s2][w2]) begin
        set = s2;
        way = w2;
        return 1;
      end
    return 0;
  endfunction

  // refill: the line was filled before and is sent again
  function automatic void queue_line(line_t line, int set, int way, int gap0, int gap1, bit refill = 0);
    fill_item_t item;
    item               = '{default: 0};
    item.set           = set;
    item.way           = way;
    item.mode          = line.mode;
    item.no_line_chain = line.no_line_chain;
    item.no_vex        = line.no_vex;

    item.beat   = 0;
    item.gap    = gap0;
    item.entry  = line.entry;
    item.data   = line.bytes[255:0];
    item.word_e = quarter_word(line.marks, 0);
    item.word_o = quarter_word(line.marks, 1);
    fill_drv.push(item);

    item.beat   = 1;
    item.gap    = gap1;
    item.seq    = line.seq;
    item.data   = line.bytes[511:256];
    item.word_e = quarter_word(line.marks, 2);
    item.word_o = quarter_word(line.marks, 3);
    fill_drv.push(item);

    if (line_used[set][way] && !refill)
      bench_error($sformatf("bench: line (%0d,%0d) filled twice between inits", set, way));
    if (refill && sb.array_or)
      bench_error($sformatf("bench: line (%0d,%0d) refilled on arrays that OR their writes", set, way));
    line_used[set][way] = 1;
    matched_offsets[set * NUM_WAYS + way] = '0;
    placed_lines.push_back(set * NUM_WAYS + way);
  endfunction

  // Queues a group back to back on lines of the given ways. max_gap > 0 puts
  // random idle cycles before some transfers.
  function automatic void send_group(line_t lines[$], int ways, int max_gap, bit inject,
                                     ref int placed[$]);
    int set;
    int way;
    int gap0;
    int gap1;

    placed.delete();
    configure_for(lines[0], inject);
    foreach (lines[i]) begin
      if (!allocate_line(ways, set, way)) begin
        bench_error("bench: no free line left");
        return;
      end
      gap0 = (max_gap > 0 && $urandom_range(3) == 0) ? $urandom_range(max_gap) : 0;
      gap1 = (max_gap > 0 && $urandom_range(3) == 0) ? $urandom_range(max_gap) : 0;
      queue_line(lines[i], set, way, gap0, gap1);
      placed.push_back(set * NUM_WAYS + way);
    end
  endfunction

  // One line of known instructions at a chosen place
  function automatic void send_built_line(int mode, bit no_vex, int set, int way, string forced[$],
                                          int entry = 0, bit inject = 0);
    line_t lines[$];
    foreach (forced[i])
      builder.forced.push_back(builder.find(forced[i]));
    builder.build_group(mode, no_vex, 1, entry, lines);
    configure_for(lines[0], inject);
    queue_line(lines[0], set, way, 0, 0);
  endfunction

  // ---------------------------------------------------------------------------
  // Fetch tasks
  // ---------------------------------------------------------------------------
  function automatic void fetch_line(int line_id, int offsets[$], longint earliest = 0);
    foreach (offsets[i])
      fetch_drv.push(line_id / NUM_WAYS, line_id % NUM_WAYS, offsets[i], earliest);
  endfunction

  function automatic void fetch_every_offset(int line_id, longint earliest = 0);
    for (int offset = 0; offset < 64; offset++)
      fetch_drv.push(line_id / NUM_WAYS, line_id % NUM_WAYS, offset, earliest);
  endfunction

  // One fetch on an idle port, and its answer
  task automatic fetch_answer(int line_id, int offset, output outputs_t answer, output bit answered);
    longint deadline;

    answered = 0;
    answer   = '{default: 0};
    deadline = cycle + 200;
    while (!(fetch_drv.idle() && sb.quiet()) && cycle < deadline)
      step();
    fetch_drv.push(line_id / NUM_WAYS, line_id % NUM_WAYS, offset, 0, 0);
    deadline = cycle + 2 * FETCH_LATENCY + 4;
    while (!answered && cycle < deadline) begin
      step();
      if (sb.last_answer_cycle == cycle) begin
        answer   = sample_outputs();
        answered = 1;
      end
    end
    if (!answered)
      bench_error($sformatf("bench: fetch of line (%0d,%0d) offset %0d got no answer", line_id / NUM_WAYS,
                            line_id % NUM_WAYS, offset));
  endtask

  // Repeats the fetch while it is answered stale
  task automatic fetch_marks(int line_id, int offset, output outputs_t answer);
    bit answered;

    for (int attempt = 0; attempt < 16; attempt++) begin
      fetch_answer(line_id, offset, answer, answered);
      if (answered && !answer.dec_stale)
        return;
      run_cycles(8);
    end
    bench_error($sformatf("line (%0d,%0d) offset %0d answered stale 16 times", line_id / NUM_WAYS,
                          line_id % NUM_WAYS, offset));
  endtask

  function automatic void hammer(int line_id, int offset);
    fetch_req_t req;
    req.set        = line_id / NUM_WAYS;
    req.way        = line_id % NUM_WAYS;
    req.offset     = offset;
    req.earliest   = 0;
    req.must_check = 0;
    hammer_targets.push_back(req);
  endfunction

  // A fetch this cycle from the background traffic when nothing is queued
  function automatic void background_fetch();
    int set;
    int way;
    int ways;
    int pick;
    int recent;

    if (policy == FETCH_NONE || !fetch_drv.idle() || quiet_hold || fill_drv.head_quiet())
      return;
    if ($urandom_range(99) >= policy_rate)
      return;

    case (policy)
      // The half of the ways that is not being filled, on settled lines
      FETCH_WORKLOAD: begin
        ways = (last_fill_way < 4) ? 'hF0 : 'h0F;
        for (int tries = 0; tries < 16; tries++) begin
          set = $urandom_range(NUM_SETS - 1);
          way = $urandom_range(NUM_WAYS - 1);
          if (ways[way] && cycle - way_last_accept[way] > 32 && sb.settled(set, way, cycle)) begin
            fetch_drv.push(set, way, $urandom_range(63), 0, 0);
            return;
          end
        end
      end

      // Queued checks, filled lines, lines in flight and lines never filled
      FETCH_RANDOM: begin
        if (check_queue.size() != 0 && check_queue[0].earliest <= cycle && $urandom_range(99) < 60) begin
          fetch_drv.queue.push_back(check_queue.pop_front());
          return;
        end
        pick   = $urandom_range(99);
        recent = (placed_lines.size() < 4) ? placed_lines.size() : 4;
        if (pick < 40 && recent != 0)
          pick = placed_lines[$urandom_range(placed_lines.size() - 1)];
        else if (pick < 70 && recent != 0)
          pick = placed_lines[placed_lines.size() - 1 - $urandom_range(recent - 1)];
        else
          pick = $urandom_range(NUM_SETS * NUM_WAYS - 1);
        fetch_drv.push(pick / NUM_WAYS, pick % NUM_WAYS, $urandom_range(63), 0, 0);
      end

      FETCH_HAMMER: begin
        if (hammer_targets.size() == 0)
          return;
        hammer_next = (hammer_next + 1) % hammer_targets.size();
        fetch_drv.push(hammer_targets[hammer_next].set, hammer_targets[hammer_next].way,
                       hammer_targets[hammer_next].offset < 0 ? $urandom_range(63)
                                                                : hammer_targets[hammer_next].offset,
                       0, 0);
      end

      default: ;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Line files
  // ---------------------------------------------------------------------------
  function automatic bit load_lines(string file_name, ild_line_file file);
    string path;
    int    fd;

    path = {cases_dir, "/", file_name};
    fd   = $fopen(path, "r");
    if (fd == 0) begin
      bench_error({"cannot read ", path, ": the test cannot run"});
      return 0;
    end
    $fclose(fd);
    foreach (record_mem[i])
      record_mem[i] = '0;
    $readmemh(path, record_mem);
    for (int i = 0; i < MAX_RECORDS; i++) begin
      if (&record_mem[i]) begin
        if (!file.complete()) begin
          bench_error({path, ": ends inside a group"});
          return 0;
        end
        $display("%s: %0d lines in %0d groups", path, file.lines.size(), file.num_groups());
        return 1;
      end
      if (!file.add_record(record_mem[i], stepping_b))
        return 0;
    end
    bench_error({path, ": no terminator record"});
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Common sequences
  // ---------------------------------------------------------------------------
  task automatic wait_active(int limit = 64);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (!sb.active) begin
      step();
      if (cycle > deadline) begin
        bench_error("the block did not come out of reset");
        finish_bench();
      end
    end
  endtask

  // Transfers queued after this returns are presented from the cycle in
  // which rst_n rises, so at least three low cycles keep them from being
  // accepted before the reset acts.
  // Queued transfers and requests are dropped with the traffic in flight
  task automatic apply_reset(int cycles_low);
    rst_request = 0;
    run_cycles(cycles_low);
    rst_request    = 1;
    queued_mode    = MODE_RESET;
    queued_chicken = 0;
    fill_drv.flush();
    fetch_drv.flush();
  endtask

  task automatic bring_up();
    apply_reset(8);
    wait_active();
  endtask

  task automatic init_arrays();
    send_init();
    drain(2000);
  endtask

  // ---------------------------------------------------------------------------
  // Test: workload
  // ---------------------------------------------------------------------------
  // Lines fill ways 0 to 3 and then 4 to 7, way by way, while a fetch reads
  // a settled line of the other half every cycle.
  task automatic test_workload();
    line_t  lines[$];
    int     count;
    int     lines_sent;
    real    fill_figure;
    real    fetch_figure;

    bring_up();
    init_arrays();

    first_beat_cycle = -1;
    beats_accepted   = 0;
    lines_sent       = 0;
    measure_fetch    = 1;
    policy           = FETCH_WORKLOAD;
    for (int way = 0; way < NUM_WAYS; way++) begin
      for (int set = 0; set < NUM_SETS; set += count) begin
        count = $urandom_range(4, 1);
        if (count > NUM_SETS - set)
          count = NUM_SETS - set;
        builder.build_group(2, 0, count, $urandom_range(3) == 0 ? $urandom_range(63) : 0, lines);
        foreach (lines[k])
          queue_line(lines[k], set + k, way, 0, 0);
        lines_sent += count;
        while (fill_drv.pending() > 8)
          step();
      end
    end
    wait_fill_idle();
    run_cycles(40);
    measure_fetch = 0;
    drain();

    fill_figure  = real'(last_beat_cycle - first_beat_cycle + 1) / real'(lines_sent);
    fetch_figure = fresh_windows == 0 ? 99.0 :
                   real'(last_window_cycle - first_window_cycle + 1) / real'(fresh_windows);
    $display("workload: %0d lines in cycles %0d to %0d, %0d windows in cycles %0d to %0d",
             lines_sent, first_beat_cycle, last_beat_cycle, fresh_windows, first_window_cycle,
             last_window_cycle);
    $display("FIGURE fill_cycles_per_line %0.3f", fill_figure);
    $display("FIGURE fetch_cycles_per_window %0.3f", fetch_figure);
    $display("FIGURE fetch_latency_cycles %0d", sb.max_latency);
    if (beats_accepted != 2 * lines_sent)
      bench_error($sformatf("workload: %0d beats accepted for %0d lines", beats_accepted, lines_sent));
    if (fill_figure > GOAL_FILL_CYCLES_PER_LINE)
      bench_error($sformatf("fill_cycles_per_line %0.3f above the goal %0.1f", fill_figure,
                            GOAL_FILL_CYCLES_PER_LINE));
    if (fetch_figure > GOAL_FETCH_CYCLES_PER_WINDOW)
      bench_error($sformatf("fetch_cycles_per_window %0.3f above the goal %0.1f", fetch_figure,
                            GOAL_FETCH_CYCLES_PER_WINDOW));
    if (sb.max_latency > longint'(GOAL_FETCH_LATENCY) || sb.max_latency == 0)
      bench_error($sformatf("fetch_latency_cycles %0d, goal %0d", sb.max_latency, GOAL_FETCH_LATENCY));
  endtask

  // ---------------------------------------------------------------------------
  // Test: directed
  // ---------------------------------------------------------------------------
  // Fetches ahead of an entry point see the unresolved code on every byte
  // before it, and the entry as the first start
  task automatic check_entry(int entry);
    string       forced[$];
    int          offsets[$];
    int          set;
    int          way;
    int          line_id;
    int          window;
    int          failures;
    string       offset_list;
    logic [31:0] ahead;
    logic [31:0] unresolved;
    outputs_t    answer;

    void'(allocate_line('hFF, set, way));
    send_built_line(2, 0, set, way, forced, entry);
    line_id = set * NUM_WAYS + way;
    drain();

    offsets = '{0, 4, 11, 12};
    if (entry < 32)
      offsets = {offsets, 32, 45};
    else
      offsets = {offsets, 32, entry - 1, entry, entry + 1};
    failures    = 0;
    offset_list = "";
    foreach (offsets[i]) begin
      offset_list = {offset_list, (i == 0) ? "" : ", ", $sformatf("%0d", offsets[i])};
      fetch_marks(line_id, offsets[i], answer);
      window = offsets[i] / 32;
      for (int k = 0; k < 32; k++)
        ahead[k] = (32 * window + k < entry);
      unresolved = answer.dec_begin & answer.dec_end & answer.dec_prefix;
      if (answer.dec_stale || (unresolved & ahead) !== ahead || answer.dec_parity_err !== 1'b0)
        failures++;
      else if (entry >= 32 * window && entry < 32 * window + 32 && offsets[i] <= entry) begin
        if (answer.dec_start_valid[0] !== 1'b1 || answer.dec_start[4:0] !== 5'(entry - 32 * window))
          failures++;
      end else if (entry >= 32 * window + 32 && answer.dec_start_valid !== '0)
        failures++;
      if (failures != 0) begin
        bench_error($sformatf("directed: entry %0d, fetch at offset %0d: %s", entry, offsets[i],
                              window_text(answer.dec_begin, answer.dec_end, answer.dec_prefix,
                                          answer.dec_start, answer.dec_start_valid,
                                          answer.dec_parity_err)));
        return;
      end
    end
    $display("directed: fill_entry %0d, fetches at offsets %s: bytes 0 to %0d unresolved, parity clean, first start at byte %0d",
             entry, offset_list, entry - 1, entry);
  endtask

  // A line whose last instruction crosses byte 63, filled alone, then its
  // successor alone from byte 0, then both again with fill_seq
  task automatic check_crossing_refill();
    line_t       lines[$];
    line_t       alone;
    line_t       next_alone;
    int          set;
    int          way;
    int          next_way;
    int          line_id;
    int          next_id;
    outputs_t    answer;
    logic [31:0] after_last;

    if (sb.array_or) begin
      $display("directed: refill of a line crossing byte 63 skipped, the arrays OR their writes");
      return;
    end

    // The call at byte 61 ends at byte 1 of the next line, whose bytes 0 and
    // 1 also decode as NOPs when that line is filled from byte 0
    builder.place("E8 i2 90 90", 61);
    builder.build_group(2, 0, 2, 0, lines);
    alone      = lines[0];
    alone.seq  = 0;
    alone.last = 1;
    next_alone       = lines[1];
    next_alone.entry = 0;
    next_alone.first = 1;
    set_instruction_byte(next_alone.marks, 0, 1, 1, 0);
    set_instruction_byte(next_alone.marks, 1, 1, 1, 0);

    do begin
      set      = $urandom_range(NUM_SETS - 2);
      way      = $urandom_range(NUM_WAYS - 1);
      next_way = $urandom_range(NUM_WAYS - 1);
    end while (line_used[set][way] || line_used[set + 1][next_way]);
    line_id = set * NUM_WAYS + way;
    next_id = (set + 1) * NUM_WAYS + next_way;

    configure_for(alone, 0);
    queue_line(alone, set, way, 0, 0);
    queue_line(next_alone, set + 1, next_way, 0, 0);
    drain();
    fetch_every_offset(line_id);
    fetch_every_offset(next_id);
    drain();

    // The crossing shows as a last begin mark with no end mark after it
    fetch_marks(line_id, 40, answer);
    after_last = 32'hFFFF_FFFF << 29;
    if (answer.dec_begin[31:29] !== 3'b001 || (answer.dec_end & after_last) !== '0)
      bench_error($sformatf("directed: line (%0d,%0d) filled alone does not show the call crossing byte 63: %s",
                            set, way, window_text(answer.dec_begin, answer.dec_end, answer.dec_prefix,
                                                  answer.dec_start, answer.dec_start_valid,
                                                  answer.dec_parity_err)));
    fetch_marks(next_id, 0, answer);
    if (answer.dec_start_valid[0] !== 1'b1 || answer.dec_start[4:0] !== 5'd0)
      bench_error("directed: next line filled alone from byte 0 does not start at byte 0");

    // Both again, chained, on the same lines
    queue_line(lines[0], set, way, 0, 0, 1);
    queue_line(lines[1], set + 1, next_way, 0, 0, 1);
    drain();
    fetch_every_offset(line_id);
    fetch_every_offset(next_id);
    drain();
    fetch_marks(next_id, 0, answer);
    if (answer.dec_start_valid[0] !== 1'b1 || answer.dec_start[4:0] !== 5'd2 ||
        answer.dec_begin[1:0] !== 2'b00 || answer.dec_end[1] !== 1'b1)
      bench_error($sformatf("directed: next line after the refill with fill_seq: %s",
                            window_text(answer.dec_begin, answer.dec_end, answer.dec_prefix,
                                        answer.dec_start, answer.dec_start_valid,
                                        answer.dec_parity_err)));
    else
      $display("directed: call crossing byte 63 of line (%0d,%0d): refill with fill_seq moved the first start of line (%0d,%0d) from byte 0 to byte 2",
               set, way, set + 1, next_way);
  endtask

  // A line filled alone from byte 0 whose true first start, behind a call
  // crossing from the line before, is byte 2. Decoded from byte 0 it opens
  // with an ADD over bytes 0 to 4, so the fetch at byte 2 finds no start
  // there, and the line is filled again from that offset as the decoders
  // would do.
  task automatic check_refill_from_offset();
    localparam int TRUE_START = 2;
    line_t       lines[$];
    line_t       alone;
    line_t       next_alone;
    line_t       next_refill;
    int          set;
    int          way;
    int          next_way;
    int          next_id;
    int          first;
    int          errors_before;
    bit          start_at_offset;
    outputs_t    answer;
    logic [31:0] ahead;
    logic [63:0] chain_e;
    logic [63:0] chain_o;
    logic [31:0] chain_begin;
    logic [31:0] chain_end;
    logic [31:0] chain_prefix;

    builder.place("E8 i2 05 i1", 61);
    builder.place("83 C1 i1", 64 + TRUE_START);
    builder.build_group(2, 0, 2, 0, lines);
    alone      = lines[0];
    alone.seq  = 0;
    alone.last = 1;

    // Decoded from byte 0, in step with the chain again from byte 5
    next_alone       = lines[1];
    next_alone.entry = 0;
    next_alone.first = 1;
    set_instruction_byte(next_alone.marks, 0, 1, 0, 0);
    for (int i = 1; i < 4; i++)
      set_instruction_byte(next_alone.marks, i, 0, 0, 0);
    set_instruction_byte(next_alone.marks, 4, 0, 1, 0);

    // Filled again from the true start, with the bytes ahead unresolved
    next_refill       = lines[1];
    next_refill.entry = TRUE_START;
    next_refill.first = 1;
    for (int i = 0; i < TRUE_START; i++)
      set_instruction_byte(next_refill.marks, i, 1, 1, 1);

    do begin
      set      = $urandom_range(NUM_SETS - 2);
      way      = $urandom_range(NUM_WAYS - 1);
      next_way = $urandom_range(NUM_WAYS - 1);
    end while (line_used[set][way] || line_used[set + 1][next_way]);
    next_id = (set + 1) * NUM_WAYS + next_way;

    configure_for(alone, 0);
    queue_line(alone, set, way, 0, 0);
    queue_line(next_alone, set + 1, next_way, 0, 0);
    drain();

    // The fetch at the true start finds no start at its offset
    fetch_marks(next_id, TRUE_START, answer);
    start_at_offset = answer.dec_begin[TRUE_START] &&
                      !(answer.dec_end[TRUE_START] && answer.dec_prefix[TRUE_START]);
    first = answer.dec_start_valid[0] ? int'(answer.dec_start[4:0]) : -1;
    if (answer.dec_stale || start_at_offset)
      bench_error($sformatf("directed: line (%0d,%0d) filled alone from byte 0, fetch at byte %0d: a start at the offset, %s",
                            set + 1, next_way, TRUE_START,
                            window_text(answer.dec_begin, answer.dec_end, answer.dec_prefix, answer.dec_start,
                                        answer.dec_start_valid, answer.dec_parity_err)));
    else
      $display("directed: line (%0d,%0d) filled alone from byte 0 behind a call crossing from line (%0d,%0d): fetch at byte %0d, the true start, reads begin 0 there and the first start at byte %0d, so the decoders refill from offset %0d",
               set + 1, next_way, set, way, TRUE_START, first, TRUE_START);

    if (sb.array_or) begin
      $display("directed: refill from the fetch offset and the read after an init skipped, the arrays OR their writes");
      return;
    end

    // Refill with fill_entry at the fetch offset. Both windows carry the
    // marks of the chain from the offset on.
    configure_for(next_refill, 0);
    queue_line(next_refill, set + 1, next_way, 0, 0, 1);
    drain();
    fetch_every_offset(next_id);
    drain();
    errors_before = error_count;
    for (int half = 0; half < 2; half++) begin
      fetch_marks(next_id, 32 * half + TRUE_START, answer);
      for (int k = 0; k < 32; k++)
        ahead[k] = (32 * half + k < TRUE_START);
      chain_e      = quarter_word(lines[1].marks, 2 * half);
      chain_o      = quarter_word(lines[1].marks, 2 * half + 1);
      chain_begin  = {chain_o[15:0],  chain_e[15:0]};
      chain_end    = {chain_o[31:16], chain_e[31:16]};
      chain_prefix = {chain_o[47:32], chain_e[47:32]};
      if (answer.dec_stale || answer.dec_parity_err !== 1'b0 || answer.dec_begin !== (chain_begin | ahead) ||
          answer.dec_end !== (chain_end | ahead) || answer.dec_prefix !== (chain_prefix | ahead) ||
          (half == 0 && (answer.dec_start_valid[0] !== 1'b1 || answer.dec_start[4:0] !== 5'(TRUE_START))))
        bench_error($sformatf("directed: line (%0d,%0d) refilled from byte %0d, fetch at offset %0d: %s, chain marks begin %08h end %08h prefix %08h",
                              set + 1, next_way, TRUE_START, 32 * half + TRUE_START,
                              window_text(answer.dec_begin, answer.dec_end, answer.dec_prefix, answer.dec_start,
                                          answer.dec_start_valid, answer.dec_parity_err),
                              chain_begin, chain_end, chain_prefix));
    end
    if (error_count == errors_before)
      $display("directed: line (%0d,%0d) refilled alone with fill_entry %0d: bytes 0 to %0d unresolved, first start at byte %0d, bytes %0d to 63 marked as in the chain from line (%0d,%0d)",
               set + 1, next_way, TRUE_START, TRUE_START - 1, TRUE_START, TRUE_START, set, way);

    // After an init the line reads the zero mark word
    init_arrays();
    fetch_marks(next_id, TRUE_START, answer);
    if (answer.dec_stale || answer.dec_begin !== '0 || answer.dec_end !== '0 || answer.dec_prefix !== '0 ||
        answer.dec_start_valid !== '0 || answer.dec_parity_err !== 1'b0)
      bench_error($sformatf("directed: line (%0d,%0d) after an array init, fetch at byte %0d: %s", set + 1, next_way,
                            TRUE_START, window_text(answer.dec_begin, answer.dec_end, answer.dec_prefix,
                                                    answer.dec_start, answer.dec_start_valid,
                                                    answer.dec_parity_err)));
    else
      $display("directed: line (%0d,%0d) after an array init: fetch at byte %0d reads the zero mark word, begin 0 at the offset and no start",
               set + 1, next_way, TRUE_START);
  endtask

  // Map 0F3A behind 0 to 5 prefix bytes, and C4 behind a REX, starting at
  // every byte of beat 0, so that each length calculator finds them at
  // every lead position
  task automatic check_lead_offsets();
    string forms[8];
    int    placed[$];
    int    offsets[$];
    line_t lines[$];
    int    set;
    int    way;
    int    errors_before;

    forms = '{"0F 3A 0F C1 i1", "66 0F 3A 0F C1 i1", "F3 66 0F 3A 0F C1 i1", "2E 3E 66 0F 3A 0F C1 i1",
              "26 2E 3E 66 0F 3A 0F C1 i1", "26 2E 3E 66 48 0F 3A 0F C1 i1", "48 C4 C0", "26 2E 3E 66 48 C4 C0"};
    errors_before = error_count;
    for (int k = 0; k < 32; k++)
      foreach (forms[f]) begin
        builder.place(forms[f], k);
        builder.build_group(2, 0, 1, 0, lines);
        if (!allocate_line('hFF, set, way)) begin
          bench_error("bench: no free line left");
          return;
        end
        configure_for(lines[0], 0);
        queue_line(lines[0], set, way, 0, 0);
        placed.push_back(set * NUM_WAYS + way);
        offsets.push_back(k);
      end
    wait_fill_idle();
    foreach (placed[i])
      fetch_drv.push(placed[i] / NUM_WAYS, placed[i] % NUM_WAYS, offsets[i], cycle + 30);
    drain();
    foreach (placed[i])
      if (matched_offsets[placed[i]][offsets[i]] !== 1'b1)
        bench_error($sformatf("directed: %s at byte %0d, line (%0d,%0d): not answered with its marks",
                              forms[i % 8], offsets[i], placed[i] / NUM_WAYS, placed[i] % NUM_WAYS));
    if (error_count == errors_before)
      $display("directed: 0F 3A behind 0 to 5 prefix bytes, and C4 behind a REX, at every byte of beat 0: %0d lines answered with their marks",
               placed.size());
  endtask

  // Lines that the steppings mark differently, each answered with the
  // expected marks at all 64 offsets
  function automatic void check_differing(ref int lines_seen[$], ref int total);
    foreach (lines_seen[i])
      if (matched_offsets[lines_seen[i]] !== '1)
        bench_error($sformatf("directed: line (%0d,%0d), marked differently by the steppings, offsets answered with the expected marks %016h",
                              lines_seen[i] / NUM_WAYS, lines_seen[i] % NUM_WAYS,
                              matched_offsets[lines_seen[i]]));
    total += lines_seen.size();
    lines_seen.delete();
  endfunction

  // Every record of the directed file in its own MODE and CHICKEN, each line
  // fetched back at all 64 offsets until answered fresh.
  task automatic test_directed();
    ild_line_file file;
    line_t        lines[$];
    int           placed[$];
    int           differing[$];
    int           differing_total;
    int           differing_groups;
    string        marks_of;

    bring_up();
    init_arrays();
    check_entry(12);
    check_entry(40);
    check_crossing_refill();
    check_refill_from_offset();
    check_lead_offsets();

    file = new("lines_directed.hex");
    if (!load_lines("lines_directed.hex", file))
      return;

    differing_total  = 0;
    differing_groups = 0;
    for (int g = 0; g < file.num_groups(); g++) begin
      file.get_group(g, lines);
      if (free_lines('hFF) < lines.size()) begin
        drain();
        check_differing(differing, differing_total);
        init_arrays();
      end
      send_group(lines, 'hFF, 0, 0, placed);
      foreach (lines[i])
        if (lines[i].steppings_differ) begin
          differing.push_back(placed[i]);
          if (i == 0 || !lines[i-1].steppings_differ)
            differing_groups++;
        end
      wait_fill_idle();
      foreach (placed[i])
        fetch_every_offset(placed[i], cycle + 30);
      while (fetch_drv.pending() > 256)
        step();
    end
    drain();
    check_differing(differing, differing_total);
    marks_of = "base stepping's";
    if (stepping_b)
      marks_of = "B stepping's";
    if (differing_total == 0)
      bench_error("directed: no line of the directed file is marked differently by the two steppings");
    else
      $display("directed: %0d lines in %0d groups that the steppings mark differently, sent and answered with the %s marks at all 64 offsets",
               differing_total, differing_groups, marks_of);
  endtask

  // ---------------------------------------------------------------------------
  // Test: random
  // ---------------------------------------------------------------------------
  function automatic void random_register_traffic();
    int kind;
    int addr;
    repeat ($urandom_range(3, 1)) begin
      kind = $urandom_range(7);
      addr = $urandom_range(15);
      case (kind)
        0:       write_register(REG_MODE, $urandom_range(3));
        1:       write_register(REG_CHICKEN, $urandom_range(7));
        2:       read_register(addr, needs_quiet(addr));
        3:       send_packet(OP_RESERVED, addr, $urandom, 0, needs_quiet(addr));
        4:       send_packet(OP_WRITE, addr | 4, $urandom);
        5:       read_register(REG_PARERR, needs_quiet(REG_PARERR));
        6:       write_register(REG_PARERR, $urandom_range(1), needs_quiet(REG_PARERR));
        default: read_register(REG_STATUS);
      endcase
    end
  endfunction

  // Both windows of every line are checked once the line is written
  function automatic void check_lines(int placed[$]);
    fetch_req_t req;
    foreach (placed[i])
      for (int half = 0; half < 2; half++) begin
        req.set        = placed[i] / NUM_WAYS;
        req.way        = placed[i] % NUM_WAYS;
        req.offset     = 32 * half + $urandom_range(31);
        req.earliest   = cycle + 2 * fill_drv.pending() + 40;
        req.must_check = 1;
        check_queue.push_back(req);
      end
  endfunction

  // Every group of the file in a random order, mixed with built groups
  task automatic test_random();
    ild_line_file file;
    line_t        lines[$];
    int           placed[$];
    int           order[$];
    int           swap;
    int           other;

    bring_up();
    init_arrays();
    file = new("lines.hex");
    if (!load_lines("lines.hex", file))
      return;

    for (int g = 0; g < file.num_groups(); g++)
      order.push_back(g);
    for (int g = order.size() - 1; g > 0; g--) begin
      other        = $urandom_range(g);
      swap         = order[g];
      order[g]     = order[other];
      order[other] = swap;
    end
    if (random_groups < order.size())
      order = order[0:random_groups-1];

    policy      = FETCH_RANDOM;
    policy_rate = 100;
    foreach (order[i]) begin
      file.get_group(order[i], lines);

      // Lines filled before an init are cleared, so their checks go first
      if ($urandom_range(49) == 0 || free_lines('hFF) < lines.size() + 8) begin
        while (check_queue.size() != 0)
          step();
        send_init();
      end
      if ($urandom_range(3) == 0)
        random_register_traffic();
      send_group(lines, 'hFF, 3, $urandom_range(3) == 0, placed);
      check_lines(placed);

      // A group of known instructions after every other file group
      if ($urandom_range(1) == 0) begin
        builder.build_group($urandom_range(2), $urandom_range(3) == 0, $urandom_range(4, 1),
                            $urandom_range(3) == 0 ? $urandom_range(63) : 0, lines);
        if (free_lines('hFF) < lines.size() + 8) begin
          while (check_queue.size() != 0)
            step();
          send_init();
        end
        send_group(lines, 'hFF, 3, $urandom_range(3) == 0, placed);
        check_lines(placed);
      end

      // Idle stretches on the fill channel
      if ($urandom_range(9) == 0) begin
        wait_fill_idle();
        run_cycles($urandom_range(30, 1));
      end
      while (fill_drv.pending() > 6)
        step();
    end
    while (check_queue.size() != 0)
      step();
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Test: sweep
  // ---------------------------------------------------------------------------
  // Every record of the offset sweep in file order, back to back, with both
  // windows of every line checked once it is written.
  task automatic test_sweep();
    ild_line_file file;
    line_t        lines[$];
    int           placed[$];

    bring_up();
    init_arrays();
    file = new("lines_sweep.hex");
    if (!load_lines("lines_sweep.hex", file))
      return;

    policy      = FETCH_RANDOM;
    policy_rate = 100;
    for (int g = 0; g < file.num_groups(); g++) begin
      file.get_group(g, lines);

      // Lines filled before an init are cleared, so their checks go first
      if (free_lines('hFF) < lines.size() + 8) begin
        while (check_queue.size() != 0)
          step();
        send_init();
      end
      send_group(lines, 'hFF, 0, 0, placed);
      check_lines(placed);
      while (fill_drv.pending() > 6)
        step();
    end
    while (check_queue.size() != 0)
      step();
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Test: config
  // ---------------------------------------------------------------------------
  // An init packet with both beats of a line presented right behind it, and
  // a write packet ahead of it when write_first is set
  task automatic init_then_line(bit write_first);
    line_t    lines[$];
    int       set;
    int       way;
    int       line_id;
    int       packets;
    int       responses;
    int       ready_high;
    longint   start;
    longint   init_cycle;
    longint   response_cycle;
    longint   beat1_cycle;
    string    what;
    outputs_t answer;

    builder.build_group(2, 0, 1, 0, lines);
    configure_for(lines[0], 0);
    drain();

    packets = write_first ? 2 : 1;
    what    = write_first ? "init after a write" : "init";
    if (write_first)
      write_register(REG_CHICKEN, 0);
    send_init();
    void'(allocate_line('hFF, set, way));
    queue_line(lines[0], set, way, 0, 0);
    line_id = set * NUM_WAYS + way;

    start             = cycle;
    init_cycle        = -1;
    response_cycle    = -1;
    responses         = 0;
    ready_high        = 0;
    beats_behind_init = 0;
    while (cycle < start + INIT_RESPONSE_BOUND + 24 && !(fill_drv.idle() && cycle > last_beat_cycle + 20)) begin
      step();
      if (init_cycle < 0 && last_init_cycle > start)
        init_cycle = last_init_cycle;
      if (init_cycle >= 0 && response_cycle < 0 && cycle >= init_cycle + 2 && fill_ready !== 1'b0)
        ready_high++;
      if (rsp_valid === 1'b1) begin
        responses++;
        if (sb.init_done_cycle == cycle)
          response_cycle = cycle;
      end
    end
    beat1_cycle = last_beat_cycle;
    if (!fill_drv.idle()) begin
      bench_error($sformatf("config: line behind an init not accepted within %0d cycles", cycle - start));
      return;
    end
    drain();

    fetch_marks(line_id, 3, answer);
    fetch_marks(line_id, 35, answer);
    if (init_cycle < 0 || response_cycle < 0 || responses != packets || beats_behind_init != 1 ||
        ready_high != 0 || beat1_cycle <= response_cycle)
      bench_error($sformatf("config: %s with a line behind it: %0d responses for %0d packets, init answered in cycle %0d for the packet of cycle %0d, %0d beats at a+1, fill_ready high in %0d cycles, beat 1 in cycle %0d",
                            what, responses, packets, response_cycle, init_cycle, beats_behind_init,
                            ready_high, beat1_cycle));
    else
      $display("config: %s with a line right behind it: one response for each of %0d packets, STATUS 0001 at a+%0d, fill_ready low from a+2 to the response, beat 0 taken at a+1 and beat 1 at a+%0d, line read back with its marks",
               what, packets, response_cycle - init_cycle, beat1_cycle - init_cycle);
  endtask

  // An init while one line of way 3 is fetched in every cycle and a line for
  // another set of way 3 waits behind those fetches
  task automatic init_under_fetches();
    string    forced[$];
    int       set;
    int       way;
    int       fetched_line;
    int       stuck_line;
    longint   start;
    longint   init_cycle;
    longint   response_cycle;
    int       stale_expected;
    int       fresh_expected;
    int       wrong;
    bit       seen_before;
    bit       seen_after;
    outputs_t answer;

    void'(allocate_line('h08, set, way));
    send_built_line(2, 0, set, way, forced);
    fetched_line = set * NUM_WAYS + way;
    drain();

    hammer_targets.delete();
    hammer(fetched_line, 5);
    policy      = FETCH_HAMMER;
    policy_rate = 100;
    run_cycles(8);
    void'(allocate_line('h08, set, way));
    send_built_line(2, 0, set, way, forced);
    stuck_line = set * NUM_WAYS + way;
    wait_fill_idle();
    run_cycles(12);

    answer_log.delete();
    log_answers    = 1;
    start          = cycle;
    init_cycle     = -1;
    response_cycle = -1;
    send_init();
    while (response_cycle < 0 && cycle < start + INIT_RESPONSE_BOUND + 4) begin
      step();
      if (init_cycle < 0 && last_init_cycle > start)
        init_cycle = last_init_cycle;
      if (init_cycle >= 0 && sb.init_done_cycle > init_cycle)
        response_cycle = sb.init_done_cycle;
    end
    run_cycles(8);
    policy = FETCH_NONE;
    drain();
    log_answers = 0;

    if (init_cycle < 0 || response_cycle < 0 || response_cycle - init_cycle > INIT_RESPONSE_BOUND) begin
      bench_error($sformatf("config: init under fetches of way 3 not answered within %0d cycles", INIT_RESPONSE_BOUND));
      return;
    end

    // Stale exactly from the execution edge to the response
    stale_expected = 0;
    fresh_expected = 0;
    wrong          = 0;
    seen_before    = 0;
    seen_after     = 0;
    foreach (answer_log[i]) begin
      if (answer_log[i].line_id != fetched_line)
        continue;
      if (answer_log[i].presented > init_cycle && answer_log[i].presented <= response_cycle - 2) begin
        stale_expected++;
        wrong += !answer_log[i].stale;
      end else begin
        fresh_expected++;
        wrong += answer_log[i].stale;
      end
      seen_before |= (answer_log[i].presented == init_cycle);
      seen_after  |= (answer_log[i].presented == response_cycle - 1);
    end

    // Both lines read zero marks after the init
    fetch_marks(stuck_line, 0, answer);
    if (!sb.array_or && (answer.dec_begin !== '0 || answer.dec_end !== '0 || answer.dec_prefix !== '0))
      wrong++;
    fetch_marks(fetched_line, 37, answer);
    if (!sb.array_or && (answer.dec_begin !== '0 || answer.dec_end !== '0 || answer.dec_prefix !== '0))
      wrong++;

    if (wrong != 0 || !seen_before || !seen_after || stale_expected != response_cycle - init_cycle - 2)
      bench_error($sformatf("config: init under fetches: %0d answers wrong, %0d stale of %0d fetches from cycle a+1 to r-2, fetch at a %0d, at r-1 %0d",
                            wrong, stale_expected, response_cycle - init_cycle - 2, seen_before, seen_after));
    else
      $display("config: init under fetches of way 3 every cycle: answered at a+%0d (bound %0d), fetches from a+1 to r-2 stale (%0d), at a and from r-1 with marks (%0d), line held in way 3 written and cleared",
               response_cycle - init_cycle, INIT_RESPONSE_BOUND, stale_expected, fresh_expected);
  endtask

  task automatic test_config();
    int    placed[$];
    int    held_line;
    int    set;
    int    way;
    int    cleared_lines[$];
    string forced[$];
    line_t lines[$];

    bring_up();

    // Reset values, then writes and read-back, back to back
    read_register(REG_MODE);
    read_register(REG_CHICKEN);
    read_register(REG_STATUS);
    read_register(REG_PARERR, 1);
    for (int value = 0; value < 4; value++) begin
      write_register(REG_MODE, value);
      read_register(REG_MODE);
    end
    for (int value = 0; value < 8; value++) begin
      write_register(REG_CHICKEN, value);
      read_register(REG_CHICKEN);
    end
    write_register(REG_STATUS, $urandom_range(65535));
    read_register(REG_STATUS);
    write_register(REG_PARERR, 1, 1);
    write_register(REG_PARERR, 0, 1);
    read_register(REG_PARERR, 1);

    // Reserved OP at every address and unused addresses change nothing
    for (int addr = 0; addr < 16; addr++)
      send_packet(OP_RESERVED, addr, $urandom, 0, needs_quiet(addr));
    for (int addr = 4; addr < 16; addr++) begin
      send_packet(OP_WRITE, addr, $urandom);
      read_register(addr);
    end
    read_register(REG_MODE);
    read_register(REG_CHICKEN);
    read_register(REG_STATUS);
    drain();

    // First init, fetched every cycle: MARKS_VALID is still clear
    write_register(REG_MODE, 2);
    write_register(REG_CHICKEN, 0);
    policy = FETCH_RANDOM;
    policy_rate = 100;
    send_init();
    read_register(REG_STATUS);
    wait_fill_idle();
    run_cycles(20);
    drain();

    // Lines before an init are cleared by it. The line right behind the
    // packet is held through the init and keeps its marks.
    cleared_lines.delete();
    for (int i = 0; i < 6; i++) begin
      void'(allocate_line('hFF, set, way));
      send_built_line(2, 0, set, way, forced);
      cleared_lines.push_back(set * NUM_WAYS + way);
    end
    hammer_targets.delete();
    foreach (cleared_lines[i])
      hammer(cleared_lines[i], -1);
    send_init();
    void'(allocate_line('hFF, set, way));
    send_built_line(2, 0, set, way, forced);
    held_line = set * NUM_WAYS + way;
    hammer(held_line, -1);
    policy = FETCH_HAMMER;
    wait_fill_idle();
    run_cycles(60);
    policy = FETCH_NONE;
    if (beats_behind_init != 1)
      bench_error("config: the beat behind the init packet was not accepted in the next cycle");
    foreach (cleared_lines[i])
      fetch_line(cleared_lines[i], '{0, 7, 32, 50});
    fetch_line(held_line, '{0, 7, 32, 50});
    drain();

    // A packet right behind an init is answered after it
    send_init();
    read_register(REG_STATUS);
    write_register(REG_MODE, 1);
    read_register(REG_MODE);
    drain();

    // MODE and NO_VEX change between lines sent back to back
    placed_lines.delete();
    forced.delete();
    void'(allocate_line('hFF, set, way));
    send_built_line(1, 0, set, way, forced);
    forced = '{"48 89 E5"};
    void'(allocate_line('hFF, set, way));
    send_built_line(2, 0, set, way, forced);
    forced = '{"48", "89 E5"};
    void'(allocate_line('hFF, set, way));
    send_built_line(1, 0, set, way, forced);
    forced = '{"C5 E8"};
    void'(allocate_line('hFF, set, way));
    send_built_line(1, 1, set, way, forced);
    forced = '{"C5 F8 77"};
    void'(allocate_line('hFF, set, way));
    send_built_line(1, 0, set, way, forced);
    forced = '{"48 89 E5"};
    void'(allocate_line('hFF, set, way));
    send_built_line(2, 0, set, way, forced);
    wait_fill_idle();
    run_cycles(30);
    foreach (placed_lines[i])
      fetch_every_offset(placed_lines[i]);
    drain();

    // A packet right behind a beat 1 with fill_seq: that line is decoded as
    // the last of its group, and the next one starts at its own entry
    placed_lines.delete();
    builder.build_group(2, 0, 1, 0, lines);
    lines[0].seq = 1;
    configure_for(lines[0], 0);
    void'(allocate_line('hFF, set, way));
    queue_line(lines[0], set, way, 0, 0);
    read_register(REG_MODE);
    builder.build_group(2, 0, 1, 5, lines);
    void'(allocate_line('hFF, set, way));
    queue_line(lines[0], set, way, 0, 0);
    wait_fill_idle();
    run_cycles(30);
    foreach (placed_lines[i])
      fetch_every_offset(placed_lines[i]);
    drain();

    // Inits that meet a line behind them and fetches of a way
    init_then_line(0);
    init_then_line(1);
    init_under_fetches();
  endtask

  // ---------------------------------------------------------------------------
  // Test: stale
  // ---------------------------------------------------------------------------
  task automatic test_stale();
    string  forced[$];
    int     line_id;
    int     set;
    int     way;
    int     count;
    int     way3_lines[$];
    int     other_lines[$];
    int     blocked[$];
    int     way6_lines[$];
    line_t  lines[$];
    longint start;
    longint accepted_before;
    int     lines_sent;
    int     stale_seen;
    int     fresh_seen;
    real    figure;

    bring_up();
    init_arrays();

    // Refetch right after a demand fill, one request every cycle, so that
    // some request is registered while its beat is written
    for (int trial = 0; trial < 6; trial++) begin
      set     = 9 + trial;
      line_id = set * NUM_WAYS + 2;
      hammer_targets.delete();
      hammer(line_id, 40);
      hammer(line_id, 8);
      builder.build_group(2, 0, 1, 0, lines);
      configure_for(lines[0], 0);
      queue_line(lines[0], set, 2, 0, trial % 3);
      policy     = FETCH_HAMMER;
      stale_seen = 0;
      fresh_seen = 0;
      repeat (40) begin
        step();
        if (sb.last_answer_cycle == cycle && sb.last_answer.set == set) begin
          if (sb.last_answer_stale)
            stale_seen++;
          else
            fresh_seen++;
        end
      end
      drain();
      if (stale_seen == 0 || fresh_seen == 0)
        bench_error($sformatf("stale: refetch of line (%0d,2) gave %0d stale and %0d fresh answers",
                              set, stale_seen, fresh_seen));
    end

    // One way fetched every cycle while the other ways fill at full rate
    way3_lines.delete();
    for (int i = 0; i < 16; i++) begin
      void'(allocate_line('h08, set, way));
      send_built_line(2, 0, set, way, forced);
      way3_lines.push_back(set * NUM_WAYS + way);
    end
    drain();
    hammer_targets.delete();
    foreach (way3_lines[i])
      hammer(way3_lines[i], -1);
    policy = FETCH_HAMMER;
    run_cycles(10);
    first_beat_cycle = -1;
    beats_accepted   = 0;
    lines_sent       = 0;
    other_lines.delete();
    while (lines_sent < 200) begin
      count = $urandom_range(4, 1);
      builder.build_group(2, 0, count, 0, lines);
      foreach (lines[k]) begin
        void'(allocate_line('hF7, set, way));
        queue_line(lines[k], set, way, 0, 0);
        other_lines.push_back(set * NUM_WAYS + way);
      end
      lines_sent += count;
      while (fill_drv.pending() > 8)
        step();
    end
    wait_fill_idle();
    figure = real'(last_beat_cycle - first_beat_cycle + 1) / real'(lines_sent);
    $display("stale: fill_cycles_per_line %0.3f with way 3 fetched every cycle", figure);
    if (figure > GOAL_FILL_CYCLES_PER_LINE)
      bench_error($sformatf("stale: fill_cycles_per_line %0.3f with way 3 fetched every cycle", figure));
    run_cycles(30);
    drain();
    foreach (other_lines[i])
      fetch_line(other_lines[i], '{$urandom_range(31), 32 + $urandom_range(31)});
    drain();

    // A stale fetch replayed every cycle is answered fresh once its line is
    // written. Odd trials send a line with fill_seq, which waits for its
    // successor.
    for (int trial = 0; trial < 4; trial++) begin
      builder.build_group(2, 0, (trial % 2 == 1) ? 2 : 1, 0, lines);
      configure_for(lines[0], 0);
      void'(allocate_line('h20, set, way));
      line_id = set * NUM_WAYS + way;
      queue_line(lines[0], set, way, 0, 0);
      hammer_targets.delete();
      hammer(line_id, trial * 16);
      policy = FETCH_HAMMER;
      start  = cycle;
      fresh_seen = 0;
      if (trial % 2 == 1) begin
        // The successor arrives 20 cycles later
        run_cycles(20);
        if (sb.last_answer_stale !== 1'b1)
          bench_error("stale: a line with fill_seq was answered fresh before its successor arrived");
        void'(allocate_line('h20, set, way));
        queue_line(lines[1], set, way, 0, 0);
      end
      while (fresh_seen == 0 && cycle < start + 200) begin
        step();
        if (sb.last_answer_cycle == cycle && !sb.last_answer_stale &&
            sb.last_answer.set * NUM_WAYS + sb.last_answer.way == line_id)
          fresh_seen = 1;
      end
      if (fresh_seen == 0)
        bench_error($sformatf("stale: line (%0d,%0d) fetched every cycle never answered fresh",
                              line_id / NUM_WAYS, line_id % NUM_WAYS));
      else
        $display("stale: replayed fetch answered fresh %0d cycles after the line was queued", cycle - start);
      drain();
    end

    // Beats for a way read every cycle wait in the buffer and hold their
    // credits: exactly eight are accepted, and none is lost.
    blocked.delete();
    way6_lines.delete();
    for (int i = 0; i < 8; i++) begin
      void'(allocate_line('h40, set, way));
      send_built_line(2, 0, set, way, forced);
      way6_lines.push_back(set * NUM_WAYS + way);
    end
    drain();
    hammer_targets.delete();
    foreach (way6_lines[i])
      hammer(way6_lines[i], -1);
    policy = FETCH_HAMMER;
    run_cycles(10);
    accepted_before = beats_accepted;
    for (int i = 0; i < 8; i++) begin
      void'(allocate_line('h40, set, way));
      send_built_line(2, 0, set, way, forced);
      blocked.push_back(set * NUM_WAYS + way);
    end
    run_cycles(80);
    if (beats_accepted - accepted_before != 8)
      bench_error($sformatf("stale: %0d beats accepted for a way read every cycle, credits allow 8",
                            beats_accepted - accepted_before));
    policy = FETCH_NONE;
    wait_fill_idle();
    drain();

    // With part of the buffer blocked, beats for other ways still pass
    hammer_targets.delete();
    foreach (way6_lines[i])
      hammer(way6_lines[i], -1);
    policy = FETCH_HAMMER;
    run_cycles(10);
    for (int i = 0; i < 2; i++) begin
      void'(allocate_line('h40, set, way));
      send_built_line(2, 0, set, way, forced);
      blocked.push_back(set * NUM_WAYS + way);
    end
    other_lines.delete();
    for (int i = 0; i < 6; i++) begin
      void'(allocate_line('h02, set, way));
      send_built_line(2, 0, set, way, forced);
      other_lines.push_back(set * NUM_WAYS + way);
    end
    start = cycle;
    while (!fill_drv.idle() && cycle < start + 200)
      step();
    if (!fill_drv.idle())
      bench_error("stale: lines for way 1 did not pass beats blocked in way 6");
    foreach (other_lines[i])
      fetch_line(other_lines[i], '{3, 35}, cycle + 40);
    while (!fetch_drv.idle() && cycle < start + 600)
      step();
    policy = FETCH_NONE;
    drain();
    foreach (blocked[i])
      fetch_line(blocked[i], '{0, 17, 32, 63});
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Test: reset
  // ---------------------------------------------------------------------------
  // A one-cycle pulse on rst_n in cycle k, with a fetch that reads the
  // arrays presented in every cycle. When the reset acts at the edge that
  // ends cycle k+2, the fetch of cycle k-3 is in F4 and completes, and those
  // of cycles k-2 to k+1 in F3 down to F0 are dropped. The fetches of
  // cycles k+2 and k+3 are not accepted, so the decoder outputs stay 0
  // from cycle k+3 to k+8.
  task automatic pulse_under_reads(int lead_cycles);
    string  forced[$];
    int     targets[$];
    int     set;
    int     way;
    bit     target;
    longint k;

    init_arrays();
    for (int i = 0; i < 4; i++) begin
      void'(allocate_line('hFF, set, way));
      send_built_line(2, 0, set, way, forced);
      targets.push_back(set * NUM_WAYS + way);
    end
    drain();

    hammer_targets.delete();
    foreach (targets[i])
      hammer(targets[i], -1);
    policy = FETCH_HAMMER;
    run_cycles(lead_cycles);

    // Fetches from cycles k-5 to k-1 are all waiting for an answer
    if (sb.fetches.size() != FETCH_LATENCY)
      bench_error($sformatf("bench: %0d fetches in flight ahead of the pulse, expected %0d",
                            sb.fetches.size(), FETCH_LATENCY));
    foreach (sb.fetches[i]) begin
      target = 0;
      foreach (targets[t])
        if (sb.fetches[i].set * NUM_WAYS + sb.fetches[i].way == targets[t])
          target = 1;
      if (!target || sb.fetches[i].marks_valid != MV_SET ||
          !sb.settled(sb.fetches[i].set, sb.fetches[i].way, cycle))
        bench_error($sformatf("bench: fetch of cycle %0d ahead of the pulse does not read a settled line",
                              sb.fetches[i].cycle));
    end

    apply_reset(1);
    k = sb.reset_cycle;
    if (fetch_valid !== 1'b1)
      bench_error("bench: no fetch presented in the cycle of the pulse");

    for (int after = 1; after <= 8; after++) begin
      step();
      if (after <= 2) begin
        if (fetch_valid !== 1'b1)
          bench_error($sformatf("bench: no fetch presented in cycle k+%0d", after));
        if (dec_valid !== 1'b1 || dec_stale !== 1'b0)
          bench_error($sformatf("reset: no answer with marks in cycle k+%0d to the fetch of cycle %0d",
                                after, cycle - FETCH_LATENCY));
      end else if (dec_valid !== 1'b0 || dec_begin !== '0 || dec_end !== '0 || dec_prefix !== '0 ||
                   dec_start !== '0 || dec_start_valid !== '0 || dec_parity_err !== 1'b0 ||
                   dec_stale !== 1'b0)
        bench_error($sformatf("reset: decoder outputs not 0 in cycle k+%0d after a one-cycle pulse in cycle %0d: %s",
                              after, k, window_text(dec_begin, dec_end, dec_prefix, dec_start,
                                                    dec_start_valid, dec_parity_err)));
    end

    // Fetches after the reset are answered stale until the next init
    run_cycles(12);
    policy = FETCH_NONE;
    drain();
  endtask

  task automatic test_reset();
    string  forced[$];
    line_t  lines[$];
    int     placed[$];
    int     before_line;
    int     first_line;
    int     held_line;
    int     set;
    int     way;
    longint rise_cycle;

    bring_up();
    init_arrays();

    // Traffic on every port when the reset comes
    policy      = FETCH_RANDOM;
    policy_rate = 100;
    for (int i = 0; i < 12; i++) begin
      builder.build_group($urandom_range(2), 0, $urandom_range(3, 1), 0, lines);
      send_group(lines, 'hFF, 1, 0, placed);
    end
    write_register(REG_MODE, 1);
    write_register(REG_CHICKEN, 5);
    read_register(REG_STATUS);
    void'(allocate_line('hFF, set, way));
    send_built_line(2, 0, set, way, forced);
    before_line = set * NUM_WAYS + way;
    while (fill_drv.pending() != 0)
      step();

    // The last line was accepted in the last two cycles
    apply_reset(4);

    // In the first cycle out of reset: beat 0 of a line and a fetch of the
    // line accepted before the reset, which is answered stale
    rise_cycle = cycle + 1;
    void'(allocate_line('hFF, set, way));
    send_built_line(2, 0, set, way, forced);
    first_line = set * NUM_WAYS + way;
    policy = FETCH_NONE;
    fetch_line(before_line, '{5}, rise_cycle + 3);
    wait_active();
    if (fill_valid !== 1'b1)
      bench_error("bench: no transfer presented in the first cycle out of reset");
    read_register(REG_MODE);
    read_register(REG_CHICKEN);
    read_register(REG_STATUS);
    read_register(REG_PARERR, 1);
    fetch_line(first_line, '{0, 40}, cycle + 20);
    drain();

    // The line taken in the first cycle is written before the init clears it
    init_arrays();
    fetch_line(before_line, '{0, 33});
    fetch_line(first_line, '{1, 40});
    drain();

    // Reset during an array init: no response, MARKS_VALID stays clear
    policy = FETCH_RANDOM;
    send_init();
    run_cycles(60);
    apply_reset(3);
    policy = FETCH_NONE;

    // A packet and a fetch in the first cycle
    rise_cycle = cycle + 1;
    read_register(REG_MODE);
    fetch_drv.push(3, 3, 3, rise_cycle + 3);
    wait_active();
    if (fill_valid !== 1'b1 || fetch_valid !== 1'b1)
      bench_error("bench: packet and fetch not presented in the first cycle out of reset");
    read_register(REG_STATUS);
    drain();

    // Reset with the block idle, then an init in the first cycle and a line
    // held behind it
    apply_reset(3);
    rise_cycle = cycle + 1;
    send_init();
    void'(allocate_line('hFF, set, way));
    send_built_line(2, 0, set, way, forced);
    held_line = set * NUM_WAYS + way;
    fetch_drv.push(held_line / NUM_WAYS, held_line % NUM_WAYS, 9, rise_cycle + 3);
    beats_behind_init = 0;
    wait_active();
    drain();
    if (beats_behind_init != 1)
      bench_error("reset: the beat behind the init packet was not accepted in the next cycle");
    fetch_line(held_line, '{0, 9, 32, 41});
    read_register(REG_STATUS);
    drain();

    // One-cycle pulses in mid-traffic at different phases, each followed by
    // an init and checked traffic
    for (int pulse = 0; pulse < 4; pulse++) begin
      policy      = FETCH_RANDOM;
      policy_rate = 100;
      for (int i = 0; i < 4; i++) begin
        builder.build_group($urandom_range(2), 0, $urandom_range(3, 1), 0, lines);
        send_group(lines, 'hFF, 1, 0, placed);
      end
      read_register(REG_CHICKEN);
      run_cycles(6 + 5 * pulse);
      apply_reset(1);
      wait_active();
      init_arrays();
      placed_lines.delete();
      for (int i = 0; i < 3; i++) begin
        builder.build_group($urandom_range(2), 0, $urandom_range(3, 1), 0, lines);
        send_group(lines, 'hFF, 1, 0, placed);
      end
      wait_fill_idle();
      run_cycles(30);
      foreach (placed_lines[i])
        fetch_line(placed_lines[i], '{$urandom_range(31), 32 + $urandom_range(31)});
      drain();
    end

    // One-cycle pulses with a reading fetch in every fetch stage
    for (int pulse = 0; pulse < 3; pulse++)
      pulse_under_reads(8 + 3 * pulse);

    // A reset pulse of one cycle with the block idle
    apply_reset(1);
    wait_active();
    read_register(REG_STATUS);
    fetch_line(held_line, '{9});
    init_arrays();
    fetch_line(held_line, '{9, 41});
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Test: reset_flight
  // ---------------------------------------------------------------------------
  // Section 1.2: a reset whose rst_n is first low in cycle k acts at edge
  // r = k+2 and drops every transfer accepted at r or earlier that has not
  // completed. A beat completes when it is written, so the arrays keep what
  // was written up to edge r and nothing later. Each case puts fill traffic in
  // flight so that the reset acts d edges after the acceptance of an anchor
  // transfer, pulses rst_n low for one or three cycles, and sends the first
  // transfers and fetches of the block out of reset:
  //   line    a line without fill_seq, its beat 1 the anchor: from d = -1 (beat
  //           0 taken at r) to 8 (both beats written), so each beat meets the
  //           reset in P0, P1 and every later stage up to the write buffer
  //   chain   a beat 1 with fill_seq waiting in P1 for a successor that the
  //           reset drops; the first line after the reset must not be chained
  //   beat0   a beat 0 waiting in P1 for its beat 1
  //   stream  four chained lines back to back, every stage busy at once
  //   held    a line kept in the write buffer by a fetch of its way in every
  //           cycle
  // At the ports: a fetch presented one cycle before the block is out of
  // reset gets no answer, one presented in its first cycle is answered stale,
  // the first transfer is accepted in that cycle, and after each case eight
  // beats are accepted in eight cycles, so the reset left every credit free
  // and no dropped beat gave one back. With an array init first, the first
  // line behind it is fetched and its marks compared.
  // With +write_monitor (the project's own runs, ild_tb_array_monitor) the
  // write lock also asserts that no array is written from edge r+1 until the
  // first beat accepted after the reset can be, and the write log must hold
  // exactly the writes of what was sent after the reset: the first line's
  // two beats, each as one word to two arrays at {set, beat}, with the marks
  // of a line decoded from its own fill_entry (so no chain carry of a dropped
  // line), behind the 256 zero writes of an array init when that comes first.
  typedef enum {FLIGHT_LINE, FLIGHT_CHAIN, FLIGHT_BEAT0, FLIGHT_STREAM, FLIGHT_HELD} flight_t;

  // Writes logged after edge r: init_edges edges of the init's zero words,
  // then the first line's two beats
  function automatic void check_flight_writes(string what, longint r, int init_edges, int set,
                                              logic [63:0] words[4]);
    longint       edges[$];
    array_write_t group[$];
    bit           seen[NUM_ARRAYS];
    int           errors;
    int           b;
    int           addr;
    int           matched_e;
    int           matched_o;
    string        text;

    foreach (array_writes[i])
      if (array_writes[i].at > r && (edges.size() == 0 || edges[$] != array_writes[i].at))
        edges.push_back(array_writes[i].at);
    if (edges.size() != init_edges + 2) begin
      text = "";
      foreach (edges[i])
        if (i < 4 || i >= edges.size() - 4)
          text = {text, $sformatf(" %0d", edges[i])};
      bench_error($sformatf("reset_flight %s: arrays written at %0d edges after the reset's edge %0d, expected %0d (%0d of the init and the first line's 2); edges:%s",
                            what, edges.size(), r, init_edges + 2, init_edges, text));
      return;
    end

    errors = 0;
    foreach (edges[e]) begin
      group.delete();
      foreach (seen[i])
        seen[i] = 0;
      foreach (array_writes[i])
        if (array_writes[i].at == edges[e]) begin
          group.push_back(array_writes[i]);
          if (seen[array_writes[i].array_id])
            errors++;
          seen[array_writes[i].array_id] = 1;
        end
      if (e < init_edges) begin
        if (group.size() != NUM_ARRAYS)
          errors++;
        foreach (group[i])
          if (group[i].addr !== 8'(e) || group[i].data !== '0)
            errors++;
      end else begin
        b    = e - init_edges;
        addr = 2 * set + b;
        matched_e = 0;
        matched_o = 0;
        foreach (group[i]) begin
          if (group[i].addr !== 8'(addr))
            errors++;
          else if (group[i].data === words[2*b] && !matched_e)
            matched_e = 1;
          else if (group[i].data === words[2*b+1] && !matched_o)
            matched_o = 1;
        end
        if (group.size() != 2 || !matched_e || !matched_o)
          errors++;
      end
      if (errors != 0) begin
        text = "";
        foreach (group[i])
          if (i < 4)
            text = {text, $sformatf("\n  array %0d address %0d word %016h", group[i].array_id, group[i].addr,
                                    group[i].data)};
        bench_error($sformatf("reset_flight %s: write %0d of %0d after the reset (edge %0d) differs: expected %s, got %0d writes:%s",
                              what, e + 1, edges.size(), edges[e],
                              e < init_edges ? $sformatf("the zero word to all %0d arrays at address %0d", NUM_ARRAYS, e)
                                             : $sformatf("beat %0d of the first line, %016h and %016h at address %0d",
                                                         e - init_edges, words[2*(e-init_edges)],
                                                         words[2*(e-init_edges)+1], 2 * set + e - init_edges),
                              group.size(), text));
        return;
      end
    end
  endfunction

  // Queued at edge r, after the flush: the block is out of reset in cycle
  // active_at = j+3, where rst_n is high again from cycle j. The transfers
  // wait for fill_ready; the fetch of cycle active_at-1 must get no answer.
  function automatic void queue_first_out_of_reset(bit init_first, int victim_line, longint active_at,
                                                   output int first_line, output int entry,
                                                   output logic [63:0] words[4]);
    line_t group[$];
    int    set;
    int    way;

    if (init_first)
      send_init();
    entry = $urandom_range(1, 47);
    builder.build_group(MODE_RESET, 0, 1, entry, group);
    void'(allocate_line('hFF, set, way));
    queue_line(group[0], set, way, 0, 0);
    first_line = set * NUM_WAYS + way;
    for (int q = 0; q < 4; q++)
      words[q] = quarter_word(group[0].marks, q);
    fetch_drv.push(victim_line / NUM_WAYS, victim_line % NUM_WAYS, $urandom_range(63), active_at - 1);
    fetch_drv.push(first_line / NUM_WAYS, first_line % NUM_WAYS, entry, active_at);
  endfunction

  // Four lines queued on an idle channel: their eight beats are taken in the
  // eight cycles from the first (section 4.5), then written
  task automatic check_credits(string what);
    line_t  lines[$];
    int     set;
    int     way;
    longint first;
    longint takes_before;

    drain();
    takes_before = transfers_taken;
    for (int i = 0; i < 4; i++) begin
      builder.build_group(MODE_RESET, 0, 1, $urandom_range(63), lines);
      if (!allocate_line('hFF, set, way)) begin
        bench_error("bench: no free line left");
        finish_bench();
      end
      queue_line(lines[0], set, way, 0, 0);
    end
    first = cycle + 1;
    run_cycles(8);
    if (transfers_taken != takes_before + 8 || last_take_cycle != first + 7)
      bench_error($sformatf("reset_flight %s: %0d of 8 beats taken in cycles %0d to %0d on an idle channel after the reset (fill_ready %b)",
                            what, transfers_taken - takes_before, first, first + 7, fill_ready));
    drain();
  endtask

  task automatic flight_case(flight_t kind, int d, int width, bit init_first);
    string       what;
    string       forced[$];
    line_t       group[$];
    line_t       victims[$];
    int          victim_ids[$];
    int          anchor;
    int          set;
    int          way;
    int          ways;
    int          held_line;
    int          first_line;
    int          entry;
    longint      k;
    longint      r;
    longint      present;
    longint      active_at;
    longint      takes_before;
    int          written;
    longint      deadline;
    logic [63:0] words[4];

    what = $sformatf("%s d=%0d pulse %0d%s", kind.name(), d, width, init_first ? " init first" : "");
    bench_note({"reset_flight case ", what});
    drain();
    policy = FETCH_NONE;
    ways   = 'hFF;

    // A settled line of one way, fetched in every cycle
    if (kind == FLIGHT_HELD) begin
      if (sb.marks_valid != MV_SET)
        init_arrays();
      way  = $urandom_range(NUM_WAYS - 1);
      ways = 1 << way;
      void'(allocate_line(ways, set, way));
      send_built_line(MODE_RESET, 0, set, way, forced);
      held_line = set * NUM_WAYS + way;
      drain();
      deadline = cycle + 200;
      while (!sb.settled(set, way, cycle) && cycle < deadline)
        step();
      hammer_targets.delete();
      hammer(held_line, -1);
      policy      = FETCH_HAMMER;
      policy_rate = 100;
    end

    // Victims: built now, queued so that the anchor is taken at edge r - d
    case (kind)
      FLIGHT_LINE, FLIGHT_HELD: begin
        builder.build_group(MODE_RESET, 0, 1, $urandom_range(47), victims);
        anchor = 1;
      end
      FLIGHT_CHAIN: begin
        builder.build_group(MODE_RESET, 0, 2, $urandom_range(47), group);
        victims.push_back(group[0]);
        anchor = 1;
      end
      FLIGHT_BEAT0: begin
        builder.build_group(MODE_RESET, 0, 1, $urandom_range(47), victims);
        anchor = 0;
      end
      default: begin
        builder.build_group(MODE_RESET, 0, 4, $urandom_range(47), victims);
        anchor = 0;
      end
    endcase

    array_writes.delete();
    array_log_on = 1;
    k         = cycle + 20;
    r         = k + 2;
    active_at = k + width + 3;
    present = r - d - anchor;
    for (longint c = cycle + 1; c <= r + width; c++) begin
      if (c == present) begin
        takes_before = transfers_taken;
        foreach (victims[i]) begin
          if (!allocate_line(ways, set, way)) begin
            bench_error("bench: no free line left");
            finish_bench();
          end
          queue_line(victims[i], set, way, 0, (kind == FLIGHT_BEAT0) ? 60 : 0);
          victim_ids.push_back(set * NUM_WAYS + way);
        end
      end
      if (c == k)
        rst_request = 0;
      if (c == k + width) begin
        rst_request    = 1;
        queued_mode    = MODE_RESET;
        queued_chicken = 0;
      end
      step();
      // The victims are taken one per cycle from their first presentation,
      // the anchor at edge r - d; with d = -1 only the beat before it is
      if (c == ((d >= 0) ? r - d : r) &&
          (last_take_cycle != c || transfers_taken != takes_before + (c - present + 1)))
        bench_error($sformatf("bench: reset_flight %s: %0d victim transfers taken by edge %0d (last at %0d), expected %0d",
                              what, transfers_taken - takes_before, c, last_take_cycle, c - present + 1));
      // Nothing presented from here on can be taken before the block is out
      // of reset
      if (c == r) begin
        fill_drv.flush();
        fetch_drv.flush();
        policy = FETCH_NONE;
        hammer_targets.delete();
        queue_first_out_of_reset(init_first, victim_ids[0], active_at, first_line, entry, words);
      end
    end
    if (sb.reset_cycle != k)
      bench_error($sformatf("bench: reset_flight %s: reset pulse in cycle %0d, expected %0d", what, sb.reset_cycle, k));

    if (write_monitor) begin
      written = 0;
      foreach (array_writes[i])
        if (array_writes[i].at <= r && array_writes[i].at >= present)
          written++;
      bench_note($sformatf("reset_flight %s: %0d array writes from edge %0d to the reset's edge %0d", what,
                           written, present, r));
    end

    // The held line was not written before the reset acted
    if (kind == FLIGHT_HELD && write_monitor) begin
      set = victim_ids[0] / NUM_WAYS;
      foreach (array_writes[i])
        if (array_writes[i].at <= r && array_writes[i].addr[7:1] == 7'(set) &&
            (array_writes[i].data === quarter_word(victims[0].marks, 0) ||
             array_writes[i].data === quarter_word(victims[0].marks, 2)))
          bench_error($sformatf("bench: reset_flight %s: the line was written at edge %0d, not held in the write buffer",
                                what, array_writes[i].at));
    end

    wait_active();
    if (cycle != active_at)
      bench_error($sformatf("bench: reset_flight %s: out of reset in cycle %0d, expected %0d", what, cycle, active_at));
    if (init_first) begin
      drain();
      fetch_line(first_line, '{0, entry, 32 + $urandom_range(31), $urandom_range(63)});
      drain();
    end else begin
      run_cycles(40);
      drain();
    end
    if (write_monitor)
      check_flight_writes(what, r, init_first ? 256 : 0, first_line / NUM_WAYS, words);
    array_log_on = 0;
    array_writes.delete();
    check_credits(what);
  endtask

  task automatic test_reset_flight();
    flight_t kinds[$];
    int      ds[$];
    int      widths[$];
    int      cases;

    bring_up();
    init_arrays();

    for (int d = -1; d <= 8; d++)
      for (int w = 0; w < 2; w++) begin
        kinds.push_back(FLIGHT_LINE);
        ds.push_back(d);
        widths.push_back(w == 0 ? 1 : 3);
      end
    for (int w = 0; w < 2; w++) begin
      for (int d = 0; d <= 4; d += 2) begin
        kinds.push_back(FLIGHT_CHAIN);
        ds.push_back(d);
        widths.push_back(w == 0 ? 1 : 3);
      end
      for (int d = 1; d <= 4; d += 3) begin
        kinds.push_back(FLIGHT_BEAT0);
        ds.push_back(d);
        widths.push_back(w == 0 ? 1 : 3);
      end
      for (int d = 3; d <= 9; d += 3) begin
        kinds.push_back(FLIGHT_STREAM);
        ds.push_back(d);
        widths.push_back(w == 0 ? 1 : 3);
      end
      kinds.push_back(FLIGHT_HELD);
      ds.push_back(12);
      widths.push_back(w == 0 ? 1 : 3);
    end

    // Every fourth case sends an array init ahead of the first line
    foreach (kinds[i])
      flight_case(kinds[i], ds[i], widths[i], (i % 4) == 3);
    cases = kinds.size();
    if (write_monitor)
      $display("reset_flight: %0d cases, %0d array writes seen by the write monitor", cases, array_writes_seen);
    else
      $display("reset_flight: %0d cases, checked at the ports; the write lock and write log need +write_monitor",
               cases);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Test: parity
  // ---------------------------------------------------------------------------
  // PARERR holding the error of a line in one quarter
  function automatic int parerr_word(int line_id, int quarter, bit overflow = 0);
    int word;
    if (!stepping_b)
      return 0;
    word = (quarter << 4) | ((line_id % NUM_WAYS) << 1) | 1;
    if (stepping_c)
      word |= ((line_id / NUM_WAYS) << 7) | (int'(overflow) << 6);
    return word;
  endfunction

  function automatic string words_text(logic [15:0] words[$]);
    string text;
    text = "";
    foreach (words[i])
      text = {text, (i == 0) ? "" : " ", $sformatf("%04h", words[i])};
    return text;
  endfunction

  // Fetches presented in the cycles n+fetch_at[i], in rising order, and
  // PARERR packets accepted in the cycles n+packet_at[i]. A packet accepted
  // in cycle n+2 executes at edge n+3, where the error of the fetch of cycle
  // n is captured.
  task automatic timed_fetches_parerr(int lines[$], int offsets[$], int fetch_at[$], int ops[$], int values[$],
                                      int packet_at[$], output logic [15:0] answers[$]);
    longint n;
    longint previous;
    int     gap;
    bit     on_time;

    drain();
    n        = cycle + 8;
    previous = cycle;
    foreach (lines[i])
      fetch_drv.push(lines[i] / NUM_WAYS, lines[i] % NUM_WAYS, offsets[i], n + fetch_at[i], 0);
    foreach (ops[i]) begin
      gap      = int'(n + packet_at[i] - previous - 1);
      previous = n + packet_at[i];
      send_packet(ops[i], REG_PARERR, values[i] | (int'($urandom_range(65535)) & 'hFFFE), gap);
    end
    packet_log.delete();
    response_log.delete();
    answer_log.delete();
    log_packets = 1;
    log_answers = 1;
    drain();
    log_packets = 0;
    log_answers = 0;

    on_time = packet_log.size() == ops.size() && response_log.size() == ops.size() &&
              answer_log.size() == lines.size();
    foreach (packet_log[i])
      on_time &= (packet_log[i] == n + packet_at[i]);
    foreach (answer_log[i])
      on_time &= (answer_log[i].presented == n + fetch_at[i] && !answer_log[i].stale);
    if (!on_time)
      bench_error("bench: PARERR packets or fetches off their cycles, or a fetch answered stale");
    answers = response_log;
  endtask

  // Fetches in consecutive cycles from cycle n
  task automatic timed_parerr(int lines[$], int offsets[$], int ops[$], int values[$], int packet_at[$],
                              output logic [15:0] answers[$]);
    int fetch_at[$];
    foreach (lines[i])
      fetch_at.push_back(i);
    timed_fetches_parerr(lines, offsets, fetch_at, ops, values, packet_at, answers);
  endtask

  function automatic void expect_words(string what, logic [15:0] answers[$], logic [15:0] expected[$]);
    bit same;
    same = answers.size() == expected.size();
    foreach (expected[i])
      if (same && answers[i] !== expected[i])
        same = 0;
    if (!same)
      bench_error($sformatf("%s: %s: PARERR answers %s, expected %s", test_name, what, words_text(answers),
                            words_text(expected)));
  endfunction

  // PARERR against errors in flight, on injected lines of three ways. The
  // lower window of a line has its first bad byte in quarter 0 and the
  // upper one in quarter 2.
  task automatic check_parerr_timing();
    string       forced[$];
    int          ways[3];
    int          lines[$];
    int          set;
    int          way;
    int          errors_before;
    logic [15:0] answers[$];
    logic [15:0] expected[$];
    string       base_text;

    base_text = stepping_b ? "" : " (no PARERR state in the base stepping)";
    do begin
      foreach (ways[i])
        ways[i] = $urandom_range(NUM_WAYS - 1);
    end while (ways[0] == ways[1] || ways[0] == ways[2] || ways[1] == ways[2]);
    foreach (ways[i]) begin
      if (!allocate_line(1 << ways[i], set, way)) begin
        bench_error("bench: no free line left");
        return;
      end
      send_built_line(2, 0, set, way, forced, 0, 1);
      lines.push_back(set * NUM_WAYS + way);
    end
    send_packet(OP_WRITE, REG_CHICKEN, 0);

    // An earlier error of the first way
    timed_parerr('{lines[0]}, '{40}, '{OP_WRITE, OP_READ}, '{1, 0}, '{-4, 6}, answers);
    expect_words("first error after a clear", answers, '{16'h0000, 16'(parerr_word(lines[0], 2))});

    // Clear with no error near, then an error of the third way
    errors_before = error_count;
    timed_parerr('{lines[2]}, '{3}, '{OP_WRITE, OP_READ}, '{1, 0}, '{-4, 6}, answers);
    expected = '{16'h0000, 16'(parerr_word(lines[2], 0))};
    expect_words("clear with no error near, then an error", answers, expected);
    if (error_count == errors_before)
      $display("parity: PARERR set, cleared with no error in flight, then an error of way %0d in quarter 0: answers %s%s",
               ways[2], words_text(answers), base_text);

    // Clear executing at the capture edge of an error of the second way,
    // with an error of the first way one fetch behind. The first error is
    // dropped and the second is recorded with its own WAY and QUARTER.
    errors_before = error_count;
    timed_parerr('{lines[1], lines[0]}, '{3, 40}, '{OP_WRITE, OP_READ, OP_READ}, '{1, 0, 0}, '{2, 3, 4},
                 answers);
    expected = '{16'h0000, 16'h0000, 16'(parerr_word(lines[0], 2))};
    expect_words("clear at the capture edge of an error, another error one fetch behind", answers, expected);
    if (error_count == errors_before)
      $display("parity: clear at the capture edge of way %0d's error, way %0d's error one fetch behind: clear %04h, read at the next capture edge %04h, read one edge later %04h%s",
               ways[1], ways[0], answers[0], answers[1], answers[2], base_text);

    // Reads executing one edge before, at and one edge after a capture edge
    errors_before = error_count;
    timed_parerr('{lines[2]}, '{40}, '{OP_WRITE, OP_READ, OP_READ, OP_READ}, '{1, 0, 0, 0}, '{-4, 1, 2, 3},
                 answers);
    expected = '{16'h0000, 16'h0000, 16'h0000, 16'(parerr_word(lines[2], 2))};
    expect_words("reads around a capture edge", answers, expected);
    if (error_count == errors_before)
      $display("parity: reads executing one edge before, at and one edge after the capture of way %0d's error answer %04h %04h %04h%s",
               ways[2], answers[1], answers[2], answers[3], base_text);

    // A write of 0 executing at a capture edge
    errors_before = error_count;
    timed_parerr('{lines[1]}, '{40}, '{OP_WRITE, OP_WRITE, OP_READ}, '{1, 0, 0}, '{-4, 2, 3}, answers);
    expected = '{16'h0000, 16'h0000, 16'(parerr_word(lines[1], 2))};
    expect_words("write of 0 at a capture edge", answers, expected);
    if (error_count == errors_before)
      $display("parity: write of 0 executing at the capture of way %0d's error answers %04h, a read one edge later %04h%s",
               ways[1], answers[1], answers[2], base_text);
  endtask

  task automatic test_parity();
    line_t  lines[$];
    int     placed[$];
    int     injected[$];
    int     clean[$];
    int     offsets[$];

    bring_up();
    init_arrays();

    // PARERR starts clear
    read_register(REG_PARERR, 1);
    drain();

    for (int i = 0; i < 12; i++) begin
      builder.build_group(i % 3, 0, 1 + i % 2, 0, lines);
      send_group(lines, 'hFF, 0, i % 2 == 1, placed);
      foreach (placed[k])
        if (i % 2 == 1)
          injected.push_back(placed[k]);
        else
          clean.push_back(placed[k]);
    end
    send_packet(OP_WRITE, REG_CHICKEN, 0);
    wait_fill_idle();
    run_cycles(40);
    drain();

    // First error in beat 1 of an injected line, then others
    fetch_line(clean[0], '{40});
    fetch_line(injected[0], '{40});
    fetch_line(injected[1], '{3});
    fetch_line(clean[1], '{3});
    drain();
    read_register(REG_PARERR, 1);
    write_register(REG_PARERR, 0, 1);
    read_register(REG_PARERR, 1);

    // Clear with no fetch in flight, then a new first error in beat 0
    write_register(REG_PARERR, 1, 1);
    read_register(REG_PARERR, 1);
    drain();
    fetch_line(injected[2], '{20});
    fetch_line(injected[0], '{63});
    drain();
    read_register(REG_PARERR, 1);
    drain();

    // Every window reports parity errors exactly where injection applied
    offsets = '{0, 5, 16, 31, 32, 40, 48, 63};
    foreach (injected[i])
      fetch_line(injected[i], offsets);
    foreach (clean[i])
      fetch_line(clean[i], offsets);
    drain();
    read_register(REG_PARERR, 1);
    write_register(REG_PARERR, 1, 1);
    drain();

    check_parerr_timing();
  endtask

  // ---------------------------------------------------------------------------
  // Test: parity_log
  // ---------------------------------------------------------------------------
  // PARERR as an error log: first errors and OVERFLOW against clears, reads
  // and a reset at exact edges. Errors come from injected lines of four ways
  // in sets 55h, 2Ah and two random sets, clean fetches from two lines
  // elsewhere.
  bit [6:0] log_set_ones  = '0;
  bit [6:0] log_set_zeros = '0;

  // Lines at fixed places, sent again after an array init
  function automatic void send_log_lines(int error_lines[$], int clean_lines[$]);
    string forced[$];
    foreach (error_lines[i])
      send_built_line(2, 0, error_lines[i] / NUM_WAYS, error_lines[i] % NUM_WAYS, forced, 0, 1);
    foreach (clean_lines[i])
      send_built_line(2, 0, clean_lines[i] / NUM_WAYS, clean_lines[i] % NUM_WAYS, forced);
    send_packet(OP_WRITE, REG_CHICKEN, 0);
  endfunction

  // The answers must match, and the SET of every answer with VALID is noted
  function automatic void log_case(string what, logic [15:0] answers[$], logic [15:0] expected[$]);
    int errors_before;
    errors_before = error_count;
    expect_words(what, answers, expected);
    foreach (answers[i])
      if (answers[i][0] === 1'b1) begin
        log_set_ones  |= answers[i][13:7];
        log_set_zeros |= ~answers[i][13:7];
      end
    if (error_count == errors_before)
      $display("parity_log: %s: answers %s", what, words_text(answers));
  endfunction

  task automatic test_parity_log();
    int          error_lines[$];
    int          clean_lines[$];
    int          first_way;
    int          way_step;
    int          sets[4];
    int          e0;
    int          e1;
    int          e2;
    int          e3;
    int          c0;
    int          c1;
    longint      k;
    longint      rise_cycle;
    logic [15:0] answers[$];
    logic [15:0] z;

    bring_up();
    init_arrays();

    // Six different ways, an odd step apart
    first_way = $urandom_range(NUM_WAYS - 1);
    way_step  = 2 * $urandom_range(3) + 1;
    sets      = '{'h55, 'h2A, $urandom_range(NUM_SETS - 1), $urandom_range(NUM_SETS - 1)};
    foreach (sets[i])
      error_lines.push_back(sets[i] * NUM_WAYS + (first_way + i * way_step) % NUM_WAYS);
    clean_lines = '{(sets[2] ^ 'h7F) * NUM_WAYS + (first_way + 4 * way_step) % NUM_WAYS,
                    (sets[2] ^ 'h0F) * NUM_WAYS + (first_way + 5 * way_step) % NUM_WAYS};
    send_log_lines(error_lines, clean_lines);
    e0 = error_lines[0];
    e1 = error_lines[1];
    e2 = error_lines[2];
    e3 = error_lines[3];
    c0 = clean_lines[0];
    c1 = clean_lines[1];
    z  = 16'h0000;
    wait_fill_idle();
    run_cycles(40);

    // Errors in three consecutive fetches from cycle n: the first is taken
    // at edge n+3, OVERFLOW rises at n+5. Reads execute at edges n+2 to n+6,
    // and a write of 0 at n+10.
    timed_fetches_parerr('{e0, e1, e2}, '{40, 3, 40}, '{0, 1, 2},
                         '{OP_WRITE, OP_READ, OP_READ, OP_READ, OP_READ, OP_READ, OP_WRITE},
                         '{1, 0, 0, 0, 0, 0, 0}, '{-4, 1, 2, 3, 4, 5, 9}, answers);
    log_case("errors in consecutive fetches, reads around the capture and OVERFLOW edges", answers,
             '{z, z, z, 16'(parerr_word(e0, 2)), 16'(parerr_word(e0, 2)), 16'(parerr_word(e0, 2, 1)),
               16'(parerr_word(e0, 2, 1))});

    // Errors 20 cycles apart with clean fetches of other sets on both sides:
    // the first is taken at edge n+4, the second raises OVERFLOW at n+25
    timed_fetches_parerr('{c0, e2, c1, c0, e3, c1}, '{5, 3, 50, 20, 40, 9}, '{0, 1, 2, 20, 21, 22},
                         '{OP_WRITE, OP_READ, OP_READ, OP_READ, OP_READ, OP_READ},
                         '{1, 0, 0, 0, 0, 0}, '{-4, 8, 23, 24, 25, 29}, answers);
    log_case("errors far apart between clean fetches", answers,
             '{z, 16'(parerr_word(e2, 0)), 16'(parerr_word(e2, 0)), 16'(parerr_word(e2, 0)),
               16'(parerr_word(e2, 0, 1)), 16'(parerr_word(e2, 0, 1))});

    // From here each case starts from the state the last one left. A clear
    // executing one edge before the capture edge n+3 of an error: the error
    // is the new first error, without OVERFLOW.
    timed_fetches_parerr('{e1}, '{40}, '{0}, '{OP_READ, OP_WRITE, OP_READ, OP_READ, OP_READ},
                         '{0, 1, 0, 0, 0}, '{-2, 1, 2, 3, 6}, answers);
    log_case("clear one edge before the capture, OVERFLOW set before", answers,
             '{16'(parerr_word(e2, 0, 1)), z, z, 16'(parerr_word(e1, 2)), 16'(parerr_word(e1, 2))});

    // A clear at the capture edge n+3 of an error that would raise OVERFLOW,
    // and an error one fetch behind it, which is the new first error
    timed_fetches_parerr('{e0, e3}, '{3, 40}, '{0, 1}, '{OP_READ, OP_WRITE, OP_READ, OP_READ, OP_READ},
                         '{0, 1, 0, 0, 0}, '{1, 2, 3, 4, 7}, answers);
    log_case("clear at the capture edge, VALID set before, an error one fetch behind", answers,
             '{16'(parerr_word(e1, 2)), z, z, 16'(parerr_word(e3, 2)), 16'(parerr_word(e3, 2))});

    // A clear one edge after the capture edge n+3, at the edge at which the
    // error would raise OVERFLOW, and an error two fetches behind
    timed_fetches_parerr('{e2, e0}, '{40, 3}, '{0, 2}, '{OP_READ, OP_WRITE, OP_READ, OP_READ, OP_READ},
                         '{0, 1, 0, 0, 0}, '{2, 3, 4, 5, 8}, answers);
    log_case("clear one edge after the capture, VALID set before", answers,
             '{16'(parerr_word(e3, 2)), z, z, 16'(parerr_word(e0, 0)), 16'(parerr_word(e0, 0))});

    // A clear one edge after the capture of a first error drops it
    timed_fetches_parerr('{e1}, '{3}, '{0}, '{OP_WRITE, OP_READ, OP_WRITE, OP_READ, OP_READ},
                         '{1, 0, 1, 0, 0}, '{-4, 2, 3, 4, 8}, answers);
    log_case("clear one edge after the capture of a first error", answers, '{z, z, z, z, z});

    // A clear at the OVERFLOW edge n+5 of two consecutive errors, then a
    // single error taken at n+9
    timed_fetches_parerr('{e2, e3, e1}, '{3, 3, 3}, '{0, 1, 6},
                         '{OP_WRITE, OP_READ, OP_WRITE, OP_READ, OP_READ, OP_READ, OP_READ},
                         '{1, 0, 1, 0, 0, 0, 0}, '{-4, 3, 4, 5, 7, 9, 12}, answers);
    log_case("clear at the OVERFLOW edge, then a single error", answers,
             '{z, 16'(parerr_word(e2, 0)), z, z, z, 16'(parerr_word(e1, 0)), 16'(parerr_word(e1, 0))});

    // Reset in mid-traffic with VALID and OVERFLOW set. A read accepted in
    // cycle k-1 executes before the reset acts and answers the log.
    timed_parerr('{e0, e1}, '{40, 3}, '{OP_WRITE, OP_READ}, '{1, 0}, '{-4, 9}, answers);
    log_case("VALID and OVERFLOW set ahead of the reset", answers, '{z, 16'(parerr_word(e0, 2, 1))});
    hammer_targets.delete();
    hammer(e2, -1);
    hammer(e3, -1);
    policy      = FETCH_HAMMER;
    policy_rate = 100;
    run_cycles(10);
    packet_log.delete();
    response_log.delete();
    log_packets = 1;
    read_register(REG_PARERR);
    step();
    apply_reset(3);
    k = sb.reset_cycle;
    policy = FETCH_NONE;
    hammer_targets.delete();

    // A packet and a fetch in the first cycle out of reset
    rise_cycle = cycle + 1;
    read_register(REG_PARERR);
    fetch_drv.push(e0 / NUM_WAYS, e0 % NUM_WAYS, 40, rise_cycle + 3);
    wait_active();
    if (fill_valid !== 1'b1 || fetch_valid !== 1'b1)
      bench_error("bench: packet and fetch not presented in the first cycle out of reset");
    drain();
    log_packets = 0;
    if (packet_log.size() != 2 || packet_log[0] != k - 1 || packet_log[1] != rise_cycle + 3)
      bench_error("bench: PARERR reads around the reset off their cycles");
    log_case("read executing two edges before the reset acts, read in the first cycle out of reset", response_log,
             '{16'(parerr_word(e0, 2, 1)), z});

    // After the reset a single error raises no OVERFLOW, and two do
    init_arrays();
    send_log_lines(error_lines, clean_lines);
    wait_fill_idle();
    run_cycles(40);
    timed_parerr('{e3}, '{40}, '{OP_READ, OP_READ}, '{0, 0}, '{6, 10}, answers);
    log_case("first error after the reset", answers, '{16'(parerr_word(e3, 2)), 16'(parerr_word(e3, 2))});
    timed_parerr('{e1, e2}, '{3, 3}, '{OP_WRITE, OP_READ, OP_READ}, '{1, 0, 0}, '{-4, 5, 9}, answers);
    log_case("consecutive errors after the reset", answers,
             '{z, 16'(parerr_word(e1, 0, 1)), 16'(parerr_word(e1, 0, 1))});

    if (stepping_c && (log_set_ones != 7'h7F || log_set_zeros != 7'h7F))
      bench_error($sformatf("parity_log: SET bits read as 1: %07b, as 0: %07b; every bit must be seen in both values",
                            log_set_ones, log_set_zeros));
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    period_ns     = 1.25;
    error_limit   = ERROR_LIMIT;
    test_name     = "workload";
    cases_dir     = "tests/cases";
    seed          = 1;
    random_groups = 100000;
    stepping      = "a";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("groups=%d", random_groups));
    void'($value$plusargs("stepping=%s", stepping));
    verbose       = $test$plusargs("verbose");
    stepping      = stepping.toupper();
    stepping_b    = (stepping == "B" || stepping == "C");
    stepping_c    = (stepping == "C");
    write_monitor = $test$plusargs("write_monitor");
    if (stepping != "A" && stepping != "B" && stepping != "C") begin
      bench_error({"unknown stepping ", stepping, ": give +stepping=a, b or c"});
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
    void'($urandom(seed));
    $display("bench: test %s, seed %0d, stepping %s, period %0.3f ns%s%s", test_name, seed,
             stepping, period_ns,
             $test$plusargs("array_or_writes") ? ", arrays OR their writes" : "",
             write_monitor ? ", array writes monitored" : "");

    sb        = new(stepping_b, stepping_c, $test$plusargs("array_or_writes"));
    fill_drv  = new();
    fetch_drv = new();
    builder   = new();
    builder.allow_overflow = !stepping_b;
    foreach (line_used[s, w])
      line_used[s][w] = 0;
    foreach (way_last_accept[w])
      way_last_accept[w] = -1000;

    clk          = 1'b0;
    rst_n        = 1'b0;
    fill_valid   = 1'b0;
    fill_cfg     = 1'b0;
    fill_beat    = 1'b0;
    fill_seq     = 1'b0;
    fill_set     = '0;
    fill_way     = '0;
    fill_entry   = '0;
    fill_data    = '0;
    fetch_valid  = 1'b0;
    fetch_set    = '0;
    fetch_way    = '0;
    fetch_offset = '0;
    scan_en      = 1'b0;
    scan_in      = '0;
    $assertoff;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * real'(MAX_CYCLES + 1000));
        $display("BENCH FAIL: watchdog at %0t", $realtime);
        $finish;
      end
    join_none

    // The reset held low from time 0 locks the array writes from the cycle in
    // which assertions are enabled
    sb.reset_asserted(0);
    open_write_lock(0);
    write_lock_from = ASSERT_ON_CYCLE;
    case (test_name)
      "workload": test_workload();
      "directed": test_directed();
      "random":   test_random();
      "sweep":    test_sweep();
      "config":   test_config();
      "stale":    test_stale();
      "reset":    test_reset();
      "reset_flight": test_reset_flight();
      "parity":   test_parity();
      "parity_log": test_parity_log();
      default:    bench_error({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
