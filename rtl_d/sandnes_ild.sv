// -----------------------------------------------------------------------------
// sandnes_ild.sv  Instruction predecoder and mark arrays
// -----------------------------------------------------------------------------

`default_nettype none

module sandnes_ild
  import ild_pkg::*;
#(
  parameter int CALCS_PER_PASS = 32
) (
  input  logic          clk,
  input  logic          rst_n,

  // Fill channel
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic          fill_cfg,
  input  logic          fill_beat,
  input  logic          fill_seq,
  input  logic [6:0]    fill_set,
  input  logic [2:0]    fill_way,
  input  logic [5:0]    fill_entry,
  input  logic [255:0]  fill_data,

  // Configuration response
  output logic          rsp_valid,
  output logic [15:0]   rsp_data,

  // Fetch request
  input  logic          fetch_valid,
  input  logic [6:0]    fetch_set,
  input  logic [2:0]    fetch_way,
  input  logic [5:0]    fetch_offset,

  // Decoder
  output logic          dec_valid,
  output logic [31:0]   dec_begin,
  output logic [31:0]   dec_end,
  output logic [31:0]   dec_prefix,
  output logic [19:0]   dec_start,
  output logic [3:0]    dec_start_valid,
  output logic          dec_parity_err,
  output logic          dec_stale,

  // Scan
  input  logic          scan_en,
  // Chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  localparam int NUM_SLOTS = 6 + WB_DEPTH;

  logic                          rst_int_n;
  logic                          active;

  // Configuration
  logic [1:0]                    mode;
  logic [CHICKEN_W-1:0]          chicken;
  logic                          cfg_busy;
  logic                          marks_valid;
  logic                          init_en;
  logic [ARRAY_AW-1:0]           init_addr;
  logic                          pkt_valid;
  logic [1:0]                    pkt_op;
  logic [3:0]                    pkt_addr;
  logic [REG_W-1:0]              pkt_wdata;
  logic                          drained;

  // PARERR
  logic                          par_err;
  logic                          par_upper;
  logic [WAY_W-1:0]              par_way;
  logic                          par_half;
  logic [SET_W-1:0]              par_set;
  logic                          par_err_late;
  logic                          parerr_clear;
  logic                          parerr_valid;
  logic [WAY_W-1:0]              parerr_way;
  logic [1:0]                    parerr_quarter;
  logic                          parerr_overflow;
  logic [SET_W-1:0]              parerr_set;

  // Window
  logic                          win_valid;
  logic                          win_ready;
  logic [8*WIN_BYTES-1:0]        win_bytes;
  logic                          win_ahead;
  logic [1:0]                    win_mode;
  logic                          win_no_vex;
  logic [TAG_W-1:0]              win_tag;

  // Length unit
  logic                          p1_valid;
  // Only the line id of the P1 and P3 tags is used here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TAG_W-1:0]              p1_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                          len_valid;
  logic [TAG_W-1:0]              len_tag;
  logic [4*BEAT_BYTES-1:0]       len_code;
  logic [4*BEAT_BYTES-1:0]       len_npfx;
  logic [BEAT_BYTES-1:0]         len_far;

  // Resolver
  logic                          p3_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TAG_W-1:0]              p3_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                          p4_valid;
  logic [TAG_W-1:0]              p4_tag;
  logic [BEAT_BYTES-1:0]         p4_start;
  logic [3:0]                    p4_carry;
  logic [4*BEAT_BYTES-1:0]       p4_npfx;
  logic [BEAT_BYTES-1:0]         p4_far;
  logic [BEAT_BYTES-1:0]         p4_ovf;

  // Marks and write buffer
  logic                          mk_valid;
  logic [TAG_W-1:0]              mk_tag;
  logic [MARK_W-1:0]             mk_word_e;
  logic [MARK_W-1:0]             mk_word_o;
  logic                          wr_valid;
  logic [WAY_W-1:0]              wr_way;
  logic [ARRAY_AW-1:0]           wr_addr;
  logic [MARK_W-1:0]             wr_word_e;
  logic [MARK_W-1:0]             wr_word_o;
  logic [WB_DEPTH-1:0]           slot_valid;
  logic [WB_DEPTH*LINE_W-1:0]    slot_line;
  logic                          wb_empty;
  logic [NUM_WAYS-1:0]           wb_way_held;

  // Fetch and arrays
  logic                          p0_line_valid;
  logic [LINE_W-1:0]             p0_line;
  logic                          hold_line_valid;
  logic [LINE_W-1:0]             hold_line;
  logic [NUM_SLOTS-1:0]          busy_valid;
  logic [NUM_SLOTS*LINE_W-1:0]   busy_line;
  logic                          rd_en;
  logic [WAY_W-1:0]              rd_way;
  logic [ARRAY_AW-1:0]           rd_addr;
  logic [NUM_WAYS-1:0]           rd_way_busy;
  logic [NUM_WAYS-1:0]           rd_way_request;
  logic [NUM_WAYS*MARK_W-1:0]    rd_data_e;
  logic [NUM_WAYS*MARK_W-1:0]    rd_data_o;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  ild_reset u_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .rst_n     (rst_int_n),
    .active    (active)
  );

  // ---------------------------------------------------------------------------
  // Fill front end
  // ---------------------------------------------------------------------------
  ild_fill_front #(
    .CALCS_PER_PASS (CALCS_PER_PASS)
  ) u_fill_front (
    .clk             (clk),
    .rst_n           (rst_int_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_cfg        (fill_cfg),
    .fill_beat       (fill_beat),
    .fill_seq        (fill_seq),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_entry      (fill_entry),
    .fill_data       (fill_data),
    .mode            (mode),
    .chicken         (chicken),
    .cfg_busy        (cfg_busy),
    .pkt_valid       (pkt_valid),
    .pkt_op          (pkt_op),
    .pkt_addr        (pkt_addr),
    .pkt_wdata       (pkt_wdata),
    .drained         (drained),
    .wr_valid        (wr_valid),
    .win_valid       (win_valid),
    .win_ready       (win_ready),
    .win_bytes       (win_bytes),
    .win_ahead       (win_ahead),
    .win_mode        (win_mode),
    .win_no_vex      (win_no_vex),
    .win_tag         (win_tag),
    .p0_line_valid   (p0_line_valid),
    .p0_line         (p0_line),
    .hold_line_valid (hold_line_valid),
    .hold_line       (hold_line)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  ild_config u_config (
    .clk             (clk),
    .rst_n           (rst_int_n),
    .scan_en         (scan_en),
    .pkt_valid       (pkt_valid),
    .pkt_op          (pkt_op),
    .pkt_addr        (pkt_addr),
    .pkt_wdata       (pkt_wdata),
    .drained         (drained),
    .parerr_valid    (parerr_valid),
    .parerr_way      (parerr_way),
    .parerr_quarter  (parerr_quarter),
    .parerr_overflow (parerr_overflow),
    .parerr_set      (parerr_set),
    .parerr_clear    (parerr_clear),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .mode            (mode),
    .chicken         (chicken),
    .marks_valid     (marks_valid),
    .busy            (cfg_busy),
    .init_en         (init_en),
    .init_addr       (init_addr)
  );

  // ---------------------------------------------------------------------------
  // Length calculators (P1, P2)
  // ---------------------------------------------------------------------------
  ild_length_unit #(
    .CALCS_PER_PASS (CALCS_PER_PASS)
  ) u_length_unit (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .scan_en    (scan_en),
    .win_valid  (win_valid),
    .win_ready  (win_ready),
    .win_bytes  (win_bytes),
    .win_ahead  (win_ahead),
    .win_mode   (win_mode),
    .win_no_vex (win_no_vex),
    .win_tag    (win_tag),
    .p1_valid   (p1_valid),
    .p1_tag     (p1_tag),
    .len_valid  (len_valid),
    .len_tag    (len_tag),
    .len_code   (len_code),
    .len_npfx   (len_npfx),
    .len_far    (len_far)
  );

  // ---------------------------------------------------------------------------
  // Start chain (P3, P4)
  // ---------------------------------------------------------------------------
  ild_resolver u_resolver (
    .clk       (clk),
    .rst_n     (rst_int_n),
    .scan_en   (scan_en),
    .in_valid  (len_valid),
    .in_tag    (len_tag),
    .in_code   (len_code),
    .in_npfx   (len_npfx),
    .in_far    (len_far),
    .p3_valid  (p3_valid),
    .p3_tag    (p3_tag),
    .out_valid (p4_valid),
    .out_tag   (p4_tag),
    .out_start (p4_start),
    .out_carry (p4_carry),
    .out_npfx  (p4_npfx),
    .out_far   (p4_far),
    .out_ovf   (p4_ovf)
  );

  // ---------------------------------------------------------------------------
  // Marks (P5)
  // ---------------------------------------------------------------------------
  ild_mark_gen u_mark_gen (
    .clk       (clk),
    .rst_n     (rst_int_n),
    .in_valid  (p4_valid),
    .in_tag    (p4_tag),
    .in_start  (p4_start),
    .in_carry  (p4_carry),
    .in_npfx   (p4_npfx),
    .in_far    (p4_far),
    .in_ovf    (p4_ovf),
    .mk_valid  (mk_valid),
    .mk_tag    (mk_tag),
    .mk_word_e (mk_word_e),
    .mk_word_o (mk_word_o)
  );

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------
  ild_write_buffer u_write_buffer (
    .clk         (clk),
    .rst_n       (rst_int_n),
    .scan_en     (scan_en),
    .mk_valid    (mk_valid),
    .mk_tag      (mk_tag),
    .mk_word_e   (mk_word_e),
    .mk_word_o   (mk_word_o),
    .rd_way_busy (rd_way_busy),
    .wr_valid    (wr_valid),
    .wr_way      (wr_way),
    .wr_addr     (wr_addr),
    .wr_word_e   (wr_word_e),
    .wr_word_o   (wr_word_o),
    .slot_valid  (slot_valid),
    .slot_line   (slot_line),
    .way_held    (wb_way_held),
    .empty       (wb_empty)
  );

  // ---------------------------------------------------------------------------
  // Lines in flight
  // ---------------------------------------------------------------------------
  // Every beat is covered from its accept edge to its array write: P0, hold,
  // P1 to P4 (P5 is combinational from P4) and the write buffer.
  assign busy_valid = {slot_valid,
                       p4_valid,
                       p3_valid,
                       len_valid,
                       p1_valid,
                       hold_line_valid,
                       p0_line_valid};

  assign busy_line  = {slot_line,
                       p4_tag[TAG_SET_LSB +: SET_W],  p4_tag[TAG_WAY_LSB +: WAY_W],
                       p3_tag[TAG_SET_LSB +: SET_W],  p3_tag[TAG_WAY_LSB +: WAY_W],
                       len_tag[TAG_SET_LSB +: SET_W], len_tag[TAG_WAY_LSB +: WAY_W],
                       p1_tag[TAG_SET_LSB +: SET_W],  p1_tag[TAG_WAY_LSB +: WAY_W],
                       hold_line,
                       p0_line};

  // ---------------------------------------------------------------------------
  // Fetch port
  // ---------------------------------------------------------------------------
  ild_fetch #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_fetch (
    .clk             (clk),
    .rst_n           (rst_int_n),
    .scan_en         (scan_en),
    .active          (active),
    .fetch_valid     (fetch_valid),
    .fetch_set       (fetch_set),
    .fetch_way       (fetch_way),
    .fetch_offset    (fetch_offset),
    .busy_valid      (busy_valid),
    .busy_line       (busy_line),
    .marks_valid     (marks_valid),
    .rd_en           (rd_en),
    .rd_way          (rd_way),
    .rd_addr         (rd_addr),
    .rd_way_busy     (rd_way_busy),
    .rd_way_request  (rd_way_request),
    .rd_data_e       (rd_data_e),
    .rd_data_o       (rd_data_o),
    .dec_valid       (dec_valid),
    .dec_begin       (dec_begin),
    .dec_end         (dec_end),
    .dec_prefix      (dec_prefix),
    .dec_start       (dec_start),
    .dec_start_valid (dec_start_valid),
    .dec_parity_err  (dec_parity_err),
    .dec_stale       (dec_stale),
    .par_err         (par_err),
    .par_upper       (par_upper),
    .par_way         (par_way),
    .par_half        (par_half),
    .par_set         (par_set),
    .par_err_late    (par_err_late)
  );

  // ---------------------------------------------------------------------------
  // PARERR
  // ---------------------------------------------------------------------------
  ild_parerr u_parerr (
    .clk          (clk),
    .rst_n        (rst_int_n),
    .par_err      (par_err),
    .par_upper    (par_upper),
    .par_way      (par_way),
    .par_half     (par_half),
    .par_set      (par_set),
    .par_err_late (par_err_late),
    .clear        (parerr_clear),
    .log_valid    (parerr_valid),
    .log_way      (parerr_way),
    .log_quarter  (parerr_quarter),
    .log_overflow (parerr_overflow),
    .log_set      (parerr_set)
  );

  // ---------------------------------------------------------------------------
  // Arrays
  // ---------------------------------------------------------------------------
  ild_array_bank u_array_bank (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .scan_en    (scan_en),
    .rd_en      (rd_en),
    .rd_way     (rd_way),
    .rd_addr    (rd_addr),
    .rd_request (rd_way_request),
    .wr_valid   (wr_valid),
    .wr_way     (wr_way),
    .wr_addr    (wr_addr),
    .wr_word_e  (wr_word_e),
    .wr_word_o  (wr_word_o),
    .wr_held    (wb_way_held),
    .init_en    (init_en),
    .init_addr  (init_addr),
    .rd_data_e  (rd_data_e),
    .rd_data_o  (rd_data_o)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_int_n) begin
      init_alone: assert (!init_en || (wb_empty && !mk_valid && !rd_en));
    end
  end

endmodule

`default_nettype wire
