// -----------------------------------------------------------------------------
// ild_length_calc.sv  Instruction length at one byte offset
// -----------------------------------------------------------------------------

`default_nettype none

module ild_length_calc #(
  // First position (bytes past the offset) that can lie past the line
  parameter int LATE_POSITION = 11
) (
  input  logic            mode_16,
  input  logic            mode_32,
  input  logic            mode_64,
  /* verilator lint_off UNUSEDSIGNAL */
  // Unread at offsets whose decode never reaches past the beat
  input  logic            late_missing,
  /* verilator lint_on UNUSEDSIGNAL */

  // Predecoded classes, index = position past the offset
  input  logic [5:0]      is_prefix,
  input  logic [5:0]      is_rex,
  input  logic [4:0]      is_vex2,
  input  logic [4:0]      is_vex3,
  input  logic [4:0]      is_evex,
  input  logic [5:0]      is_escape,
  input  logic [5:0][4:0] attr,
  input  logic [8:1][1:0] map0f_class,
  input  logic [9:1][3:0] modrm_class,

  output logic [3:0]      len_code,
  output logic [3:0]      npfx,
  output logic            far
);

  // Immediate kinds, as encoded by ild_predecode
  localparam logic [3:0] KIND_I8    = 4'd1;
  localparam logic [3:0] KIND_I16   = 4'd2;
  localparam logic [3:0] KIND_I24   = 4'd3;
  localparam logic [3:0] KIND_Z     = 4'd4;
  localparam logic [3:0] KIND_JUMP  = 4'd5;
  localparam logic [3:0] KIND_MOV   = 4'd6;
  localparam logic [3:0] KIND_MOFFS = 4'd7;
  localparam logic [3:0] KIND_FAR   = 4'd8;

  // Kind of a VEX or EVEX lead whose map byte lies past the line
  localparam logic [3:0] KIND_UNDECIDED = 4'hf;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic [4:0] prefix_run;
  logic [4:0] prefix_end;
  logic       prefix_overflow;
  logic       operand_override;
  logic       address_override;

  logic [4:0] rex_at;
  logic [4:0] vex_lead;
  logic [5:0] lead_at;
  logic       rex_w;
  logic       rex_overflow;

  logic [8:2] vex_opcode;
  logic [8:2] vex_opcode_0f;
  logic [8:3] vex_opcode_ext;
  logic [5:0] opcode_map0;
  logic [8:1] opcode_map0f;
  logic [8:2] opcode_ext;
  logic [8:0] opcode_at;
  logic [9:1] modrm_at;
  logic       map_0f3a;

  logic [3:0] kind;
  logic       map0f_imm8;
  logic       map0f_jump;
  logic [3:0] modrm_sel;
  logic       has_modrm;

  logic       address_16;
  logic       address_64;
  logic       operand_16;
  logic [3:0] z_bytes;
  logic [3:0] imm_bytes;
  logic [2:0] modrm_bytes;
  logic [3:0] opcode_index;
  logic [4:0] length;

  logic [8:0] prefix_bytes_at;
  logic [3:0] prefix_count;
  logic       overflow;

  // ---------------------------------------------------------------------------
  // Legacy prefixes
  // ---------------------------------------------------------------------------
  for (genvar p = 0; p < 5; p++) begin : g_run
    assign prefix_run[p] = &is_prefix[p:0];
  end

  // prefix_end is one-hot at the first byte that is not a legacy prefix
  assign prefix_end      = ~is_prefix[4:0] & {prefix_run[3:0], 1'b1};
  assign prefix_overflow = prefix_run[4];

  always_comb begin
    operand_override = 1'b0;
    address_override = 1'b0;
    for (int p = 0; p < 4; p++) begin
      operand_override |= prefix_run[p] & attr[p][0];
      address_override |= prefix_run[p] & attr[p][1];
    end
  end

  // ---------------------------------------------------------------------------
  // REX and VEX
  // ---------------------------------------------------------------------------
  assign rex_at   = prefix_end & is_rex[4:0];
  assign vex_lead = prefix_end & (is_vex2 | is_vex3 | is_evex);

  always_comb begin
    rex_w        = 1'b0;
    rex_overflow = 1'b0;
    for (int p = 0; p < 5; p++) begin
      rex_w        |= rex_at[p] & attr[p][0];
      rex_overflow |= rex_at[p] & (is_prefix[p+1] | is_rex[p+1]);
    end
  end

  // Opcode or escape of the legacy maps, after a REX if there is one
  assign lead_at = {1'b0, prefix_end & ~is_rex[4:0] & ~vex_lead} | {rex_at, 1'b0};

  // VEX opcode position by map
  always_comb begin
    vex_opcode_0f  = '0;
    vex_opcode_ext = '0;
    for (int p = 0; p < 5; p++) begin
      vex_opcode_0f[p+2]  |= prefix_end[p] & is_vex2[p];
      vex_opcode_0f[p+3]  |= prefix_end[p] & is_vex3[p] & attr[p][0];
      vex_opcode_0f[p+4]  |= prefix_end[p] & is_evex[p] & attr[p][0];
      vex_opcode_ext[p+3] |= prefix_end[p] & is_vex3[p] & ~attr[p][0];
      vex_opcode_ext[p+4] |= prefix_end[p] & is_evex[p] & ~attr[p][0];
    end
  end

  assign vex_opcode = vex_opcode_0f | {vex_opcode_ext, 1'b0};

  // ---------------------------------------------------------------------------
  // Opcode position and map
  // ---------------------------------------------------------------------------
  always_comb begin
    opcode_map0  = lead_at & ~is_escape;
    opcode_map0f = {vex_opcode_0f, 1'b0};
    opcode_ext   = {vex_opcode_ext, 1'b0};
    map_0f3a     = 1'b0;
    for (int p = 0; p < 6; p++) begin
      opcode_map0f[p+1] |= lead_at[p] & is_escape[p] & ~attr[p][0] & ~attr[p][1];
      opcode_ext[p+2]   |= lead_at[p] & is_escape[p] & (attr[p][0] | attr[p][1]);
      map_0f3a          |= lead_at[p] & is_escape[p] & attr[p][1];
    end
    for (int p = 0; p < 5; p++) begin
      map_0f3a |= vex_lead[p] & attr[p][1];
    end
  end

  assign opcode_at = {3'b000, opcode_map0} | {opcode_map0f, 1'b0} | {opcode_ext, 2'b00};

  // ModRM follows the opcode
  always_comb begin
    modrm_at = {opcode_ext, 2'b00};
    for (int p = 0; p <= 5; p++) begin
      modrm_at[p+1] |= opcode_map0[p] & attr[p][4];
    end
    for (int p = 1; p <= 8; p++) begin
      modrm_at[p+1] |= opcode_map0f[p] & map0f_class[p][0];
    end
  end

  assign has_modrm = |modrm_at;

  // ---------------------------------------------------------------------------
  // Class selection
  // ---------------------------------------------------------------------------
  always_comb begin
    kind       = '0;
    map0f_imm8 = 1'b0;
    map0f_jump = 1'b0;
    modrm_sel  = '0;
    for (int p = 0; p <= 5; p++) begin
      kind |= {4{opcode_map0[p]}} & attr[p][3:0];
    end
    for (int p = 1; p <= 8; p++) begin
      map0f_imm8 |= opcode_map0f[p] & map0f_class[p][1] & map0f_class[p][0];
      map0f_jump |= opcode_map0f[p] & map0f_class[p][1] & ~map0f_class[p][0];
    end
    for (int p = 1; p <= 9; p++) begin
      modrm_sel |= {4{modrm_at[p]}} & modrm_class[p];
    end
  end

  // ---------------------------------------------------------------------------
  // Operand and address size
  // ---------------------------------------------------------------------------
  // REX.W keeps a z immediate at four bytes even with 66
  assign operand_16 = (mode_16 ^ operand_override) & ~rex_w;
  assign address_16 = (mode_16 & ~address_override) | (mode_32 & address_override);
  assign address_64 = mode_64 & ~address_override;
  assign z_bytes    = operand_16 ? 4'd2 : 4'd4;

  // ---------------------------------------------------------------------------
  // Length
  // ---------------------------------------------------------------------------
  always_comb begin
    if (address_16) begin
      modrm_bytes = {1'b0, modrm_sel[1], modrm_sel[0]};
    end else begin
      modrm_bytes = {modrm_sel[3], modrm_sel[2] & modrm_sel[0], modrm_sel[2] ^ modrm_sel[0]};
    end
  end

  always_comb begin
    case (kind)
      KIND_I8:    imm_bytes = 4'd1;
      KIND_I16:   imm_bytes = 4'd2;
      KIND_I24:   imm_bytes = 4'd3;
      KIND_Z:     imm_bytes = z_bytes;
      KIND_JUMP:  imm_bytes = mode_64 ? 4'd4 : z_bytes;
      KIND_MOV:   imm_bytes = rex_w ? 4'd8 : z_bytes;
      KIND_MOFFS: imm_bytes = address_16 ? 4'd2 : (address_64 ? 4'd8 : 4'd4);
      KIND_FAR:   imm_bytes = z_bytes + 4'd2;
      default:    imm_bytes = 4'd0;
    endcase
    if (map0f_imm8 | map_0f3a) begin
      imm_bytes = 4'd1;
    end
    if (map0f_jump) begin
      imm_bytes = mode_64 ? 4'd4 : z_bytes;
    end
  end

  always_comb begin
    opcode_index = '0;
    for (int p = 0; p <= 8; p++) begin
      opcode_index |= opcode_at[p] ? 4'(p) : 4'd0;
    end
  end

  assign length = 5'd1 + 5'(opcode_index) + 5'(has_modrm) + 5'(modrm_bytes) + 5'(imm_bytes);

  // ---------------------------------------------------------------------------
  // Bytes past the line
  // ---------------------------------------------------------------------------
  if (LATE_POSITION <= 10) begin : g_late
    logic [10:0] needed_at;

    // A VEX or EVEX lead whose next byte is missing counts as that byte
    always_comb begin
      needed_at = {2'b00, opcode_at} | {1'b0, modrm_at, 1'b0};
      for (int p = 2; p <= 10; p++) begin
        needed_at[p] |= modrm_at[p-1] & modrm_class[p-1][2] & ~address_16;
      end
      for (int p = 0; p < 5; p++) begin
        needed_at[p+1] |= prefix_end[p] & (attr[p][3:0] == KIND_UNDECIDED);
      end
    end

    assign far = late_missing & |needed_at[10:LATE_POSITION];
  end else begin : g_early
    assign far = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Prefix count and code
  // ---------------------------------------------------------------------------
  assign prefix_bytes_at = {3'b000, lead_at} | {vex_opcode, 2'b00};
  assign overflow        = prefix_overflow | rex_overflow;

  always_comb begin
    prefix_count = prefix_overflow ? 4'd4 : 4'd0;
    for (int p = 0; p <= 8; p++) begin
      prefix_count |= prefix_bytes_at[p] ? 4'(p) : 4'd0;
    end
  end

  assign npfx = prefix_count;

  always_comb begin
    if (overflow) begin
      len_code = 4'd0;
    end else if (far | length[4]) begin
      len_code = 4'd15;
    end else begin
      len_code = length[3:0];
    end
  end

endmodule

`default_nettype wire
