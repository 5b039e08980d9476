# -----------------------------------------------------------------------------
# test_model.py  Self-checks of the reference model and vectors
# -----------------------------------------------------------------------------

import os
import random
import subprocess
import sys

import pytest

TESTS_DIR = os.path.dirname(os.path.abspath(__file__))
REPO_DIR = os.path.dirname(TESTS_DIR)
MODEL_DIR = os.path.join(REPO_DIR, "model")
CASES_DIR = os.path.join(TESTS_DIR, "cases")
sys.path.insert(0, MODEL_DIR)

import gen_cases
import ild_model as model
from ild_model import MODE_16, MODE_32, MODE_64, STEPPING_A, STEPPING_B, STEPPING_C

NOP = 0x90
ALL = (1 << 32) - 1


def mask(positions):
    value = 0
    for position in positions:
        value |= 1 << position
    return value


def span(first, last):
    return mask(range(first, last + 1))


def hexbytes(text):
    return list(bytes.fromhex(text))


def line_of(placed, filler=NOP):
    data = [filler] * 64
    for position, text in placed:
        values = hexbytes(text)
        data[position:position + len(values)] = values
    return data


# =============================================================================
# Lengths of well-known encodings
# =============================================================================

KNOWN_LENGTHS = [
    # 64-bit mode
    (MODE_64, "55", 1),                                  # push rbp
    (MODE_64, "c3", 1),                                  # ret
    (MODE_64, "48 89 e5", 3),                            # mov rbp, rsp
    (MODE_64, "48 83 ec 20", 4),                         # sub rsp, 0x20
    (MODE_64, "48 81 ec 00 01 00 00", 7),                # sub rsp, 0x100
    (MODE_64, "c7 45 f8 01 00 00 00", 7),                # mov dword [rbp-8], 1
    (MODE_64, "48 b8 01 02 03 04 05 06 07 08", 10),      # movabs rax, imm64
    (MODE_64, "49 bf 01 02 03 04 05 06 07 08", 10),      # movabs r15, imm64
    (MODE_64, "41 b8 01 00 00 00", 6),                   # mov r8d, 1
    (MODE_64, "66 b8 34 12", 4),                         # mov ax, 0x1234
    (MODE_64, "0f 1f 44 00 00", 5),                      # nop dword [rax+rax]
    (MODE_64, "66 0f 1f 44 00 00", 6),
    (MODE_64, "0f 1f 84 00 00 00 00 00", 8),
    (MODE_64, "66 2e 0f 1f 84 00 00 00 00 00", 10),
    (MODE_64, "c4 e2 79 18 05 00 00 00 00", 9),          # vbroadcastss xmm0, [rip]
    (MODE_64, "c5 f8 77", 3),                            # vzeroupper
    (MODE_64, "c5 fd 6f 05 00 00 00 00", 8),             # vmovdqa ymm0, [rip]
    (MODE_64, "c4 e3 79 0f c1 08", 6),                   # vpalignr
    (MODE_64, "62 f1 7c 48 10 c1", 6),                   # vmovups zmm0, zmm1
    (MODE_64, "62 f1 fd 48 6f 44 24 01", 8),             # vmovdqa64 zmm0, [rsp+64]
    (MODE_64, "e8 00 00 00 00", 5),                      # call rel32
    (MODE_64, "66 e8 00 00 00 00", 6),                   # 66 ignored in 64-bit mode
    (MODE_64, "0f 84 00 00 00 00", 6),                   # je rel32
    (MODE_64, "eb fe", 2),
    (MODE_64, "74 05", 2),
    (MODE_64, "48 8b 04 25 00 10 00 00", 8),             # mov rax, [0x1000]
    (MODE_64, "64 48 8b 04 25 28 00 00 00", 9),          # mov rax, fs:0x28
    (MODE_64, "48 8d 05 00 00 00 00", 7),                # lea rax, [rip]
    (MODE_64, "8b 44 24 08", 4),                         # mov eax, [rsp+8]
    (MODE_64, "8b 04 24", 3),                            # mov eax, [rsp]
    (MODE_64, "8b 84 24 00 01 00 00", 7),                # mov eax, [rsp+0x100]
    (MODE_64, "67 8b 00", 3),                            # mov eax, [eax]
    (MODE_64, "f3 0f 1e fa", 4),                         # endbr64
    (MODE_64, "0f 05", 2),                               # syscall
    (MODE_64, "0f a2", 2),                               # cpuid
    (MODE_64, "f0 48 0f b1 0f", 5),                      # lock cmpxchg [rdi], rcx
    (MODE_64, "66 0f 3a 0f c1 08", 6),                   # palignr xmm0, xmm1, 8
    (MODE_64, "66 0f 38 00 c1", 5),                      # pshufb xmm0, xmm1
    (MODE_64, "f3 a4", 2),                               # rep movsb
    (MODE_64, "48 a1 00 00 00 00 00 00 00 00", 10),      # movabs rax, [moffs64]
    (MODE_64, "cd 80", 2),
    (MODE_64, "c2 08 00", 3),                            # ret 8
    (MODE_64, "c8 10 00 00", 4),                         # enter 16, 0
    (MODE_64, "f6 c0 01", 3),                            # test al, 1
    (MODE_64, "f7 c0 00 01 00 00", 6),                   # test eax, 0x100
    (MODE_64, "f7 d8", 2),                               # neg eax
    (MODE_64, "f6 d0", 2),                               # not al
    (MODE_64, "69 c0 10 27 00 00", 6),                   # imul eax, eax, 10000
    (MODE_64, "6b c0 05", 3),                            # imul eax, eax, 5
    (MODE_64, "0f b6 c0", 3),                            # movzx eax, al
    (MODE_64, "48 0f af c1", 4),                         # imul rax, rcx
    (MODE_64, "66 89 c0", 3),                            # mov ax, ax
    (MODE_64, "66 48 81 c0 00 01 00 00", 8),             # REX.W wins over 66
    (MODE_64, "66 48 c7 c0 00 01 00 00", 8),
    # 32-bit mode
    (MODE_32, "66 b8 34 12", 4),                         # mov ax, 0x1234
    (MODE_32, "b8 78 56 34 12", 5),
    (MODE_32, "48", 1),                                  # dec eax
    (MODE_32, "8b 05 00 10 00 00", 6),                   # mov eax, [0x1000]
    (MODE_32, "9a 00 00 00 00 08 00", 7),                # call far ptr16:32
    (MODE_32, "66 9a 00 00 08 00", 6),                   # call far ptr16:16
    (MODE_32, "ea 00 00 00 00 08 00", 7),
    (MODE_32, "a1 00 10 00 00", 5),                      # mov eax, [moffs32]
    (MODE_32, "67 a1 00 10", 4),                         # mov eax, [moffs16]
    (MODE_32, "67 8b 46 08", 4),                         # mov eax, [bp+8]
    (MODE_32, "c5 05 00 10 00 00", 6),                   # lds eax, [0x1000]
    (MODE_32, "c5 f8 77", 3),                            # vzeroupper
    (MODE_32, "62 05 00 10 00 00", 6),                   # bound eax, [0x1000]
    (MODE_32, "e8 00 00 00 00", 5),
    (MODE_32, "66 e8 00 00", 4),                         # call rel16
    (MODE_32, "0f 84 00 00 00 00", 6),
    (MODE_32, "cd 80", 2),
    # 16-bit mode
    (MODE_16, "b8 34 12", 3),                            # mov ax, 0x1234
    (MODE_16, "66 b8 78 56 34 12", 6),                   # mov eax, imm32
    (MODE_16, "8b 46 fe", 3),                            # mov ax, [bp-2]
    (MODE_16, "8b 06 34 12", 4),                         # mov ax, [0x1234]
    (MODE_16, "8b 86 34 12", 4),                         # mov ax, [bp+0x1234]
    (MODE_16, "8b 04", 2),                               # mov ax, [si]
    (MODE_16, "67 8b 04 24", 4),                         # mov ax, [esp]
    (MODE_16, "e8 00 00", 3),                            # call rel16
    (MODE_16, "0f 84 00 00", 4),                         # je rel16
    (MODE_16, "9a 00 00 00 f0", 5),                      # call far ptr16:16
    (MODE_16, "a1 00 10", 3),                            # mov ax, [moffs16]
    (MODE_16, "cd 21", 2),                               # int 0x21
    (MODE_16, "c4 1e 00 10", 4),                         # les bx, [0x1000]
]


@pytest.mark.parametrize("mode,text,length", KNOWN_LENGTHS)
def test_known_length(mode, text, length):
    data = hexbytes(text) + [0x00] * 16
    code, npfx, far = model.instruction_length(data, 0, mode)
    assert (code, far) == (length, False)


def test_prefix_counts():
    assert model.instruction_length(hexbytes("f3 48 0f b8 c1"), 0, MODE_64) == (5, 2, False)
    assert model.instruction_length(hexbytes("b8 48 0f b8 c1"), 0, MODE_64) == (5, 0, False)
    data = hexbytes("c4 e2 79 18 05 00 00 00 00")
    assert model.instruction_length(data, 0, MODE_64) == (9, 3, False)
    data = hexbytes("66 67 62 f1 7c 48 10 c1")
    assert model.instruction_length(data, 0, MODE_64) == (8, 6, False)


def test_rex_only_counts_in_64_bit_mode():
    data = hexbytes("48 89 e5")
    assert model.instruction_length(data, 0, MODE_32) == (1, 0, False)
    assert model.instruction_length(data, 0, MODE_16) == (1, 0, False)
    assert model.instruction_length(data, 0, MODE_64) == (3, 1, False)


def test_rex_w_widens_mov_immediate_only_in_64_bit_mode():
    data = hexbytes("66 48 b8") + [0] * 12
    assert model.instruction_length(data, 0, MODE_64)[0] == 11
    data = hexbytes("48 b8") + [0] * 12
    assert model.instruction_length(data, 1, MODE_32)[0] == 5


def test_vex_needs_mod_11_outside_64_bit_mode():
    register = hexbytes("c4 e2 79 18 c0")
    memory = hexbytes("c4 00")
    assert model.instruction_length(register, 0, MODE_32) == (5, 3, False)
    assert model.instruction_length(memory, 0, MODE_32) == (2, 0, False)
    assert model.instruction_length(register, 0, MODE_32, no_vex=True) == (2, 0, False)
    assert model.instruction_length(register, 0, MODE_64, no_vex=True) == (2, 0, False)


def test_vex_map_select():
    tail = [0xC0, 0x00, 0x00]
    assert model.instruction_length(hexbytes("c4 e1 79 73") + tail, 0, MODE_64)[0] == 6
    assert model.instruction_length(hexbytes("c4 e2 79 73") + tail, 0, MODE_64)[0] == 5
    assert model.instruction_length(hexbytes("c4 e3 79 73") + tail, 0, MODE_64)[0] == 6
    assert model.instruction_length(hexbytes("c4 e0 79 73") + tail, 0, MODE_64)[0] == 5
    assert model.instruction_length(hexbytes("c4 e7 79 73") + tail, 0, MODE_64)[0] == 5
    assert model.instruction_length(hexbytes("62 f3 7d 48 73") + tail, 0, MODE_64)[0] == 7
    assert model.instruction_length(hexbytes("62 f6 7d 48 73") + tail, 0, MODE_64)[0] == 6
    assert model.instruction_length(hexbytes("c5 f8 77") + tail, 0, MODE_64)[0] == 3


def test_vex_is_not_taken_after_rex():
    assert model.instruction_length(hexbytes("48 c5 f8 77"), 0, MODE_64) == (3, 1, False)


def test_opcode_62_has_no_modrm_in_64_bit_mode():
    data = hexbytes("62 05 00 10 00 00")
    assert model.instruction_length(data, 0, MODE_64, no_vex=True) == (1, 0, False)
    assert model.instruction_length([0x48] + data, 0, MODE_64) == (2, 1, False)
    assert model.instruction_length(data, 0, MODE_32, no_vex=True) == (6, 0, False)


def test_group3_immediate_follows_modrm_reg():
    for reg in range(8):
        f6 = hexbytes("f6") + [0xC0 | reg << 3] + [0] * 4
        f7 = hexbytes("f7") + [0xC0 | reg << 3] + [0] * 4
        assert model.instruction_length(f6, 0, MODE_32)[0] == (3 if reg < 2 else 2)
        assert model.instruction_length(f7, 0, MODE_32)[0] == (6 if reg < 2 else 2)


def test_moffs_follow_address_size():
    data = hexbytes("a1") + [0] * 8
    assert model.instruction_length(data, 0, MODE_16)[0] == 3
    assert model.instruction_length(data, 0, MODE_32)[0] == 5
    assert model.instruction_length(data, 0, MODE_64)[0] == 9
    data = hexbytes("67 a1") + [0] * 8
    assert model.instruction_length(data, 0, MODE_16)[0] == 6
    assert model.instruction_length(data, 0, MODE_32)[0] == 4
    assert model.instruction_length(data, 0, MODE_64)[0] == 6


def test_long_instructions_are_clamped():
    data = hexbytes("2e 2e 2e 48 81 84 24") + [0] * 8
    assert model.decode_length(data, 0, MODE_64).length == 15
    data = hexbytes("66 67 f0 2e 48 81 84 24") + [0] * 8
    decoded = model.decode_length(data, 0, MODE_64)
    assert (decoded.length, decoded.code, decoded.npfx) == (16, 15, 5)


def test_overflow():
    assert model.instruction_length(hexbytes("66 66 66 66 66 90"), 0, MODE_32) == (0, 4, False)
    assert model.instruction_length(hexbytes("66 66 66 66 90"), 0, MODE_32) == (5, 4, False)
    assert model.instruction_length(hexbytes("48 66 89 c0"), 0, MODE_64) == (0, 1, False)
    assert model.instruction_length(hexbytes("48 48 89 c0"), 0, MODE_64) == (0, 1, False)
    assert model.instruction_length(hexbytes("f3 f3 f3 f3 48 48 a5"), 0, MODE_64) == (0, 5, False)
    assert model.instruction_length(hexbytes("48 48"), 0, MODE_32) == (1, 0, False)


def test_far_decisions_past_the_line():
    def far_at(text, mode, no_vex=False):
        window = [NOP] * 32
        values = hexbytes(text)
        window[32 - len(values):] = values
        return model.instruction_length(window, 32 - len(values), mode, no_vex, 32)

    assert far_at("66 66 66", MODE_64) == (15, 3, True)
    assert far_at("66 66 66 66", MODE_64) == (15, 4, True)
    assert far_at("0f", MODE_64)[2]
    assert far_at("0f 38", MODE_64)[2]
    assert far_at("89", MODE_64)[2]
    assert far_at("8b 04", MODE_64)[2]
    assert far_at("8b 04", MODE_16) == (2, 0, False)
    assert far_at("48", MODE_64)[2]
    assert far_at("c4", MODE_32)[2]
    assert far_at("c4", MODE_32, no_vex=True)[2]
    assert far_at("c5 05", MODE_32) == (6, 0, False)
    assert far_at("c5 c0", MODE_32)[2]
    assert far_at("c7 45 f8", MODE_64) == (7, 0, False)
    assert far_at("e8", MODE_64) == (5, 0, False)
    assert far_at("48 b8", MODE_64) == (10, 1, False)


# =============================================================================
# Chain and marks on hand-worked lines
# =============================================================================

def test_simple_line_marks():
    data = line_of([(0, "55"), (1, "48 89 e5"), (4, "c7 45 f8 01 00 00 00"), (11, "c3")])
    marks = model.mark_line(data, MODE_64, 0)
    beat0, beat1 = marks.beats
    tail = mask(range(12, 32))
    assert beat0.begin == mask([0, 1, 4, 11]) | tail
    assert beat0.end == mask([0, 3, 10, 11]) | tail
    assert beat0.prefix == mask([1])
    assert beat0.parity == beat0.begin ^ beat0.end ^ beat0.prefix
    assert (beat0.carry_out, beat0.prefix_carry) == (0, 0)
    assert (beat1.begin, beat1.end, beat1.prefix) == (ALL, ALL, 0)


def test_instruction_across_byte_31():
    data = line_of([(20, "2e 2e 2e 48 81 84 24 00 01 00 00 78 56 34 12")])
    beat0, beat1 = model.mark_line(data, MODE_64, 0).beats
    assert beat0.begin == mask(range(21))
    assert beat0.end == mask(range(20))
    assert beat0.prefix == mask([20, 21, 22, 23])
    assert (beat0.carry_out, beat0.prefix_carry) == (3, 0)
    assert beat1.begin == mask(range(3, 32))
    assert beat1.end == mask(range(2, 32))
    assert beat1.prefix == 0


def test_bytes_ahead_of_entry_are_unresolved():
    data = line_of([(5, "31 c0")])
    for stepping in (STEPPING_A, STEPPING_B):
        beat0 = model.mark_line(data, MODE_32, 5, stepping=stepping).beats[0]
        assert beat0.begin == span(0, 5) | span(7, 31)
        assert beat0.end == span(0, 4) | span(6, 31)
        assert beat0.prefix == span(0, 4)
        assert beat0.parity == span(0, 6)


def test_entry_in_beat_1():
    data = line_of([(33, "31 c0")])
    for stepping in (STEPPING_A, STEPPING_B):
        marks = model.mark_line(data, MODE_32, 33, stepping=stepping)
        assert marks.words[0] == marks.words[1] == (1 << 64) - 1
        beat1 = marks.beats[1]
        assert beat1.begin == span(0, 1) | span(3, 31)
        assert beat1.end == mask([0, 2]) | span(3, 31)
        assert beat1.prefix == mask([0])


def test_review_c7_at_byte_63_chained():
    first = line_of([(0, "55"), (1, "48 89 e5"), (63, "c7")])
    second = hexbytes("45 f8 01 00 00 00 8b 45 f8 48 83 c4 10 5d c3") + [NOP] * 49
    records = [model.LineRecord(bytes(first), MODE_64, 0),
               model.LineRecord(bytes(second), MODE_64, 0)]
    base, _ = model.fill_group(records)

    line0_beat1 = base[0].beats[1]
    assert line0_beat1.begin >> 31 & 1
    assert not line0_beat1.end >> 31 & 1
    assert (base[0].carry_out, base[0].prefix_carry) == (6, 0)

    beat0 = base[1].beats[0]
    assert beat0.begin & mask(range(16)) == mask([6, 9, 13, 14, 15])
    assert beat0.end & mask(range(16)) == mask([5, 8, 12, 13, 14, 15])
    assert beat0.prefix == mask([9])

    # Sent alone from byte 0, the second line is marked at 0, 2 and 4.
    alone = model.mark_line(second, MODE_64, 0).beats[0]
    assert alone.begin & mask(range(8)) == mask([0, 2, 4, 6])

    # Sent unchained, byte 63 needs its ModRM from past the line.
    unchained = model.mark_line(first, MODE_64, 0).beats[1]
    assert unchained.begin >> 31 & 1 and not unchained.end >> 31 & 1


@pytest.mark.parametrize("lead,prefix_carry", [(0xF3, 1), (0xB8, 0)])
def test_review_prefix_carry_from_byte_31(lead, prefix_carry):
    data = line_of([(31, "{:02x} 48 0f b8 c1".format(lead))])
    beat0, beat1 = model.mark_line(data, MODE_64, 31).beats
    assert (beat0.carry_out, beat0.prefix_carry) == (4, prefix_carry)
    assert beat1.begin & 0x1F == mask([4])
    assert beat1.end & 0x1F == mask([3, 4])
    assert beat1.prefix == (1 if lead == 0xF3 else 0)
    assert beat0.prefix == span(0, 30) | (1 << 31 if lead == 0xF3 else 0)
    assert beat0.begin == ALL and beat0.end == span(0, 30)


def test_review_48_89_e5_by_mode():
    data = line_of([(0, "48 89 e5"), (3, "c3")])
    begin32 = model.mark_line(data, MODE_32, 0).beats[0].begin
    begin64 = model.mark_line(data, MODE_64, 0).beats[0].begin
    assert begin32 & 0xF == mask([0, 1, 3])
    assert begin64 & 0xF == mask([0, 3])


def test_prefix_carry_across_lines_only_when_chained():
    first = line_of([(62, "66 66")])
    second = line_of([(0, "66 05 34 12")])
    records = [model.LineRecord(bytes(first), MODE_32, 0),
               model.LineRecord(bytes(second), MODE_32, 0)]
    base, _ = model.fill_group(records)
    assert (base[0].carry_out, base[0].prefix_carry) == (4, 1)
    beat0 = base[1].beats[0]
    assert beat0.prefix == mask([0])
    assert beat0.begin & 0xFF == mask([4, 5, 6, 7])
    assert beat0.end & 0xFF == mask([3, 4, 5, 6, 7])

    for record in records:
        record.no_line_chain = True
    base, _ = model.fill_group(records)
    beat0 = base[1].beats[0]
    assert beat0.prefix == mask([0])
    assert beat0.begin & 0xFF == mask([0, 4, 5, 6, 7])


def test_far_start_gets_begin_only():
    data = line_of([(62, "f3 48")])
    for stepping in (STEPPING_A, STEPPING_B):
        beat1 = model.mark_line(data, MODE_64, 0, stepping=stepping).beats[1]
        assert beat1.begin == mask(range(31))
        assert beat1.end == mask(range(30))
        assert beat1.prefix == 0


def test_overflow_in_base_and_b_stepping():
    data = line_of([(0, "66 66 66 66 66 90")])
    base = model.mark_line(data, MODE_32, 0).beats[0]
    assert base.begin == mask([0]) | mask(range(16, 32))
    assert base.end == mask(range(15, 32))
    assert base.prefix == mask(range(4))

    marks = model.mark_line(data, MODE_32, 0, stepping=STEPPING_B)
    for beat in marks.beats:
        assert (beat.begin, beat.end, beat.prefix, beat.parity) == (ALL, ALL, ALL, ALL)
    assert not marks.carry_known


def test_b_stepping_stops_and_resyncs():
    first = line_of([(40, "26 2e 36 3e 64 8b c0")])
    second = line_of([(5, "31 c0 c3")], filler=0xCC)
    records = [model.LineRecord(bytes(first), MODE_32, 0),
               model.LineRecord(bytes(second), MODE_32, 5)]
    base, stepping_b = model.fill_group(records)

    beat1 = stepping_b[0].beats[1]
    stop = mask(range(8, 32))
    assert beat1.begin == mask(range(8)) | stop
    assert beat1.end == mask(range(8)) | stop
    assert beat1.prefix == stop

    beat0 = stepping_b[1].beats[0]
    assert beat0.begin & 0xFF == mask([0, 1, 2, 3, 4, 5, 7])
    assert beat0.end & 0xFF == mask([0, 1, 2, 3, 4, 6, 7])
    assert beat0.prefix == span(0, 4)
    assert (base[0].carry_out, base[0].carry_known) == (0, True)
    assert base[1].beats[0].begin & 0xFF == mask([0, 1, 2, 3, 4, 5, 7])


def test_parity_inject_flips_bytes_0_and_16():
    data = line_of([(0, "31 c0")])
    plain = model.mark_line(data, MODE_32, 0)
    injected = model.mark_line(data, MODE_32, 0, parity_inject=True)
    flipped = 1 << 48
    assert [a ^ b for a, b in zip(plain.words, injected.words)] == [flipped] * 4
    for half in (0, 32):
        answer = model.fetch_answer(*model.window_words(injected.words, half), 0)
        assert answer.parity_err


# =============================================================================
# Entry points, refill and chain stops, typed marks
# =============================================================================

FIVE_PREFIXES = "26 2e 36 3e 64 81 05 00 10 00 00 01 00 00 00"

ENTRY_12 = line_of([(0, "8b 44 24 08 8b 4c 24 0c 8b 54 24 10"), (12, "01 c8 01 d0 c3")])
ENTRY_40 = line_of([(0, "8b 44 24 08 8b 4c 24 0c 8b 54 24 10"),
                    (32, "8b 44 24 08 8b 4c 24 0c"), (40, "01 c8 01 d0 c3")])
CROSS_FIRST = line_of([(0, "55 48 89 e5 48 83 ec 20 89 7d ec"), (63, "81")])
CROSS_SECOND = line_of([(0, "05 00 10 00 00 01 00 00 00 48 89 c3 8b 45 f8 c9 c3")])
STOP_BEAT0 = line_of([(0, "55 89 e5 83 ec 10 8b 45 08 8b 4d 0c 31 d2 01 c8 8d 04 11 90"),
                      (20, FIVE_PREFIXES), (35, "89 45 fc c9 c3")])
STOP_NEXT = line_of([(0, "b8 01 00 00 00 31 c0 c3")])
CHAIN_INTO_STOP = line_of([(0, "55 89 e5"), (61, "b8 78 56")])
STOP_CHAINED = line_of([(0, "34 12"), (2, FIVE_PREFIXES), (40, "31 c0 c3")])
BEHIND_STOP = line_of([(0, "8b 44 24 08 8b 4c 24 0c"), (40, "01 c8 c3")])

# Begin, end and prefix of beat 0 and beat 1
UNRESOLVED = (ALL, ALL, ALL)
NOPS = (ALL, ALL, 0)
ENTRY_12_MARKS = ((span(0, 12) | mask([14]) | span(16, 31),
                   span(0, 11) | mask([13]) | span(15, 31), span(0, 11)), NOPS)
ENTRY_40_MARKS = (UNRESOLVED, (span(0, 8) | mask([10]) | span(12, 31),
                               span(0, 7) | mask([9]) | span(11, 31), span(0, 7)))
CROSS_FIRST_MARKS = (((mask([0, 1, 4, 8]) | span(11, 31), mask([0, 3, 7]) | span(10, 31),
                       mask([1, 4])), (ALL, span(0, 30), 0)))
CROSS_SECOND_ALONE = ((mask([0, 5, 7, 9, 12]) | span(15, 31),
                       mask([4, 6, 8, 11]) | span(14, 31), mask([9])), NOPS)
CROSS_SECOND_CHAINED = ((mask([9, 12]) | span(15, 31), mask([8, 11]) | span(14, 31),
                         mask([9])), NOPS)
STOP_HEAD = mask([0, 1, 3, 6, 9, 12, 14, 16, 19])
STOP_HEAD_END = mask([0, 2, 5, 8, 11, 13, 15, 18, 19])
STOP_BASE = ((STOP_HEAD | mask([20]), STOP_HEAD_END, span(20, 23)),
             (span(4, 31), span(3, 31), 0))
STOP_B = ((STOP_HEAD | span(20, 31), STOP_HEAD_END | span(20, 31), span(20, 31)), UNRESOLVED)
STOP_NEXT_BASE = ((mask([0, 5]) | span(7, 31), mask([4]) | span(6, 31), 0), NOPS)
STOP_NEXT_B = ((span(0, 5) | span(7, 31), span(0, 4) | span(6, 31), span(0, 4)), NOPS)
CHAIN_INTO_STOP_MARKS = ((mask([0, 1]) | span(3, 31), mask([0]) | span(2, 31), 0),
                         (span(0, 29), span(0, 28), 0))
STOP_CHAINED_BASE = ((mask([2]) | span(18, 31), mask([1]) | span(17, 31), span(2, 5)),
                     (span(0, 8) | span(10, 31), span(0, 7) | span(9, 31), 0))
STOP_CHAINED_B = ((span(2, 31), span(1, 31), span(2, 31)), UNRESOLVED)
BEHIND_STOP_BASE = ((mask([0, 4]) | span(8, 31), mask([3]) | span(7, 31), 0),
                    (span(0, 8) | span(10, 31), span(0, 7) | span(9, 31), 0))
BEHIND_STOP_B = (UNRESOLVED, (span(0, 8) | span(10, 31), span(0, 7) | span(9, 31), span(0, 7)))

# Mode, lines with their entries, and the marks of each line in both steppings
TYPED_GROUPS = {
    "entry 12": (MODE_32, [(ENTRY_12, 12)], [ENTRY_12_MARKS], [ENTRY_12_MARKS]),
    "entry 40": (MODE_32, [(ENTRY_40, 40)], [ENTRY_40_MARKS], [ENTRY_40_MARKS]),
    "crossing line alone": (MODE_64, [(CROSS_FIRST, 0)], [CROSS_FIRST_MARKS],
                            [CROSS_FIRST_MARKS]),
    "next line alone": (MODE_64, [(CROSS_SECOND, 0)], [CROSS_SECOND_ALONE],
                        [CROSS_SECOND_ALONE]),
    "crossing line refilled": (MODE_64, [(CROSS_FIRST, 0), (CROSS_SECOND, 0)],
                               [CROSS_FIRST_MARKS, CROSS_SECOND_CHAINED],
                               [CROSS_FIRST_MARKS, CROSS_SECOND_CHAINED]),
    "stop in beat 0": (MODE_32, [(STOP_BEAT0, 0)], [STOP_BASE], [STOP_B]),
    "stop in beat 0, next line": (MODE_32, [(STOP_BEAT0, 0), (STOP_NEXT, 5)],
                                  [STOP_BASE, STOP_NEXT_BASE], [STOP_B, STOP_NEXT_B]),
    "stop in chained beat 0": (MODE_32, [(CHAIN_INTO_STOP, 0), (STOP_CHAINED, 40),
                                         (BEHIND_STOP, 40)],
                               [CHAIN_INTO_STOP_MARKS, STOP_CHAINED_BASE, BEHIND_STOP_BASE],
                               [CHAIN_INTO_STOP_MARKS, STOP_CHAINED_B, BEHIND_STOP_B]),
}


def typed_words(marks, inject=False):
    words = []
    for begin, end, prefix in marks:
        parity = begin ^ end ^ prefix
        if inject:
            parity ^= mask([0, 16])
        for half in (0, 16):
            words.append(model.pack_mark_word(begin >> half, end >> half, prefix >> half,
                                              parity >> half))
    return words


def byte_marks(words):
    """(begin, end, prefix, parity) of each of the 64 bytes."""
    found = []
    for word in words:
        fields = model.unpack_mark_word(word)
        found += [tuple(value >> k & 1 for value in fields) for k in range(16)]
    return found


def typed_records(mode, lines):
    return [model.LineRecord(bytes(data), mode, entry) for data, entry in lines]


@pytest.mark.parametrize("name", list(TYPED_GROUPS))
def test_typed_group_marks(name):
    mode, lines, base_marks, b_marks = TYPED_GROUPS[name]
    base, stepping_b = model.fill_group(typed_records(mode, lines))
    for found, expected in ((base, base_marks), (stepping_b, b_marks)):
        assert len(found) == len(expected)
        for index, (line, marks) in enumerate(zip(found, expected)):
            got = byte_marks(line.words)
            want = byte_marks(typed_words(marks))
            wrong = [byte for byte in range(64) if got[byte] != want[byte]]
            assert wrong == [], "line {}: bytes {}".format(index, wrong)


def test_unresolved_bytes_carry_the_code():
    for data, entry in ((ENTRY_12, 12), (ENTRY_40, 40)):
        for stepping in (STEPPING_A, STEPPING_B):
            got = byte_marks(model.mark_line(data, MODE_32, entry, stepping=stepping).words)
            assert got[:entry] == [(1, 1, 1, 1)] * entry
            assert got[entry][0] == 1 and got[entry][2] == 0


def test_parity_inject_on_unresolved_bytes():
    for stepping in (STEPPING_A, STEPPING_B):
        marks = model.mark_line(ENTRY_12, MODE_32, 12, parity_inject=True, stepping=stepping)
        assert marks.words == typed_words(ENTRY_12_MARKS, inject=True)
        got = byte_marks(marks.words)
        assert got[0] == (1, 1, 1, 0)
        assert got[1] == (1, 1, 1, 1)
        assert got[16] == (1, 1, 0, 1)
        assert got[32] == (1, 1, 0, 1)
        answer = model.fetch_answer(*model.window_words(marks.words, 0), 0)
        assert answer.parity_err

        marks = model.mark_line(ENTRY_40, MODE_32, 40, parity_inject=True, stepping=stepping)
        assert marks.words == typed_words(ENTRY_40_MARKS, inject=True)
        assert byte_marks(marks.words)[16] == (1, 1, 1, 0)


def test_fetch_before_an_entry_skips_unresolved_bytes():
    words = model.mark_line(ENTRY_12, MODE_32, 12).words
    for offset in (0, 4, 11, 12):
        answer = model.fetch_answer(*model.window_words(words, offset), offset)
        assert answer.starts == [12, 14, 16, 17]
        assert not answer.parity_err
    words = model.mark_line(ENTRY_40, MODE_32, 40).words
    assert model.fetch_answer(*model.window_words(words, 0), 0).starts == []
    answer = model.fetch_answer(*model.window_words(words, 32), 32)
    assert answer.starts == [8, 10, 12, 13]


def test_b_stepping_carry_lost_behind_a_stop():
    records = typed_records(MODE_32, [(STOP_BEAT0, 0), (STOP_NEXT, 5)])
    base, stepping_b = model.fill_group(records)
    assert [line.carry_known for line in base] == [True, True]
    assert stepping_b[0].beats[0].stopped_at == 20
    assert [beat.carry_known for beat in stepping_b[0].beats] == [False, False]
    assert stepping_b[1].beats[0].starts[:3] == [5, 7, 8]
    assert base[1].beats[0].starts[:3] == [0, 5, 7]

    records = typed_records(MODE_32, [(CHAIN_INTO_STOP, 0), (STOP_CHAINED, 40),
                                      (BEHIND_STOP, 40)])
    base, stepping_b = model.fill_group(records)
    assert (base[0].carry_out, stepping_b[0].carry_out) == (2, 2)
    assert stepping_b[1].beats[0].stopped_at == 2
    assert not stepping_b[1].carry_known
    assert stepping_b[2].beats[0].starts == []
    assert stepping_b[2].beats[1].starts[:3] == [8, 10, 11]
    assert base[2].beats[1].starts[:3] == [0, 1, 2]


# =============================================================================
# Fetch answer and word packing
# =============================================================================

def test_mark_word_packing():
    word = model.pack_mark_word(0x0001, 0x8000, 0x00F0, 0x1234)
    assert word == 0x1234_00F0_8000_0001
    assert model.unpack_mark_word(word) == (0x0001, 0x8000, 0x00F0, 0x1234)


def fetch_words(begin, end, prefix):
    parity = begin ^ end ^ prefix
    low = model.pack_mark_word(begin, end, prefix, parity)
    high = model.pack_mark_word(begin >> 16, end >> 16, prefix >> 16, parity >> 16)
    return low, high


def test_fetch_starts_from_offset():
    begin = mask([0, 3, 7, 20, 25, 30])
    end = mask([2, 6, 19, 24, 29, 31])
    word_e, word_o = fetch_words(begin, end, 0)
    answer = model.fetch_answer(word_e, word_o, 5)
    assert answer.starts == [7, 20, 25, 30]
    assert answer.start_field == 7 | 20 << 5 | 25 << 10 | 30 << 15
    assert answer.start_valid == 0xF
    assert not answer.parity_err

    answer = model.fetch_answer(word_e, word_o, 32 + 26)
    assert answer.starts == [30]
    assert (answer.start_field, answer.start_valid) == (30, 0x1)

    answer = model.fetch_answer(word_e, word_o, 31)
    assert (answer.starts, answer.start_field, answer.start_valid) == ([], 0, 0)


def test_fetch_skips_unresolved_code():
    begin = mask([1, 4]) | mask(range(10, 32))
    end = mask([3, 9]) | mask(range(10, 32))
    prefix = mask(range(10, 32))
    word_e, word_o = fetch_words(begin, end, prefix)
    answer = model.fetch_answer(word_e, word_o, 0)
    assert answer.starts == [1, 4]
    assert not answer.parity_err


def test_fetch_parity_error():
    word_e, word_o = fetch_words(mask([0, 17]), mask([16, 31]), 0)
    assert not model.fetch_answer(word_e, word_o, 0).parity_err
    assert model.fetch_answer(word_e, word_o ^ (1 << 63), 0).parity_err
    assert model.fetch_answer(word_e ^ (1 << 40), word_o, 0).parity_err


def test_window_words_by_offset():
    words = [10, 11, 12, 13]
    assert model.window_words(words, 0) == (10, 11)
    assert model.window_words(words, 31) == (10, 11)
    assert model.window_words(words, 32) == (12, 13)
    assert model.window_words(words, 63) == (12, 13)


def test_record_layout():
    record = model.LineRecord(data=bytes([0xAB] + [0] * 62 + [0xCD]), mode=MODE_64,
                              fill_entry=63, no_line_chain=True, no_vex=False,
                              fill_seq=True, first=True, last=False,
                              base_words=[1, 2, 3, 4], b_words=[5, 6, 7, 8])
    value = model.pack_record(record)
    assert value & 0x3FFF == 0b01_1_111111_0_1_0_10
    assert (value >> 32) & 0xFF == 0xAB
    assert (value >> (32 + 8 * 63)) & 0xFF == 0xCD
    assert (value >> 544) & ((1 << 64) - 1) == 1
    assert (value >> (544 + 64 * 3)) & ((1 << 64) - 1) == 4
    assert (value >> 800) & ((1 << 64) - 1) == 5
    assert value >> (800 + 64 * 3) == 8
    text = model.format_record(value)
    assert len(text) == 264
    assert model.unpack_record(int(text, 16)) == record


# =============================================================================
# Generator and generated files
# =============================================================================

@pytest.mark.parametrize("mode", [MODE_16, MODE_32, MODE_64])
def test_encoder_lengths_agree_with_model(mode):
    encoder = gen_cases.StreamEncoder(random.Random("encoder:{}".format(mode)), mode)
    for _ in range(3000):
        gen_cases.check_encoded(encoder.instruction(), mode)


def load(name):
    path = os.path.join(CASES_DIR, name)
    with open(path) as handle:
        header = handle.readline().strip()
    return path, header, model.read_case_file(path)


CASE_FILES = [("lines_directed.hex", 100, 400, 6, gen_cases.FILE_LIMIT_BYTES),
              ("lines.hex", 1500, 3000, 6, gen_cases.FILE_LIMIT_BYTES),
              ("lines_sweep.hex", 5000, gen_cases.SWEEP_LINE_LIMIT, 2,
               gen_cases.SWEEP_LIMIT_BYTES)]


@pytest.mark.parametrize("name,low,high,group_limit,size_limit", CASE_FILES)
def test_case_file_matches_model(name, low, high, group_limit, size_limit):
    path, header, groups = load(name)
    assert header == "// generated by model/gen_cases.py --seed {}, do not edit".format(
        gen_cases.DEFAULT_SEED)
    assert os.path.getsize(path) < size_limit
    count = sum(len(group) for group in groups)
    assert low <= count <= high

    for group in groups:
        assert 1 <= len(group) <= group_limit
        stored = [(r.base_words, r.b_words, r.fill_seq) for r in group]
        for record in group:
            assert record.mode in (MODE_16, MODE_32, MODE_64)
            assert not record.parity_inject
            assert (record.mode, record.no_line_chain, record.no_vex) == (
                group[0].mode, group[0].no_line_chain, group[0].no_vex)
        model.fill_group(group)
        assert stored == [(r.base_words, r.b_words, r.fill_seq) for r in group]


def find_group(groups, mode, pattern, position):
    found = []
    for group in groups:
        for index, record in enumerate(group):
            if record.mode == mode and record.data[position:position + len(pattern)] == pattern:
                found.append((group, index))
    return found


def test_directed_file_holds_review_cases():
    _, _, groups = load("lines_directed.hex")

    second = bytes.fromhex("45f8010000008b45f8")
    chained = [(g, i) for g, i in find_group(groups, MODE_64, second, 0)
               if i == 1 and g[0].data[63] == 0xC7 and not g[0].no_line_chain]
    assert chained
    for group, index in chained:
        begin = group[index].base_words[0] & 0xFFFF
        assert begin & 0x7F == 1 << 6

    for lead in (0xF3, 0xB8):
        hits = find_group(groups, MODE_64, bytes([lead, 0x48, 0x0F, 0xB8, 0xC1]), 31)
        assert hits
        for group, index in hits:
            prefix_byte32 = group[index].base_words[2] >> 32 & 1
            assert prefix_byte32 == (lead == 0xF3)

    for mode in (MODE_32, MODE_64):
        assert find_group(groups, mode, bytes.fromhex("4889e5"), 0)


def test_directed_file_holds_typed_groups():
    _, _, groups = load("lines_directed.hex")
    for name, (mode, lines, base_marks, b_marks) in TYPED_GROUPS.items():
        hits = [group for group in groups
                if [(list(r.data), r.fill_entry) for r in group] == lines]
        assert len(hits) == 1, name
        for record, base, stepping_b in zip(hits[0], base_marks, b_marks):
            assert record.mode == mode and not record.no_line_chain, name
            assert record.base_words == typed_words(base), name
            assert record.b_words == typed_words(stepping_b), name
        assert [record.fill_seq for record in hits[0]] == [True] * (len(lines) - 1) + [False]


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    subprocess.run([sys.executable, os.path.join(MODEL_DIR, "gen_cases.py"), "--quiet",
                    "--out", str(folder)], check=True)
    return folder


@pytest.mark.parametrize("name", [case[0] for case in CASE_FILES])
def test_regeneration_is_exact(regenerated, name):
    with open(os.path.join(CASES_DIR, name), "rb") as committed:
        with open(os.path.join(regenerated, name), "rb") as fresh:
            assert committed.read() == fresh.read(), name


# =============================================================================
# Offset sweep
# =============================================================================

@pytest.fixture(scope="module")
def sweep():
    return gen_cases.sweep_groups(random.Random("{}:sweep".format(gen_cases.DEFAULT_SEED)))


def start_decodes(records):
    """Calculator result at every base-stepping start of a group, by group byte."""
    found = {}
    for index, marks in enumerate(model.mark_group(records, STEPPING_A)):
        starts = [index * 64 + beat * 32 + start
                  for beat in range(2) for start in marks.beats[beat].starts]
        found.update(zip(starts, marks.decodes))
    return found


@pytest.mark.parametrize("template", gen_cases.SWEEP_TEMPLATES, ids=repr)
def test_sweep_template_decodes_as_typed(template):
    decoded = model.decode_length(template.data + [0x00] * 16, 0, template.mode,
                                  template.no_vex)
    assert (decoded.code, decoded.npfx, decoded.far) == (template.code, template.npfx, False)
    if not template.overflow:
        assert decoded.length == template.length == len(template.data)
    if template.length > 15:
        assert len(template.data) == 16 and template.data[15] == NOP
    assert len(template.data) <= 16


def test_sweep_templates_cover_the_length_rules():
    covered = set()
    for template in gen_cases.SWEEP_TEMPLATES:
        covered |= gen_cases.template_decisions(template)
    assert sorted(set(gen_cases.SWEEP_DECISIONS) - covered) == []
    assert len(set(gen_cases.SWEEP_DECISIONS)) == len(gen_cases.SWEEP_DECISIONS)


def test_sweep_holds_every_template_at_every_entry():
    _, _, groups = load("lines_sweep.hex")
    entries = {template: set() for template in gen_cases.SWEEP_TEMPLATES}
    for group in groups:
        if len(group) != 1:
            continue
        record = group[0]
        entry = record.fill_entry
        beat = entry // 32
        begin = record.base_words[2 * beat] | record.base_words[2 * beat + 1] << 16
        if not begin >> (entry % 32) & 1:
            continue
        for template in entries:
            size = min(len(template.data), 64 - entry)
            if ((template.mode, template.no_vex) == (record.mode, record.no_vex)
                    and list(record.data[entry:entry + size]) == template.data[:size]):
                entries[template].add(entry)
    for template, found in entries.items():
        assert found == set(range(64)), template


def test_sweep_file_is_the_sweep(sweep):
    _, _, groups = load("lines_sweep.hex")
    assert len(groups) == len(sweep.groups)
    for stored, built in zip(groups, sweep.groups):
        assert [r.data for r in stored] == [r.data for r in built]
        assert [r.fill_entry for r in stored] == [r.fill_entry for r in built]


def test_sweep_templates_decode_in_place(sweep):
    roles = {}
    by_group = {}
    for number, position, template, role in sweep.placements:
        by_group.setdefault(number, []).append((position, template))
        roles.setdefault(template, []).append(role)

    for number, placed in by_group.items():
        group = sweep.groups[number]
        decodes = start_decodes(group)
        for position, template in placed:
            decoded = decodes[position]
            line = position // 64
            last = line == len(group) - 1
            needed = position + template.decision_bytes()
            if last and needed > 64 * (line + 1):
                assert (decoded.code, decoded.far) == (15, True), (template, position)
            else:
                assert (decoded.code, decoded.npfx, decoded.far) == (
                    template.code, template.npfx, False), (template, position)

    for template in gen_cases.SWEEP_TEMPLATES:
        assert roles[template].count("entry") == 64
        assert roles[template].count("crossing") == len(gen_cases.crossing_splits(template))
        decision = template.decision_bytes()
        size = len(template.piece().data)
        assert len(gen_cases.crossing_splits(template)) == min(
            gen_cases.SWEEP_SPLITS, decision, size - 1)


def test_sweep_offsets_per_template(sweep):
    coverage = gen_cases.sweep_coverage(sweep)
    for template, offsets in coverage.items():
        assert offsets["beat 0"] == set(range(32)), template
        assert offsets["beat 1 alone"] == set(range(32)), template
        splits = gen_cases.crossing_splits(template)
        assert {32 - split for split in splits} <= offsets["beat 1 chained"], template


@pytest.fixture(scope="module")
def opcode_window_bytes():
    """Window bytes past beat 0 from which each opcode of each map is read."""
    _, _, groups = load("lines_sweep.hex")
    found = {model.MAP_0: {}, model.MAP_0F: {}}
    for group in groups:
        for marks in model.mark_group(group, STEPPING_A):
            for decoded in marks.decodes[:len(marks.beats[0].starts)]:
                at = decoded.offset + decoded.npfx + decoded.escapes
                if decoded.far or decoded.overflow or decoded.opmap not in found or at < 32:
                    continue
                found[decoded.opmap].setdefault(decoded.opcode, set()).add(at)
    return found


@pytest.mark.parametrize("opmap,last_byte,least", [(model.MAP_0, 36, 3), (model.MAP_0F, 39, 5)])
def test_sweep_opcodes_past_the_beat(opcode_window_bytes, opmap, last_byte, least):
    window_bytes = opcode_window_bytes[opmap]
    values = set(range(256)) - {0x0F} - model.LEGACY_PREFIXES
    if opmap == model.MAP_0F:
        values = set(range(256)) - {0x38, 0x3A}
    assert set(window_bytes) == values
    assert set().union(*window_bytes.values()) == set(range(32, last_byte + 1))
    assert min(len(found) for found in window_bytes.values()) >= least


# =============================================================================
# PARERR
# =============================================================================

N = 10

FIRST  = model.ParityError(way=5, quarter=0, set=85)
SECOND = model.ParityError(way=2, quarter=2, set=42)
THIRD  = model.ParityError(way=7, quarter=0, set=127)


def capture(cycle):
    return cycle + model.CAPTURE_EDGES


def parerr(error, overflow=False):
    value = 1 | error.way << 1 | error.quarter << 4 | error.set << 7
    return (value | 1 << 6) if overflow else value


def answers(stepping, errors, reads, clears=(), resets=(), last=N + 40):
    """Answer of every packet, by the edge at which it executes."""
    register = model.ParerrRegister(stepping)
    found = {}
    for edge in range(last + 1):
        answer = register.edge(errors.get(edge), edge in clears, edge in reads, edge in resets)
        if edge in reads or edge in clears:
            found[edge] = answer
    return found


def spread(first, last, value):
    return {edge: value for edge in range(first, last + 1)}


def test_parerr_layout():
    assert parerr(FIRST) == 0x2A8B
    assert parerr(FIRST, overflow=True) == 0x2ACB
    assert parerr(SECOND) == 0x1525
    assert answers(STEPPING_C, {capture(N): FIRST}, {N + 4}) == {N + 4: 0x2A8B}


def test_parerr_one_error_alone():
    found = answers(STEPPING_C, {capture(N): FIRST}, set(range(N, N + 30)))
    assert found == {**spread(N, N + 3, 0), **spread(N + 4, N + 29, parerr(FIRST))}


def test_parerr_errors_in_consecutive_fetches():
    errors = {capture(N): FIRST, capture(N + 1): SECOND}
    found = answers(STEPPING_C, errors, set(range(N, N + 12)))
    assert found == {**spread(N, N + 3, 0), **spread(N + 4, N + 5, parerr(FIRST)),
                     **spread(N + 6, N + 11, parerr(FIRST, overflow=True))}


def test_parerr_errors_far_apart():
    errors = {capture(N): FIRST, capture(N + 10): SECOND}
    found = answers(STEPPING_C, errors, set(range(N, N + 20)))
    assert found == {**spread(N, N + 3, 0), **spread(N + 4, N + 14, parerr(FIRST)),
                     **spread(N + 15, N + 19, parerr(FIRST, overflow=True))}


# The second error is captured at N+7 while VALID holds the first. The third,
# at N+12, shows whether an OVERFLOW outlived the clear.
CLEAR_CASES = {
    "before": (N + 6, {**spread(N + 4, N + 5, parerr(FIRST)), N + 6: 0, N + 7: 0,
                       **spread(N + 8, N + 13, parerr(SECOND)),
                       **spread(N + 14, N + 19, parerr(SECOND, overflow=True))}),
    "at":     (N + 7, {**spread(N + 4, N + 6, parerr(FIRST)), **spread(N + 7, N + 12, 0),
                       **spread(N + 13, N + 19, parerr(THIRD))}),
    "after":  (N + 8, {**spread(N + 4, N + 7, parerr(FIRST)), **spread(N + 8, N + 12, 0),
                       **spread(N + 13, N + 19, parerr(THIRD))}),
}


@pytest.mark.parametrize("case", sorted(CLEAR_CASES))
def test_parerr_clear_around_a_capture(case):
    clear, expected = CLEAR_CASES[case]
    errors = {capture(N): FIRST, capture(N + 4): SECOND, capture(N + 9): THIRD}
    reads = set(range(N, N + 20)) - {clear}
    found = answers(STEPPING_C, errors, reads, clears={clear})
    assert found == {**spread(N, N + 3, 0), **expected}


def test_parerr_clear_at_the_capture_of_a_first_error():
    errors = {capture(N): FIRST, capture(N + 1): SECOND}
    found = answers(STEPPING_C, errors, set(range(N, N + 12)) - {N + 3}, clears={N + 3})
    assert found == {**spread(N, N + 4, 0), **spread(N + 5, N + 11, parerr(SECOND))}


AROUND = ["one before", "at", "one after", "two after"]


@pytest.mark.parametrize("read,expected", [
    (N + 2, 0), (N + 3, 0), (N + 4, parerr(FIRST)), (N + 5, parerr(FIRST))], ids=AROUND)
def test_parerr_read_around_a_capture(read, expected):
    assert answers(STEPPING_C, {capture(N): FIRST}, {read}) == {read: expected}


@pytest.mark.parametrize("read,expected", [
    (N + 4, parerr(FIRST)), (N + 5, parerr(FIRST)),
    (N + 6, parerr(FIRST, overflow=True)), (N + 7, parerr(FIRST, overflow=True))], ids=AROUND)
def test_parerr_read_around_overflow(read, expected):
    errors = {capture(N): FIRST, capture(N + 1): SECOND}
    assert answers(STEPPING_C, errors, {read}) == {read: expected}


def test_parerr_reset_in_mid_traffic():
    # rst_n sampled low at N+7 acts at N+9, where fetch N+6 would be captured.
    # The fetch and the read of cycle N+11, the first after reset, find
    # MARKS_VALID clear, so the fetch is stale and captures nothing.
    errors = {capture(N): FIRST, capture(N + 1): SECOND, capture(N + 6): THIRD}
    reads = set(range(N + 1, N + 10)) | set(range(N + 12, N + 20))
    found = answers(STEPPING_C, errors, reads, resets={N + 9})
    assert found == {**spread(N + 1, N + 3, 0), **spread(N + 4, N + 5, parerr(FIRST)),
                     **spread(N + 6, N + 8, parerr(FIRST, overflow=True)), N + 9: None,
                     **spread(N + 12, N + 19, 0)}


def test_parerr_reset_at_the_overflow_edge():
    # The error captured at N+30 stands for a fetch after the array init that
    # follows reset.
    errors = {capture(N): FIRST, capture(N + 1): SECOND, N + 30: THIRD}
    reads = {N + 4, N + 5, N + 6, N + 30, N + 31, N + 32}
    found = answers(STEPPING_C, errors, reads, resets={N + 5})
    assert found == {N + 4: parerr(FIRST), N + 5: None, N + 6: 0, N + 30: 0,
                     N + 31: parerr(THIRD), N + 32: parerr(THIRD)}


def test_parerr_by_stepping():
    errors = {capture(N): FIRST, capture(N + 1): SECOND, capture(N + 20): THIRD}
    reads = set(range(N, N + 30)) - {N + 15}
    by_stepping = {stepping: answers(stepping, errors, reads, clears={N + 15})
                   for stepping in (STEPPING_A, STEPPING_B, STEPPING_C)}
    assert by_stepping[STEPPING_A] == spread(N, N + 29, 0)
    assert by_stepping[STEPPING_B] == {**spread(N, N + 3, 0), **spread(N + 4, N + 14, 0x0B),
                                       **spread(N + 15, N + 23, 0), **spread(N + 24, N + 29, 0x0F)}
    assert by_stepping[STEPPING_C] == {**spread(N, N + 3, 0), **spread(N + 4, N + 5, parerr(FIRST)),
                                       **spread(N + 6, N + 14, parerr(FIRST, overflow=True)),
                                       **spread(N + 15, N + 23, 0),
                                       **spread(N + 24, N + 29, parerr(THIRD))}
