# -----------------------------------------------------------------------------
# ild_model.py  Reference model of lengths, marks and fetch answers
# -----------------------------------------------------------------------------

import functools
from dataclasses import dataclass, field


# =============================================================================
# Constants
# =============================================================================

MODE_16 = 0
MODE_32 = 1
MODE_64 = 2

STEPPING_A = "A"
STEPPING_B = "B"
STEPPING_C = "C"

BEAT_BYTES   = 32
LINE_BYTES   = 64
AHEAD_BYTES  = 14
WINDOW_BYTES = BEAT_BYTES + AHEAD_BYTES
MAX_LENGTH   = 15
MAX_LEGACY   = 4

MAP_0    = "0"
MAP_0F   = "0F"
MAP_0F38 = "0F38"
MAP_0F3A = "0F3A"


def _byte_set(*items):
    values = set()
    for item in items:
        if isinstance(item, tuple):
            values.update(range(item[0], item[1] + 1))
        else:
            values.add(item)
    return frozenset(values)


LEGACY_PREFIXES = _byte_set(0x26, 0x2E, 0x36, 0x3E, (0x64, 0x67), 0xF0, 0xF2, 0xF3)
REX_BYTES       = _byte_set((0x40, 0x4F))
VEX_SIZES       = {0xC5: 2, 0xC4: 3, 0x62: 4}
VEX_MAPS        = {1: MAP_0F, 2: MAP_0F38, 3: MAP_0F3A}

# One-byte map
MAP0_MODRM = _byte_set((0x00, 0x03), (0x08, 0x0B), (0x10, 0x13), (0x18, 0x1B),
                       (0x20, 0x23), (0x28, 0x2B), (0x30, 0x33), (0x38, 0x3B),
                       0x63, 0x69, 0x6B, (0x80, 0x8F), 0xC0, 0xC1, (0xC4, 0xC7),
                       (0xD0, 0xD3), (0xD8, 0xDF), 0xF6, 0xF7, 0xFE, 0xFF)
MAP0_IMM8  = _byte_set(0x04, 0x0C, 0x14, 0x1C, 0x24, 0x2C, 0x34, 0x3C, 0x6A, 0x6B,
                       (0x70, 0x7F), 0x80, 0x82, 0x83, 0xA8, (0xB0, 0xB7), 0xC0,
                       0xC1, 0xC6, 0xCD, 0xD4, 0xD5, (0xE0, 0xE7), 0xEB)
MAP0_IMM16 = _byte_set(0xC2, 0xCA)
MAP0_IMMZ  = _byte_set(0x05, 0x0D, 0x15, 0x1D, 0x25, 0x2D, 0x35, 0x3D, 0x68, 0x69,
                       0x81, 0xA9, 0xC7, 0xE8, 0xE9)
MAP0_MOV_IMM = _byte_set((0xB8, 0xBF))
MAP0_MOFFS   = _byte_set((0xA0, 0xA3))
MAP0_FAR_PTR = _byte_set(0x9A, 0xEA)

# Two-byte map
MAP0F_NO_MODRM = _byte_set((0x05, 0x0B), 0x0E, (0x30, 0x37), 0x77, (0x80, 0x8F),
                           (0xA0, 0xA2), (0xA8, 0xAA), (0xC8, 0xCF))
MAP0F_IMM8     = _byte_set((0x70, 0x73), 0xA4, 0xAC, 0xBA, 0xC2, (0xC4, 0xC6), 0x0F)
MAP0F_IMMZ     = _byte_set((0x80, 0x8F))


# =============================================================================
# Length of one instruction
# =============================================================================

@dataclass
class LengthDecode:
    """Everything the calculator at one offset finds out."""
    offset:  int
    code:    int = 0
    npfx:    int = 0
    far:     bool = False
    legacy:  int = 0
    rex:     bool = False
    rex_w:   bool = False
    vex:     int = 0
    opmap:   str = MAP_0
    escapes: int = 0
    opcode:  int = -1
    modrm:   bool = False
    sib:     bool = False
    disp:    int = 0
    imm:     int = 0
    length:  int = 0

    @property
    def overflow(self):
        return self.code == 0

    @property
    def step(self):
        return 16 if self.code == 0 else self.code


def _operand_bytes(mode, operand_override, rex_w):
    # REX.W takes precedence over 66, as on the processor.
    if mode == MODE_64 and rex_w:
        return 4
    if mode == MODE_16:
        return 4 if operand_override else 2
    return 2 if operand_override else 4


def _address_bits(mode, address_override):
    if mode == MODE_16:
        return 32 if address_override else 16
    if mode == MODE_32:
        return 16 if address_override else 32
    return 32 if address_override else 64


def _immediate_bytes(opmap, opcode, reg, mode, z, address_bits, rex_w):
    is64 = mode == MODE_64
    if opmap == MAP_0:
        if opcode in MAP0_IMM8:
            return 1
        if opcode in MAP0_IMM16:
            return 2
        if opcode == 0xC8:
            return 3
        if opcode in (0xE8, 0xE9) and is64:
            return 4
        if opcode in MAP0_IMMZ:
            return z
        if opcode in MAP0_MOV_IMM:
            return 8 if is64 and rex_w else z
        if opcode in MAP0_MOFFS:
            return address_bits // 8
        if opcode in MAP0_FAR_PTR:
            return 2 + z
        if opcode == 0xF6:
            return 1 if reg in (0, 1) else 0
        if opcode == 0xF7:
            return z if reg in (0, 1) else 0
        return 0
    if opmap == MAP_0F:
        if opcode in MAP0F_IMM8:
            return 1
        if opcode in MAP0F_IMMZ:
            return 4 if is64 else z
        return 0
    if opmap == MAP_0F3A:
        return 1
    return 0


def _has_modrm(opmap, opcode, mode):
    if opmap == MAP_0:
        # BOUND exists outside 64-bit mode only, so 62 reached as an opcode in
        # 64-bit mode (after a REX, or with NO_VEX) takes no ModRM.
        if opcode == 0x62:
            return mode != MODE_64
        return opcode in MAP0_MODRM
    if opmap == MAP_0F:
        return opcode not in MAP0F_NO_MODRM
    return True


def decode_length(window, offset, mode, no_vex=False, available=None):
    """Decode the instruction that would start at window[offset].

    Bytes at or past `available` (or past the end of `window`) are not known,
    so a byte there never counts as a prefix, and needing one sets `far`.
    """
    if mode > MODE_64:
        mode = MODE_64
    limit = len(window) if available is None else min(available, len(window))

    def byte(position):
        return window[position] if position < limit else None

    result = LengthDecode(offset=offset)
    position = offset

    def stop_far():
        result.far = True
        result.code = MAX_LENGTH
        return result

    # Legacy prefixes
    # The scan follows the prefix rules of A. Fog, "The microarchitecture of
    # Intel, AMD and VIA CPUs", chapter on the Pentium Pro, II and III
    # pipeline, section "Instruction prefixes". The calculator reads at most
    # four legacy prefixes and then one REX or one VEX/EVEX prefix.
    operand_override = False
    address_override = False
    while result.legacy < MAX_LEGACY and byte(position) in LEGACY_PREFIXES:
        operand_override |= byte(position) == 0x66
        address_override |= byte(position) == 0x67
        result.legacy += 1
        position += 1
    if result.legacy == MAX_LEGACY and byte(position) in LEGACY_PREFIXES:
        result.npfx = MAX_LEGACY
        result.code = 0
        return result

    # REX
    lead = byte(position)
    if mode == MODE_64 and lead in REX_BYTES:
        result.rex = True
        result.rex_w = bool(lead & 0x08)
        position += 1
        after = byte(position)
        if after in LEGACY_PREFIXES or after in REX_BYTES:
            result.npfx = result.legacy + 1
            result.code = 0
            return result

    # VEX and EVEX
    # Outside 64-bit mode C4, C5 and 62 are LES, LDS and BOUND unless the next
    # byte has bits [7:6] = 11, which those opcodes cannot take as a memory form.
    # A VEX lead after a REX is an opcode.
    if not result.rex and not no_vex and lead in VEX_SIZES:
        is_vex = True
        if mode != MODE_64:
            after = byte(position + 1)
            if after is None:
                result.npfx = result.legacy
                return stop_far()
            is_vex = (after >> 6) == 0x3
        if is_vex:
            if lead == 0xC5:
                result.opmap = MAP_0F
            else:
                select = byte(position + 1)
                if select is None:
                    result.npfx = result.legacy
                    return stop_far()
                field_value = select & 0x1F if lead == 0xC4 else select & 0x07
                result.opmap = VEX_MAPS.get(field_value, MAP_0F38)
            result.vex = VEX_SIZES[lead]
            position += result.vex

    result.npfx = position - offset

    # Escapes and opcode
    opcode = byte(position)
    if opcode is None:
        return stop_far()
    if not result.vex and opcode == 0x0F:
        result.escapes = 1
        position += 1
        opcode = byte(position)
        if opcode is None:
            return stop_far()
        if opcode in (0x38, 0x3A):
            result.escapes = 2
            result.opmap = MAP_0F38 if opcode == 0x38 else MAP_0F3A
            position += 1
            opcode = byte(position)
            if opcode is None:
                return stop_far()
        else:
            result.opmap = MAP_0F
    result.opcode = opcode
    position += 1

    # ModRM, SIB and displacement
    address_bits = _address_bits(mode, address_override)
    reg = None
    if _has_modrm(result.opmap, opcode, mode):
        modrm = byte(position)
        if modrm is None:
            return stop_far()
        result.modrm = True
        position += 1
        mod = modrm >> 6
        reg = (modrm >> 3) & 0x7
        rm = modrm & 0x7
        if address_bits == 16:
            if mod == 1:
                result.disp = 1
            elif mod == 2 or (mod == 0 and rm == 6):
                result.disp = 2
        elif mod != 3:
            base = None
            if rm == 4:
                sib = byte(position)
                if sib is None:
                    return stop_far()
                result.sib = True
                position += 1
                base = sib & 0x7
            if mod == 1:
                result.disp = 1
            elif mod == 2 or (mod == 0 and (rm == 5 or base == 5)):
                result.disp = 4

    # Immediate
    z = _operand_bytes(mode, operand_override, result.rex_w)
    result.imm = _immediate_bytes(result.opmap, opcode, reg, mode, z, address_bits,
                                  result.rex_w)

    result.length = (result.npfx + result.escapes + 1 + int(result.modrm)
                     + int(result.sib) + result.disp + result.imm)
    result.code = min(result.length, MAX_LENGTH)
    return result


def instruction_length(window, offset, mode, no_vex=False, available=None):
    """Calculator outputs at one offset: (len code, npfx, far)."""
    decoded = decode_length(window, offset, mode, no_vex, available)
    return decoded.code, decoded.npfx, decoded.far


# =============================================================================
# Marks of one beat
# =============================================================================

@dataclass
class BeatMarks:
    begin:         int = 0
    end:           int = 0
    prefix:        int = 0
    parity:        int = 0
    carry_out:     int = 0
    prefix_carry:  int = 0
    carry_known:   bool = True
    starts:        list = field(default_factory=list)
    stopped_at:    int = -1
    unresolved:    int = 0


# Both steppings decode the same windows, so recent results are kept. The
# decodes are shared between callers and must not be changed.
@functools.lru_cache(maxsize=4096)
def _window_lengths(window, mode, no_vex, available):
    return tuple(decode_length(window, offset, mode, no_vex, available)
                 for offset in range(BEAT_BYTES))


def beat_lengths(window, mode, no_vex, available):
    return list(_window_lengths(tuple(window), mode, no_vex, available))


def mark_beat(lengths, first_start, is_entry, prefix_carry_in=0, resolved=True,
              stepping=STEPPING_A, parity_inject=False):
    """Marks of one beat from its 32 calculator results.

    first_start is the carry-in, or the entry byte when is_entry is set. An
    entry of 32 or more lies past the beat, which then has no start. The
    B stepping's beat that follows an unknown carry has resolved = False and
    is written unresolved in full.
    """
    marks = BeatMarks()
    all_bits = (1 << BEAT_BYTES) - 1
    stopped_at = None

    # Bytes ahead of the entry
    unresolved = 0
    if not resolved:
        unresolved = all_bits
        stopped_at = 0
        first_start = None
        prefix_carry_in = 0
    elif is_entry:
        unresolved = (1 << min(first_start, BEAT_BYTES)) - 1

    # Start chain
    # A beat continues at the first start past its predecessor, as a fetch
    # block that ends inside an instruction is followed by one that begins at
    # that instruction: A. Fog, "The microarchitecture of Intel, AMD and VIA
    # CPUs", chapter on the Pentium Pro, II and III pipeline, sections
    # "Instruction fetch", "Instruction length decoding" and "IFETCH block
    # boundaries".
    chain = []
    position = first_start
    while position is not None and position < BEAT_BYTES:
        decoded = lengths[position]
        chain.append(position)
        if decoded.overflow and stepping == STEPPING_B:
            stopped_at = position
            break
        marks.starts.append(position)
        position += decoded.step

    # Begin and end
    for start in marks.starts:
        marks.begin |= 1 << start
    for start in chain:
        if start > 0:
            marks.end |= 1 << (start - 1)

    # Prefix
    marks.prefix = (1 << min(prefix_carry_in, BEAT_BYTES)) - 1
    for start in marks.starts:
        decoded = lengths[start]
        if not decoded.far:
            span = (1 << decoded.npfx) - 1
            marks.prefix |= (span << start) & all_bits

    # Carry out
    if stopped_at is not None:
        marks.carry_known = False
        marks.carry_out = 0
        marks.prefix_carry = 0
        marks.stopped_at = stopped_at
        unresolved |= all_bits & ~((1 << stopped_at) - 1)
    elif marks.starts:
        last = lengths[marks.starts[-1]]
        marks.carry_out = position - BEAT_BYTES
        if last.far:
            marks.prefix_carry = 0
        else:
            marks.prefix_carry = max(0, last.offset + last.npfx - BEAT_BYTES)
            if marks.carry_out == 0:
                marks.end |= 1 << (BEAT_BYTES - 1)

    # Unresolved code
    marks.unresolved = unresolved
    marks.begin |= unresolved
    marks.end |= unresolved
    marks.prefix |= unresolved

    # Parity
    marks.parity = marks.begin ^ marks.end ^ marks.prefix
    if parity_inject:
        marks.parity ^= (1 << 0) | (1 << 16)
    return marks


# =============================================================================
# Mark words
# =============================================================================

def pack_mark_word(begin, end, prefix, parity):
    return ((begin & 0xFFFF)
            | (end & 0xFFFF) << 16
            | (prefix & 0xFFFF) << 32
            | (parity & 0xFFFF) << 48)


def unpack_mark_word(word):
    return (word & 0xFFFF, (word >> 16) & 0xFFFF,
            (word >> 32) & 0xFFFF, (word >> 48) & 0xFFFF)


def beat_mark_words(marks):
    """The beat's two quarters, low then high (E word then O word)."""
    words = []
    for half in (0, 16):
        words.append(pack_mark_word(marks.begin >> half, marks.end >> half,
                                    marks.prefix >> half, marks.parity >> half))
    return words


# =============================================================================
# Marks of one line
# =============================================================================

@dataclass
class LineMarks:
    words:        list
    carry_out:    int
    prefix_carry: int
    carry_known:  bool
    beats:        list
    decodes:      list


def mark_line(line, mode, fill_entry, next_bytes=None, chained=False, carry_in=0,
              prefix_carry_in=0, carry_known=True, no_line_chain=False, no_vex=False,
              parity_inject=False, stepping=STEPPING_A):
    """Four mark words of a line and the carry handed to the next line.

    chained says that the previous line was sent with fill_seq = 1, and
    next_bytes holds the first 14 bytes of the next line when this one is.
    """
    line = list(line)
    assert len(line) == LINE_BYTES

    # Windows
    window0 = line[:WINDOW_BYTES]
    window1 = line[BEAT_BYTES:]
    if next_bytes is not None:
        window1 = window1 + list(next_bytes)[:AHEAD_BYTES]
        available1 = WINDOW_BYTES
    else:
        available1 = BEAT_BYTES
    lengths0 = beat_lengths(window0, mode, no_vex, WINDOW_BYTES)
    lengths1 = beat_lengths(window1, mode, no_vex, available1)

    # Beat 0
    # A B-stepping line whose chained carry is unknown falls back to its entry.
    take_carry = chained and not no_line_chain and carry_known
    if take_carry:
        first0, entry0, prefix0 = carry_in, False, prefix_carry_in
    else:
        first0, entry0, prefix0 = fill_entry, True, 0
    beat0 = mark_beat(lengths0, first0, entry0, prefix0, True, stepping, parity_inject)

    # Beat 1
    if entry0 and fill_entry >= BEAT_BYTES:
        beat1 = mark_beat(lengths1, fill_entry - BEAT_BYTES, True, 0, True,
                          stepping, parity_inject)
    elif not beat0.carry_known:
        beat1 = mark_beat(lengths1, None, False, 0, False, stepping, parity_inject)
    else:
        beat1 = mark_beat(lengths1, beat0.carry_out, False, beat0.prefix_carry, True,
                          stepping, parity_inject)

    words = beat_mark_words(beat0) + beat_mark_words(beat1)
    decodes = ([lengths0[start] for start in beat0.starts]
               + [lengths1[start] for start in beat1.starts])
    return LineMarks(words, beat1.carry_out, beat1.prefix_carry, beat1.carry_known,
                     [beat0, beat1], decodes)


# =============================================================================
# Groups of lines
# =============================================================================

@dataclass
class LineRecord:
    data:          bytes
    mode:          int
    fill_entry:    int = 0
    no_line_chain: bool = False
    no_vex:        bool = False
    parity_inject: bool = False
    fill_seq:      bool = False
    first:         bool = True
    last:          bool = True
    base_words:    list = field(default_factory=lambda: [0, 0, 0, 0])
    b_words:       list = field(default_factory=lambda: [0, 0, 0, 0])


def mark_group(records, stepping):
    """Line marks of a group sent back to back, in order."""
    results = []
    carry, prefix_carry, known = 0, 0, True
    for index, record in enumerate(records):
        is_last = index == len(records) - 1
        next_bytes = None if is_last else records[index + 1].data[:AHEAD_BYTES]
        marks = mark_line(record.data, record.mode, record.fill_entry, next_bytes,
                          chained=index > 0, carry_in=carry,
                          prefix_carry_in=prefix_carry, carry_known=known,
                          no_line_chain=record.no_line_chain, no_vex=record.no_vex,
                          parity_inject=record.parity_inject, stepping=stepping)
        results.append(marks)
        carry, prefix_carry, known = marks.carry_out, marks.prefix_carry, marks.carry_known
    return results


def fill_group(records):
    """Set the group flags and both steppings' expected marks in place."""
    for index, record in enumerate(records):
        record.first = index == 0
        record.last = index == len(records) - 1
        record.fill_seq = not record.last
    base = mark_group(records, STEPPING_A)
    stepping_b = mark_group(records, STEPPING_B)
    for record, marks_a, marks_b in zip(records, base, stepping_b):
        record.base_words = list(marks_a.words)
        record.b_words = list(marks_b.words)
    return base, stepping_b


# =============================================================================
# Fetch answer
# =============================================================================

@dataclass
class FetchAnswer:
    begin:       int
    end:         int
    prefix:      int
    parity_err:  bool
    starts:      list
    start_field: int
    start_valid: int


def window_words(line_words, offset):
    """E and O words read for a fetch offset: quarters 2h and 2h+1."""
    half = (offset >> 5) & 1
    return line_words[2 * half], line_words[2 * half + 1]


def fetch_answer(word_e, word_o, offset):
    begin_e, end_e, prefix_e, parity_e = unpack_mark_word(word_e)
    begin_o, end_o, prefix_o, parity_o = unpack_mark_word(word_o)
    begin = begin_e | begin_o << 16
    end = end_e | end_o << 16
    prefix = prefix_e | prefix_o << 16
    parity = parity_e | parity_o << 16

    parity_err = (begin ^ end ^ prefix ^ parity) != 0

    # The unresolved code (begin, end and prefix all set) carries no start.
    start_bits = begin & ~(begin & end & prefix)
    starts = [position for position in range(offset & 0x1F, BEAT_BYTES)
              if start_bits >> position & 1][:4]
    start_field = 0
    start_valid = 0
    for slot, position in enumerate(starts):
        start_field |= position << (5 * slot)
        start_valid |= 1 << slot
    return FetchAnswer(begin, end, prefix, parity_err, starts, start_field, start_valid)


# =============================================================================
# PARERR
# =============================================================================

PARERR_VALID        = 1 << 0
PARERR_WAY_LSB      = 1
PARERR_QUARTER_LSB  = 4
PARERR_OVERFLOW     = 1 << 6
PARERR_SET_LSB      = 7

# A fetch presented in cycle n has its error captured at edge n+3
CAPTURE_EDGES = 3


@dataclass(frozen=True)
class ParityError:
    way:     int
    quarter: int
    set:     int = 0


class ParerrRegister:
    """PARERR of one stepping, stepped one clock edge at a time."""

    def __init__(self, stepping):
        self.stepping = stepping
        self.valid = False
        self.overflow = False
        self.entry = ParityError(0, 0, 0)
        self.pending_overflow = False

    def value(self):
        """The register as a packet executing at the next edge finds it."""
        if self.stepping == STEPPING_A or not self.valid:
            return 0
        value = (PARERR_VALID
                 | self.entry.way << PARERR_WAY_LSB
                 | self.entry.quarter << PARERR_QUARTER_LSB)
        if self.stepping == STEPPING_C:
            value |= self.entry.set << PARERR_SET_LSB
            if self.overflow:
                value |= PARERR_OVERFLOW
        return value

    def edge(self, error=None, clear=False, read=False, reset=False):
        """Apply the events of one edge.

        error is the ParityError of a fetch whose capture edge this is, clear
        a clearing write and read a read or a write that does not clear, each
        executing here.
        Returns the packet's answer, or None without a packet or under reset.
        """
        if reset:
            answer = None
        elif clear:
            answer = 0
        elif read:
            answer = self.value()
        else:
            answer = None

        # An error met with VALID set counts one edge after its capture, so a
        # clear or reset at that edge still wins over it.
        counted, self.pending_overflow = self.pending_overflow, False
        if reset or clear:
            self.valid = False
            self.overflow = False
            return answer
        if counted:
            self.overflow = True

        if error is not None:
            if self.valid:
                self.pending_overflow = True
            else:
                self.valid = True
                self.entry = error
        return answer


# =============================================================================
# Test-vector records
# =============================================================================

RECORD_BITS   = 1056
RECORD_DIGITS = RECORD_BITS // 4
TERMINATOR    = (1 << RECORD_BITS) - 1


def pack_record(record):
    value = (record.mode & 0x3
             | int(record.parity_inject) << 2
             | int(record.no_line_chain) << 3
             | int(record.no_vex) << 4
             | (record.fill_entry & 0x3F) << 5
             | int(record.fill_seq) << 11
             | int(record.first) << 12
             | int(record.last) << 13)
    for index, value_byte in enumerate(record.data):
        value |= value_byte << (32 + 8 * index)
    for quarter in range(4):
        value |= record.base_words[quarter] << (544 + 64 * quarter)
        value |= record.b_words[quarter] << (800 + 64 * quarter)
    return value


def unpack_record(value):
    if (value >> 14) & ((1 << 18) - 1):
        raise ValueError("record bits [31:14] are not zero")
    data = bytes((value >> (32 + 8 * index)) & 0xFF for index in range(LINE_BYTES))
    return LineRecord(
        data=data,
        mode=value & 0x3,
        parity_inject=bool(value >> 2 & 1),
        no_line_chain=bool(value >> 3 & 1),
        no_vex=bool(value >> 4 & 1),
        fill_entry=(value >> 5) & 0x3F,
        fill_seq=bool(value >> 11 & 1),
        first=bool(value >> 12 & 1),
        last=bool(value >> 13 & 1),
        base_words=[(value >> (544 + 64 * q)) & ((1 << 64) - 1) for q in range(4)],
        b_words=[(value >> (800 + 64 * q)) & ((1 << 64) - 1) for q in range(4)])


def format_record(value):
    return format(value, "0{}x".format(RECORD_DIGITS))


def read_case_file(path):
    """Records of a case file, grouped, up to the terminator."""
    groups = []
    current = []
    terminated = False
    with open(path) as handle:
        for text in handle:
            text = text.strip()
            if not text or text.startswith("//"):
                continue
            if terminated:
                raise ValueError("record after the terminator")
            if len(text) != RECORD_DIGITS:
                raise ValueError("record of {} digits".format(len(text)))
            value = int(text, 16)
            if value == TERMINATOR:
                terminated = True
                continue
            record = unpack_record(value)
            if record.first != (not current):
                raise ValueError("group flags out of order")
            current.append(record)
            if record.last:
                groups.append(current)
                current = []
    if not terminated or current:
        raise ValueError("file ends without a terminator or inside a group")
    return groups
