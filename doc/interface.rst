==============================
Sandnes-ILD interface
==============================

Sandnes-ILD finds the instruction boundaries of every 64-byte line filled into the core's 64 KB, 8-way
instruction cache, stores begin, end, prefix and parity marks for each byte in sixteen arrays, and answers
each fetch with the marks of a 32-byte window and its first four instruction starts. This document specifies
what is seen at the ports and in the configuration registers, cycle by cycle where it matters, so that the
block can be verified from it alone. The plan, floorplan and budgets are in ``doc/plan.rst``. Cycle figures
are for 32 length calculators per pass, and sections 4.5, 5.2 and 5.4 give those that change with 16
(``CALCS_PER_PASS``, ``doc/plan.rst`` section 2.3).

The block exists in four steppings, the base stepping and the B, C and D steppings. The B stepping stops
the start chain at a start whose length code is 0 (section 6.4) and adds the PARERR register. The C
stepping is a metal-only respin of the B stepping and behaves as it does, except that PARERR also records
the set of the first error and an overflow (section 7.4). The D stepping is a new layout with the C
stepping's function and behaves as the C stepping at every port and in every register, so whatever this
document states for the C stepping holds for the D stepping too.

1 Clock, reset and modes
========================

1.1 Clock
---------

The block has one clock, ``clk``. Every register is clocked on its rising edge. The functional mode ``func``
runs it at 1.25 ns (800 MHz) with ``scan_en`` low. The scan shift mode ``shift`` runs it at 10 ns with
``scan_en`` high.

1.2 Reset
---------

``rst_n`` is synchronous and active low. It is registered at its pin and then by one distribution stage,
so it acts on the control registers two cycles after it is sampled. The timing is exact and is specified
in edges of ``clk`` below.

* If ``rst_n`` is sampled low at rising edge *k*, every control register is cleared at edge *k+2*.
  ``fill_ready``, ``dec_valid`` and ``rsp_valid`` are low from edge *k+2* until the block is active again.
  Every transfer and fetch accepted at edge *k+2* or earlier that has not completed is dropped.
* If ``rst_n`` is sampled high at edge *j* after a reset, control registers run from edge *j+2*, and
  ``fill_ready`` can first be high in the cycle that follows edge *j+2*.
* The block is out of reset from the first cycle in which ``fill_ready`` is high. A fill transfer, a
  configuration packet and a fetch request are all accepted from that cycle on. A fetch presented earlier
  is dropped without an answer.

Reset clears MARKS_VALID and returns MODE and CHICKEN to their reset values. It drops every fill beat and
configuration packet in flight, including a running array init, without a response. It drops every fetch
in flight, so no ``dec_valid`` is given for it. The arrays keep their contents. Because MARKS_VALID is
clear, every fetch after a reset is answered stale until an array init completes.

1.3 Test
--------

``scan_en`` selects scan shift in the 16 scan chains (``scan_in[i]`` to ``scan_out[i]``) and enables every
clock gate. The chains are inserted after synthesis and their order is given by the layout database.

2 Ports
=======

Every input is captured in a register at its pin, and every output is driven straight from a register.
The ports are listed below by group and edge.

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk``
     - in
     - west
     - Clock
   * - ``rst_n``
     - in
     - west
     - Synchronous reset, active low
   * - ``fill_valid``
     - in
     - west
     - A transfer is offered
   * - ``fill_ready``
     - out
     - west
     - The block accepts a transfer this cycle (registered)
   * - ``fill_cfg``
     - in
     - west
     - The transfer is a configuration packet
   * - ``fill_beat``
     - in
     - west
     - Beat of the line (0: bytes 0 to 31, 1: bytes 32 to 63)
   * - ``fill_seq``
     - in
     - west
     - On beat 1: the next transfer is beat 0 of the next line in address order
   * - ``fill_set[6:0]``
     - in
     - west
     - Cache set of the line
   * - ``fill_way[2:0]``
     - in
     - west
     - Cache way of the line
   * - ``fill_entry[5:0]``
     - in
     - west
     - On beat 0: byte of the line at which decoding starts
   * - ``fill_data[255:0]``
     - in
     - west
     - Byte *i* of the beat at bits 8i+7 to 8i, or a configuration packet
   * - ``rsp_valid``
     - out
     - west
     - A configuration response is given this cycle
   * - ``rsp_data[15:0]``
     - out
     - west
     - Response data, 0 while ``rsp_valid`` is low
   * - ``fetch_valid``
     - in
     - west
     - A fetch request is presented
   * - ``fetch_set[6:0]``
     - in
     - west
     - Set of the fetched line
   * - ``fetch_way[2:0]``
     - in
     - west
     - Way of the fetched line (the hit way)
   * - ``fetch_offset[5:0]``
     - in
     - west
     - Fetch address within the line
   * - ``dec_valid``
     - out
     - east
     - A fetch answer is given this cycle
   * - ``dec_begin[31:0]``
     - out
     - east
     - Begin marks of the 32 window bytes
   * - ``dec_end[31:0]``
     - out
     - east
     - End marks of the window bytes
   * - ``dec_prefix[31:0]``
     - out
     - east
     - Prefix marks of the window bytes
   * - ``dec_start[19:0]``
     - out
     - east
     - Four 5-bit window positions of the first instruction starts
   * - ``dec_start_valid[3:0]``
     - out
     - east
     - Which of the four positions are valid
   * - ``dec_parity_err``
     - out
     - east
     - A window byte has bad mark parity
   * - ``dec_stale``
     - out
     - east
     - The marks of this line are not available yet
   * - ``scan_en``
     - in
     - south
     - Scan shift enable and clock-gate test enable
   * - ``scan_in[15:0]``
     - in
     - south
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - south
     - Scan chain outputs

The west edge carries 313 pins and the east edge 123. Inputs are specified as driven by a
BUFx4_ASAP7_75t_R and outputs as loaded by 5 fF.

3 Marks
=======

3.1 Byte marks
--------------

Each byte of a line has four mark bits. The begin mark is set on the first byte of an instruction and the
end mark on its last byte. The prefix mark is set on each legacy, REX, VEX or EVEX prefix byte of a marked
instruction, and every byte of a VEX or EVEX prefix counts. The parity bit is the exclusive OR of the other
three, so the four bits have even parity.

One combination is reserved as the unresolved code: begin, end and prefix all set, with parity 1. No
instruction produces it, because a prefix byte is never the last byte of an instruction. It marks a byte
that was never decoded. Every stepping writes it on the bytes ahead of a line's entry point (section 6.2),
and the B stepping also writes it where the start chain stops (section 6.4). The fetch port treats a byte
with this code as carrying no start, and its end and prefix bits mark no instruction end or prefix.

3.2 Mark word
-------------

A 16-byte quarter of a line is one 64-bit mark word. Bit *k* of each field belongs to byte *k* of the
quarter, as the following table shows.

.. list-table:: Mark word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 15:0
     - Begin marks of bytes 0 to 15
   * - 31:16
     - End marks
   * - 47:32
     - Prefix marks
   * - 63:48
     - Parity bits

A beat therefore carries 96 mark bits and 32 parity bits in two words.

3.3 Arrays
----------

Way *w* has two arrays of 256 words. E(w) holds quarters 0 and 2 of every line of the way, and O(w) holds
quarters 1 and 3. Both are addressed by {set, beat}. A fill beat writes one word to each at the same
address in one cycle, and a fetch reads both.

4 Fill channel
==============

4.1 Transfers
-------------

A transfer is accepted in every cycle in which ``fill_valid`` and ``fill_ready`` are both high at the rising
edge. ``fill_ready`` is registered, so a source sees it one cycle before it may use it. A transfer with
``fill_cfg`` low is a data beat and one with ``fill_cfg`` high is a configuration packet (section 5).

A line is two data transfers with the same set and way, beat 0 and then beat 1, with no other transfer
between them. Idle cycles between them are allowed. On beat 0, ``fill_entry`` gives the byte of the line at
which decoding starts (0 to 63). On beat 1, ``fill_seq`` high promises that the next transfer is beat 0 of
the next line in address order.

4.2 Decoding window
-------------------

Each beat is decoded with the 14 bytes that follow it, so every instruction that starts in the beat is
decoded whole, and it waits for them in the window register. Beat 0 uses bytes 0 to 13 of its beat 1, so it
is decoded only when beat 1 has arrived. A beat 1 with ``fill_seq`` high uses bytes 0 to 13 of the next line
and waits until that line's beat 0 has arrived. A beat 1 with ``fill_seq`` low is decoded with nothing past
byte 63. If a beat 1 with ``fill_seq`` high is followed by a configuration packet or by anything other than
a beat 0, it is decoded as if ``fill_seq`` were low.

Note that the marks of a line whose beat 1 carries ``fill_seq`` are not written until the next line
arrives, and until then every fetch of it is answered stale.

4.3 Chaining across lines
-------------------------

When a line's beat 1 has ``fill_seq`` high and the next line's beat 0 is decoded with CHICKEN.NO_LINE_CHAIN
clear, the next line takes the carry and the prefix carry of this line (section 6) in place of its
``fill_entry``. Otherwise every line starts at its ``fill_entry``.

The carry exists only while the two lines pass the channel back to back. A line whose last instruction runs
past byte 63 shows this at the fetch port: in its upper window the last byte with a begin mark has no end
mark at or after it. When the next line is filled on its own, its true first start depends on bytes that
the source has not decoded, and a ``fill_entry`` of 0 marks the interior of that instruction as a start.
The source should therefore send such a line again with ``fill_seq`` high, directly followed by the next
line, before fetch enters the next line. A line sent again replaces the marks of the first fill. A next
line that is entered without that refill is caught by the decoders' check of section 7.2 and filled again
from the entered byte.

4.4 Configuration applied to a beat
-----------------------------------

MODE and the CHICKEN bits are sampled for each data beat as it leaves the input register. A configuration
write accepted before a beat therefore applies to it, and one accepted after it never does.

4.5 Flow control and throughput
-------------------------------

The block keeps eight credits for data beats. A beat holds a credit from the cycle it is accepted until it
is written to its arrays. ``fill_ready`` in cycle *c* is high exactly when fewer than eight beats are held
after edge *c-1*, no array init blocks the channel (section 5.4), and the block is out of reset. With 16
calculators it is also low in cycle *c* when a beat entered the calculators at edge *c-1* and the input
register and the window register both hold a transfer after that edge.

Unless fetches delay it, a beat accepted at edge *a* is written at edge *a+7*. A beat 0, and a beat 1 with
``fill_seq``, wait for a later transfer (section 4.2) and are written at the later of *a+7* and *t+6*, where
*t* is the edge at which the transfer that completes the window is accepted. From that edge on the buffer
writes the oldest beat first. Eight credits therefore sustain one beat per cycle, which is one line every two
cycles.

With 16 calculators a beat takes the calculators for two cycles and is written one edge later, at *a+8* or
at the later of *a+8* and *t+7*, but no earlier than two edges after the edge from which the beat ahead of
it can be written. A beat 1 is therefore written at the earliest nine cycles after it is accepted, and the
channel sustains one beat every two cycles, which is one line every four.

Written beats leave a write buffer of eight entries. Each cycle the buffer writes the oldest beat whose way
is not read by a fetch in that cycle. Order is kept only within a way. A beat for a way that is read by a
fetch in every cycle waits for as long as those fetches go on, while beats for other ways are written past
it, and ``fill_ready`` falls once eight beats are held.

5 Configuration
===============

5.1 Packets
-----------

A configuration packet uses only ``fill_data``. Its fields are given below. The other ``fill_*`` inputs are
ignored for a packet.

.. list-table:: Packet fields
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Values
   * - 1:0
     - OP
     - 0 write, 1 read, 2 array init, 3 reserved
   * - 7:4
     - ADDR
     - Register address
   * - 31:16
     - WDATA
     - Write data

5.2 Responses
-------------

Every packet is answered by exactly one response, and responses come in packet order. A response is one
cycle of ``rsp_valid`` high with ``rsp_data``. For a write, ``rsp_data`` is the register's value after the
write. For a read it is the register's value. For an array init, which ignores ADDR and WDATA, it is
STATUS after the init has completed. A reserved OP, or a write or read of an unused ADDR, gives
``rsp_data`` = 0 and changes nothing. PARERR answers as section 7.4 states. A write, read or reserved packet
accepted at edge *a* executes at edge *a+1* and is answered in the cycle after it, so ``rsp_valid`` is
sampled high at edge *a+2*. With 16 calculators a packet accepted at the edge at which the beat 0 ahead of
it enters the calculators, as every packet right behind a beat 1 is, executes at *a+2* and ``rsp_valid``
is sampled high at *a+3*.

5.3 Registers
-------------

The registers are 16 bits wide. Bits not listed read 0 and ignore writes.

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 14 18 12 48

   * - ADDR
     - Name
     - Bits
     - Reset
     - Function
   * - 0
     - MODE
     - [1:0] CODE_SIZE
     - 2
     - 0: 16-bit code, 1: 32-bit, 2: 64-bit, 3: 64-bit (reads back 3)
   * - 1
     - CHICKEN
     - [0] PARITY_INJECT
     - 0
     - Beats decoded with it set have the parity bit of bytes 0 and 16 inverted, so both quarters read with a
       parity error
   * - 1
     - CHICKEN
     - [1] NO_LINE_CHAIN
     - 0
     - Every line starts at its ``fill_entry``
   * - 1
     - CHICKEN
     - [2] NO_VEX
     - 0
     - C4, C5 and 62 never start a VEX or EVEX prefix and decode as section 6.1 gives
   * - 2
     - STATUS
     - [0] MARKS_VALID
     - 0
     - Read only. Cleared by reset and when an array-init packet executes, set when the init completes
   * - 3
     - PARERR
     - [5:0]
     - 0
     - Base stepping: reads 0, writes ignored. B, C and D steppings: VALID, WAY and QUARTER of the first
       parity error (section 7.4)
   * - 3
     - PARERR
     - [13:6]
     - 0
     - Base and B steppings: read 0, writes ignored. C and D steppings: OVERFLOW and SET (section 7.4)

5.4 Array init
--------------

An array-init packet clears MARKS_VALID when it executes, which is at edge *a+1* for a packet accepted at
edge *a*, or at *a+2* where section 5.2 delays a packet with 16 calculators. From then on every fetch is
answered stale and reads no array, so beats accepted before the packet are written even to ways that
software keeps fetching. The init waits until every data beat accepted before it has been written, then
writes the zero mark word to all sixteen arrays at once at addresses 0 to 255, one address per cycle. The
zero word has good parity. After the last address the init sets MARKS_VALID at the edge that raises
``rsp_valid`` for its response. A fetch accepted at the edge at which the packet executes, or later, is
stale until MARKS_VALID is set again, and a fetch accepted in the cycle before the response reads the
arrays.

With nothing to drain, ``rsp_valid`` for an init accepted at edge *a* is sampled high at edge *a+259*,
which is one edge to execute, 256 writes and two edges for the response. Earlier beats written after edge
*a+1* move it to edge *L+258*, where *L* is the edge at which the last of them is written (section 4.5),
and at the latest to *a+266* (*a+267* with 16 calculators). A packet held behind an init executes at the
edge at which the init's ``rsp_valid`` is sampled high and, unless it is an init itself, is answered in the
next cycle. A beat 1 with ``fill_seq`` waiting for its window does not delay the packet (section 4.2).

Every fetch is stale while MARKS_VALID is clear, so the array init that follows a reset is sent by the
front end's reset sequence on the fill channel, not by code that is fetched through this block.

For an array-init packet accepted at edge *a*, ``fill_ready`` is low from edge *a+1* until the response
has been given, and can be high again in the cycle after the response. Since ``fill_ready`` is registered,
one transfer can be accepted at edge *a+1*, right behind the packet. That transfer is held at the input and
processed after the init has answered.

6 Length decoding and marks
===========================

6.1 Length rules
----------------

A length calculator at each byte offset *j* of a beat decodes the instruction that would start there. It
reports a length code (1 to 15, or 0 for more prefixes than it decodes), the number of prefix bytes it
decoded (0 to 8), and a far flag, set when a byte that decides the length lies past the data available.
The rules follow the x86 encoding as summarised in A. Fog, *The microarchitecture of Intel, AMD and VIA
CPUs*, chapter "The Pentium Pro, II and III pipeline", sections "Instruction length decoding" and
"Instruction prefixes", with the choices below where the block differs from a processor's decoder.

* Legacy prefixes are 26, 2E, 36, 3E, 64, 65, 66, 67, F0, F2 and F3. 66 overrides the operand size and 67
  the address size.
* At most four legacy prefixes are decoded. If the four bytes at *j* to *j+3* are legacy prefixes and the
  byte at *j+4* is one as well, the code is 0 with four prefix bytes.
* In 64-bit code one REX byte (40 to 4F) may follow the legacy prefixes. If the byte after it is a legacy
  prefix or another REX, the code is 0. REX.W is its bit 3.
* Without a REX, C5, C4 or 62 right after the legacy prefixes starts a VEX2, VEX3 or EVEX prefix of 2, 3 or
  4 bytes, in 64-bit code always and in 16 and 32-bit code only when bits 7:6 of the next byte are 11, and
  never while CHICKEN.NO_VEX is set. VEX2 selects map 0F. VEX3 takes its map from bits 4:0 of its second
  byte and EVEX from bits 2:0, where 1 is 0F, 2 is 0F38, 3 is 0F3A and other values decode as 0F38.
* Without VEX or EVEX, 0F selects map 0F, 0F 38 map 0F38 and 0F 3A map 0F3A, and the opcode follows.
* The operand size for the size-dependent immediates (z below) is 2 bytes in 16-bit code and 4 with 66,
  and 4 bytes in 32 and 64-bit code and 2 with 66, and 4 with REX.W in 64-bit code, whatever 66. The
  address size is 16 in 16-bit code (32 with 67), 32 in 32-bit code (16 with 67) and 64 in 64-bit code (32
  with 67).
* With 16-bit addressing, ModRM mod 00 with rm 110 and mod 10 add 2 bytes of displacement and mod 01 adds
  1. With 32 or 64-bit addressing, rm 100 with mod other than 11 adds a SIB byte, mod 00 with rm 101 or with
  SIB base 101 adds 4 bytes, mod 01 adds 1 and mod 10 adds 4.
* The length is the prefix bytes, escape bytes, opcode, ModRM, SIB, displacement and immediate. A length
  above 15 is reported as 15.

The opcode properties of each map are given in the following table.

.. list-table:: Opcode properties
   :header-rows: 1
   :widths: 12 44 44

   * - Map
     - ModRM present
     - Immediate
   * - one-byte
     - 00-03, 08-0B, 10-13, 18-1B, 20-23, 28-2B, 30-33, 38-3B, 62, 63, 69, 6B, 80-8F, C0, C1, C4-C7,
       D0-D3, D8-DF, F6, F7, FE, FF
     - 1 byte: 04, 0C, 14, 1C, 24, 2C, 34, 3C, 6A, 6B, 70-7F, 80, 82, 83, A8, B0-B7, C0, C1, C6, CD, D4,
       D5, E0-E7, EB. 2 bytes: C2, CA. 3 bytes: C8. z: 05, 0D, 15, 1D, 25, 2D, 35, 3D, 68, 69, 81, A9,
       C7, E8, E9 (E8 and E9 always 4 bytes in 64-bit code). B8-BF: z, or 8 with REX.W. A0-A3: the address
       size. 9A and EA: 2 + z. F6 and F7 with ModRM.reg 0 or 1: 1 byte and z
   * - 0F
     - all but 05-0B, 0E, 30-37, 77, 80-8F, A0-A2, A8-AA, C8-CF
     - 1 byte: 0F, 70-73, A4, AC, BA, C2, C4-C6. z: 80-8F (always 4 bytes in 64-bit code)
   * - 0F38
     - all
     - none
   * - 0F3A
     - all
     - 1 byte

VEX and EVEX opcodes follow the same table for their map. 40 to 4F are one-byte opcodes with no operand in
16 and 32-bit code. In 64-bit code, 62 that does not start an EVEX prefix (behind a REX, or with
CHICKEN.NO_VEX set) is an invalid opcode and is decoded with no ModRM and no immediate.

A byte past the available data (section 4.2) is never taken as a prefix. The far flag is set when the
prefix scan, an escape byte, the opcode, the ModRM or SIB byte, or the byte that tells VEX from LES, LDS or
BOUND lies past the available data. Displacement and immediate bytes past the line do not set it. With far
set the length code is 15.

6.2 Start chain
---------------

The carry of a beat is the distance from its first byte to the first instruction start in it, 0 to 15. A
line that is not chained starts at its ``fill_entry`` *e*. If *e* is below 32, byte *e* of beat 0 is the
first start. If *e* is 32 or more, beat 0 has no start and byte *e*-32 of beat 1 is the first start.

Bytes ahead of an entry point are written with the unresolved code (section 3.1): bytes 0 to *e*-1 of
beat 0 when *e* is below 32, and all of beat 0 and bytes 0 to *e*-33 of beat 1 when *e* is 32 or more.

From a start at *j* with length *L* the next start is *j+L*. The base stepping takes code 0 as a 16-byte
step, and a far start as a 15-byte step. The carry out of a beat is the first chain position past byte 31,
minus 32. Beat 1 takes the carry of beat 0 unless beat 0 had no start, and beat 0 takes the carry of the
previous line's beat 1 when chained (section 4.3).

6.3 Marks
---------

The marks follow from the chain. A byte that carries the unresolved code has begin, end, prefix and
parity set, and the rules below apply to the other bytes.

* Begin is set on every start.
* End is set on byte *i* below 31 when byte *i+1* is a start. End is set on byte 31 when the carry out is 0,
  unless the last start of the beat is far.
* Prefix is set on bytes *j* to *j+n-1* of a start *j* with *n* decoded prefix bytes, unless the start is
  far. The prefix bytes that run past byte 31 are passed on as the prefix carry, and the first bytes of the
  next beat are marked as prefixes up to that count when the next beat is chained.
* A far start gets its begin mark only.
* Parity is set as in section 3.1, and inverted on bytes 0 and 16 when PARITY_INJECT applies to the beat,
  unresolved bytes included.

6.4 B stepping: chain stop
--------------------------

In the B stepping, a start whose code is 0 stops the chain. Its byte and all later bytes of the beat are
written with the unresolved code (PARITY_INJECT then applies as usual), the carry out is unknown and the
prefix carry is 0. The start where the chain stops still counts as a start for the end mark of the byte
before it. A beat 1 whose carry is unknown is written unresolved in full, because the stopped
instruction can run into it, and its own carry out is unknown too. A beat 0 whose chained carry is unknown
starts at its ``fill_entry`` as an unchained line does, with the bytes ahead of the entry unresolved.

7 Fetch port
============

7.1 Requests and answers
------------------------

A fetch request is presented with ``fetch_valid`` high for one cycle. Edge *k* ends cycle *k*. A request
presented in cycle *n* is registered at edge *n* (F0) and is in F1 to F4 in cycles *n+1* to *n+4*, and
the output registers load at edge *n+4*. There is no ready signal: every
request presented while the block is out of reset is accepted, one per cycle. A request presented in cycle
*n* is answered in cycle *n+5* with ``dec_valid`` high for one cycle, and answers come in request order.
All ``dec_*`` outputs are 0 while ``dec_valid`` is low.

The window is the 32-byte aligned half of the line selected by ``fetch_offset[5]``. Bit *i* of
``dec_begin``, ``dec_end`` and ``dec_prefix`` is the mark of byte *i* of the window, so bits 0 to 15 come
from E(way) and bits 16 to 31 from O(way).

7.2 Starts and parity
---------------------

A window byte is a start when its begin mark is set and its end and prefix marks are not both set, whatever
its parity. ``dec_start[5k+4:5k]`` is the window position of the *k*-th start at or after byte
``fetch_offset[4:0]`` (*k* = 0 to 3), and ``dec_start_valid[k]`` is set when that start exists. Unused
positions are 0. ``dec_parity_err`` is set when any of the 32 window bytes has odd parity over its four mark
bits.

The marks of a line follow the chain from the line's entry or carry, which need not pass through the
byte that the decoders fetch from. A line filled from another entry, a line filled alone after an
instruction that crosses into it, a line behind a B-stepping chain stop and a line not filled since an array
init can all read without a start at a true instruction boundary, with good parity. The decoders therefore
take starts from an answer only when the byte at ``fetch_offset`` is a start. Otherwise the line must be
filled again with ``fill_entry`` equal to the fetch offset, and the fetch repeated. When the byte at
``fetch_offset`` is a start, every mark from that byte on is the one that a decode from there gives,
because the chain from a start does not depend on the bytes ahead of it.

In the B stepping the byte can stay unresolved after that refill, when the instruction there has more
prefixes than the calculators decode. That instruction is then left to the decoders, which fetch again
from its end. Bytes ahead of the entry of a refill are unresolved, so a loop that runs through such an
instruction refills its line on every pass, once for each side of the instruction. The B stepping accepts
that cost, because code with five legacy prefixes on one instruction is rare.

7.3 Stale answers
-----------------

A fetch is answered stale when MARKS_VALID is clear, or when a beat of its line (either beat, the same set
and way) has been accepted on the fill channel and not yet written to the arrays. The comparison is made
one cycle after the request is registered, against every beat from its acceptance to its write. A stale
answer has ``dec_valid`` and ``dec_stale`` high and every mark, start and parity output 0. A stale fetch
does not read the arrays, so its way stays free for the write.

The outcome of a fetch and a fill meeting on one line is therefore exact. A fetch presented in cycle *n* is
stale if a beat of its line was accepted in cycle *n* or earlier and is still unwritten at the end of cycle
*n*. Otherwise it returns the marks written by the end of cycle *n*. A fetch that is not stale wins its way
over the write buffer in the cycle after it is registered.

7.4 B and C steppings: PARERR
-----------------------------

In the B and C steppings, PARERR holds the first mark-parity error seen at the fetch port. When an answer
has ``dec_parity_err`` set and PARERR.VALID is clear, PARERR takes VALID = 1, WAY = the fetch way and
QUARTER = the quarter of the line that holds the lowest bad byte of the window. The C stepping also takes
SET = the ``fetch_set`` of that fetch. VALID stays set until a write to PARERR with WDATA bit 0 set, which
clears the register. A clear takes effect whether or not a fetch is in flight.

The fields are given in the following table. In the base and the B stepping, bits 13:6 read 0 as unlisted
bits do.

.. list-table:: PARERR fields
   :header-rows: 1
   :widths: 12 16 16 56

   * - Bits
     - Field
     - Steppings
     - Function
   * - 0
     - VALID
     - B, C, D
     - A parity error has been captured
   * - 3:1
     - WAY
     - B, C, D
     - Way of the first error
   * - 5:4
     - QUARTER
     - B, C, D
     - Quarter of the line holding the first bad byte
   * - 6
     - OVERFLOW
     - C, D
     - An error was seen while VALID was set
   * - 13:7
     - SET
     - C, D
     - Set of the first error

The whole register reads 0 while VALID is clear. A read or a write of PARERR answers with the register as
the packet found it, which is its value before the edge at which the packet executes, and a clearing write
answers 0. A write with WDATA bit 0 clear changes nothing.

The error is captured at the edge that ends F3, edge *n+3* for a fetch presented in cycle *n*, one cycle
before the answer reaches the pins. This edge is the fetch's capture edge, whether or not the error is
taken. A clear executed at that same edge wins, and the error is not captured. From the clear on, WAY,
QUARTER and SET follow the fetches again, so an error of the fetch that is in F2 at the clear's edge is
captured one edge later with its own entry. An error captured at the edge at which a packet executes
shows in a later read.

SET is captured under the rules of WAY and QUARTER, at the same edge and from the same fetch, so every read
shows one consistent entry. The following table shows the answers of reads across a clear, for an error in
a fetch presented in cycle *n* (way 5, quarter 0, set 85), an error in a fetch presented in cycle *n+4*
(way 2, quarter 2, set 42) and a clear that executes at edge *n+6*.

.. list-table:: C stepping: entry across a clear
   :header-rows: 1
   :widths: 14 46 40

   * - Edge
     - Event at the edge
     - Answer of a packet executing at the edge
   * - *n+3*
     - Error of fetch *n* captured
     - 0x0000
   * - *n+4*
     - None
     - 0x2A8B (VALID, way 5, quarter 0, set 85)
   * - *n+5*
     - None
     - 0x2A8B
   * - *n+6*
     - Clear executes
     - 0x0000 (the clearing write)
   * - *n+7*
     - Error of fetch *n+4* captured
     - 0x0000
   * - *n+8*
     - None
     - 0x1525 (VALID, way 2, quarter 2, set 42)

In the C stepping, OVERFLOW records that an error was lost. An error whose capture edge *e* finds VALID
already set, by an error captured at edge *e-1* or earlier, sets OVERFLOW at edge *e+1* unless a clear
executes at edge *e* or *e+1*. The entry keeps the first error. A single error never sets OVERFLOW, and
neither does the error that sets VALID. A clear clears OVERFLOW with VALID.

Reset clears VALID and OVERFLOW at the edge at which it acts on the control registers (section 1.2). The
fetches in flight at that edge are dropped, and their errors with them. SET, WAY and QUARTER are not reset,
but they read 0 while VALID is clear.

The following table gives the edges at which VALID and OVERFLOW are set and the first read that shows
each, by the edge at which that read executes. Errors are in fetches presented in the cycles given, VALID
is clear before cycle *n*, and the entry is that of the fetch named with VALID.

.. list-table:: C stepping: edges of VALID and OVERFLOW
   :header-rows: 1
   :widths: 26 12 10 16 12 12 12

   * - Case
     - Errors in cycles
     - Clear at edge
     - VALID set at edge
     - First read of VALID
     - OVERFLOW set at edge
     - First read of OVERFLOW
   * - One error alone
     - *n*
     - None
     - *n+3* (fetch *n*)
     - *n+4*
     - Never
     - Never
   * - Errors in two consecutive fetches
     - *n*, *n+1*
     - None
     - *n+3* (fetch *n*)
     - *n+4*
     - *n+5*
     - *n+6*
   * - Two errors far apart
     - *n*, *n+10*
     - None
     - *n+3* (fetch *n*)
     - *n+4*
     - *n+14*
     - *n+15*
   * - Clear one edge before the capture of a second error
     - *n*, *n+4*
     - *n+6*
     - *n+3* (fetch *n*), again at *n+7* (fetch *n+4*)
     - *n+4*, again *n+8*
     - Never
     - Never
   * - Clear at the capture of a second error
     - *n*, *n+4*
     - *n+7*
     - *n+3* (fetch *n*)
     - *n+4*
     - Never
     - Never
   * - Clear one edge after the capture of a second error
     - *n*, *n+4*
     - *n+8*
     - *n+3* (fetch *n*)
     - *n+4*
     - Never
     - Never
   * - Clear at the capture of a first error
     - *n*, *n+1*
     - *n+3*
     - *n+4* (fetch *n+1*)
     - *n+5*
     - Never
     - Never

A read that executes at the capture edge, or at the edge that sets OVERFLOW, answers the value before it.
The following table gives the answers of reads executing around both edges, for one error alone in fetch
*n* (captured at *n+3*) and for errors in fetches *n* and *n+1* (OVERFLOW set at *n+5*). Each answer is
seen with ``rsp_valid`` one edge after the read executes.

.. list-table:: C stepping: reads around a capture
   :header-rows: 1
   :widths: 20 40 40

   * - Read executes at
     - One error in fetch *n*
     - Errors in fetches *n* and *n+1*
   * - *n+2*
     - 0
     - 0
   * - *n+3*
     - 0 (capture edge)
     - 0 (capture edge of fetch *n*)
   * - *n+4*
     - Entry of fetch *n*
     - Entry of fetch *n*, OVERFLOW 0
   * - *n+5*
     - Entry of fetch *n*
     - Entry of fetch *n*, OVERFLOW 0 (OVERFLOW's edge)
   * - *n+6*
     - Entry of fetch *n*
     - Entry of fetch *n*, OVERFLOW 1
   * - *n+7*
     - Entry of fetch *n*
     - Entry of fetch *n*, OVERFLOW 1

The following table shows reset in mid-traffic. Errors are in the fetches presented in cycles *n*, *n+1*,
*n+6* and *n+7*, and ``rst_n`` is sampled low at edge *n+7* alone. A fetch and a read packet are presented
in cycle *n+11*, the first cycle after reset. The last column gives the answer of a read executing at the
edge.

.. list-table:: C stepping: reset in mid-traffic
   :header-rows: 1
   :widths: 14 52 34

   * - Edge
     - Event at the edge
     - Read
   * - *n+3*
     - VALID set with the entry of fetch *n*
     - 0
   * - *n+5*
     - OVERFLOW set by fetch *n+1*
     - Entry of fetch *n*, OVERFLOW 0
   * - *n+7*
     - ``rst_n`` sampled low
     - Entry of fetch *n*, OVERFLOW 1
   * - *n+8*
     - ``rst_n`` sampled high
     - Entry of fetch *n*, OVERFLOW 1
   * - *n+9*
     - Reset acts. VALID and OVERFLOW are cleared, and fetches *n+6* and *n+7* are dropped.
     - No answer, the packet is dropped
   * - *n+11*
     - The fetch and the read packet of cycle *n+11* are accepted (``fill_ready`` is high again)
     - No read executes
   * - *n+12*
     - The read executes
     - 0
   * - *n+16*
     - The fetch is answered stale (MARKS_VALID is clear) and captures nothing
     - 0

8 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one address or resource.

.. list-table:: Meeting requests
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Fetch and fill on one way in one cycle
     - The fetch reads, the fill beat waits in the write buffer. Beats for other ways are written past it.
   * - Fetch of a line in flight
     - Answered stale without reading (section 7.3)
   * - Fill to a way fetched every cycle
     - Waits while those fetches go on. Once eight beats are held ``fill_ready`` falls.
   * - Stale fetch replayed every cycle
     - It does not take the way, so the write drains and a later replay is answered fresh
   * - MODE or CHICKEN write between lines
     - Applies to every beat accepted after the packet and to none before (section 4.4)
   * - Array init against fills
     - Beats accepted before the packet are written first and then cleared by the init. The one transfer
       accepted right behind the packet is held and processed after the response.
   * - Array init against fetches
     - Every fetch accepted from the edge at which the packet executes until the response is answered stale
       and reads nothing, so the init never waits for a fetched way (section 5.4)
   * - Line sent directly behind an array init
     - Its beat 0 is the transfer held behind the packet. Beat 1 is accepted after the response, and the
       line is written after the init
   * - Fetch at a byte that is not a start, or is unresolved
     - The answer's starts skip the unresolved bytes. The decoders refill the line from that offset
       (section 7.2)
   * - PARERR error while VALID is set
     - The entry keeps the first error. In the C stepping the error sets OVERFLOW one edge after its
       capture edge (section 7.4)
   * - PARERR clear at the edge of an error capture
     - The clear wins and the error is not captured. In the C stepping it sets no OVERFLOW, and OVERFLOW
       is cleared with VALID. The next fetch's error is captured with its own way, quarter and set
       (section 7.4)
   * - PARERR error in the fetch right behind a clear
     - Captured one edge after the clear as a new first error, with the entry of that fetch. OVERFLOW
       stays clear.
   * - PARERR clear at the edge at which OVERFLOW would be set
     - The clear wins. VALID and OVERFLOW are clear after it, and the error is not recorded.
   * - PARERR read at the edge at which VALID is captured
     - The read answers the value before the capture. A read executing one edge later shows the entry.
   * - PARERR read at the edge at which OVERFLOW is set
     - The read answers OVERFLOW = 0. A read executing one edge later shows OVERFLOW = 1.
   * - Reset against a held PARERR error
     - VALID and OVERFLOW are cleared at the edge at which reset acts, and the errors of fetches in flight
       are dropped. The register reads 0 until a new error is captured, which needs an array init first.
   * - Reset in mid-traffic
     - Section 1.2. Beats and packets in flight are dropped, fetches in flight get no answer, MARKS_VALID is
       cleared and the arrays keep their contents
   * - First cycle after reset
     - A fill transfer, a packet and a fetch presented in the first cycle with ``fill_ready`` high are
       accepted. The fetch is answered stale.
   * - Two packets
     - Executed and answered in order, one response each
   * - Parity-error injection
     - Windows written with PARITY_INJECT report ``dec_parity_err``. Others do not.
