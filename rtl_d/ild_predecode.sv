// -----------------------------------------------------------------------------
// ild_predecode.sv  Prefix, opcode and ModRM classes of one byte
// -----------------------------------------------------------------------------

`default_nettype none

module ild_predecode (
  input  logic [7:0] byte_value,
  input  logic [7:0] next_value,
  input  logic       available,
  input  logic       next_available,
  input  logic       mode_64,
  input  logic       no_vex,

  // Role at a prefix or opcode position
  output logic       is_prefix,
  output logic       is_rex,
  output logic       is_vex2,
  output logic       is_vex3,
  output logic       is_evex,
  output logic       is_escape,
  output logic [4:0] attr,

  // Byte as a map 0F opcode: {immediate, ModRM}
  output logic [1:0] map0f_class,

  // Byte as a ModRM: {disp32, SIB, disp16, disp8}
  output logic [3:0] modrm_class
);

  // Immediate kinds of the one-byte map, decoded again by ild_length_calc
  localparam logic [3:0] KIND_NONE  = 4'd0;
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
  logic       legacy;
  logic       rex_value;
  logic       next_reg_low;
  logic       vex_allowed;
  logic       vex_map_known;
  logic       vex_undecided;
  logic       vex2_form;
  logic       vex3_form;
  logic       evex_form;
  logic       vex_any;
  logic [4:0] map0_entry_value;
  logic       map0_modrm;
  logic [3:0] map0_kind;
  logic [1:0] mod;
  logic [2:0] rm;

  // ---------------------------------------------------------------------------
  // Prefix roles
  // ---------------------------------------------------------------------------
  always_comb begin
    case (byte_value)
      8'h26, 8'h2e, 8'h36, 8'h3e, 8'h64, 8'h65, 8'h66, 8'h67, 8'hf0, 8'hf2, 8'hf3:
        legacy = 1'b1;
      default:
        legacy = 1'b0;
    endcase
  end

  assign rex_value = mode_64 & (byte_value[7:4] == 4'h4);

  // VEX form
  // Outside 64-bit mode the next byte must have bits [7:6] = 11. C4 and 62
  // also need the next byte for the map, so when it lies past the line they
  // are left undecided and the calculator reports far.
  assign vex_allowed   = !no_vex & (mode_64 | (next_available & (next_value[7:6] == 2'b11)));
  assign vex_map_known = vex_allowed & next_available;
  assign vex_undecided = !no_vex & mode_64 & !next_available
                       & ((byte_value == 8'hc4) | (byte_value == 8'h62));

  assign vex2_form = vex_allowed & (byte_value == 8'hc5);
  assign vex3_form = vex_map_known & (byte_value == 8'hc4);
  assign evex_form = vex_map_known & (byte_value == 8'h62);

  assign is_prefix = available & legacy;
  assign is_rex    = available & rex_value;
  assign is_vex2   = available & vex2_form;
  assign is_vex3   = available & vex3_form;
  assign is_evex   = available & evex_form;
  assign is_escape = byte_value == 8'h0f;

  // ---------------------------------------------------------------------------
  // One-byte map class
  // ---------------------------------------------------------------------------
  // Tables are built at elaboration, one entry per byte value. Synthesis
  // reduces the constant lookup to plain logic.
  function automatic logic [4:0] map0_entry(logic [7:0] opcode);
    logic       modrm;
    logic [3:0] kind;
    modrm = opcode inside {[8'h00:8'h03], [8'h08:8'h0b], [8'h10:8'h13], [8'h18:8'h1b],
                           [8'h20:8'h23], [8'h28:8'h2b], [8'h30:8'h33], [8'h38:8'h3b],
                           8'h62, 8'h63, 8'h69, 8'h6b, [8'h80:8'h8f], 8'hc0, 8'hc1,
                           [8'hc4:8'hc7], [8'hd0:8'hd3], [8'hd8:8'hdf], 8'hf6, 8'hf7,
                           8'hfe, 8'hff};
    kind = KIND_NONE;
    if (opcode inside {8'h04, 8'h0c, 8'h14, 8'h1c, 8'h24, 8'h2c, 8'h34, 8'h3c, 8'h6a,
                       8'h6b, [8'h70:8'h7f], 8'h80, 8'h82, 8'h83, 8'ha8, [8'hb0:8'hb7],
                       8'hc0, 8'hc1, 8'hc6, 8'hcd, 8'hd4, 8'hd5, [8'he0:8'he7], 8'heb,
                       8'hf6}) begin
      kind = KIND_I8;
    end
    if (opcode inside {8'hc2, 8'hca}) begin
      kind = KIND_I16;
    end
    if (opcode == 8'hc8) begin
      kind = KIND_I24;
    end
    if (opcode inside {8'h05, 8'h0d, 8'h15, 8'h1d, 8'h25, 8'h2d, 8'h35, 8'h3d, 8'h68,
                       8'h69, 8'h81, 8'ha9, 8'hc7, 8'hf7}) begin
      kind = KIND_Z;
    end
    if (opcode inside {8'he8, 8'he9}) begin
      kind = KIND_JUMP;
    end
    if (opcode inside {[8'hb8:8'hbf]}) begin
      kind = KIND_MOV;
    end
    if (opcode inside {[8'ha0:8'ha3]}) begin
      kind = KIND_MOFFS;
    end
    if (opcode inside {8'h9a, 8'hea}) begin
      kind = KIND_FAR;
    end
    return {modrm, kind};
  endfunction

  function automatic logic [5*256-1:0] map0_table();
    for (int value = 0; value < 256; value++) begin
      map0_table[5*value+:5] = map0_entry(8'(value));
    end
  endfunction

  localparam logic [5*256-1:0] MAP0_TABLE = map0_table();

  assign map0_entry_value = MAP0_TABLE[5*byte_value+:5];
  assign next_reg_low     = next_value[5:4] == 2'b00;

  // BOUND reads a ModRM only outside 64-bit mode. F6 and F7 take their
  // immediate only with ModRM.reg = 0 or 1.
  always_comb begin
    map0_modrm = map0_entry_value[4];
    map0_kind  = map0_entry_value[3:0];
    if (byte_value == 8'h62) begin
      map0_modrm = !mode_64;
    end
    if (((byte_value == 8'hf6) | (byte_value == 8'hf7)) & !next_reg_low) begin
      map0_kind = KIND_NONE;
    end
  end

  // ---------------------------------------------------------------------------
  // Attribute overlay
  // ---------------------------------------------------------------------------
  // A prefix, REX or escape byte never reaches the one-byte opcode position,
  // so its kind bits carry the prefix detail instead: legacy {67, 66}, REX
  // {W}, escape {3A, 38}. C4, C5 and 62 do reach it after a REX, so a VEX or
  // EVEX lead keeps its ModRM bit and uses kind 11xx {map 0F3A, map 0F}, which
  // the calculator reads as no immediate. Kind 1111 marks an undecided lead.
  // The table gives all these bytes kind 0, so the detail is ORed in.
  assign vex_any = vex2_form | vex3_form | evex_form | vex_undecided;

  assign attr[4]   = map0_modrm;
  assign attr[3:2] = map0_kind[3:2] | {2{vex_any}};
  assign attr[1:0] = map0_kind[1:0]
                   | ({2{vex_undecided}} & KIND_UNDECIDED[1:0])
                   | ({2{legacy}} & {byte_value == 8'h67, byte_value == 8'h66})
                   | ({2{rex_value}} & {1'b0, byte_value[3]})
                   | ({2{vex2_form}} & 2'b01)
                   | ({2{vex3_form}} & {next_value[4:0] == 5'd3, next_value[4:0] == 5'd1})
                   | ({2{evex_form}} & {next_value[2:0] == 3'd3, next_value[2:0] == 3'd1})
                   | ({2{is_escape}} & {next_value == 8'h3a, next_value == 8'h38});

  // ---------------------------------------------------------------------------
  // Map 0F class
  // ---------------------------------------------------------------------------
  function automatic logic [1:0] map0f_entry(logic [7:0] opcode);
    logic modrm;
    logic imm;
    modrm = !(opcode inside {[8'h05:8'h0b], 8'h0e, [8'h30:8'h37], 8'h77, [8'h80:8'h8f],
                             [8'ha0:8'ha2], [8'ha8:8'haa], [8'hc8:8'hcf]});
    imm   = opcode inside {8'h0f, [8'h70:8'h73], [8'h80:8'h8f], 8'ha4, 8'hac, 8'hba,
                           8'hc2, [8'hc4:8'hc6]};
    return {imm, modrm};
  endfunction

  function automatic logic [2*256-1:0] map0f_table();
    for (int value = 0; value < 256; value++) begin
      map0f_table[2*value+:2] = map0f_entry(8'(value));
    end
  endfunction

  localparam logic [2*256-1:0] MAP0F_TABLE = map0f_table();

  assign map0f_class = MAP0F_TABLE[2*byte_value+:2];

  // ---------------------------------------------------------------------------
  // ModRM class
  // ---------------------------------------------------------------------------
  // The SIB base is the next byte, so disp32 already covers mod = 00 with
  // SIB base = 101.
  assign mod = byte_value[7:6];
  assign rm  = byte_value[2:0];

  assign modrm_class[0] = mod == 2'b01;
  assign modrm_class[1] = (mod == 2'b10) | ((mod == 2'b00) & (rm == 3'b110));
  assign modrm_class[2] = (mod != 2'b11) & (rm == 3'b100);
  assign modrm_class[3] = (mod == 2'b10)
                        | ((mod == 2'b00) & (rm == 3'b101))
                        | ((mod == 2'b00) & (rm == 3'b100) & (next_value[2:0] == 3'b101));

endmodule

`default_nettype wire
