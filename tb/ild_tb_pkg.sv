// -----------------------------------------------------------------------------
// ild_tb_pkg.sv  Testbench types, mark helpers and line sources
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package ild_tb_pkg;

  // ---------------------------------------------------------------------------
  // Geometry and formats
  // ---------------------------------------------------------------------------
  localparam int NUM_SETS    = 128;
  localparam int NUM_WAYS    = 8;
  localparam int NUM_ARRAYS  = 2 * NUM_WAYS;
  localparam int RECORD_W    = 1056;
  localparam int MAX_RECORDS = 8192;

  localparam int OP_WRITE    = 0;
  localparam int OP_READ     = 1;
  localparam int OP_INIT     = 2;
  localparam int OP_RESERVED = 3;

  localparam int REG_MODE    = 0;
  localparam int REG_CHICKEN = 1;
  localparam int REG_STATUS  = 2;
  localparam int REG_PARERR  = 3;

  localparam int MODE_RESET  = 2;

  localparam int CHICKEN_PARITY_INJECT = 1;
  localparam int CHICKEN_NO_LINE_CHAIN = 2;
  localparam int CHICKEN_NO_VEX        = 4;

  // Fetch answer latency and response window, in cycles
  localparam longint FETCH_LATENCY   = 5;
  localparam longint RSP_MIN_CYCLES  = 1;
  localparam longint RSP_MAX_CYCLES  = 4;
  localparam longint INIT_MAX_CYCLES = 600;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------
  // One 64-byte line with the marks expected for the stepping under test.
  // steppings_differ: the base and B steppings mark the line differently.
  typedef struct {
    int           mode;
    bit           no_line_chain;
    bit           no_vex;
    int           entry;
    bit           seq;
    bit           first;
    bit           last;
    bit           steppings_differ;
    logic [511:0] bytes;
    logic [255:0] marks;
  } line_t;

  // One transfer on the fill channel
  typedef struct {
    bit           packet;
    int           gap;
    // data beat
    bit           beat;
    bit           seq;
    int           set;
    int           way;
    int           entry;
    logic [255:0] data;
    logic [63:0]  word_e;
    logic [63:0]  word_o;
    int           mode;
    bit           no_line_chain;
    bit           no_vex;
    // packet
    int           op;
    int           addr;
    logic [15:0]  wdata;
    bit           quiet;
  } fill_item_t;

  // must_check: presented again while answered stale
  typedef struct {
    int     set;
    int     way;
    int     offset;
    longint earliest;
    bit     must_check;
  } fetch_req_t;

  typedef struct {
    bit          fill_ready;
    bit          rsp_valid;
    logic [15:0] rsp_data;
    bit          dec_valid;
    logic [31:0] dec_begin;
    logic [31:0] dec_end;
    logic [31:0] dec_prefix;
    logic [19:0] dec_start;
    logic [3:0]  dec_start_valid;
    bit          dec_parity_err;
    bit          dec_stale;
  } outputs_t;

  // Decoder answer computed from two mark words
  typedef struct {
    logic [31:0] begin_marks;
    logic [31:0] end_marks;
    logic [31:0] prefix_marks;
    logic [19:0] starts;
    logic [3:0]  start_valid;
    bit          parity_err;
    int          first_bad_byte;
  } window_t;

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------
  longint      bench_cycle  = 0;
  int unsigned error_count  = 0;
  bit          verbose      = 0;

  function automatic void bench_error(string message);
    error_count++;
    $display("ERROR cycle %0d (%0t): %s", bench_cycle, $realtime, message);
  endfunction

  function automatic void bench_note(string message);
    if (verbose)
      $display("note  cycle %0d: %s", bench_cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Array writes at the macros' pins
  // ---------------------------------------------------------------------------
  // In the project's own runs (+write_monitor) ild_tb_array_monitor is bound
  // to every fakeram_256x64 and reports each write, at the edge that ends the
  // bench cycle in which it is presented.
  // The write lock covers the edges at which section 1.2 allows no write: a
  // reset whose rst_n is first low in cycle k clears the control registers
  // at edge k+2, so a write at edge k+3 or later can only come from a beat
  // that the reset drops, until the first beat accepted after the reset can
  // be written (7 edges after its acceptance, section 4.5) or an array init
  // is accepted.
  localparam longint LOCK_OPEN = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef struct {
    longint      at;
    int unsigned array_id;
    logic [7:0]  addr;
    logic [63:0] data;
  } array_write_t;

  int unsigned  array_monitors  = 0;
  longint       array_writes_seen = 0;
  longint       write_lock_from = 0;
  longint       write_lock_to   = -1;
  longint       write_lock_reset = 0;
  bit           array_log_on    = 0;
  array_write_t array_writes[$];

  function automatic int unsigned register_array_monitor();
    array_monitors++;
    return array_monitors - 1;
  endfunction

  function automatic bit write_locked(longint at);
    return at >= write_lock_from && at <= write_lock_to;
  endfunction

  // rst_n first low in cycle k
  function automatic void open_write_lock(longint k);
    if (write_lock_to != LOCK_OPEN)
      write_lock_from = k + 3;
    write_lock_to    = LOCK_OPEN;
    write_lock_reset = k;
  endfunction

  // The first beat (init: 0) or array init accepted after the reset, at the
  // edge that ends cycle a
  function automatic void close_write_lock(longint a, bit is_beat);
    if (write_lock_to != LOCK_OPEN)
      return;
    write_lock_to = is_beat ? a + 6 : a;
    bench_note($sformatf("write lock from edge %0d to edge %0d", write_lock_from, write_lock_to));
  endfunction

  function automatic void log_array_write(int unsigned array_id, logic [7:0] addr, logic [63:0] data);
    array_write_t w;
    array_writes_seen++;
    if (!array_log_on)
      return;
    w.at       = bench_cycle;
    w.array_id = array_id;
    w.addr     = addr;
    w.data     = data;
    array_writes.push_back(w);
  endfunction

  // ---------------------------------------------------------------------------
  // Marks
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] quarter_word(logic [255:0] marks, int quarter);
    return marks[64*quarter +: 64];
  endfunction

  // Marks and parity of one byte
  function automatic void set_instruction_byte(ref logic [255:0] marks, input int byte_index,
                                               input bit begin_mark, input bit end_mark,
                                               input bit prefix_mark);
    marks[64*(byte_index/16) +      (byte_index%16)] = begin_mark;
    marks[64*(byte_index/16) + 16 + (byte_index%16)] = end_mark;
    marks[64*(byte_index/16) + 32 + (byte_index%16)] = prefix_mark;
    marks[64*(byte_index/16) + 48 + (byte_index%16)] = begin_mark ^ end_mark ^ prefix_mark;
  endfunction

  // PARITY_INJECT inverts the parity of byte 0 of each quarter of the beat
  function automatic logic [63:0] inject_parity(logic [63:0] word);
    return word ^ (64'h1 << 48);
  endfunction

  function automatic window_t expected_window(logic [63:0] word_e, logic [63:0] word_o, int offset);
    window_t     window;
    logic [31:0] parity;
    logic [31:0] bad;
    logic [31:0] starts;
    int          slot;

    window.begin_marks  = {word_o[15:0],  word_e[15:0]};
    window.end_marks    = {word_o[31:16], word_e[31:16]};
    window.prefix_marks = {word_o[47:32], word_e[47:32]};
    parity              = {word_o[63:48], word_e[63:48]};

    bad = window.begin_marks ^ window.end_marks ^ window.prefix_marks ^ parity;
    window.parity_err     = |bad;
    window.first_bad_byte = -1;
    for (int i = 31; i >= 0; i--)
      if (bad[i])
        window.first_bad_byte = i;

    // Unresolved bytes carry no start
    starts = window.begin_marks & ~(window.begin_marks & window.end_marks & window.prefix_marks);
    window.starts      = '0;
    window.start_valid = '0;
    slot = 0;
    for (int i = offset % 32; i < 32; i++) begin
      if (starts[i] && slot < 4) begin
        window.starts[5*slot +: 5] = 5'(i);
        window.start_valid[slot]   = 1'b1;
        slot++;
      end
    end
    return window;
  endfunction

  function automatic string window_text(logic [31:0] begin_marks, logic [31:0] end_marks,
                                        logic [31:0] prefix_marks, logic [19:0] starts,
                                        logic [3:0] start_valid, bit parity_err);
    return $sformatf("begin %08h end %08h prefix %08h start %05h/%h perr %0d",
                     begin_marks, end_marks, prefix_marks, starts, start_valid, parity_err);
  endfunction

  // ---------------------------------------------------------------------------
  // Lines from the reference model's files
  // ---------------------------------------------------------------------------
  class ild_line_file;
    string name;
    line_t lines[$];
    int    group_first[$];
    int    group_size[$];

    function new(string name);
      this.name = name;
    endfunction

    // Takes records in file order and checks the group structure
    function bit add_record(logic [RECORD_W-1:0] raw, bit stepping_b);
      line_t line;
      int    index;

      if (raw[2] !== 1'b0 || raw[31:14] !== '0) begin
        bench_error($sformatf("%s record %0d: reserved bits set", name, lines.size()));
        return 0;
      end
      line.mode             = int'(raw[1:0]);
      line.no_line_chain    = raw[3];
      line.no_vex           = raw[4];
      line.entry            = int'(raw[10:5]);
      line.seq              = raw[11];
      line.first            = raw[12];
      line.last             = raw[13];
      line.bytes            = raw[543:32];
      line.marks            = stepping_b ? raw[1055:800] : raw[799:544];
      line.steppings_differ = raw[1055:800] !== raw[799:544];
      if (line.mode > 2) begin
        bench_error($sformatf("%s record %0d: mode %0d", name, lines.size(), line.mode));
        return 0;
      end

      index = lines.size();
      lines.push_back(line);
      if (line.first) begin
        if (group_first.size() != 0 && !lines[group_first[$]+group_size[$]-1].last) begin
          bench_error($sformatf("%s record %0d: group starts before the last one ended", name, index));
          return 0;
        end
        group_first.push_back(index);
        group_size.push_back(1);
      end else begin
        if (group_first.size() == 0 || lines[index-1].last) begin
          bench_error($sformatf("%s record %0d: line outside a group", name, index));
          return 0;
        end
        if (lines[index-1].mode != line.mode || lines[index-1].no_vex != line.no_vex ||
            lines[index-1].no_line_chain != line.no_line_chain) begin
          bench_error($sformatf("%s record %0d: configuration changes inside a group", name, index));
          return 0;
        end
        group_size[$]++;
      end
      if (line.last == line.seq) begin
        bench_error($sformatf("%s record %0d: fill_seq %0d on a line with last %0d",
                              name, index, line.seq, line.last));
        return 0;
      end
      return 1;
    endfunction

    function bit complete();
      return group_first.size() != 0 && lines[$].last;
    endfunction

    function int num_groups();
      return group_first.size();
    endfunction

    function void get_group(int group, ref line_t out[$]);
      out.delete();
      for (int i = 0; i < group_size[group]; i++)
        out.push_back(lines[group_first[group] + i]);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Lines built from known instructions
  // ---------------------------------------------------------------------------
  // Builds instruction streams whose marks follow from the length rules
  // directly: hand-written encodings, and instructions generated from the
  // opcode tables with random prefixes, ModRM, SIB and displacement.
  // Displacement and immediate bytes are random. A start never has far set,
  // and overflow is used only where the builder is told the base stepping.
  // Bytes ahead of the first line's entry carry the unresolved code.
  class ild_line_builder;
    localparam int M16 = 1;
    localparam int M32 = 2;
    localparam int M64 = 4;
    localparam int ALL = 7;

    localparam int VEX_ANY = 0;
    localparam int VEX_ON  = 1;
    localparam int VEX_OFF = 2;

    localparam int MAP_0    = 0;
    localparam int MAP_0F   = 1;
    localparam int MAP_0F38 = 2;
    localparam int MAP_0F3A = 3;

    typedef struct {
      string text;
      int    modes;
      int    vex;
      int    prefixes;
      int    legacy;
      bit    overflow;
      bit    directed;
      int    length;
      int    code[16];
      bit    random_byte[16];
    } insn_t;

    insn_t encodings[$];

    // Instructions that open the next group, by index
    int    forced[$];

    // Instructions placed at fixed bytes of the next group, in byte order
    int    placed_index[$];
    int    placed_at[$];

    // Code 0 starts are marked as the base stepping does
    bit    allow_overflow;

    // Opcode tables
    bit [255:0] legacy_prefix;
    bit [255:0] modrm_map0;
    bit [255:0] imm8_map0;
    bit [255:0] immz_map0;
    bit [255:0] no_modrm_map0f;
    bit [255:0] imm8_map0f;

    // Last generated instruction
    int    gen_bytes[16];
    int    gen_length;
    int    gen_prefixes;

    function new();
      allow_overflow = 0;
      tables();

      // One-byte map, register and plain forms
      add(ALL, VEX_ANY, 0, "90");
      add(ALL, VEX_ANY, 0, "C3");
      add(ALL, VEX_ANY, 0, "89 E5");
      add(ALL, VEX_ANY, 0, "31 C0");
      add(ALL, VEX_ANY, 0, "74 i1");
      add(ALL, VEX_ANY, 0, "EB i1");
      add(ALL, VEX_ANY, 0, "04 i1");
      add(ALL, VEX_ANY, 0, "A8 i1");
      add(ALL, VEX_ANY, 0, "6A i1");
      add(ALL, VEX_ANY, 0, "E2 i1");
      add(ALL, VEX_ANY, 0, "CD i1");
      add(ALL, VEX_ANY, 0, "D4 i1");
      add(ALL, VEX_ANY, 0, "C2 i2");
      add(ALL, VEX_ANY, 0, "C8 i3");
      add(ALL, VEX_ANY, 0, "F6 C1 i1");
      add(ALL, VEX_ANY, 0, "F6 D1");
      add(ALL, VEX_ANY, 0, "F7 D9");
      add(ALL, VEX_ANY, 0, "C0 E0 i1");
      add(ALL, VEX_ANY, 0, "D1 E0");
      add(ALL, VEX_ANY, 0, "FF D0");
      add(ALL, VEX_ANY, 0, "8D 00");
      add(ALL, VEX_ANY, 0, "6B C0 i1");
      add(ALL, VEX_ANY, 0, "83 C1 i1");
      add(ALL, VEX_ANY, 1, "F3 A4");
      add(ALL, VEX_ANY, 3, "2E 3E 66 90");

      // Two- and three-byte maps
      add(ALL, VEX_ANY, 0, "0F B6 C1");
      add(ALL, VEX_ANY, 0, "0F 1F C0");
      add(ALL, VEX_ANY, 0, "0F A2");
      add(ALL, VEX_ANY, 0, "0F 05");
      add(ALL, VEX_ANY, 0, "0F 31");
      add(ALL, VEX_ANY, 0, "0F 77");
      add(ALL, VEX_ANY, 0, "0F C8");
      add(ALL, VEX_ANY, 0, "0F 0F C1 i1");
      add(ALL, VEX_ANY, 0, "0F BA E0 i1");
      add(ALL, VEX_ANY, 0, "0F C2 C1 i1");
      add(ALL, VEX_ANY, 0, "0F 70 C1 i1");
      add(ALL, VEX_ANY, 0, "0F 38 00 C1");
      add(ALL, VEX_ANY, 0, "0F 3A 0F C1 i1");
      add(ALL, VEX_ANY, 1, "66 0F 3A 0F C1 i1");
      add(ALL, VEX_ANY, 1, "F3 0F 1E FA");

      // 16-bit code
      add(M16, VEX_ANY, 0, "8B 46 i1");
      add(M16, VEX_ANY, 0, "8B 36 i2");
      add(M16, VEX_ANY, 0, "8B 87 i2");
      add(M16, VEX_ANY, 0, "8B 04");
      add(M16, VEX_ANY, 0, "B8 i2");
      add(M16, VEX_ANY, 1, "66 B8 i4");
      add(M16, VEX_ANY, 0, "E8 i2");
      add(M16, VEX_ANY, 0, "E9 i2");
      add(M16, VEX_ANY, 1, "66 E8 i4");
      add(M16, VEX_ANY, 0, "0F 84 i2");
      add(M16, VEX_ANY, 0, "C7 46 i1 i2");
      add(M16, VEX_ANY, 0, "A1 i2");
      add(M16, VEX_ANY, 1, "67 A1 i4");
      add(M16, VEX_ANY, 1, "67 8B 04 24");
      add(M16, VEX_ANY, 1, "67 8B 45 i1");
      add(M16, VEX_ANY, 0, "9A i4");
      add(M16, VEX_ANY, 0, "68 i2");
      add(M16, VEX_ANY, 0, "69 C0 i2");
      add(M16, VEX_ANY, 0, "81 C1 i2");
      add(M16, VEX_ANY, 0, "F7 C1 i2");
      add(M16, VEX_ANY, 0, "C4 06 i2");
      add(M16, VEX_ANY, 0, "62 46 i1");

      // 16- and 32-bit code
      add(M16 | M32, VEX_ANY, 0, "40");
      add(M16 | M32, VEX_ANY, 0, "4B");
      add(M16 | M32, VEX_ANY, 0, "48");
      add(M16 | M32, VEX_OFF, 0, "C5 E8");

      // 32-bit code
      add(M32, VEX_ANY, 1, "66 E8 i2");
      add(M32, VEX_ANY, 1, "66 0F 84 i2");
      add(M32, VEX_ANY, 0, "A1 i4");
      add(M32, VEX_ANY, 1, "67 A1 i2");
      add(M32, VEX_ANY, 1, "67 8B 46 i1");
      add(M32, VEX_ANY, 0, "C4 06");
      add(M32, VEX_ANY, 0, "62 06");

      // 32- and 64-bit code
      add(M32 | M64, VEX_ANY, 0, "8B 45 i1");
      add(M32 | M64, VEX_ANY, 0, "8B 05 i4");
      add(M32 | M64, VEX_ANY, 0, "8B 04 24");
      add(M32 | M64, VEX_ANY, 0, "8B 04 8D i4");
      add(M32 | M64, VEX_ANY, 0, "8B 44 24 i1");
      add(M32 | M64, VEX_ANY, 0, "8B 84 24 i4");
      add(M32 | M64, VEX_ANY, 0, "8B 80 i4");
      add(M32 | M64, VEX_ANY, 0, "B8 i4");
      add(M32 | M64, VEX_ANY, 1, "66 B8 i2");
      add(M32 | M64, VEX_ANY, 0, "E8 i4");
      add(M32 | M64, VEX_ANY, 0, "E9 i4");
      add(M32 | M64, VEX_ANY, 0, "0F 84 i4");
      add(M32 | M64, VEX_ANY, 0, "C7 45 i1 i4");
      add(M32 | M64, VEX_ANY, 1, "66 C7 45 i1 i2");
      add(M32 | M64, VEX_ANY, 0, "9A i6");
      add(M32 | M64, VEX_ANY, 0, "68 i4");
      add(M32 | M64, VEX_ANY, 0, "69 C0 i4");
      add(M32 | M64, VEX_ANY, 0, "81 C1 i4");
      add(M32 | M64, VEX_ANY, 0, "F7 C1 i4");
      add(M32 | M64, VEX_ANY, 1, "66 0F 1F 44 00 00");
      add(M32 | M64, VEX_ANY, 0, "0F 1F 80 i4");
      add(M32 | M64, VEX_ANY, 2, "2E 66 0F 1F 84 00 i4");
      add(M32 | M64, VEX_ANY, 3, "66 66 2E 0F 1F 84 00 i4");
      add(M32 | M64, VEX_ON,  3, "C4 E2 7D 18 04 24");

      // 64-bit code
      add(M64, VEX_ANY, 1, "48 89 E5");
      add(M64, VEX_ANY, 1, "48 8B 45 i1");
      add(M64, VEX_ANY, 1, "48 83 EC i1");
      add(M64, VEX_ANY, 1, "4C 8B 45 i1");
      add(M64, VEX_ANY, 1, "41 50");
      add(M64, VEX_ANY, 1, "48 63 C1");
      add(M64, VEX_ANY, 1, "48 B8 i8");
      add(M64, VEX_ANY, 1, "49 BB i8");
      add(M64, VEX_ANY, 2, "66 48 B8 i8");
      add(M64, VEX_ANY, 1, "48 C7 C0 i4");
      add(M64, VEX_ANY, 1, "48 8D 05 i4");
      add(M64, VEX_ANY, 1, "48 81 EC i4");
      add(M64, VEX_ANY, 1, "4F 8B 04 8D i4");
      add(M64, VEX_ANY, 2, "F3 48 0F B8 C1");
      add(M64, VEX_ANY, 2, "F0 48 0F B1 0A");
      add(M64, VEX_ANY, 1, "66 E8 i4");
      add(M64, VEX_ANY, 1, "66 0F 84 i4");
      add(M64, VEX_ANY, 0, "A1 i8");
      add(M64, VEX_ANY, 1, "67 A1 i4");
      add(M64, VEX_ANY, 1, "67 8B 04 24");

      // VEX and EVEX, whose second byte has bits 7:6 set
      add(ALL, VEX_ON, 2, "C5 F8 77");
      add(ALL, VEX_ON, 2, "C5 FC 28 C1");
      add(ALL, VEX_ON, 2, "C5 F9 6F 45 i1");
      add(ALL, VEX_ON, 3, "66 C5 F9 6F C1");
      add(ALL, VEX_ON, 3, "C4 E1 7C 77");
      add(ALL, VEX_ON, 3, "C4 E2 7D 18 C0");
      add(ALL, VEX_ON, 3, "C4 E3 7D 18 C1 i1");
      add(ALL, VEX_ON, 3, "C4 E7 7D 18 C0");
      add(ALL, VEX_ON, 4, "62 F1 7C 48 28 C1");
      add(ALL, VEX_ON, 4, "62 F2 7D 48 18 C0");
      add(ALL, VEX_ON, 4, "62 F3 7D 48 18 C1 i1");

      // Overflow, taken as a 16-byte step by the base stepping
      add(ALL, VEX_ANY, 4, "26 2E 36 3E 64 i11", 1);
      add(ALL, VEX_ANY, 4, "F2 66 67 F3 F0 i11", 1);
      add(M64, VEX_ANY, 1, "48 48 i14", 1);
      add(M64, VEX_ANY, 2, "66 41 67 i13", 1);

      // A call whose last two bytes also decode as NOPs, for lines that are
      // filled on their own from the middle of it. Never drawn at random.
      add(M32 | M64, VEX_ANY, 0, "E8 i2 90 90", 0, 1);

      // A call whose third immediate byte reads as ADD with a 4-byte
      // immediate, so that the next line decoded from byte 0 passes over
      // byte 2. Never drawn at random.
      add(M32 | M64, VEX_ANY, 0, "E8 i2 05 i1", 0, 1);

      // Map 0F3A behind two to five prefix bytes, placed where needed
      add(ALL, VEX_ANY, 2, "F3 66 0F 3A 0F C1 i1", 0, 1);
      add(ALL, VEX_ANY, 3, "2E 3E 66 0F 3A 0F C1 i1", 0, 1);
      add(ALL, VEX_ANY, 4, "26 2E 3E 66 0F 3A 0F C1 i1", 0, 1);
      add(M64, VEX_ANY, 5, "26 2E 3E 66 48 0F 3A 0F C1 i1", 0, 1);

      // C4 behind a REX is an opcode with a ModRM, never VEX
      add(M64, VEX_ANY, 1, "48 C4 C0", 0, 1);
      add(M64, VEX_ANY, 5, "26 2E 3E 66 48 C4 C0", 0, 1);
    endfunction

    // -------------------------------------------------------------------------
    // Tables of the length rules
    // -------------------------------------------------------------------------
    function void mark_range(ref bit [255:0] table_bits, input int first, input int last);
      for (int i = first; i <= last; i++)
        table_bits[i] = 1'b1;
    endfunction

    function void tables();
      legacy_prefix  = '0;
      modrm_map0     = '0;
      imm8_map0      = '0;
      immz_map0      = '0;
      no_modrm_map0f = '0;
      imm8_map0f     = '0;

      foreach (legacy_prefix[i])
        legacy_prefix[i] = (i == 'h26 || i == 'h2E || i == 'h36 || i == 'h3E || (i >= 'h64 && i <= 'h67) ||
                            i == 'hF0 || i == 'hF2 || i == 'hF3);

      for (int row = 0; row < 'h40; row += 8)
        mark_range(modrm_map0, row, row + 3);
      mark_range(modrm_map0, 'h62, 'h63);
      mark_range(modrm_map0, 'h69, 'h69);
      mark_range(modrm_map0, 'h6B, 'h6B);
      mark_range(modrm_map0, 'h80, 'h8F);
      mark_range(modrm_map0, 'hC0, 'hC1);
      mark_range(modrm_map0, 'hC4, 'hC7);
      mark_range(modrm_map0, 'hD0, 'hD3);
      mark_range(modrm_map0, 'hD8, 'hDF);
      mark_range(modrm_map0, 'hF6, 'hF7);
      mark_range(modrm_map0, 'hFE, 'hFF);

      for (int row = 0; row < 'h40; row += 8) begin
        mark_range(imm8_map0, row + 4, row + 4);
        mark_range(immz_map0, row + 5, row + 5);
      end
      mark_range(imm8_map0, 'h6A, 'h6B);
      mark_range(imm8_map0, 'h70, 'h7F);
      mark_range(imm8_map0, 'h80, 'h80);
      mark_range(imm8_map0, 'h82, 'h83);
      mark_range(imm8_map0, 'hA8, 'hA8);
      mark_range(imm8_map0, 'hB0, 'hB7);
      mark_range(imm8_map0, 'hC0, 'hC1);
      mark_range(imm8_map0, 'hC6, 'hC6);
      mark_range(imm8_map0, 'hCD, 'hCD);
      mark_range(imm8_map0, 'hD4, 'hD5);
      mark_range(imm8_map0, 'hE0, 'hE7);
      mark_range(imm8_map0, 'hEB, 'hEB);
      mark_range(immz_map0, 'h68, 'h69);
      mark_range(immz_map0, 'h81, 'h81);
      mark_range(immz_map0, 'hA9, 'hA9);
      mark_range(immz_map0, 'hC7, 'hC7);

      mark_range(no_modrm_map0f, 'h05, 'h0B);
      mark_range(no_modrm_map0f, 'h0E, 'h0E);
      mark_range(no_modrm_map0f, 'h30, 'h37);
      mark_range(no_modrm_map0f, 'h77, 'h77);
      mark_range(no_modrm_map0f, 'h80, 'h8F);
      mark_range(no_modrm_map0f, 'hA0, 'hA2);
      mark_range(no_modrm_map0f, 'hA8, 'hAA);
      mark_range(no_modrm_map0f, 'hC8, 'hCF);

      mark_range(imm8_map0f, 'h0F, 'h0F);
      mark_range(imm8_map0f, 'h70, 'h73);
      mark_range(imm8_map0f, 'hA4, 'hA4);
      mark_range(imm8_map0f, 'hAC, 'hAC);
      mark_range(imm8_map0f, 'hBA, 'hBA);
      mark_range(imm8_map0f, 'hC2, 'hC2);
      mark_range(imm8_map0f, 'hC4, 'hC6);
    endfunction

    // -------------------------------------------------------------------------
    // Hand-written encodings
    // -------------------------------------------------------------------------
    // Tokens: a hex byte, or iN for N random bytes
    function void add(int modes, int vex, int prefixes, string text, bit overflow = 0, bit directed = 0);
      insn_t insn;
      int    position;
      int    count;
      string token;

      insn.text     = text;
      insn.modes    = modes;
      insn.vex      = vex;
      insn.prefixes = prefixes;
      insn.overflow = overflow;
      insn.directed = directed;
      insn.length   = 0;
      insn.legacy   = 0;
      position      = 0;
      while (position < text.len()) begin
        token = "";
        while (position < text.len() && text.getc(position) != " ") begin
          token = {token, string'(text.getc(position))};
          position++;
        end
        position++;
        if (token.getc(0) == "i") begin
          count = token.substr(1, token.len() - 1).atoi();
          for (int i = 0; i < count; i++) begin
            insn.code[insn.length]        = 0;
            insn.random_byte[insn.length] = 1;
            insn.length++;
          end
        end else begin
          insn.code[insn.length]        = token.atohex();
          insn.random_byte[insn.length] = 0;
          if (insn.legacy == insn.length && legacy_prefix[insn.code[insn.length]])
            insn.legacy++;
          insn.length++;
        end
      end
      encodings.push_back(insn);
    endfunction

    function bit allowed(int index, int mode, bit no_vex);
      if (!encodings[index].modes[mode])
        return 0;
      if (encodings[index].vex == VEX_ON && no_vex)
        return 0;
      if (encodings[index].vex == VEX_OFF && !no_vex)
        return 0;
      if (encodings[index].overflow && !allow_overflow)
        return 0;
      return 1;
    endfunction

    function void place(string text, int at);
      placed_index.push_back(find(text));
      placed_at.push_back(at);
    endfunction

    function int find(string text);
      foreach (encodings[i])
        if (encodings[i].text == text)
          return i;
      $fatal(1, "instruction %s is not in the table", text);
      return 0;
    endfunction

    // An encoding with up to four legacy prefixes in all. 66 and 67 are
    // left out, since they would change the encoding's length.
    function void from_encoding(int index, bit more_prefixes);
      int extra;
      int choice;

      extra = 0;
      if (more_prefixes && !encodings[index].overflow) begin
        extra = $urandom_range(4 - encodings[index].legacy);
        if (encodings[index].length + extra > 15)
          extra = 15 - encodings[index].length;
      end
      gen_length = 0;
      for (int i = 0; i < extra; i++) begin
        do
          choice = $urandom_range(255);
        while (!legacy_prefix[choice] || choice == 'h66 || choice == 'h67);
        gen_bytes[gen_length++] = choice;
      end
      for (int i = 0; i < encodings[index].length; i++)
        gen_bytes[gen_length++] = encodings[index].random_byte[i] ? int'($urandom_range(255))
                                                                   : encodings[index].code[i];
      gen_prefixes = encodings[index].prefixes + extra;
    endfunction

    // -------------------------------------------------------------------------
    // Generated instructions
    // -------------------------------------------------------------------------
    function void emit(int value);
      gen_bytes[gen_length++] = value & 'hFF;
    endfunction

    function void emit_random(int count);
      for (int i = 0; i < count; i++)
        emit($urandom_range(255));
    endfunction

    // ModRM with SIB and displacement; returns ModRM.reg
    function int emit_modrm(int address_bits);
      int modrm;
      int mode_field;
      int rm;
      int sib;

      modrm      = $urandom_range(255);
      mode_field = modrm >> 6;
      rm         = modrm & 7;
      emit(modrm);
      if (address_bits == 16) begin
        if ((mode_field == 0 && rm == 6) || mode_field == 2)
          emit_random(2);
        else if (mode_field == 1)
          emit_random(1);
      end else begin
        sib = -1;
        if (mode_field != 3 && rm == 4) begin
          sib = $urandom_range(255);
          emit(sib);
        end
        if ((mode_field == 0 && rm == 5) || (mode_field == 0 && sib >= 0 && (sib & 7) == 5) || mode_field == 2)
          emit_random(4);
        else if (mode_field == 1)
          emit_random(1);
      end
      return (modrm >> 3) & 7;
    endfunction

    // Opcode, ModRM and immediate of one map
    function void emit_opcode(int map, bit vex, int mode, int operand_bytes, int address_bits, bit rex_w);
      int opcode;
      int modrm_reg;
      bit is64;

      is64 = (mode == 2);
      case (map)
        MAP_0: begin
          do
            opcode = $urandom_range(255);
          while (legacy_prefix[opcode] || opcode == 'h0F || opcode == 'hC4 || opcode == 'hC5 || opcode == 'h62 ||
                 (is64 && opcode >= 'h40 && opcode <= 'h4F));
          emit(opcode);
          modrm_reg = modrm_map0[opcode] ? emit_modrm(address_bits) : 0;
          if (imm8_map0[opcode])
            emit_random(1);
          else if (opcode == 'hC2 || opcode == 'hCA)
            emit_random(2);
          else if (opcode == 'hC8)
            emit_random(3);
          else if (opcode == 'hE8 || opcode == 'hE9)
            emit_random(is64 ? 4 : operand_bytes);
          else if (immz_map0[opcode])
            emit_random(operand_bytes);
          else if (opcode >= 'hB8 && opcode <= 'hBF)
            emit_random((is64 && rex_w) ? 8 : operand_bytes);
          else if (opcode >= 'hA0 && opcode <= 'hA3)
            emit_random(address_bits / 8);
          else if (opcode == 'h9A || opcode == 'hEA)
            emit_random(2 + operand_bytes);
          else if (opcode == 'hF6 && modrm_reg <= 1)
            emit_random(1);
          else if (opcode == 'hF7 && modrm_reg <= 1)
            emit_random(operand_bytes);
        end

        // Opcodes 0F, 38 and 3A are left out under VEX, where their rules are not stated
        MAP_0F: begin
          do
            opcode = $urandom_range(255);
          while (opcode == 'h38 || opcode == 'h3A || (vex && opcode == 'h0F));
          emit(opcode);
          if (!no_modrm_map0f[opcode])
            void'(emit_modrm(address_bits));
          if (imm8_map0f[opcode])
            emit_random(1);
          else if (opcode >= 'h80 && opcode <= 'h8F)
            emit_random(is64 ? 4 : operand_bytes);
        end

        MAP_0F38: begin
          emit_random(1);
          void'(emit_modrm(address_bits));
        end

        default: begin
          emit_random(1);
          void'(emit_modrm(address_bits));
          emit_random(1);
        end
      endcase
    endfunction

    // A random instruction of at most 15 bytes, with no overflow and no far
    function void random_instruction(int mode, bit no_vex);
      int legacy_count;
      int choice;
      bit operand_override;
      bit address_override;
      bit rex_w;
      int kind;
      bit vex_form;
      int map;
      int field;
      int operand_bytes;
      int address_bits;

      do begin
        gen_length       = 0;
        operand_override = 0;
        address_override = 0;
        rex_w            = 0;

        // Legacy prefixes, most often none
        legacy_count = $urandom_range(9);
        legacy_count = (legacy_count < 5) ? 0 : legacy_count - 5;
        for (int i = 0; i < legacy_count; i++) begin
          do
            choice = $urandom_range(255);
          while (!legacy_prefix[choice]);
          operand_override |= (choice == 'h66);
          address_override |= (choice == 'h67);
          emit(choice);
        end

        // REX in 64-bit code. REX.W and 66 together are left out.
        kind = $urandom_range(9);
        if (mode == 2 && kind < 3) begin
          choice = 'h40 | $urandom_range(15);
          if (operand_override)
            choice &= ~8;
          rex_w = choice[3];
          emit(choice);
        end

        // VEX2, VEX3 or EVEX, with bits 7:6 of the next byte set outside 64-bit code
        map = $urandom_range(9);
        map = (map < 6) ? MAP_0 : (map < 8) ? MAP_0F : (map < 9) ? MAP_0F38 : MAP_0F3A;
        if (!no_vex && kind >= 3 && kind < 5) begin
          field = $urandom_range(2);
          if (field == 0) begin
            emit('hC5);
            emit(mode == 2 ? $urandom_range(255) : 'hC0 | $urandom_range(63));
            map = MAP_0F;
          end else if (field == 1) begin
            emit('hC4);
            field = $urandom_range(31);
            emit((mode == 2 ? $urandom_range(7) << 5 : 'hC0 | $urandom_range(1) << 5) | field);
            emit_random(1);
            map = (field == 1) ? MAP_0F : (field == 3) ? MAP_0F3A : MAP_0F38;
          end else begin
            emit('h62);
            field = $urandom_range(7);
            emit((mode == 2 ? $urandom_range(3) << 6 : 'hC0) | $urandom_range(7) << 3 | field);
            emit_random(2);
            map = (field == 1) ? MAP_0F : (field == 3) ? MAP_0F3A : MAP_0F38;
          end
          vex_form = 1;
        end else begin
          vex_form = 0;
          if (map == MAP_0F)
            emit('h0F);
          else if (map == MAP_0F38) begin
            emit('h0F);
            emit('h38);
          end else if (map == MAP_0F3A) begin
            emit('h0F);
            emit('h3A);
          end
        end
        gen_prefixes = gen_length - ((!vex_form && map != MAP_0) ? (map == MAP_0F ? 1 : 2) : 0);

        operand_bytes = (mode == 0) ? (operand_override ? 4 : 2) : (operand_override ? 2 : 4);
        if (mode == 0)
          address_bits = address_override ? 32 : 16;
        else if (mode == 1)
          address_bits = address_override ? 16 : 32;
        else
          address_bits = address_override ? 32 : 64;
        emit_opcode(map, vex_form, mode, operand_bytes, address_bits, rex_w);
      end while (gen_length > 15);
    endfunction

    // -------------------------------------------------------------------------
    // Groups
    // -------------------------------------------------------------------------
    // A group of lines carrying one instruction stream. The first line starts
    // at entry and the others are chained, so their own fill_entry is random.
    function void build_group(int mode, bit no_vex, int num_lines, int entry, ref line_t out[$]);
      int         total;
      int         position;
      int         index;
      int         candidates[$];
      logic [7:0] stream[];
      bit         begin_mark[];
      bit         end_mark[];
      bit         prefix_mark[];
      line_t      line;
      int         byte_index;
      int         room;

      foreach (placed_at[i])
        if (placed_at[i] < entry || placed_at[i] >= 64 * num_lines || (i > 0 && placed_at[i] <= placed_at[i-1]))
          $fatal(1, "instruction placed at byte %0d, outside the group or out of order", placed_at[i]);
      total       = 64 * num_lines;
      stream      = new[total];
      begin_mark  = new[total];
      end_mark    = new[total];
      prefix_mark = new[total];
      for (int i = 0; i < total; i++) begin
        stream[i]      = 8'($urandom);
        begin_mark[i]  = 0;
        end_mark[i]    = 0;
        prefix_mark[i] = 0;
      end

      foreach (encodings[i])
        if (allowed(i, mode, no_vex) && !encodings[i].directed)
          candidates.push_back(i);

      position = entry;
      while (position < total) begin
        room = total - position;
        if (placed_at.size() != 0 && position < placed_at[0])
          room = placed_at[0] - position;
        if (placed_at.size() != 0 && position == placed_at[0]) begin
          index = placed_index.pop_front();
          void'(placed_at.pop_front());
          if (placed_at.size() != 0)
            room = placed_at[0] - position;
          if (!allowed(index, mode, no_vex))
            $fatal(1, "instruction %s is not allowed in mode %0d", encodings[index].text, mode);
          from_encoding(index, 0);
          if (gen_length > room)
            $fatal(1, "instruction %s runs past byte %0d", encodings[index].text, position + room);
        end else if (forced.size() != 0) begin
          index = forced.pop_front();
          if (!allowed(index, mode, no_vex))
            $fatal(1, "instruction %s is not allowed in mode %0d", encodings[index].text, mode);
          from_encoding(index, 0);
          if (gen_length > room)
            $fatal(1, "instruction %s runs past byte %0d", encodings[index].text, position + room);
        end else begin
          do begin
            if ($urandom_range(1) == 0)
              random_instruction(mode, no_vex);
            else
              from_encoding(candidates[$urandom_range(candidates.size() - 1)], $urandom_range(3) == 0);
          end while (gen_length > room);
        end

        // An overflow encoding is 16 bytes long, the base stepping's step
        for (int i = 0; i < gen_length; i++)
          stream[position + i] = 8'(gen_bytes[i]);
        begin_mark[position] = 1;
        end_mark[position + gen_length - 1] = 1;
        for (int i = 0; i < gen_prefixes; i++)
          prefix_mark[position + i] = 1;
        position += gen_length;
      end

      // Bytes ahead of the entry were never decoded
      for (int i = 0; i < entry; i++) begin
        begin_mark[i]  = 1;
        end_mark[i]    = 1;
        prefix_mark[i] = 1;
      end

      out.delete();
      for (int k = 0; k < num_lines; k++) begin
        line.mode          = mode;
        line.no_line_chain = 0;
        line.no_vex        = no_vex;
        line.entry         = (k == 0) ? entry : int'($urandom_range(63));
        line.seq           = (k != num_lines - 1);
        line.first         = (k == 0);
        line.last          = (k == num_lines - 1);
        for (int i = 0; i < 64; i++) begin
          byte_index = 64*k + i;
          line.bytes[8*i +: 8] = stream[byte_index];
          line.marks[64*(i/16) +      (i%16)] = begin_mark[byte_index];
          line.marks[64*(i/16) + 16 + (i%16)] = end_mark[byte_index];
          line.marks[64*(i/16) + 32 + (i%16)] = prefix_mark[byte_index];
          line.marks[64*(i/16) + 48 + (i%16)] = begin_mark[byte_index] ^ end_mark[byte_index]
                                              ^ prefix_mark[byte_index];
        end
        out.push_back(line);
      end
    endfunction
  endclass

endpackage
