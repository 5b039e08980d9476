// -----------------------------------------------------------------------------
// ild_length_unit.sv  Window predecode and length calculators, P1 and P2
// -----------------------------------------------------------------------------

`default_nettype none

module ild_length_unit
  import ild_pkg::*;
#(
  parameter int CALCS_PER_PASS = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Window from the hold register
  input  logic                    win_valid,
  output logic                    win_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bytes 42 to 45 and the top of byte 41 lie past the longest decode
  input  logic [8*WIN_BYTES-1:0]  win_bytes,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    win_ahead,
  input  logic [1:0]              win_mode,
  input  logic                    win_no_vex,
  input  logic [TAG_W-1:0]        win_tag,

  // P1 window register
  output logic                    p1_valid,
  output logic [TAG_W-1:0]        p1_tag,

  // P2 result register
  output logic                    len_valid,
  output logic [TAG_W-1:0]        len_tag,
  output logic [4*BEAT_BYTES-1:0] len_code,
  output logic [4*BEAT_BYTES-1:0] len_npfx,
  output logic [BEAT_BYTES-1:0]   len_far
);

  localparam bit TWO_PASS = CALCS_PER_PASS == 16;
  localparam int SHIFT    = BEAT_BYTES / 2;

  // Last byte read by any calculator, per field. A calculator reads the lead
  // fields up to 5 bytes past its offset, VEX leads 4, map 0F opcodes 8 and
  // ModRM bytes 9. The SIB base sits in the ModRM class of the byte before.
  localparam int LEAD_LAST  = BEAT_BYTES - 1 + 5;
  localparam int VEX_LAST   = BEAT_BYTES - 1 + 4;
  localparam int MAP0F_LAST = BEAT_BYTES - 1 + 8;
  localparam int MODRM_LAST = BEAT_BYTES - 1 + 9;

  // Last entry read in a pass. Entries above it in two-pass mode only feed
  // the shift.
  localparam int LEAD_READ  = CALCS_PER_PASS - 1 + 5;
  localparam int VEX_READ   = CALCS_PER_PASS - 1 + 4;
  localparam int MAP0F_READ = CALCS_PER_PASS - 1 + 8;
  localparam int MODRM_READ = CALCS_PER_PASS - 1 + 9;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic [MODRM_LAST+1:0][7:0]   window;
  logic [MODRM_LAST+1:0]        byte_available;
  logic                         mode_64;

  // The last bytes of the window are read only as opcodes and ModRM bytes, so
  // synthesis removes the rest of their predecode
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MODRM_LAST:0]          pre_prefix;
  logic [MODRM_LAST:0]          pre_rex;
  logic [MODRM_LAST:0]          pre_vex2;
  logic [MODRM_LAST:0]          pre_vex3;
  logic [MODRM_LAST:0]          pre_evex;
  logic [MODRM_LAST:0]          pre_escape;
  logic [MODRM_LAST:0][4:0]     pre_attr;
  logic [MODRM_LAST:0][1:0]     pre_map0f;
  logic [MODRM_LAST:0][3:0]     pre_modrm;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                         take;
  logic                         p1_load;
  logic                         p1_shift;
  logic                         p1_window_clk;
  logic                         p1_entry_clk;
  logic                         p2_low_clk;
  logic                         p2_high_clk;
  logic                         p1_valid_q;
  logic [TAG_W-1:0]             p1_tag_q;
  logic [2:0]                   p1_mode_q;
  logic                         p1_ahead_q;
  logic                         late_missing;

  logic [LEAD_LAST:0]           p1_prefix_q;
  logic [LEAD_LAST:0]           p1_rex_q;
  logic [VEX_LAST:0]            p1_vex2_q;
  logic [VEX_LAST:0]            p1_vex3_q;
  logic [VEX_LAST:0]            p1_evex_q;
  logic [LEAD_LAST:0]           p1_escape_q;
  logic [LEAD_LAST:0][4:0]      p1_attr_q;
  logic [MAP0F_LAST:1][1:0]     p1_map0f_q;
  logic [MODRM_LAST:1][3:0]     p1_modrm_q;

  logic [CALCS_PER_PASS-1:0][3:0] calc_code;
  logic [CALCS_PER_PASS-1:0][3:0] calc_npfx;
  logic [CALCS_PER_PASS-1:0]      calc_far;

  logic                         len_valid_q;
  logic [TAG_W-1:0]             len_tag_q;
  logic [SHIFT-1:0][3:0]        len_code_low_q;
  logic [SHIFT-1:0][3:0]        len_npfx_low_q;
  logic [SHIFT-1:0]             len_far_low_q;
  logic [SHIFT-1:0][3:0]        len_code_high_q;
  logic [SHIFT-1:0][3:0]        len_npfx_high_q;
  logic [SHIFT-1:0]             len_far_high_q;

  // ---------------------------------------------------------------------------
  // Predecode (P1)
  // ---------------------------------------------------------------------------
  assign window  = win_bytes[8*(MODRM_LAST+2)-1:0];
  assign mode_64 = win_mode[1];

  // Bytes past the beat are real only when the window has its ahead bytes
  always_comb begin
    for (int i = 0; i <= MODRM_LAST + 1; i++) begin
      byte_available[i] = (i < BEAT_BYTES) | win_ahead;
    end
  end

  for (genvar i = 0; i <= MODRM_LAST; i++) begin : g_predecode
    ild_predecode u_predecode (
      .byte_value     (window[i]),
      .next_value     (window[i+1]),
      .available      (byte_available[i]),
      .next_available (byte_available[i+1]),
      .mode_64        (mode_64),
      .no_vex         (win_no_vex),
      .is_prefix      (pre_prefix[i]),
      .is_rex         (pre_rex[i]),
      .is_vex2        (pre_vex2[i]),
      .is_vex3        (pre_vex3[i]),
      .is_evex        (pre_evex[i]),
      .is_escape      (pre_escape[i]),
      .attr           (pre_attr[i]),
      .map0f_class    (pre_map0f[i]),
      .modrm_class    (pre_modrm[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Pass control
  // ---------------------------------------------------------------------------
  // Two-pass mode computes offsets 0..15 in the cycle after the window is
  // taken and 16..31 in the next, after the window register has shifted down
  // by 16 bytes. No window is taken in a shift cycle, so the shift select
  // comes from registers alone.
  assign p1_load = take | p1_shift;

  if (TWO_PASS) begin : g_pass
    logic pass_q;

    assign win_ready    = !p1_valid_q | pass_q;
    assign take         = win_valid & win_ready;
    assign p1_shift     = p1_valid_q & !pass_q;
    assign late_missing = pass_q & !p1_ahead_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        p1_valid_q  <= 1'b0;
        pass_q      <= 1'b0;
        len_valid_q <= 1'b0;
      end else begin
        p1_valid_q  <= take | p1_shift;
        pass_q      <= p1_shift;
        len_valid_q <= p1_valid_q & pass_q;
      end
    end

    ild_clock_gate u_gate_p1_window (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (p1_window_clk)
    );

    ild_clock_gate u_gate_p1_entry (
      .clk         (clk),
      .enable      (p1_load),
      .test_enable (scan_en),
      .gated_clk   (p1_entry_clk)
    );

    ild_clock_gate u_gate_p2_low (
      .clk         (clk),
      .enable      (p1_shift),
      .test_enable (scan_en),
      .gated_clk   (p2_low_clk)
    );

    ild_clock_gate u_gate_p2_high (
      .clk         (clk),
      .enable      (p1_valid_q & pass_q),
      .test_enable (scan_en),
      .gated_clk   (p2_high_clk)
    );
  end else begin : g_pass
    assign win_ready    = 1'b1;
    assign take         = win_valid;
    assign p1_shift     = 1'b0;
    assign late_missing = !p1_ahead_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        p1_valid_q  <= 1'b0;
        len_valid_q <= 1'b0;
      end else begin
        p1_valid_q  <= take;
        len_valid_q <= p1_valid_q;
      end
    end

    ild_clock_gate u_gate_p1 (
      .clk         (clk),
      .enable      (p1_load),
      .test_enable (scan_en),
      .gated_clk   (p1_window_clk)
    );

    ild_clock_gate u_gate_p2 (
      .clk         (clk),
      .enable      (p1_valid_q),
      .test_enable (scan_en),
      .gated_clk   (p2_low_clk)
    );

    assign p1_entry_clk = p1_window_clk;
    assign p2_high_clk  = p2_low_clk;
  end

  // ---------------------------------------------------------------------------
  // P1 window register
  // ---------------------------------------------------------------------------
  always_ff @(posedge p1_window_clk) begin
    p1_tag_q   <= win_tag;
    p1_mode_q  <= {mode_64, win_mode == MODE_32, win_mode == MODE_16};
    p1_ahead_q <= win_ahead;
  end

  // In two-pass mode the entries read by the calculators take the entry 16
  // bytes up for the second pass. The entries above them are not read in that
  // pass, so they simply reload.
  for (genvar i = 0; i <= LEAD_LAST; i++) begin : g_lead
    if (TWO_PASS && i <= LEAD_READ) begin : g_shift
      always_ff @(posedge p1_entry_clk) begin
        if (p1_shift) begin
          p1_prefix_q[i] <= p1_prefix_q[i+SHIFT];
          p1_rex_q[i]    <= p1_rex_q[i+SHIFT];
          p1_escape_q[i] <= p1_escape_q[i+SHIFT];
          p1_attr_q[i]   <= p1_attr_q[i+SHIFT];
        end else begin
          p1_prefix_q[i] <= pre_prefix[i];
          p1_rex_q[i]    <= pre_rex[i];
          p1_escape_q[i] <= pre_escape[i];
          p1_attr_q[i]   <= pre_attr[i];
        end
      end
    end else begin : g_load
      always_ff @(posedge p1_entry_clk) begin
        p1_prefix_q[i] <= pre_prefix[i];
        p1_rex_q[i]    <= pre_rex[i];
        p1_escape_q[i] <= pre_escape[i];
        p1_attr_q[i]   <= pre_attr[i];
      end
    end
  end

  for (genvar i = 0; i <= VEX_LAST; i++) begin : g_vex
    if (TWO_PASS && i <= VEX_READ) begin : g_shift
      always_ff @(posedge p1_entry_clk) begin
        if (p1_shift) begin
          p1_vex2_q[i] <= p1_vex2_q[i+SHIFT];
          p1_vex3_q[i] <= p1_vex3_q[i+SHIFT];
          p1_evex_q[i] <= p1_evex_q[i+SHIFT];
        end else begin
          p1_vex2_q[i] <= pre_vex2[i];
          p1_vex3_q[i] <= pre_vex3[i];
          p1_evex_q[i] <= pre_evex[i];
        end
      end
    end else begin : g_load
      always_ff @(posedge p1_entry_clk) begin
        p1_vex2_q[i] <= pre_vex2[i];
        p1_vex3_q[i] <= pre_vex3[i];
        p1_evex_q[i] <= pre_evex[i];
      end
    end
  end

  for (genvar i = 1; i <= MAP0F_LAST; i++) begin : g_map0f
    if (TWO_PASS && i <= MAP0F_READ) begin : g_shift
      always_ff @(posedge p1_entry_clk) begin
        if (p1_shift) begin
          p1_map0f_q[i] <= p1_map0f_q[i+SHIFT];
        end else begin
          p1_map0f_q[i] <= pre_map0f[i];
        end
      end
    end else begin : g_load
      always_ff @(posedge p1_entry_clk) begin
        p1_map0f_q[i] <= pre_map0f[i];
      end
    end
  end

  for (genvar i = 1; i <= MODRM_LAST; i++) begin : g_modrm
    if (TWO_PASS && i <= MODRM_READ) begin : g_shift
      always_ff @(posedge p1_entry_clk) begin
        if (p1_shift) begin
          p1_modrm_q[i] <= p1_modrm_q[i+SHIFT];
        end else begin
          p1_modrm_q[i] <= pre_modrm[i];
        end
      end
    end else begin : g_load
      always_ff @(posedge p1_entry_clk) begin
        p1_modrm_q[i] <= pre_modrm[i];
      end
    end
  end

  assign p1_valid = p1_valid_q;
  assign p1_tag   = p1_tag_q;

  // ---------------------------------------------------------------------------
  // Calculators (P2)
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < CALCS_PER_PASS; c++) begin : g_calc
    ild_length_calc #(
      .LATE_POSITION (CALCS_PER_PASS - c)
    ) u_calc (
      .mode_16      (p1_mode_q[0]),
      .mode_32      (p1_mode_q[1]),
      .mode_64      (p1_mode_q[2]),
      .late_missing (late_missing),
      .is_prefix    (p1_prefix_q[c+5:c]),
      .is_rex       (p1_rex_q[c+5:c]),
      .is_vex2      (p1_vex2_q[c+4:c]),
      .is_vex3      (p1_vex3_q[c+4:c]),
      .is_evex      (p1_evex_q[c+4:c]),
      .is_escape    (p1_escape_q[c+5:c]),
      .attr         (p1_attr_q[c+5:c]),
      .map0f_class  (p1_map0f_q[c+8:c+1]),
      .modrm_class  (p1_modrm_q[c+9:c+1]),
      .len_code     (calc_code[c]),
      .npfx         (calc_npfx[c]),
      .far          (calc_far[c])
    );
  end

  // ---------------------------------------------------------------------------
  // P2 result register
  // ---------------------------------------------------------------------------
  // Offsets 0..15 and 16..31 load together, or one pass each in two-pass mode
  always_ff @(posedge p2_low_clk) begin
    len_code_low_q <= calc_code[SHIFT-1:0];
    len_npfx_low_q <= calc_npfx[SHIFT-1:0];
    len_far_low_q  <= calc_far[SHIFT-1:0];
  end

  always_ff @(posedge p2_high_clk) begin
    len_tag_q       <= p1_tag_q;
    len_code_high_q <= calc_code[CALCS_PER_PASS-1:CALCS_PER_PASS-SHIFT];
    len_npfx_high_q <= calc_npfx[CALCS_PER_PASS-1:CALCS_PER_PASS-SHIFT];
    len_far_high_q  <= calc_far[CALCS_PER_PASS-1:CALCS_PER_PASS-SHIFT];
  end

  assign len_valid = len_valid_q;
  assign len_tag   = len_tag_q;
  assign len_code  = {len_code_high_q, len_code_low_q};
  assign len_npfx  = {len_npfx_high_q, len_npfx_low_q};
  assign len_far   = {len_far_high_q, len_far_low_q};

endmodule

`default_nettype wire
