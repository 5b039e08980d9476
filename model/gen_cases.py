#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py  Test-vector files for the predecoder testbench
# -----------------------------------------------------------------------------

import argparse
import os
import random
import sys
import time
from collections import Counter

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
REPO_DIR = os.path.dirname(MODEL_DIR)
sys.path.insert(0, MODEL_DIR)

import ild_model as model
from ild_model import MODE_16, MODE_32, MODE_64

DEFAULT_SEED      = 1
RANDOM_LINES      = 2600
MAX_GROUP_LINES   = 6
DIRECTED_NAME     = "lines_directed.hex"
RANDOM_NAME       = "lines.hex"
FILE_LIMIT_BYTES  = 1 << 20
NOP               = 0x90
INT3              = 0xCC

MODE_NAMES = {MODE_16: "16-bit", MODE_32: "32-bit", MODE_64: "64-bit"}


# =============================================================================
# Encoding helpers
# =============================================================================

def operand_bytes(mode, p66, rex_w=False):
    if mode == MODE_64 and rex_w:
        return 4
    if mode == MODE_16:
        return 4 if p66 else 2
    return 2 if p66 else 4


def address_bits(mode, p67):
    if mode == MODE_16:
        return 32 if p67 else 16
    if mode == MODE_32:
        return 16 if p67 else 32
    return 32 if p67 else 64


def random_bytes(rng, count):
    return [rng.randrange(256) for _ in range(count)]


MEMORY_FORMS_16 = [("register", 35), ("base", 12), ("direct", 5), ("disp8", 30),
                   ("disp16", 18)]
MEMORY_FORMS_32 = [("register", 35), ("base", 10), ("direct", 6), ("disp8", 22),
                   ("disp32", 7), ("sib", 8), ("sib_disp8", 8), ("sib_disp32", 2),
                   ("sib_nobase", 2)]


def pick(rng, weighted):
    names = [name for name, _ in weighted]
    weights = [weight for _, weight in weighted]
    return rng.choices(names, weights)[0]


def operand(rng, bits, reg, form=None):
    """ModRM, SIB and displacement bytes of one r/m operand."""
    reg = (reg & 0x7) << 3
    if bits == 16:
        form = form or pick(rng, MEMORY_FORMS_16)
        rm = rng.randrange(8)
        if form == "register":
            return [0xC0 | reg | rm]
        if form == "base":
            return [reg | rng.choice([0, 1, 2, 3, 4, 5, 7])]
        if form == "direct":
            return [reg | 6] + random_bytes(rng, 2)
        if form == "disp8":
            return [0x40 | reg | rm] + random_bytes(rng, 1)
        return [0x80 | reg | rm] + random_bytes(rng, 2)

    form = form or pick(rng, MEMORY_FORMS_32)
    plain_rm = rng.choice([0, 1, 2, 3, 6, 7])
    index_base = rng.randrange(256) & 0xF8 | rng.choice([0, 1, 2, 3, 4, 6, 7])
    if form == "register":
        return [0xC0 | reg | rng.randrange(8)]
    if form == "base":
        return [reg | plain_rm]
    if form == "direct":
        return [reg | 5] + random_bytes(rng, 4)
    if form == "disp8":
        return [0x40 | reg | rng.choice([0, 1, 2, 3, 5, 6, 7])] + random_bytes(rng, 1)
    if form == "disp32":
        return [0x80 | reg | rng.choice([0, 1, 2, 3, 5, 6, 7])] + random_bytes(rng, 4)
    if form == "sib":
        return [reg | 4, index_base]
    if form == "sib_disp8":
        return [0x44 | reg, rng.randrange(256)] + random_bytes(rng, 1)
    if form == "sib_disp32":
        return [0x84 | reg, rng.randrange(256)] + random_bytes(rng, 4)
    return [reg | 4, rng.randrange(256) & 0xF8 | 5] + random_bytes(rng, 4)


def memory_operand(rng, bits, reg):
    form = None
    while form in (None, "register"):
        form = pick(rng, MEMORY_FORMS_16 if bits == 16 else MEMORY_FORMS_32)
    return operand(rng, bits, reg, form)


# =============================================================================
# Instruction stream encoder
# =============================================================================

class Encoded:
    def __init__(self, data, kind, overflow=False):
        self.data = list(data)
        self.kind = kind
        self.overflow = overflow


class StreamEncoder:
    """Builds common instructions of one mode from their encodings."""

    def __init__(self, rng, mode):
        self.rng = rng
        self.mode = mode
        self.templates = [
            (self.alu_register_memory, 22), (self.alu_imm8, 8), (self.alu_immz, 5),
            (self.accumulator, 3), (self.move_immediate, 5), (self.push_pop, 6),
            (self.branch, 8), (self.one_byte, 5), (self.shift, 3),
            (self.group3, 3), (self.increment, 3), (self.x87, 2),
            (self.two_byte, 8), (self.sse, 8), (self.vex, 7), (self.evex, 3),
            (self.long_nop, 3), (self.moffs, 1), (self.enter_far, 1),
            (self.locked, 2), (self.segment, 1), (self.endbranch, 1),
        ]

    # Prefix frame
    def frame(self, p66=0.08, p67=0.03, segment=0.02, rex=0.45, rex_w=None):
        rng = self.rng
        prefixes = []
        has66 = rng.random() < p66
        has67 = rng.random() < p67
        if rng.random() < segment:
            prefixes.append(rng.choice([0x26, 0x2E, 0x36, 0x3E, 0x64, 0x65]))
        if has66:
            prefixes.append(0x66)
        if has67:
            prefixes.append(0x67)
        rng.shuffle(prefixes)
        w = False
        if self.mode == MODE_64 and rng.random() < rex:
            w = rng.random() < 0.6 if rex_w is None else rex_w
            prefixes.append(0x40 | (0x08 if w else 0) | rng.randrange(8))
        z = operand_bytes(self.mode, has66, w)
        bits = address_bits(self.mode, has67)
        return prefixes, z, bits, w

    def imm(self, count):
        return random_bytes(self.rng, count)

    def rm(self, bits, reg=None):
        return operand(self.rng, bits, self.rng.randrange(8) if reg is None else reg)

    # Templates
    def alu_register_memory(self):
        opcodes = [0x00, 0x01, 0x02, 0x03, 0x08, 0x09, 0x0A, 0x0B, 0x11, 0x13, 0x19,
                   0x1B, 0x20, 0x21, 0x22, 0x23, 0x28, 0x29, 0x2A, 0x2B, 0x30, 0x31,
                   0x32, 0x33, 0x38, 0x39, 0x3A, 0x3B, 0x63, 0x84, 0x85, 0x86, 0x87,
                   0x88, 0x89, 0x8A, 0x8B, 0x8B, 0x89, 0x8D]
        prefixes, _, bits, _ = self.frame()
        return Encoded(prefixes + [self.rng.choice(opcodes)] + self.rm(bits), "alu")

    def alu_imm8(self):
        opcode = self.rng.choice([0x83, 0x83, 0x83, 0x80, 0xC0, 0xC1, 0x6B, 0xC6])
        prefixes, _, bits, _ = self.frame()
        reg = 0 if opcode == 0xC6 else None
        return Encoded(prefixes + [opcode] + self.rm(bits, reg) + self.imm(1), "alu_imm")

    def alu_immz(self):
        opcode = self.rng.choice([0x81, 0x69, 0xC7])
        prefixes, z, bits, _ = self.frame()
        reg = 0 if opcode == 0xC7 else None
        return Encoded(prefixes + [opcode] + self.rm(bits, reg) + self.imm(z), "alu_imm")

    def accumulator(self):
        prefixes, z, _, _ = self.frame(p67=0)
        row = self.rng.randrange(8) << 3
        choice = self.rng.randrange(4)
        if choice == 0:
            return Encoded(prefixes + [row | 0x04] + self.imm(1), "alu_imm")
        if choice == 1:
            return Encoded(prefixes + [row | 0x05] + self.imm(z), "alu_imm")
        if choice == 2:
            return Encoded(prefixes + [0xA8] + self.imm(1), "alu_imm")
        return Encoded(prefixes + [0xA9] + self.imm(z), "alu_imm")

    def move_immediate(self):
        prefixes, z, _, w = self.frame(p67=0)
        register = self.rng.randrange(8)
        if self.rng.random() < 0.3:
            return Encoded(prefixes + [0xB0 | register] + self.imm(1), "mov_imm")
        size = 8 if w else z
        return Encoded(prefixes + [0xB8 | register] + self.imm(size), "mov_imm")

    def push_pop(self):
        rng = self.rng
        choice = rng.randrange(5)
        if choice <= 1:
            rex = [0x41] if self.mode == MODE_64 and rng.random() < 0.3 else []
            return Encoded(rex + [rng.randrange(0x50, 0x60)], "stack")
        if choice == 2:
            return Encoded([0x6A] + self.imm(1), "stack")
        if choice == 3:
            prefixes, z, _, _ = self.frame(p66=0.05, p67=0, segment=0, rex=0)
            return Encoded(prefixes + [0x68] + self.imm(z), "stack")
        prefixes, _, bits, _ = self.frame(p66=0, rex=0.2, rex_w=False)
        return Encoded(prefixes + [0xFF] + self.rm(bits, 6), "stack")

    def branch(self):
        rng = self.rng
        choice = rng.randrange(8)
        if choice == 0:
            return Encoded([rng.randrange(0x70, 0x80)] + self.imm(1), "branch")
        if choice == 1:
            return Encoded([0xEB] + self.imm(1), "branch")
        if choice in (2, 3):
            prefixes, z, _, _ = self.frame(p66=0.05, p67=0, segment=0, rex=0)
            size = 4 if self.mode == MODE_64 else z
            return Encoded(prefixes + [rng.choice([0xE8, 0xE9])] + self.imm(size), "branch")
        if choice == 4:
            prefixes, z, _, _ = self.frame(p66=0.05, p67=0, segment=0.05, rex=0)
            size = 4 if self.mode == MODE_64 else z
            return Encoded(prefixes + [0x0F, rng.randrange(0x80, 0x90)] + self.imm(size),
                           "branch")
        if choice == 5:
            return Encoded(rng.choice([[0xC3], [0xC2] + self.imm(2), [0xF3, 0xC3]]),
                           "branch")
        if choice == 6:
            return Encoded([rng.randrange(0xE0, 0xE4)] + self.imm(1), "branch")
        prefixes, _, bits, _ = self.frame(p66=0, rex=0.1, rex_w=False)
        return Encoded(prefixes + [0xFF] + self.rm(bits, rng.choice([2, 4])), "branch")

    def one_byte(self):
        rng = self.rng
        simple = [0x90, 0x90, 0x99, 0x98, 0xC9, 0xCC, 0xF4, 0x9C, 0x9D, 0xF8, 0xF9,
                  0xFA, 0xFB, 0xFC, 0xFD, 0xD7, 0x9B]
        choice = rng.randrange(4)
        if choice == 0:
            return Encoded([rng.choice(simple)], "one_byte")
        if choice == 1:
            return Encoded([0xCD] + self.imm(1), "one_byte")
        if choice == 2:
            rep = rng.choice([[], [0xF3], [0xF3], [0xF2]])
            rex = [0x48] if self.mode == MODE_64 and rng.random() < 0.3 else []
            strings = [0xA4, 0xA5, 0xA6, 0xA7, 0xAA, 0xAB, 0xAC, 0xAD, 0xAE, 0xAF]
            return Encoded(rep + rex + [rng.choice(strings)], "string")
        return Encoded([rng.choice([0xE4, 0xE5, 0xE6, 0xE7])] + self.imm(1), "one_byte")

    def shift(self):
        prefixes, _, bits, _ = self.frame()
        return Encoded(prefixes + [self.rng.randrange(0xD0, 0xD4)] + self.rm(bits), "shift")

    def group3(self):
        opcode = self.rng.choice([0xF6, 0xF7])
        reg = self.rng.randrange(8)
        prefixes, z, bits, _ = self.frame()
        immediate = []
        if reg in (0, 1):
            immediate = self.imm(1 if opcode == 0xF6 else z)
        return Encoded(prefixes + [opcode] + self.rm(bits, reg) + immediate, "group3")

    def increment(self):
        if self.mode != MODE_64 and self.rng.random() < 0.5:
            prefix = [0x66] if self.rng.random() < 0.1 else []
            return Encoded(prefix + [self.rng.randrange(0x40, 0x50)], "inc_dec")
        prefixes, _, bits, _ = self.frame()
        opcode = self.rng.choice([0xFE, 0xFF])
        return Encoded(prefixes + [opcode] + self.rm(bits, self.rng.randrange(2)), "inc_dec")

    def x87(self):
        prefixes, _, bits, _ = self.frame(p66=0, rex=0.05, rex_w=False)
        return Encoded(prefixes + [self.rng.randrange(0xD8, 0xE0)] + self.rm(bits), "x87")

    def two_byte(self):
        rng = self.rng
        choice = rng.randrange(6)
        if choice <= 3:
            prefixes, _, bits, _ = self.frame()
        if choice <= 2:
            opcode = rng.choice([0xB6, 0xB7, 0xBE, 0xBF, 0xAF, 0xA3, 0xAB, 0xB3, 0xBB,
                                 0xBC, 0xBD, 0xB0, 0xB1, 0xC0, 0xC1, 0x1F, 0x18, 0x0D,
                                 0xAE, 0xC7, 0xB8]
                                + list(range(0x40, 0x50)) + list(range(0x90, 0xA0)))
            return Encoded(prefixes + [0x0F, opcode] + self.rm(bits), "two_byte")
        if choice == 3:
            opcode = rng.choice([0xBA, 0xA4, 0xAC])
            reg = rng.randrange(4, 8) if opcode == 0xBA else None
            return Encoded(prefixes + [0x0F, opcode] + self.rm(bits, reg) + self.imm(1),
                           "two_byte")
        if choice == 4:
            return Encoded([0x0F, rng.choice([0x05, 0xA2, 0x31, 0x0B, 0xA0, 0xA1, 0xA8,
                                              0xA9, 0x06, 0x08, 0x09, 0x77])],
                           "two_byte")
        rex = [0x48] if self.mode == MODE_64 and rng.random() < 0.5 else []
        return Encoded(rex + [0x0F, rng.randrange(0xC8, 0xD0)], "two_byte")

    def sse(self):
        rng = self.rng
        mandatory = rng.choice([[], [0x66], [0xF2], [0xF3]])
        segment = [0x2E] if rng.random() < 0.02 else []
        address = [0x67] if rng.random() < 0.03 else []
        bits = address_bits(self.mode, bool(address))
        rex = []
        if self.mode == MODE_64 and rng.random() < 0.35:
            rex = [0x40 | rng.randrange(16)]
        head = segment + address + mandatory + rex
        choice = rng.randrange(6)
        if choice <= 2:
            opcode = rng.choice([0x10, 0x11, 0x12, 0x13, 0x14, 0x16, 0x28, 0x29, 0x2A,
                                 0x2C, 0x2D, 0x2E, 0x2F, 0x51, 0x54, 0x57, 0x58, 0x59,
                                 0x5A, 0x5C, 0x5D, 0x5E, 0x5F, 0x60, 0x62, 0x66, 0x6E,
                                 0x6F, 0x74, 0x7E, 0x7F, 0xD4, 0xD6, 0xDB, 0xEF, 0xFE])
            return Encoded(head + [0x0F, opcode] + self.rm(bits), "sse")
        if choice == 3:
            opcode = rng.choice([0x70, 0xC2, 0xC4, 0xC5, 0xC6])
            return Encoded(head + [0x0F, opcode] + self.rm(bits) + self.imm(1), "sse")
        if choice == 4:
            opcode = rng.choice([0x00, 0x04, 0x10, 0x17, 0x1C, 0x20, 0x2B, 0x37, 0x38,
                                 0x3D, 0x40, 0xDC, 0xDE, 0xF0, 0xF1])
            return Encoded(head + [0x0F, 0x38, opcode] + self.rm(bits), "sse")
        opcode = rng.choice([0x08, 0x0A, 0x0C, 0x0F, 0x14, 0x16, 0x20, 0x21, 0x22,
                             0x40, 0x44, 0x63, 0xCC, 0xDF])
        return Encoded(head + [0x0F, 0x3A, opcode] + self.rm(bits) + self.imm(1), "sse")

    def vex_operand(self, address):
        bits = address_bits(self.mode, bool(address))
        return self.rm(bits)

    def vex(self):
        rng = self.rng
        address = [0x67] if rng.random() < 0.03 else []
        top = 0xC0 if self.mode != MODE_64 else rng.choice([0x00, 0x40, 0x80, 0xC0])
        kind = rng.randrange(5)
        if kind == 0:
            byte1 = top | rng.randrange(0x40)
            if rng.random() < 0.15:
                return Encoded(address + [0xC5, byte1 | 0x80, 0x77], "vex2")
            opcode = rng.choice([0x10, 0x11, 0x28, 0x29, 0x54, 0x57, 0x58, 0x59, 0x5C,
                                 0x5E, 0x6F, 0x7F, 0xD4, 0xDB, 0xEF, 0xFE, 0x2E, 0x51])
            return Encoded(address + [0xC5, byte1, opcode] + self.vex_operand(address),
                           "vex2")
        if kind == 1:
            opcode = rng.choice([0x70, 0x71, 0x72, 0x73, 0xC2, 0xC4, 0xC5, 0xC6])
            return Encoded(address + [0xC5, top | rng.randrange(0x40), opcode]
                           + self.vex_operand(address) + self.imm(1), "vex2")
        select = rng.choice([1, 2, 2, 3, 3])
        byte1 = top | rng.choice([0x00, 0x20]) | select
        byte2 = rng.randrange(256)
        if select == 1:
            opcode = rng.choice([0x10, 0x28, 0x58, 0x59, 0x6F, 0x7F, 0xEF])
            tail = self.vex_operand(address)
        elif select == 2:
            opcode = rng.choice([0x00, 0x18, 0x19, 0x36, 0x45, 0x58, 0x78, 0x98, 0xA8,
                                 0xB8, 0xF2, 0xF7])
            tail = self.vex_operand(address)
        else:
            opcode = rng.choice([0x06, 0x0F, 0x18, 0x19, 0x38, 0x39, 0x44, 0x46, 0x4A,
                                 0xF0])
            tail = self.vex_operand(address) + self.imm(1)
        return Encoded(address + [0xC4, byte1, byte2, opcode] + tail, "vex3")

    def evex(self):
        rng = self.rng
        top = 0xC0 if self.mode != MODE_64 else rng.choice([0x00, 0x40, 0x80, 0xC0])
        select = rng.choice([1, 1, 2, 2, 3])
        p0 = top | (rng.randrange(0x40) & 0x30) | select
        p1 = rng.randrange(256) | 0x04
        p2 = rng.randrange(256)
        if select == 1:
            opcode = rng.choice([0x10, 0x11, 0x28, 0x58, 0x59, 0x6F, 0x7F, 0xEF])
            tail = self.vex_operand([])
        elif select == 2:
            opcode = rng.choice([0x18, 0x58, 0x59, 0x64, 0x7C, 0xA8, 0xB8, 0xC8])
            tail = self.vex_operand([])
        else:
            opcode = rng.choice([0x03, 0x18, 0x1B, 0x1E, 0x25, 0x3F])
            tail = self.vex_operand([]) + self.imm(1)
        return Encoded([0x62, p0, p1, p2, opcode] + tail, "evex")

    def long_nop(self):
        rng = self.rng
        size = rng.choices(range(2, 16), [6] * 11 + [2, 1, 1])[0]
        if self.mode == MODE_16:
            prefixes = [0x66] * rng.randrange(0, 3)
            return Encoded(prefixes + [0x0F, 0x1F] + self.rm(16, 0), "nop")
        forms = {2: [0x66, 0x90], 3: [0x0F, 0x1F, 0x00], 4: [0x0F, 0x1F, 0x40, 0x00],
                 5: [0x0F, 0x1F, 0x44, 0x00, 0x00], 6: [0x66, 0x0F, 0x1F, 0x44, 0x00, 0x00],
                 7: [0x0F, 0x1F, 0x80, 0, 0, 0, 0], 8: [0x0F, 0x1F, 0x84, 0, 0, 0, 0, 0],
                 9: [0x66, 0x0F, 0x1F, 0x84, 0, 0, 0, 0, 0]}
        if size in forms:
            return Encoded(forms[size], "nop")

        # Assemblers pad 11 to 15 bytes with repeated 66 prefixes, and from
        # five legacy prefixes on the calculator flags more than it decodes.
        repeat = size - 10
        data = [0x66] * (repeat + 1) + [0x2E, 0x0F, 0x1F, 0x84, 0, 0, 0, 0, 0]
        return Encoded(data, "nop", overflow=repeat + 2 > 4)

    def moffs(self):
        prefixes, _, bits, _ = self.frame(p66=0.1, p67=0.1, segment=0.2, rex=0.4)
        opcode = self.rng.randrange(0xA0, 0xA4)
        return Encoded(prefixes + [opcode] + self.imm(bits // 8), "moffs")

    def enter_far(self):
        rng = self.rng
        choice = rng.randrange(4)
        if choice == 0:
            return Encoded([0xC8] + self.imm(3), "enter_far")
        if choice == 1:
            return Encoded([rng.choice([0xCA, 0xC2])] + self.imm(2), "enter_far")
        if choice == 2 and self.mode != MODE_64:
            p66 = rng.random() < 0.2
            z = operand_bytes(self.mode, p66)
            return Encoded(([0x66] if p66 else []) + [rng.choice([0x9A, 0xEA])]
                           + self.imm(2 + z), "enter_far")
        return Encoded([rng.choice([0xCB, 0xCF, 0xC3])], "enter_far")

    def locked(self):
        rng = self.rng
        prefixes, z, bits, _ = self.frame(p66=0.1, p67=0, segment=0.05)
        choice = rng.randrange(4)
        if choice == 0:
            body = [rng.choice([0x01, 0x09, 0x21, 0x29, 0x31, 0x87])] + memory_operand(
                rng, bits, rng.randrange(8))
        elif choice == 1:
            body = [0xFF] + memory_operand(rng, bits, rng.randrange(2))
        elif choice == 2:
            body = [0x0F, rng.choice([0xB0, 0xB1, 0xC0, 0xC1])] + memory_operand(
                rng, bits, rng.randrange(8))
        else:
            body = [0x83] + memory_operand(rng, bits, rng.randrange(8)) + self.imm(1)
        return Encoded([0xF0] + prefixes + body, "locked")

    def segment(self):
        rng = self.rng
        override = rng.choice([0x64, 0x65])
        if self.mode == MODE_64:
            return Encoded([override, 0x48, 0x8B, 0x04, 0x25] + self.imm(4), "segment")
        if self.mode == MODE_32:
            return Encoded([override, 0xA1] + self.imm(4), "segment")
        return Encoded([override, 0x8B, 0x1E] + self.imm(2), "segment")

    def endbranch(self):
        return Encoded([0xF3, 0x0F, 0x1E, self.rng.choice([0xFA, 0xFB])], "endbranch")

    def instruction(self):
        templates = [template for template, _ in self.templates]
        weights = [weight for _, weight in self.templates]
        return self.rng.choices(templates, weights)[0]()


# =============================================================================
# Opcode-table sweep
# =============================================================================

def sweep_instruction(rng, mode, no_vex):
    """Any opcode of any map with random prefixes and operand bytes."""
    head = []
    for _ in range(rng.choices([0, 1, 2, 3, 4, 5], [50, 20, 10, 8, 6, 3])[0]):
        head.append(rng.choice(sorted(model.LEGACY_PREFIXES)))
    if mode == MODE_64 and rng.random() < 0.3:
        head.append(rng.randrange(0x40, 0x50))
    lead = rng.randrange(8)
    if lead == 0:
        head += [0x0F]
    elif lead == 1:
        head += [0x0F, rng.choice([0x38, 0x3A])]
    elif lead == 2:
        head += [rng.choice([0xC4, 0xC5, 0x62])] + random_bytes(rng, 3)
    head.append(rng.randrange(256))
    tail = [rng.randrange(256)] + random_bytes(rng, 14)
    data = head + tail
    decoded = model.decode_length(data, 0, mode, no_vex)
    size = decoded.step if decoded.overflow else decoded.code
    return Encoded(data[:min(size, len(data))], "sweep", overflow=decoded.overflow)


# =============================================================================
# Random lines
# =============================================================================

GROUP_SIZES = [(1, 20), (2, 20), (3, 18), (4, 15), (5, 14), (6, 13)]
MODE_WEIGHTS = [(MODE_64, 50), (MODE_32, 30), (MODE_16, 20)]
STREAM_KINDS = [("stream", 72), ("sweep", 14), ("uniform", 14)]


def check_encoded(encoded, mode):
    """An encoder instruction must decode to exactly its own size."""
    decoded = model.decode_length(encoded.data, 0, mode)
    if encoded.overflow:
        ok = decoded.overflow
    else:
        ok = not decoded.far and decoded.length == len(encoded.data)
    if not ok:
        raise AssertionError("{} {} in {}: model length {} code {}".format(
            encoded.kind, bytes(encoded.data).hex(" "), MODE_NAMES[mode],
            decoded.length, decoded.code))


def build_stream(rng, mode, no_vex, kind, size):
    """Bytes of an instruction stream and its instruction boundaries."""
    if kind == "uniform":
        return random_bytes(rng, size), []
    encoder = StreamEncoder(rng, mode)
    data = []
    boundaries = []
    while len(data) < size:
        if kind == "sweep" or rng.random() < 0.08:
            encoded = sweep_instruction(rng, mode, no_vex)
        else:
            encoded = encoder.instruction()
            check_encoded(encoded, mode)
        boundaries.append(len(data))
        data.extend(encoded.data)
    return data[:size], boundaries


def random_groups(rng, target_lines):
    groups = []
    total = 0
    while total < target_lines:
        count = min(pick(rng, GROUP_SIZES), target_lines - total)
        mode = pick(rng, MODE_WEIGHTS)
        no_line_chain = rng.random() < 0.12
        no_vex = rng.random() < 0.12
        kind = pick(rng, STREAM_KINDS)
        data, boundaries = build_stream(rng, mode, no_vex, kind,
                                        count * model.LINE_BYTES)

        records = []
        for index in range(count):
            start = index * model.LINE_BYTES
            inside = [b - start for b in boundaries if start <= b < start + model.LINE_BYTES]
            draw = rng.random()
            if index == 0 and draw < 0.35:
                entry = 0
            elif (index == 0 or no_line_chain) and inside and draw < 0.75:
                entry = rng.choice(inside)
            else:
                entry = rng.randrange(model.LINE_BYTES)
            records.append(model.LineRecord(
                data=bytes(data[start:start + model.LINE_BYTES]), mode=mode,
                fill_entry=entry, no_line_chain=no_line_chain, no_vex=no_vex))
        model.fill_group(records)
        groups.append(records)
        total += count
    return groups


# =============================================================================
# Directed lines
# =============================================================================

class Op:
    """Directed instruction with the code the calculator must give."""

    def __init__(self, data, code=None):
        self.data = list(data)
        self.code = min(len(self.data), 15) if code is None else code


class DirectedCases:
    def __init__(self, rng):
        self.rng = rng
        self.groups = []

    def imm(self, count):
        return random_bytes(self.rng, count)

    def check(self, op, mode, no_vex):
        decoded = model.decode_length(op.data, 0, mode, no_vex)
        if decoded.far or decoded.code != op.code:
            raise AssertionError("directed {} in {}{}: model code {}, expected {}".format(
                bytes(op.data).hex(" "), MODE_NAMES[mode], " NO_VEX" if no_vex else "",
                decoded.code, op.code))

    def layout(self, placed, size, filler=NOP):
        data = [filler] * size
        taken = [False] * size
        for position, item in placed:
            for offset, value in enumerate(item):
                if taken[position + offset]:
                    raise AssertionError("directed bytes overlap at {}".format(position))
                data[position + offset] = value
                taken[position + offset] = True
        return data

    def add(self, mode, data, entries, no_vex=False, no_line_chain=False):
        count = len(entries)
        data = list(data)
        assert len(data) == count * model.LINE_BYTES and count <= MAX_GROUP_LINES
        records = [model.LineRecord(
            data=bytes(data[i * model.LINE_BYTES:(i + 1) * model.LINE_BYTES]),
            mode=mode, fill_entry=entries[i], no_line_chain=no_line_chain,
            no_vex=no_vex) for i in range(count)]
        model.fill_group(records)
        self.groups.append(records)

    def sequence(self, mode, ops, entry=0, no_vex=False, lines=None, no_line_chain=False):
        """Ops back to back from an entry byte, NOP filled behind."""
        body = []
        for op in ops:
            self.check(op, mode, no_vex)
            body += op.data
        count = lines or -(-(entry + len(body)) // model.LINE_BYTES)
        size = count * model.LINE_BYTES
        if entry + len(body) > size:
            raise AssertionError("directed sequence longer than its lines")
        data = [INT3] * entry + body + [NOP] * (size - entry - len(body))
        self.add(mode, data, [entry] + [0] * (count - 1), no_vex, no_line_chain)

    def packed(self, mode, ops, no_vex=False, lines_per_group=4):
        """Long op lists split into groups that start on an op."""
        size = lines_per_group * model.LINE_BYTES
        current = []
        used = 0
        for op in ops:
            if used + len(op.data) > size - 1:
                self.sequence(mode, current, 0, no_vex)
                current, used = [], 0
            current.append(op)
            used += len(op.data)
        if current:
            self.sequence(mode, current, 0, no_vex)


def typed(text):
    return list(bytes.fromhex(text))


def sib_memory(bits):
    return [0x44, 0x24, 0x08] if bits != 16 else [0x46, 0x08]


def directed_groups(rng):
    cases = DirectedCases(rng)
    imm = cases.imm
    modes = (MODE_16, MODE_32, MODE_64)

    # Every legacy prefix
    for mode in modes:
        for prefix in sorted(model.LEGACY_PREFIXES):
            p66, p67 = prefix == 0x66, prefix == 0x67
            z = operand_bytes(mode, p66)
            bits = address_bits(mode, p67)
            memory = sib_memory(bits)
            ops = [Op([prefix, 0x89, 0xC0]),
                   Op([prefix, 0x05] + imm(z)),
                   Op([prefix, 0x8B] + memory),
                   Op([prefix, 0xC7] + memory + imm(z)),
                   Op([prefix, 0xA1] + imm(bits // 8)),
                   Op([prefix, 0x0F, 0x10, 0xC1]),
                   Op([prefix, 0x90])]
            cases.sequence(mode, ops)

    # Operand and address size on immediates, displacements and moffs
    for mode in modes:
        for p66, p67 in ((False, False), (True, False), (False, True), (True, True)):
            prefixes = ([0x66] if p66 else []) + ([0x67] if p67 else [])
            z = operand_bytes(mode, p66)
            bits = address_bits(mode, p67)
            direct = [0x05] + imm(4) if bits != 16 else [0x06] + imm(2)
            ops = [Op(prefixes + [0x81, 0xC0] + imm(z)),
                   Op(prefixes + [0x69, 0xC1] + imm(z)),
                   Op(prefixes + [0x68] + imm(z)),
                   Op(prefixes + [0xB8] + imm(z)),
                   Op(prefixes + [0x8B] + direct),
                   Op(prefixes + [0xC7] + direct + imm(z)),
                   Op(prefixes + [0xA1] + imm(bits // 8)),
                   Op(prefixes + [0xA2] + imm(bits // 8)),
                   Op(prefixes + [0xE8] + imm(4 if mode == MODE_64 else z)),
                   Op(prefixes + [0x0F, 0x85] + imm(4 if mode == MODE_64 else z))]
            if mode != MODE_64:
                ops.append(Op(prefixes + [0x9A] + imm(2 + z)))
                ops.append(Op(prefixes + [0xEA] + imm(2 + z)))
            cases.sequence(mode, ops)

    # REX, REX.W and B8-BF
    ops = []
    for register in range(8):
        ops.append(Op([0x48 | (register & 1), 0xB8 | register] + imm(8)))
        ops.append(Op([0x40 | (register & 6), 0xB8 | register] + imm(4)))
    cases.packed(MODE_64, ops, lines_per_group=2)
    cases.sequence(MODE_64, [Op([0x66, 0x48, 0xB8] + imm(8)),
                             Op([0x66, 0xB8] + imm(2)),
                             Op([0x66, 0x48, 0x81, 0xC0] + imm(4)),
                             Op([0x66, 0x48, 0xC7, 0x00] + imm(4)),
                             Op([0x66, 0x41, 0x81, 0xC0] + imm(2)),
                             Op([0x48, 0xA1] + imm(8)),
                             Op([0x67, 0x48, 0xA1] + imm(4)),
                             Op([0x4C, 0x8B, 0x04, 0x25] + imm(4)),
                             Op([0x48, 0x89, 0xE5]),
                             Op([0x41, 0x50]),
                             Op([0x48, 0x0F, 0xC8])])
    cases.sequence(MODE_32, [Op([byte]) for byte in range(0x40, 0x50)]
                   + [Op([0x48]), Op([0x89, 0xE5]),
                      Op([0x66, 0x40]), Op([0x4F]), Op([0xB8] + imm(4))])
    cases.sequence(MODE_16, [Op([byte]) for byte in range(0x40, 0x50)]
                   + [Op([0x48]), Op([0xB8] + imm(2)), Op([0x66, 0x48]),
                      Op([0x66, 0xB8] + imm(4))])

    # VEX, EVEX and the LES, LDS and BOUND forms
    for no_vex in (False, True):
        vex64 = [Op([0xC5, 0xF8, 0x77]),
                 Op([0xC5, 0xF9, 0x6F, 0xC1]),
                 Op([0xC5, 0x7D, 0x6F, 0x05] + imm(4)),
                 Op([0xC4, 0xE2, 0x79, 0x18, 0x05] + imm(4)),
                 Op([0xC4, 0x63, 0x79, 0x0F, 0xC1, 0x08]),
                 Op([0xC4, 0xE1, 0xF9, 0x6F, 0x44, 0x24, 0x10]),
                 Op([0xC4, 0xE0, 0x79, 0x18, 0xC0]),
                 Op([0xC4, 0xE5, 0x79, 0x18, 0xC0]),
                 Op([0xC4, 0xE1, 0x7C, 0xC2, 0xC1, 0x01]),
                 Op([0x62, 0xF1, 0x7C, 0x48, 0x10, 0xC1]),
                 Op([0x62, 0xF2, 0x7D, 0x48, 0x18, 0x44, 0x24, 0x01]),
                 Op([0x62, 0xF3, 0x7D, 0x48, 0x03, 0xC1, 0x05]),
                 Op([0x62, 0xF5, 0x7C, 0x48, 0x58, 0xC1]),
                 Op([0x66, 0xC5, 0xF9, 0x6F, 0xC1]),
                 Op([0xF3, 0x2E, 0xC4, 0xE2, 0x79, 0x18, 0xC0])]
        if no_vex:
            vex64 = [Op(op.data, code=model.decode_length(op.data, 0, MODE_64, True).code)
                     for op in vex64]
        vex64 += [Op([0x48, 0xC5, 0x05] + imm(4)),
                  Op([0x41, 0xC4, 0xC0]),
                  Op([0x48, 0x62])]
        cases.packed(MODE_64, vex64, no_vex=no_vex, lines_per_group=2)

        for mode in (MODE_16, MODE_32):
            bits = address_bits(mode, False)
            direct = [0x05] + imm(4) if bits == 32 else [0x06] + imm(2)
            register_forms = [Op([0xC5, 0xF8, 0x77]),
                              Op([0xC5, 0xF9, 0x6F, 0xC1]),
                              Op([0xC4, 0xE2, 0x79, 0x18, 0xC0]),
                              Op([0xC4, 0xC3, 0x79, 0x0F, 0xC1, 0x08]),
                              Op([0x62, 0xF1, 0x7C, 0x48, 0x10, 0xC1]),
                              Op([0x62, 0xF3, 0x7D, 0x48, 0x03, 0xC1, 0x05])]
            memory_forms = [Op([0xC5] + direct), Op([0xC4] + direct),
                            Op([0x62] + direct), Op([0xC5, 0x46, 0x08]),
                            Op([0xC4, 0x00]), Op([0x62] + sib_memory(bits))]
            if no_vex:
                register_forms = [Op(op.data, code=model.decode_length(
                    op.data, 0, mode, True).code) for op in register_forms]
            cases.packed(mode, register_forms + memory_forms, no_vex=no_vex,
                         lines_per_group=2)

    # Opcode maps, swept with a memory operand
    def sweep_ops(mode, lead, opcodes, prefixes=(), no_vex=False):
        bits = address_bits(mode, False)
        ops = []
        for opcode in opcodes:
            data = list(prefixes) + list(lead) + [opcode] + sib_memory(bits) + imm(8)
            decoded = model.decode_length(data, 0, mode, no_vex)
            ops.append(Op(data[:decoded.code], decoded.code))
        return ops

    map0 = [op for op in range(256) if op not in model.LEGACY_PREFIXES and op != 0x0F]
    for mode in modes:
        usable = [op for op in map0 if not (mode == MODE_64 and op in model.REX_BYTES)]
        cases.packed(mode, sweep_ops(mode, [], usable, no_vex=True), no_vex=True)
    usable = [op for op in range(256) if op not in (0x38, 0x3A)]
    cases.packed(MODE_64, sweep_ops(MODE_64, [0x0F], usable))
    for mode in modes:
        cases.packed(mode, sweep_ops(mode, [0x0F, 0x38], range(0x00, 0x100, 13))
                     + sweep_ops(mode, [0x0F, 0x3A], range(0x00, 0x100, 17), [0x66]))
    cases.packed(MODE_64, sweep_ops(MODE_64, [0xC5, 0xF8], range(0, 256, 3)))
    cases.packed(MODE_64, sweep_ops(MODE_64, [0xC4, 0xE3, 0x79], range(0, 256, 9))
                 + sweep_ops(MODE_64, [0x62, 0xF2, 0x7D, 0x48], range(0, 256, 9)))

    # ModRM, SIB and displacement forms
    for mode in modes:
        for p67 in (False, True):
            bits = address_bits(mode, p67)
            prefix = [0x67] if p67 else []
            ops = []
            for mod in range(4):
                for rm in range(8):
                    modrm = mod << 6 | rm
                    if bits == 16:
                        disp = {0: 2 if rm == 6 else 0, 1: 1, 2: 2, 3: 0}[mod]
                        ops.append(Op(prefix + [0x8B, modrm] + imm(disp)))
                        continue
                    disp = {0: 4 if rm == 5 else 0, 1: 1, 2: 4, 3: 0}[mod]
                    if rm == 4 and mod != 3:
                        for base in (0, 5):
                            sib = rng.randrange(256) & 0xF8 | base
                            extra = 4 if mod == 0 and base == 5 else disp
                            ops.append(Op(prefix + [0x8B, modrm, sib] + imm(extra)))
                    else:
                        ops.append(Op(prefix + [0x8B, modrm] + imm(disp)))
            cases.packed(mode, ops, lines_per_group=3)

    # F6 and F7 with every ModRM.reg
    for mode in modes:
        ops = []
        for p66 in (False, True):
            prefix = [0x66] if p66 else []
            for reg in range(8):
                for opcode in (0xF6, 0xF7):
                    size = (1 if opcode == 0xF6 else operand_bytes(mode, p66)) if reg < 2 else 0
                    ops.append(Op(prefix + [opcode, 0xC0 | reg << 3] + imm(size)))
                    ops.append(Op(prefix + [opcode, 0x40 | reg << 3 | 1] + imm(1 + size)))
        cases.packed(mode, ops, lines_per_group=3)

    # C8, far pointers, moffs, relative branches
    for mode in modes:
        ops = [Op([0xC8] + imm(3)), Op([0xC2] + imm(2)), Op([0xCA] + imm(2)),
               Op([0xCD, 0x80]), Op([0xEB] + imm(1)), Op([0x74] + imm(1))]
        for p66 in (False, True):
            prefix = [0x66] if p66 else []
            relative = 4 if mode == MODE_64 else operand_bytes(mode, p66)
            ops += [Op(prefix + [0xE8] + imm(relative)), Op(prefix + [0xE9] + imm(relative))]
            ops += [Op(prefix + [0x0F, opcode] + imm(relative))
                    for opcode in range(0x80, 0x90, 5)]
            pointer = 2 + operand_bytes(mode, p66)
            ops += [Op(prefix + [opcode] + imm(pointer)) for opcode in (0x9A, 0xEA)]
        for p67 in (False, True):
            prefix = [0x67] if p67 else []
            ops += [Op(prefix + [opcode] + imm(address_bits(mode, p67) // 8))
                    for opcode in range(0xA0, 0xA4)]
        cases.packed(mode, ops, lines_per_group=3)

    # Shortest and longest, clamped above 15
    cases.sequence(MODE_64, [
        Op([0xC3]), Op([0x90]),
        Op([0x2E, 0x2E, 0x2E, 0x48, 0x81, 0x84, 0x24] + imm(8)),
        Op([0x66, 0x67, 0xF0, 0x2E, 0x48, 0x81, 0x84, 0x24] + imm(8), code=15),
        Op([0x66, 0x67, 0xF0, 0x2E, 0x4C, 0x0F, 0x3A, 0x0F, 0x84, 0x24] + imm(5)),
        Op([0xF0, 0xF2, 0x2E, 0x67, 0x62, 0xF3, 0x7D, 0x48, 0x03, 0x84, 0x24] + imm(5),
           code=15)], lines=2)
    cases.sequence(MODE_16, [
        Op([0x66, 0x67, 0x26, 0x2E, 0x81, 0x84, 0x24] + imm(8)),
        Op([0x66, 0x67, 0x26, 0x2E, 0xC7, 0x84, 0x25] + imm(8)),
        Op([0x62, 0xC3, 0x7D, 0x48, 0x03, 0xC1, 0x05]),
        Op([0x66, 0x67, 0xF3, 0x2E, 0x62, 0xF3, 0x7D, 0x48, 0x03, 0x84, 0x24] + imm(5),
           code=15)],
        lines=2)
    cases.sequence(MODE_32, [
        Op([0x66, 0x67, 0x2E, 0x3E, 0xC7, 0x86] + imm(4)),
        Op([0xF2, 0xF0, 0x2E, 0x3E, 0x81, 0x84, 0x24] + imm(8)),
        Op([0xF2, 0xF0, 0x2E, 0x3E, 0x62, 0xF3, 0x7D, 0x48, 0x03, 0x84, 0x24] + imm(5),
           code=15),
        Op([0x3E, 0x2E, 0x36, 0x26, 0x69, 0x84, 0x24] + imm(8), code=15)], lines=2)

    # More prefixes than decoded
    for mode in modes:
        five = [0x66, 0x66, 0x66, 0x66, 0x66, 0x90]
        gnu = [0x66] * 5 + [0x2E, 0x0F, 0x1F, 0x84, 0, 0, 0, 0, 0]
        cases.sequence(mode, [Op(five, code=0), Op([0xC3])], entry=0, lines=1)
        cases.sequence(mode, [Op(gnu, code=0), Op([0x31, 0xC0]), Op([0xC3])], entry=20,
                       lines=2)
    cases.sequence(MODE_64, [Op([0x48, 0x66, 0x89, 0xC0], code=0),
                             Op([0x48, 0x48, 0x89, 0xC0], code=0),
                             Op([0xF3, 0xF3, 0xF3, 0xF3, 0x48, 0x48, 0xA5], code=0),
                             Op([0x66, 0x41, 0xF0, 0x01, 0x00], code=0)], entry=3, lines=2)

    # Overflow with resync in the B stepping
    for mode, position in ((MODE_32, 40), (MODE_64, 20), (MODE_16, 58)):
        data = cases.layout([(position, [0x26, 0x2E, 0x36, 0x3E, 0x64, 0x8B, 0xC0]),
                             (64 + 5, [0x31, 0xC0, 0xC3])], 3 * 64)
        cases.add(mode, data, [0, 5, 9])

    # Instructions split at byte 31 and byte 63
    long_ops = {MODE_64: [0x48, 0xC7, 0x84, 0x24] + imm(8),
                MODE_32: [0xC7, 0x84, 0x24] + imm(8),
                MODE_16: [0x66, 0xC7, 0x86] + imm(6)}
    for mode in modes:
        op = long_ops[mode]
        cases.check(Op(op), mode, False)
        for shift in (1, 4, 7, len(op) - 1):
            tail = len(op) - shift
            placed = [(32 - tail, op), (64 - tail, op), (96 - tail, op)]
            data = cases.layout(placed, 128)
            cases.add(mode, data, [0, 0])
        placed = [(64 - len(op) + 2, op)]
        data = cases.layout(placed, 128)
        cases.add(mode, data[:64], [0])
        cases.add(mode, data[64:], [0])
        cases.add(mode, data, [0, 0], no_line_chain=True)

    # Entry bytes
    for mode in modes:
        for entry in (0, 31, 32, 33, 63):
            data = cases.layout([(entry, [0x31, 0xC0])], 64) if entry < 63 else None
            if data is None:
                data = cases.layout([(63, [0xC3])], 64)
            cases.add(mode, data, [entry])
        data = cases.layout([(32, [0xEB, 0x10]), (63, [0x66])], 128)
        cases.add(mode, data, [32, 17])
        cases.add(mode, data, [33, 17], no_line_chain=True)

    # Bytes past the line, on a beat 1 sent without fill_seq
    far_cases = [
        (MODE_64, [(61, [0x66, 0x66, 0x66])]),
        (MODE_64, [(60, [0x66, 0x66, 0x66, 0x66])]),
        (MODE_64, [(63, [0x0F])]),
        (MODE_64, [(62, [0x0F, 0x38])]),
        (MODE_64, [(63, [0x89])]),
        (MODE_64, [(62, [0x0F, 0xAF])]),
        (MODE_64, [(62, [0x8B, 0x04])]),
        (MODE_64, [(63, [0x48])]),
        (MODE_64, [(62, [0xF3, 0x48])]),
        (MODE_64, [(63, [0xC4])]),
        (MODE_64, [(61, [0xC4, 0xE2, 0x79])]),
        (MODE_32, [(63, [0xC4])]),
        (MODE_32, [(63, [0x62])]),
        (MODE_32, [(62, [0xC5, 0xC0])]),
        (MODE_32, [(62, [0xC5, 0x05])]),
        (MODE_32, [(62, [0x8B, 0x04])]),
        (MODE_16, [(62, [0x8B, 0x04])]),
        (MODE_16, [(63, [0xC5])]),
        (MODE_64, [(61, [0xC7, 0x45, 0xF8])]),
        (MODE_64, [(63, [0xE8])]),
        (MODE_64, [(60, [0x48, 0xB8])]),
        (MODE_32, [(59, [0x81, 0x84, 0x24, 0x00, 0x01])]),
    ]
    for index, (mode, placed) in enumerate(far_cases):
        data = cases.layout(placed, 64)
        cases.add(mode, data, [placed[0][0]])
        if index % 2 == 0:
            cases.add(mode, data, [0])
    data = cases.layout([(63, [0xC4])], 64)
    cases.add(MODE_32, data, [63], no_vex=True)

    # Prefix bytes across byte 31 and byte 63
    crossing = [
        (MODE_64, 31, [0xF3, 0x48, 0x0F, 0xB8, 0xC1]),
        (MODE_64, 30, [0x66, 0x66, 0x66, 0x05, 0x34, 0x12]),
        (MODE_64, 30, [0xC4, 0xE2, 0x79, 0x18, 0x05] + imm(4)),
        (MODE_64, 29, [0x62, 0xF1, 0x7C, 0x48, 0x10, 0x44, 0x24, 0x01]),
        (MODE_32, 30, [0x2E, 0x3E, 0x64, 0x65, 0x8B, 0xC0]),
        (MODE_16, 31, [0x66, 0x67, 0x8B, 0x04, 0x24]),
    ]
    for mode, position, op in crossing:
        cases.check(Op(op), mode, False)
        data = cases.layout([(position, op), (position + 32, op)], 128)
        cases.add(mode, data, [0, 0])
        cases.add(mode, data, [position, 3], no_line_chain=True)
        data = cases.layout([(position, op)], 64)
        cases.add(mode, data, [position])

    # Review case: C7 at byte 63, chained
    first = cases.layout([(0, [0x55]), (1, [0x48, 0x89, 0xE5]), (63, [0xC7])], 64)
    second = [0x45, 0xF8, 0x01, 0x00, 0x00, 0x00, 0x8B, 0x45, 0xF8, 0x48, 0x83, 0xC4,
              0x10, 0x5D, 0xC3]
    second = second + [NOP] * (64 - len(second))
    cases.add(MODE_64, first + second, [0, 0])
    cases.add(MODE_64, first + second, [0, 6])
    cases.add(MODE_64, first + second, [0, 0], no_line_chain=True)
    cases.add(MODE_64, first, [0])
    cases.add(MODE_64, second, [0])

    # Review case: same carry, prefix only after F3 48
    for lead in (0xF3, 0xB8):
        data = cases.layout([(31, [lead, 0x48, 0x0F, 0xB8, 0xC1])], 64)
        cases.add(MODE_64, data, [31])
        data = cases.layout([(31, [lead, 0x48, 0x0F, 0xB8, 0xC1]),
                             (63, [lead, 0x48, 0x0F, 0xB8, 0xC1])], 128)
        cases.add(MODE_64, data, [0, 0])

    # Review case: 48 89 E5 in 32-bit and 64-bit mode
    data = cases.layout([(0, [0x48, 0x89, 0xE5]), (3, [0x48, 0x83, 0xEC, 0x20]),
                         (7, [0xC3])], 64)
    cases.add(MODE_32, data, [0])
    cases.add(MODE_64, data, [0])

    # Entry inside beat 0 and inside beat 1
    loads = [(0, typed("8b 44 24 08")), (4, typed("8b 4c 24 0c")), (8, typed("8b 54 24 10"))]
    tail = typed("01 c8 01 d0 c3")
    data = cases.layout(loads + [(12, tail)], 64)
    cases.add(MODE_32, data, [12])
    data = cases.layout(loads + [(32, typed("8b 44 24 08")), (36, typed("8b 4c 24 0c")),
                                 (40, tail)], 64)
    cases.add(MODE_32, data, [40])

    # Instruction across byte 63, sent alone and then refilled
    # The next line alone from byte 0 marks the interior of 81 05 as starts,
    # so the pair is sent again chained, as the source must before fetching it.
    first = cases.layout([(0, typed("55 48 89 e5 48 83 ec 20 89 7d ec")), (63, [0x81])], 64)
    second = cases.layout([(0, typed("05 00 10 00 00 01 00 00 00")),
                           (9, typed("48 89 c3 8b 45 f8 c9 c3"))], 64)
    cases.add(MODE_64, first, [0])
    cases.add(MODE_64, second, [0])
    cases.add(MODE_64, first + second, [0, 0])

    # B stepping: chain stop in beat 0
    head = typed("55 89 e5 83 ec 10 8b 45 08 8b 4d 0c 31 d2 01 c8 8d 04 11 90")
    five = typed("26 2e 36 3e 64 81 05 00 10 00 00 01 00 00 00")
    stopped = cases.layout([(0, head), (20, five), (35, typed("89 45 fc c9 c3"))], 64)
    restarted = cases.layout([(0, typed("b8 01 00 00 00 31 c0 c3"))], 64)
    cases.add(MODE_32, stopped, [0])
    cases.add(MODE_32, stopped + restarted, [0, 5])

    # B stepping: chain stop in a chained beat 0, restart past beat 0
    # The stopped line takes the carry of the line ahead and ignores its entry.
    # The line behind it gets an unknown carry and restarts at its entry.
    crossing = cases.layout([(0, typed("55 89 e5")), (61, typed("b8 78 56"))], 64)
    stopped = cases.layout([(0, typed("34 12")), (2, five), (40, typed("31 c0 c3"))], 64)
    restarted = cases.layout([(0, typed("8b 44 24 08 8b 4c 24 0c")),
                              (40, typed("01 c8 c3"))], 64)
    cases.add(MODE_32, crossing + stopped + restarted, [0, 40, 40])
    return cases.groups


# =============================================================================
# Offset sweep
# =============================================================================

SWEEP_NAME        = "lines_sweep.hex"
SWEEP_LINE_LIMIT  = 6000
SWEEP_LIMIT_BYTES = 2 << 20
SWEEP_SPLITS      = 5
TEMPLATE_SHARE    = 0.4
OVERFLOW          = 0


class Piece:
    """Bytes laid down as one unit and the chain starts inside them."""

    def __init__(self, data, starts, template=None):
        self.data = list(data)
        self.starts = starts
        self.template = template


class Template:
    """One instruction with its length and prefix count typed from the rules.

    A length of OVERFLOW stands for len code 0.
    """

    def __init__(self, mode, text, length, npfx, no_vex=False):
        self.mode = mode
        self.text = text
        self.data = list(bytes.fromhex(text))
        self.length = length
        self.npfx = npfx
        self.no_vex = no_vex

    @property
    def overflow(self):
        return self.length == OVERFLOW

    @property
    def code(self):
        return 0 if self.overflow else min(self.length, model.MAX_LENGTH)

    def piece(self):
        # The chain steps 16 bytes over an overflow, so NOPs fill the rest of
        # the step. Past 15 bytes it steps 15 and lands on the NOP that ends
        # every such template.
        if self.overflow:
            return Piece(self.data + [NOP] * (16 - len(self.data)), [0], self)
        if self.length > model.MAX_LENGTH:
            return Piece(self.data, [0, model.MAX_LENGTH], self)
        return Piece(self.data, [0], self)

    def check(self):
        decoded = model.decode_length(self.data + [0x00] * 16, 0, self.mode, self.no_vex)
        if ((decoded.code, decoded.npfx, decoded.far) != (self.code, self.npfx, False)
                or not (self.overflow or decoded.length == self.length == len(self.data))
                or len(self.data) > 16
                or self.length > model.MAX_LENGTH and self.data[15] != NOP):
            raise AssertionError("template {}: model code {} npfx {}, typed {} npfx {}".format(
                self, decoded.code, decoded.npfx, self.length, self.npfx))

    def decision_bytes(self):
        """Bytes up to the last one that the length depends on."""
        decoded = model.decode_length(self.data, 0, self.mode, self.no_vex)
        if decoded.overflow:
            return decoded.npfx + 1
        return (decoded.npfx + decoded.escapes + 1 + int(decoded.modrm)
                + int(decoded.sib))

    def __repr__(self):
        return "{} {}{}".format(MODE_NAMES[self.mode], self.text,
                                " NO_VEX" if self.no_vex else "")


SWEEP_TEMPLATES = [
    # Legacy prefixes and moffs
    Template(MODE_64, "64 65 67 a3 78 56 34 12",                         8, 3),
    Template(MODE_64, "26 36 64 66 c7 44 24 08 34 12",                  10, 4),
    Template(MODE_64, "48 a1 88 77 66 55 44 33 22 11",                  10, 1),

    # Overflow
    Template(MODE_64, "66 66 66 66 66 2e 0f 1f 84 00 00 00 00 00", OVERFLOW, 4),
    Template(MODE_64, "48 66 89 c0",                              OVERFLOW, 1),
    Template(MODE_64, "f0 2e 48 4c 01 00",                        OVERFLOW, 3),
    Template(MODE_64, "f3 f3 f3 f3 48 48 a5",                     OVERFLOW, 5),

    # Longer than 15 bytes
    Template(MODE_64, "66 67 f0 2e 48 81 84 25 00 01 00 00 78 56 34 90", 16, 5),

    # REX after zero to four prefixes
    Template(MODE_64, "48 b8 88 77 66 55 44 33 22 11",                  10, 1),
    Template(MODE_64, "41 bf 78 56 34 12",                               6, 1),
    Template(MODE_64, "66 48 c7 00 78 56 34 12",                         8, 2),
    Template(MODE_64, "f0 2e 65 3e 4c 0f b1 0c 24",                      9, 5),
    Template(MODE_64, "26 2e 36 48 b8 88 77 66 55 44 33 22 11",         13, 4),

    # VEX and EVEX
    Template(MODE_64, "c5 f8 77",                                        3, 2),
    Template(MODE_64, "2e 3e c5 7d 6f 05 78 56 34 12",                  10, 4),
    Template(MODE_64, "f2 2e 67 c5 fa 6f 04 24",                         8, 5),
    Template(MODE_64, "2e 3e 64 65 c5 f9 73 d0 04",                      9, 6),
    Template(MODE_64, "c4 e1 7c 77",                                     4, 3),
    Template(MODE_64, "f2 2e 67 c4 e1 f9 6f 44 24 10",                  10, 6),
    Template(MODE_64, "c4 e2 79 18 05 78 56 34 12",                      9, 3),
    Template(MODE_64, "26 2e 36 3e c4 63 79 0f c1 08",                  10, 7),
    Template(MODE_64, "67 c4 f3 79 73 c0",                               6, 4),
    Template(MODE_64, "f3 2e 67 62 f1 7c 48 10 44 24 01",               11, 7),
    Template(MODE_64, "62 f2 7d 48 58 84 24 00 01 00 00",               11, 4),
    Template(MODE_64, "67 62 f3 7d 48 03 04 24 05",                      9, 5),
    Template(MODE_64, "66 67 62 f5 7c 48 73 04 24",                      9, 6),
    Template(MODE_64, "f0 f2 2e 67 62 f1 7c 48 10 84 24 00 01 00 00",   15, 8),
    Template(MODE_64, "f2 f3 2e 3e 62 f3 7d 48 03 84 24 00 01 00 00 90", 16, 8),
    Template(MODE_64, "48 c5 ed",                                        3, 1),

    # VEX leads after four prefixes and a REX
    Template(MODE_64, "f2 f3 2e 3e 48 c4 44 24 08",                      9, 5),
    Template(MODE_64, "66 67 f0 2e 41 62",                               6, 5),

    # Escapes and relative branches
    Template(MODE_64, "0f 05",                                           2, 0),
    Template(MODE_64, "0f ba e0 05",                                     4, 0),
    Template(MODE_64, "66 0f 84 78 56 34 12",                            7, 1),
    Template(MODE_64, "66 e8 78 56 34 12",                               6, 1),
    Template(MODE_64, "0f 38 00 44 24 08",                               6, 0),
    Template(MODE_64, "66 0f 3a 16 84 24 00 01 00 00 01",               11, 1),

    # ModRM, SIB and displacement
    Template(MODE_64, "8b 04 25 78 56 34 12",                            7, 0),
    Template(MODE_64, "8b 44 25 08",                                     4, 0),
    Template(MODE_64, "8b 85 00 ff ff ff",                               6, 0),
    Template(MODE_64, "48 83 c4 08",                                     4, 1),

    # F6 and F7 by ModRM.reg
    Template(MODE_64, "f6 c1 01",                                        3, 0),
    Template(MODE_64, "f7 4d f8 78 56 34 12",                            7, 0),
    Template(MODE_64, "f6 5d f8",                                        3, 0),
    Template(MODE_64, "48 f7 6d f8",                                     4, 1),

    # Immediates of fixed size
    Template(MODE_64, "c8 10 00 00",                                     4, 0),
    Template(MODE_64, "c2 08 00",                                        3, 0),

    # VEX leads as opcodes, 64-bit mode
    Template(MODE_64, "c5 05 78 56 34 12",                               6, 0, True),
    Template(MODE_64, "62",                                              1, 0, True),
    Template(MODE_64, "c4 44 24 08",                                     4, 0, True),
    Template(MODE_64, "26 36 64 65 4c c4 04 24",                         8, 5, True),

    # 32-bit mode: 66 and 67 at every position
    Template(MODE_32, "66 67 c7 46 08 34 12",                            7, 2),
    Template(MODE_32, "67 66 81 86 34 12 78 56",                         8, 2),
    Template(MODE_32, "2e 3e 66 67 c7 06 34 12 78 56",                  10, 4),
    Template(MODE_32, "f0 64 67 66 81 04 34 12",                         8, 4),
    Template(MODE_32, "2e 3e 26 36 64 8b c0",                     OVERFLOW, 4),
    Template(MODE_32, "48",                                              1, 0),

    # 32-bit mode: VEX or LES, LDS and BOUND
    Template(MODE_32, "c5 05 78 56 34 12",                               6, 0),
    Template(MODE_32, "c4 e3 79 0f c1 08",                               6, 3),
    Template(MODE_32, "c4 46 08",                                        3, 0),
    Template(MODE_32, "62 f1 7c 48 10 44 24 01",                         8, 4),
    Template(MODE_32, "62 44 24 08",                                     4, 0),
    Template(MODE_32, "67 c5 f8 10 46 08",                               6, 3),
    Template(MODE_32, "c5 f8",                                           2, 0, True),

    # 32-bit mode: operand and address size
    Template(MODE_32, "66 0f 85 34 12",                                  5, 1),
    Template(MODE_32, "66 e8 34 12",                                     4, 1),
    Template(MODE_32, "9a 78 56 34 12 08 00",                            7, 0),
    Template(MODE_32, "67 a1 34 12",                                     4, 1),

    # 16-bit mode: prefixes
    Template(MODE_16, "66 67 c7 44 24 08 78 56 34 12",                  10, 2),
    Template(MODE_16, "26 3e 67 66 81 04 24 78 56 34 12",               11, 4),
    Template(MODE_16, "26 66 67 f2 65 8b 04",                     OVERFLOW, 4),
    Template(MODE_16, "66 40",                                           2, 1),

    # 16-bit mode: VEX or LES and BOUND
    Template(MODE_16, "c5 f9 6f 46 08",                                  5, 2),
    Template(MODE_16, "c4 1e 00 10",                                     4, 0),
    Template(MODE_16, "62 f2 7d 48 18 06 34 12",                         8, 4),
    Template(MODE_16, "c4 e3 79 0f 86 34 12 04",                         8, 3),
    Template(MODE_16, "62 46 08",                                        3, 0),
    Template(MODE_16, "62 f1",                                           2, 0, True),

    # 16-bit mode: operand and address size
    Template(MODE_16, "e8 34 12",                                        3, 0),
    Template(MODE_16, "66 0f 8f 78 56 34 12",                            7, 1),
    Template(MODE_16, "ea 34 12 00 f0",                                  5, 0),
    Template(MODE_16, "67 a3 78 56 34 12",                               6, 1),
    Template(MODE_16, "f7 05 34 12",                                     4, 0),
]

SWEEP_BLOCKS = [(MODE_64, False), (MODE_64, True), (MODE_32, False), (MODE_32, True),
                (MODE_16, False), (MODE_16, True)]


# =============================================================================
# Length rules that the templates exercise
# =============================================================================

def modrm_form(decoded, data, mode):
    at = decoded.npfx + decoded.escapes + 1
    modrm = data[at]
    mod = modrm >> 6
    rm = modrm & 0x7
    p67 = 0x67 in data[:decoded.legacy]
    if address_bits(mode, p67) == 16:
        if mod == 0 and rm == 6:
            return "ModRM16 mod 0 rm 6"
        return "ModRM16 mod {}".format(mod)
    if mod == 3:
        return "ModRM32 mod 3 rm {}".format(rm) if rm in (4, 5) else "ModRM32 mod 3"
    if rm == 4:
        base5 = " base 5" if data[at + 1] & 0x7 == 5 else ""
        return "ModRM32 mod {} SIB{}".format(mod, base5)
    if mod == 0 and rm == 5:
        return "ModRM32 mod 0 rm 5"
    return "ModRM32 mod {}".format(mod)


def immediate_class(decoded, data, mode):
    """Name of the immediate rule and whether its size follows the operand size."""
    opcode = decoded.opcode
    p66 = 0x66 in data[:decoded.legacy]
    p67 = 0x67 in data[:decoded.legacy]
    in64 = " in 64-bit mode" if mode == MODE_64 else ""
    with66 = " with 66" if p66 and mode == MODE_64 else ""
    if decoded.opmap == model.MAP_0F:
        if opcode in model.MAP0F_IMMZ:
            return "0F 8x{}{}".format(with66, in64), not in64
        if opcode in model.MAP0F_IMM8:
            return "0F imm8", False
        return None, False
    if decoded.opmap == model.MAP_0F3A:
        return "0F3A imm8", False
    if decoded.opmap != model.MAP_0:
        return None, False
    if opcode in (0xF6, 0xF7):
        reg = data[decoded.npfx + 1] >> 3 & 0x7
        return "F6/F7 reg {}/{}".format(reg & 6, reg | 1), opcode == 0xF7 and reg < 2
    if opcode in (0xE8, 0xE9):
        return "E8/E9{}{}".format(with66, in64), not in64
    if opcode in model.MAP0_MOV_IMM:
        return "B8-BF with REX.W" if decoded.rex_w else "B8-BF", True
    if opcode in model.MAP0_MOFFS:
        bits = address_bits(mode, p67)
        return "A0-A3 {}-bit{}".format(bits, " with 67" if p67 else ""), False
    if opcode in model.MAP0_FAR_PTR:
        return "9A/EA", True
    if opcode == 0xC8:
        return "C8", False
    if opcode in model.MAP0_IMM16:
        return "imm16", False
    if opcode in model.MAP0_IMMZ:
        return "imm z", True
    if opcode in model.MAP0_IMM8:
        return "imm8", False
    return None, False


def template_decisions(template):
    """Names of the length rules that one template exercises."""
    data = template.data
    mode = template.mode
    decoded = model.decode_length(data, 0, mode, template.no_vex)
    wide = "64-bit" if mode == MODE_64 else "16/32-bit"
    names = set()

    # Prefixes
    legacy = data[:decoded.legacy]
    names.update("prefix {:02x}".format(value) for value in legacy)
    names.update("{:02x} at {}".format(value, index) for index, value in enumerate(legacy)
                 if value in (0x66, 0x67))
    names.add("legacy count {}".format(decoded.legacy))
    if decoded.rex:
        names.add("REX at {}".format(decoded.legacy))
    if decoded.overflow:
        if decoded.rex:
            after = data[decoded.npfx]
            names.add("overflow REX then {}".format(
                "REX" if after in model.REX_BYTES else "prefix"))
        else:
            names.add("overflow fifth prefix")
        return names
    if decoded.rex:
        names.add("REX.W" if decoded.rex_w else "REX without W")

    # VEX and EVEX
    lead = data[decoded.legacy + int(decoded.rex)]
    if decoded.vex:
        kind = {2: "VEX2", 3: "VEX3", 4: "EVEX"}[decoded.vex]
        selector = data[decoded.legacy + 1]
        names.add("{} at {}".format(kind, decoded.legacy))
        names.add("{} {}".format(kind, wide))
        if decoded.vex > 2:
            field_value = selector & (0x1F if decoded.vex == 3 else 0x07)
            listed = field_value in model.VEX_MAPS
            names.add("{} map {}".format(kind, field_value if listed else "unlisted"))
        if mode == MODE_64 and selector >> 6 != 3:
            names.add("VEX byte 1 not 11 in 64-bit mode")
        if decoded.opcode == 0x77 and decoded.opmap == model.MAP_0F:
            names.add("VEX 77 without ModRM")
    elif lead in model.VEX_SIZES:
        if decoded.rex:
            names.add("VEX lead after REX")
        elif template.no_vex:
            names.add("VEX lead with NO_VEX {}".format(wide))
        else:
            names.add("VEX lead as opcode, mod != 11")
    if mode != MODE_64 and decoded.opmap == model.MAP_0 and 0x40 <= decoded.opcode <= 0x4F:
        names.add("40-4F as opcode")

    # Escapes, operand forms and immediates
    if decoded.escapes:
        names.add("escape " + decoded.opmap)
    if decoded.opmap == model.MAP_0F and not decoded.modrm:
        names.add("map 0F without ModRM")
    if decoded.modrm:
        names.add(modrm_form(decoded, data, mode))
    immediate, sized = immediate_class(decoded, data, mode)
    if immediate:
        names.add(immediate)
    if sized:
        p66 = 0x66 in legacy
        if decoded.rex_w:
            names.add("operand size REX.W{}".format(" over 66" if p66 else ""))
        else:
            names.add("operand size {} {}".format(MODE_NAMES[mode], "66" if p66 else "default"))
    if decoded.length > model.MAX_LENGTH:
        names.add("length above 15")
    if decoded.length == 1:
        names.add("length 1")
    names.add("npfx {}".format(decoded.npfx))
    return names


SWEEP_DECISIONS = (
    ["prefix {:02x}".format(value) for value in sorted(model.LEGACY_PREFIXES)]
    + ["{:02x} at {}".format(value, index) for value in (0x66, 0x67) for index in range(4)]
    + ["legacy count {}".format(count) for count in range(5)]
    + ["overflow fifth prefix", "overflow REX then prefix", "overflow REX then REX"]
    + ["REX at {}".format(index) for index in range(5)]
    + ["REX.W", "REX without W", "operand size REX.W over 66"]
    + ["{} {}".format(kind, wide) for kind in ("VEX2", "VEX3", "EVEX")
       for wide in ("64-bit", "16/32-bit")]
    + ["{} map {}".format(kind, field_value) for kind in ("VEX3", "EVEX")
       for field_value in (1, 2, 3, "unlisted")]
    + ["VEX byte 1 not 11 in 64-bit mode", "VEX 77 without ModRM", "VEX lead after REX",
       "VEX lead as opcode, mod != 11", "VEX lead with NO_VEX 64-bit",
       "VEX lead with NO_VEX 16/32-bit", "40-4F as opcode"]
    + ["escape 0F", "escape 0F38", "escape 0F3A", "map 0F without ModRM"]
    + ["ModRM16 mod 0 rm 6"] + ["ModRM16 mod {}".format(mod) for mod in range(4)]
    + ["ModRM32 mod {}".format(mod) for mod in range(4)]
    + ["ModRM32 mod 0 rm 5", "ModRM32 mod 3 rm 4", "ModRM32 mod 3 rm 5"]
    + ["ModRM32 mod {} SIB{}".format(mod, base) for mod in range(3) for base in ("", " base 5")]
    + ["imm8", "imm16", "C8", "imm z", "B8-BF", "B8-BF with REX.W", "9A/EA", "0F imm8",
       "0F3A imm8", "E8/E9", "E8/E9 with 66 in 64-bit mode", "0F 8x",
       "0F 8x with 66 in 64-bit mode"]
    + ["A0-A3 16-bit with 67", "A0-A3 32-bit with 67", "A0-A3 64-bit"]
    + ["F6/F7 reg 0/1", "F6/F7 reg 2/3", "F6/F7 reg 4/5"]
    + ["operand size 16-bit default", "operand size 16-bit 66", "operand size 32-bit 66",
       "operand size 64-bit default", "operand size 64-bit 66", "operand size REX.W"]
    + ["length 1", "length above 15"]
    + ["npfx {}".format(count) for count in range(9)])


# =============================================================================
# Followers and table probes
# =============================================================================

SHORT_FILL = {1: [[0x50], [0x53], [0x55], [0x5B], [0x5D], [NOP]],
              2: [[0x31, 0xC0], [0x85, 0xC0], [0x89, 0xC8], [0x01, 0xD0]],
              3: [[0x83, 0xC0, 0x01], [0x83, 0xE8, 0x08], [0xC1, 0xE0, 0x02]]}


def template_holds(template, no_vex):
    decoded = model.decode_length(template.data, 0, template.mode, no_vex)
    return (not decoded.far and decoded.code == template.code
            and decoded.npfx == template.npfx)


class SweepFollowers:
    """Instructions that follow a template: common code and other templates."""

    def __init__(self, rng, mode, no_vex, templates):
        self.rng = rng
        self.mode = mode
        self.no_vex = no_vex
        self.encoder = StreamEncoder(rng, mode)
        self.templates = [template for template in templates
                          if not template.overflow and template_holds(template, no_vex)]
        self.turn = 0

    def common(self):
        while True:
            encoded = self.encoder.instruction()
            if encoded.overflow:
                continue
            decoded = model.decode_length(encoded.data, 0, self.mode, self.no_vex)
            if not decoded.far and decoded.length == len(encoded.data):
                return Piece(encoded.data, [0])

    def next(self, room=None, templates=True):
        """One follower of at most room bytes."""
        tries = 12 if room is None or room > max(SHORT_FILL) else 2
        for _ in range(tries):
            if templates and self.rng.random() < TEMPLATE_SHARE:
                template = self.templates[self.turn % len(self.templates)]
                if room is None or len(template.piece().data) <= room:
                    self.turn += 1
                    return template.piece()
                continue
            piece = self.common()
            if room is None or len(piece.data) <= room:
                return piece
        size = min(room, max(SHORT_FILL))
        return Piece(self.rng.choice(SHORT_FILL[size]), [0])

    def exact(self, size, templates=True):
        pieces = []
        while size > 0:
            piece = self.next(size, templates)
            pieces.append(piece)
            size -= len(piece.data)
        return pieces


class TableProbes:
    """Opcodes of the one-byte and 0F maps at window bytes past the beat.

    Each probe starts in the beat and has its opcode at window byte 32 + d,
    where d reaches 7 for map 0F and 4 for the one-byte map, the last bytes
    that a calculator reads. Every (value, d) pair is placed once before any
    pair repeats, and the two maps advance at the same rate.
    """

    PREFIXES = [0x66, 0x67, 0xF2, 0xF3, 0x2E, 0x3E, 0x26, 0x64, 0x65, 0xF0, 0x36]
    VALUES = {model.MAP_0F: [value for value in range(256) if value not in (0x38, 0x3A)],
              model.MAP_0: [value for value in range(256)
                            if value not in model.LEGACY_PREFIXES and value != 0x0F]}
    REACH = {model.MAP_0F: 8, model.MAP_0: model.MAX_LEGACY + 1}

    def __init__(self, rng):
        self.rng = rng
        self.mode = MODE_64
        self.no_vex = False
        self.pairs = {opmap: self.all_pairs(opmap) for opmap in self.VALUES}
        self.totals = {opmap: len(pairs) for opmap, pairs in self.pairs.items()}
        self.pending = None
        self.placed = []

    def all_pairs(self, opmap):
        reach = self.REACH[opmap]
        return [(value, (value + turn) % reach)
                for turn in range(reach) for value in self.VALUES[opmap]]

    def use(self, mode, no_vex):
        self.mode = mode
        self.no_vex = no_vex
        self.pending = None

    def opcode_reach(self, opmap):
        rex = int(self.mode == MODE_64)
        if opmap == model.MAP_0:
            return model.MAX_LEGACY + rex
        return 8 if not self.no_vex else model.MAX_LEGACY + rex + 1

    def usable(self, opmap, value, ahead):
        if opmap == model.MAP_0 and self.mode == MODE_64 and value in model.REX_BYTES:
            return False
        return ahead < self.opcode_reach(opmap)

    def next_pair(self):
        # The map with more of its pairs left goes first
        order = sorted(self.pairs, key=lambda opmap: -len(self.pairs[opmap])
                       / self.totals[opmap])
        for opmap in order:
            pairs = self.pairs[opmap]
            for index, (value, ahead) in enumerate(pairs):
                if self.usable(opmap, value, ahead):
                    del pairs[index]
                    return opmap, value, ahead
        for opmap in order:
            self.pairs[opmap] = self.all_pairs(opmap)
        return self.next_pair()

    def build(self):
        opmap, value, ahead = self.next_pair()
        reach = self.opcode_reach(opmap)
        while True:
            offset = min(reach, ahead + 1 + self.rng.choice([0, 0, 1, 2]))
            data = self.encode(opmap, value, offset)
            if data is not None:
                return (model.BEAT_BYTES + ahead - offset, Piece(data, [0]),
                        (self.mode, self.no_vex, opmap, value, ahead))

    def encode(self, opmap, value, offset):
        rng = self.rng
        is64 = self.mode == MODE_64
        vex_lead = opmap == model.MAP_0 and value in model.VEX_SIZES and not self.no_vex

        # Lead bytes ahead of the opcode
        forms = []
        for rex in ((0, 1) if is64 else (0,)):
            escape = 1 if opmap == model.MAP_0F else 0
            forms.append((offset - rex - escape, rex, [0x0F] * escape))
        if opmap == model.MAP_0F and not self.no_vex:
            top = 0xC0 if not is64 else rng.choice([0x00, 0x40, 0x80, 0xC0])
            forms.append((offset - 2, 0, [0xC5, top & 0x80 | 0x78 | rng.randrange(8)]))
            forms.append((offset - 3, 0, [0xC4, top | 0x21, rng.randrange(256)]))
            forms.append((offset - 4, 0, [0x62, top | 0x31, rng.randrange(256) | 0x04,
                                          rng.randrange(256)]))
        forms = [form for form in forms if 0 <= form[0] <= model.MAX_LEGACY]
        if vex_lead and is64:
            forms = [form for form in forms if form[1]]
        if not forms:
            return None
        legacy, rex, lead = rng.choice(forms)
        prefixes = [rng.choice(self.PREFIXES) for _ in range(legacy)]
        if rex:
            prefixes.append(0x40 | rng.randrange(16))

        # Operand
        # A memory form keeps C4, C5 and 62 from reading as a VEX prefix.
        bits = address_bits(self.mode, 0x67 in prefixes)
        form = None
        if vex_lead and not is64:
            form = pick(rng, [(name, weight) for name, weight in
                              (MEMORY_FORMS_16 if bits == 16 else MEMORY_FORMS_32)
                              if name != "register"])
        for attempt in range(4):
            tail = operand(rng, bits, rng.randrange(8), form if attempt < 3 else "register")
            data = prefixes + lead + [value] + tail + random_bytes(rng, 8)
            decoded = model.decode_length(data, 0, self.mode, self.no_vex)
            if decoded.far or decoded.overflow or decoded.length > model.MAX_LENGTH:
                continue
            if (decoded.opmap != opmap or decoded.opcode != value
                    or decoded.npfx + decoded.escapes != offset):
                continue
            return data[:decoded.length]
        return None

    def peek(self):
        if self.pending is None:
            self.pending = self.build()
        return self.pending

    def take(self):
        probe = self.peek()
        self.pending = None
        self.placed.append(probe[2])
        return probe[0], probe[1]


# =============================================================================
# Sweep lines
# =============================================================================

class SweepSet:
    def __init__(self):
        self.groups = []
        self.placements = []
        self.probes = []


def crossing_splits(template):
    """Bytes of the template left in the first line when it crosses into the next."""
    size = len(template.piece().data)
    splits = list(range(1, min(template.decision_bytes(), size - 1) + 1))
    if len(splits) > SWEEP_SPLITS:
        last = len(splits) - 1
        splits = [splits[round(k * last / (SWEEP_SPLITS - 1))] for k in range(SWEEP_SPLITS)]
    return splits


def lay_out(followers, size, entry, anchors):
    """Code from byte 0 to size with the chain from entry through the anchors.

    Returns the bytes and the (position, piece) pairs that the chain takes.
    """
    data = []
    for piece in followers.exact(entry, templates=False):
        data += piece.data
    chain = []
    for position, piece in anchors:
        assert position >= len(data)
        for filler in followers.exact(position - len(data)):
            chain.append((len(data), filler))
            data += filler.data
        chain.append((position, piece))
        data += piece.data
    while len(data) < size:
        piece = followers.next()
        chain.append((len(data), piece))
        data += piece.data
    return data[:size], chain


def chain_starts(chain, size):
    return [position + start for position, piece in chain for start in piece.starts
            if position + start < size]


def add_sweep_group(sweep, mode, no_vex, data, entries, chain, roles):
    """Records of one group; the base marks must start exactly at the pieces."""
    count = len(entries)
    records = [model.LineRecord(
        data=bytes(data[index * model.LINE_BYTES:(index + 1) * model.LINE_BYTES]),
        mode=mode, fill_entry=entries[index], no_vex=no_vex) for index in range(count)]
    base, _ = model.fill_group(records)

    expected = chain_starts(chain, count * model.LINE_BYTES)
    found = [index * model.LINE_BYTES + beat * model.BEAT_BYTES + start
             for index, marks in enumerate(base)
             for beat in range(2) for start in marks.beats[beat].starts]
    if found != expected:
        raise AssertionError("sweep group in {}{}: chain {} where the layout has {}".format(
            MODE_NAMES[mode], " NO_VEX" if no_vex else "", found, expected))

    number = len(sweep.groups)
    sweep.groups.append(records)
    for position, piece in chain:
        if piece.template is not None:
            sweep.placements.append((number, position, piece.template,
                                     roles.get(position, "follower")))


def sweep_groups(rng):
    for template in SWEEP_TEMPLATES:
        template.check()
    sweep = SweepSet()
    probes = TableProbes(rng)
    entry_turn = 0
    for mode, no_vex in SWEEP_BLOCKS:
        followers = SweepFollowers(rng, mode, no_vex,
                                   [template for template in SWEEP_TEMPLATES
                                    if template.mode == mode])
        probes.use(mode, no_vex)
        for template in SWEEP_TEMPLATES:
            if (template.mode, template.no_vex) != (mode, no_vex):
                continue
            piece = template.piece()

            # Every entry byte, each line sent alone
            for entry in range(model.LINE_BYTES):
                anchors = [(entry, piece)]
                if entry < model.BEAT_BYTES and entry + len(piece.data) <= probes.peek()[0]:
                    anchors.append(probes.take())
                data, chain = lay_out(followers, model.LINE_BYTES, entry, anchors)
                add_sweep_group(sweep, mode, no_vex, data, [entry], chain, {entry: "entry"})

            # Across the line end into a chained second line
            for split in crossing_splits(template):
                position = model.LINE_BYTES - split
                anchors = [probes.take(), (position, piece)]
                start = model.LINE_BYTES + probes.peek()[0]
                if position + len(piece.data) <= start:
                    anchors.append((start, probes.take()[1]))
                # Entries stay below the earliest probe start, byte 24
                entry = entry_turn % (model.BEAT_BYTES - 8)
                entry_turn += 5
                data, chain = lay_out(followers, 2 * model.LINE_BYTES, entry, anchors)
                second = min(start for start in chain_starts(chain, 2 * model.LINE_BYTES)
                             if start >= model.LINE_BYTES)
                add_sweep_group(sweep, mode, no_vex, data, [entry, second - model.LINE_BYTES],
                                chain, {position: "crossing"})
    sweep.probes = probes.placed
    return sweep


# =============================================================================
# Files and figures
# =============================================================================

def write_case_file(path, seed, groups, limit=FILE_LIMIT_BYTES):
    lines = ["// generated by model/gen_cases.py --seed {}, do not edit".format(seed)]
    for group in groups:
        for record in group:
            lines.append(model.format_record(model.pack_record(record)))
    lines.append(model.format_record(model.TERMINATOR))
    text = "\n".join(lines) + "\n"
    if len(text) > limit:
        raise AssertionError("{} would be {} bytes".format(path, len(text)))
    with open(path, "w") as handle:
        handle.write(text)
    return len(text)


def figures(groups):
    """Instruction classes over the marked starts, and line shares."""
    classes = Counter()
    lines = Counter()
    for group in groups:
        base = model.mark_group(group, model.STEPPING_A)
        for record, marks in zip(group, base):
            lines["lines"] += 1
            lines["mode " + MODE_NAMES[record.mode]] += 1
            lines["NO_LINE_CHAIN"] += record.no_line_chain
            lines["NO_VEX"] += record.no_vex
            lines["B marks differ"] += record.b_words != record.base_words
            seen = set()
            for decoded in marks.decodes:
                classes["instructions"] += 1
                if decoded.overflow:
                    classes["overflow"] += 1
                    seen.add("overflow")
                    continue
                if decoded.far:
                    classes["far"] += 1
                    seen.add("far")
                    continue
                classes["map " + decoded.opmap] += 1
                classes["legacy prefix"] += decoded.legacy > 0
                classes["REX"] += decoded.rex
                classes["REX.W"] += decoded.rex_w
                if decoded.vex:
                    classes[{2: "VEX2", 3: "VEX3", 4: "EVEX"}[decoded.vex]] += 1
                    seen.add("vex")
                classes["ModRM"] += decoded.modrm
                classes["SIB"] += decoded.sib
                if decoded.disp:
                    classes["disp{}".format(8 * decoded.disp)] += 1
                if decoded.imm:
                    classes["imm{}".format(8 * decoded.imm)] += 1
                classes["length 1"] += decoded.length == 1
                classes["length 15"] += decoded.length == 15
                classes["length above 15"] += decoded.length > 15
            for name in seen:
                lines["with " + name] += 1
    return classes, lines


def print_figures(name, groups, size):
    classes, lines = figures(groups)
    total = lines["lines"]
    print("{}: {} lines in {} groups, {} bytes".format(name, total, len(groups), size))
    for key in ("with overflow", "with far", "with vex", "NO_LINE_CHAIN", "NO_VEX",
                "B marks differ"):
        print("  {:<18} {:5d} lines  {:5.1f}%".format(key, lines[key],
                                                      100.0 * lines[key] / total))
    for key in sorted(k for k in lines if k.startswith("mode ")):
        print("  {:<18} {:5d} lines".format(key, lines[key]))
    for key in sorted(classes):
        print("  {:<18} {:6d}".format(key, classes[key]))


def sweep_coverage(sweep):
    """Calculator offsets at which each template starts, by window kind."""
    coverage = {template: {"beat 0": set(), "beat 1 alone": set(), "beat 1 chained": set()}
                for template in SWEEP_TEMPLATES}
    for number, position, template, _ in sweep.placements:
        line, byte = divmod(position, model.LINE_BYTES)
        beat, offset = divmod(byte, model.BEAT_BYTES)
        if beat == 0:
            kind = "beat 0"
        elif line == len(sweep.groups[number]) - 1:
            kind = "beat 1 alone"
        else:
            kind = "beat 1 chained"
        coverage[template][kind].add(offset)
    return coverage


def print_sweep_figures(sweep):
    modes = Counter(MODE_NAMES[template.mode] for template in SWEEP_TEMPLATES)
    no_vex = sum(template.no_vex for template in SWEEP_TEMPLATES)
    print("  templates          {:5d}  ({}, NO_VEX {})".format(
        len(SWEEP_TEMPLATES), ", ".join("{} {}".format(name, modes[name])
                                        for name in sorted(modes)), no_vex))
    covered = set()
    for template in SWEEP_TEMPLATES:
        covered |= template_decisions(template)
    print("  length rules       {:5d}  of {} listed covered, {} named in all".format(
        len(covered & set(SWEEP_DECISIONS)), len(SWEEP_DECISIONS), len(covered)))
    roles = Counter(role for _, _, _, role in sweep.placements)
    for role in ("entry", "crossing", "follower"):
        print("  placed as {:<8} {:5d}".format(role, roles[role]))
    for kind in ("beat 0", "beat 1 alone", "beat 1 chained"):
        counts = [len(offsets[kind]) for offsets in sweep_coverage(sweep).values()]
        print("  offsets {:<14} {:2d} to {:2d} of 32 per template".format(
            kind, min(counts), max(counts)))
    for opmap in (model.MAP_0, model.MAP_0F):
        placed = [probe for probe in sweep.probes if probe[2] == opmap]
        window_bytes = {}
        for _, _, _, value, ahead in placed:
            window_bytes.setdefault(value, set()).add(model.BEAT_BYTES + ahead)
        counts = [len(found) for found in window_bytes.values()]
        print("  map {:<4} probes     {:5d}  {} values, each at {} to {} window bytes".format(
            opmap, len(placed), len(window_bytes), min(counts), max(counts)))


def main():
    parser = argparse.ArgumentParser(description="Write the predecoder test vectors.")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--out", default=os.path.join(REPO_DIR, "tests", "cases"))
    parser.add_argument("--lines", type=int, default=RANDOM_LINES,
                        help="lines in the random file")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    directed = directed_groups(random.Random("{}:directed".format(args.seed)))
    random_set = random_groups(random.Random("{}:random".format(args.seed)), args.lines)
    directed_size = write_case_file(os.path.join(args.out, DIRECTED_NAME), args.seed,
                                    directed)
    random_size = write_case_file(os.path.join(args.out, RANDOM_NAME), args.seed,
                                  random_set)
    sweep = sweep_groups(random.Random("{}:sweep".format(args.seed)))
    sweep_lines = sum(len(group) for group in sweep.groups)
    if sweep_lines > SWEEP_LINE_LIMIT:
        raise AssertionError("{} would hold {} lines".format(SWEEP_NAME, sweep_lines))
    sweep_size = write_case_file(os.path.join(args.out, SWEEP_NAME), args.seed,
                                 sweep.groups, SWEEP_LIMIT_BYTES)
    elapsed = time.time() - started

    if not args.quiet:
        print_figures(DIRECTED_NAME, directed, directed_size)
        print_figures(RANDOM_NAME, random_set, random_size)
        print_figures(SWEEP_NAME, sweep.groups, sweep_size)
        print_sweep_figures(sweep)
        print("generated in {:.1f} s".format(elapsed))


if __name__ == "__main__":
    main()
