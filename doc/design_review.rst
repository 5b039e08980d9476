=============================
Sandnes-ILD design review
=============================

The plan was reviewed against the requirements by working concrete cases through it: ordinary operation,
limits and mode changes, and budgets. Each row below gives the failing case, its severity, the fix now in
the plan and ``doc/interface.rst`` (or the reason for none), and the test or run that covers it. Bench runs
are named by their plusargs in ``designs/sandnes_ild.json``.

1 Findings
==========

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - Line (set 9, way 2) has beat 1 at the head of the write buffer. A fetch (set 9, way 2, offset 40)
       reads the old quarters 2 and 3, beat 1 is written one cycle later, and a compare made in F3 finds
       nothing in flight, so the decoders get old marks with good parity.
     - high
     - The compare is made in F1 against every beat from acceptance to its write, and carried to F4
       (interface 7.3).
     - ``test=stale``
   * - 2
     - A stale fetch replayed every cycle wins its way every cycle, so its write never drains. With
       in-order draining, a head beat for a way fetched every cycle blocks fills to idle ways, and array
       init never starts.
     - high
     - A stale fetch does not read, so its way stays free. The buffer writes the oldest beat whose way is
       free and keeps order only within a way. The wait of a fill to a way fetched every cycle is stated
       (interface 4.5 and 8).
     - ``test=stale`` (fill rate with one way fetched every cycle, stale replay until fresh)
   * - 3
     - Line L is accepted in cycles 10 and 11 and reset falls in cycle 12. L never reaches the arrays, a
       later fetch of L gets old marks with no flag, packets in flight are never answered, and fetches right
       after reset vanish without a sign.
     - high
     - Synchronous reset with a fixed two-cycle latency. Reset clears MARKS_VALID, so every fetch is stale
       until an array init. Dropped packets and fetches are specified. The block is out of reset from the
       first cycle with ``fill_ready`` high (interface 1.2).
     - ``test=reset``
   * - 4
     - With one beat a cycle and stages that do not stall, a four-beat buffer whose head way is fetched
       every cycle overflows, or, held by credits, sustains one line every four cycles.
     - high
     - Eight credits cover a beat's seven cycles from acceptance to write plus the registered
       ``fill_ready`` (interface 4.5).
     - ``test=workload`` (``fill_cycles_per_line``, goal 2.0) and ``test=stale`` (no beat lost with the
       head blocked)
   * - 5
     - A spare flip-flop on a leaf gated by the fetch stage sees no edge for a PARERR clear sent with no fetch
       in flight. The stop needs about 35 cells in the loop and 200 to 250 in all.
     - medium
     - Spare flip-flops on ungated leaves, at least 300 spares over the resolver and P5, the change counted
       gate by gate, and a trial ECO on the first routed base before the spare map is frozen (plan 6.2, 7).
     - Trial ECO run, and ``test=parity`` with ``+stepping=b``
   * - 6
     - In 64-bit code, byte 63 of line k is C7 and line k+1 begins 45 F8 01 00 00 00 8B 45 F8. The length
       needs the ModRM byte, the carry is lost, and line k+1 marks bytes 0, 2 and 4 wrongly.
     - high
     - ``fill_seq`` on beat 1 makes the next line take the carry, and beat 1 waits for the next line's
       first 14 bytes (interface 4.2, 4.3).
     - Model test and ``lines_directed.hex``, run by ``test=directed``
   * - 7
     - A MODE write to 64-bit takes effect in P2 while the next line's beat 0 (48 89 E5) is predecoded in P1
       in 32-bit mode, so 48 is taken as an opcode.
     - medium
     - MODE and CHICKEN are attached to each beat as it leaves P0 and travel with it (interface 4.4).
     - ``test=config`` (MODE write between two lines starting 48 89 E5)
   * - 8
     - From byte 31, F3 48 0F B8 C1 and B8 48 0F B8 C1 both give carry 4 and the same beat-1 bytes, but
       byte 32 is a prefix only in the first.
     - medium
     - The prefix bytes of the last instruction that run into the next beat are passed on beside the carry,
       outside the loop (interface 6.3).
     - Model test and ``lines_directed.hex``
   * - 9
     - Counted with the arrays, the planned core is 74.7% utilized.
     - high
     - Not adopted as stated. At 53% with the arrays counted, the arrays could hold less than half the
       outline for any logic, which the requirements rule out. Utilization is defined as cells over the
       core outside the arrays, and the channels and east band take the write buffer, P5 and the fetch back
       end so that every band starts near the average (plan 5.1, 5.2).
     - The floorplan check reports utilization by this definition and the density of each band
   * - 10
     - Rows shorter than 14 um beside macros were blocked, a rule from another kit, which removed every row
       in the channels and the east band.
     - high
     - Rows there are kept and tapped. The arrays are clocked about 50 ps ahead of their drivers so that hold
       needs few buffers (plan 3, 5.2).
     - Sign-off placement and tap checks, hold at FF with the hold-buffer count
   * - 11
     - Full 16-entry tables at every node of a five-level prefix take 41,000 to 56,000 cells.
     - medium
     - Only reachable rows are built (plan 2.2), and cells are budgeted by unit.
     - First synthesis report by unit
   * - 12
     - 128 mark and 32 parity bits crossing the arrays do not fit two 64-bit words.
     - medium
     - 96 mark and 32 parity bits per beat (interface 3.2).
     - The bench's check of written marks through the fetch port
   * - 13
     - A line whose ``fill_entry`` is 32 or more gives beat 1 a first start between 0 and 31, outside the
       sixteen carry rows of the resolver table.
     - medium
     - Beat 1 then starts at its own entry point, selected from the entry row as for beat 0 (interface
       6.2).
     - ``lines_directed.hex`` entries 32, 33 and 63
   * - 14
     - A beat 1 without ``fill_seq`` ends in an instruction whose ModRM byte lies past the line. Its length
       is unknown, and a guessed length could place a start inside the beat.
     - medium
     - The calculator reports far, the start gets its begin mark only, and the chain leaves the beat
       (interface 6.1, 6.3).
     - ``lines_directed.hex`` far cases
   * - 15
     - ``fill_ready`` is registered, so one more transfer can be accepted right behind an array-init packet,
       which must not be written before the init clears the arrays.
     - medium
     - That transfer is held at the input until the init has answered (interface 5.4).
     - ``test=config``
   * - 16
     - A beat 1 with ``fill_seq`` waits for the next line. If the source never sends it, the line stays
       stale.
     - low
     - No change. The promise of ``fill_seq`` is the source's, and the wait is stated (interface 4.2). A
       packet after the beat releases it.
     - ``test=random`` (groups end without ``fill_seq``)

2 Second review
===============

A second reading of the plan against the requirements worked the cases below through it. Each was then
shown, or shown not to occur, by the test or check in the last column on the design as it stands.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 17
     - A branch to byte 12 misses and the line is filled with ``fill_entry`` 12, although bytes 4 and 8
       also start instructions. Bytes 0 to 11 get plain marks, the same as instruction interior, so a later
       branch to byte 4 reads good parity and a first start of 12.
     - high
     - Bytes ahead of an applied entry carry the unresolved code in both steppings, and a fetch whose offset
       byte carries it must refill the line from that offset (interface 3.1, 6.2, 7.2). The base RTL
       failed the case before the fix.
     - ``test=directed`` (entries 12 and 40, fetches ahead of the entry), model tests and ``lines_directed.hex``
   * - 18
     - An array-init packet is followed directly by beat 0 of a line, accepted under the registered
       ``fill_ready``. If init waits for an empty pipeline, beat 0 waits for beat 1, which cannot be
       accepted, and the channel deadlocks.
     - high
     - Already handled by finding 15: the transfer behind the packet is held at the input, and init waits
       only for the beats accepted before the packet (interface 5.4). The design passed the case unchanged.
     - ``test=config`` (init with a line right behind it, alone and after a write)
   * - 19
     - Line L ends in an instruction whose ModRM byte lies in L+1, and L+1 is filled on its own. No carry
       is known for L+1, and a ``fill_entry`` of 0 marks that ModRM byte as a start with good parity.
     - high
     - The source must refill L with ``fill_seq``, directly followed by L+1, before fetch enters L+1. The
       crossing is visible at the fetch port as a last begin mark without an end (interface 4.3). The
       design needed no change, since a refill replaces the marks.
     - ``test=directed`` (line crossing byte 63, refilled with ``fill_seq``), model tests
   * - 20
     - With MARKS_VALID set, software sends an array init and polls for its response in a loop fetched
       every cycle from way 3, while a beat for way 3 waits in the buffer. The beat never drains, so the
       init never starts and the response never comes.
     - high
     - MARKS_VALID is cleared when the packet executes, so every fetch is stale and reads nothing until
       the response, and the drain and the init proceed (interface 5.4). The RTL failed the case before
       the fix.
     - ``test=config`` (init under fetches of way 3 every cycle, answered within 274 cycles)
   * - 21
     - In the B stepping, a chain stop at byte 20 of beat 0 leaves beat 1 without a carry. Starting beat
       1 at byte 32 or at ``fill_entry`` marks the interior of the stopped instruction, which ends at byte
       34, and can pass a wrong carry on.
     - medium
     - A beat 1 without a carry is written unresolved in full and its carry out is unknown, so a chained
       next line restarts at its entry (interface 6.4). The B patch already did this, and the reference
       model follows it.
     - Model tests, ``lines_directed.hex`` chain-stop groups, ``test=directed`` with ``+stepping=b``

3 Third review
==============

A third reading, of the changes that the second review and the B stepping's timing brought, worked the
cases below through the plan, the specification and the RTL. Cases that held are not listed.

.. list-table:: Findings of the third review
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 22
     - B stepping. Line L ends in ``66 66 66 66 66 0F`` at bytes 58 to 63, an instruction that ends at byte
       1 of L+1. The chain stops at 58, so L shows no crossing, and L+1, chained or filled alone from
       byte 0, restarts at byte 0. A fetch of L+1 at its true start, byte 2, reads good parity and starts
       at 7, 8, 9 and 10.
     - high
     - The decoders take starts only when the byte at the fetch offset is a start, and otherwise refill
       from that offset (interface 7.2). Byte 2 has no begin mark, so the line is refilled from it. A
       chained beat 0 behind a stop keeps the plan's restart at its entry.
     - ``test=directed`` (refill from a true start that reads no start), model tests of the restart behind a stop
   * - 23
     - An array init at run time writes the zero mark word, so a line that the cache still holds reads
       no start and good parity after the init, and the refill rule for unresolved bytes never applies.
     - high
     - The same check of the fetch offset catches it, since no byte is a start. The init keeps the zero
       word of the plan (interface 5.4, 7.2).
     - ``test=directed`` (an initialized line reads no start at the offset)
   * - 24
     - Line L ends in ``B8 11 22 33`` at byte 60 and crosses into L+1, which was prefetched alone from
       byte 0. A branch to byte 1 of L+1 reads starts 2, 3, 4 and 5 with nothing flagged, and the
       crossing shows only in a window of L that is never fetched.
     - medium
     - The check of the fetch offset (interface 7.2). The refill of L with ``fill_seq`` stays the way to
       avoid the round trip (interface 4.3).
     - ``test=directed`` (line filled alone behind a crossing call, refilled from byte 2)
   * - 25
     - B stepping. PARERR is set, and a clearing write executes at the edge where another fetch's error
       would be captured. The way registers stay held at that edge, so the error of the fetch behind it
       is recorded with the old WAY and QUARTER[1].
     - medium
     - The hold of WAY and QUARTER is released by a clear (``eco/b_stepping.patch``, and the respin's
       map builds the same gate) (interface 7.4).
     - ``test=parity`` with ``+stepping=b`` (clears and reads around a capture), respin map check
   * - 26
     - B stepping. A loop runs through an instruction with five legacy prefixes. A refill from one side of
       it leaves the other side unresolved, so every pass refills the line two or three times.
     - medium
     - No change. The cost is stated (interface 7.2). The arrays have no partial write, and such code is
       rare.
     - None, stated in the specification
   * - 27
     - B stepping. A PARERR read or a non-clearing write executes at the edge of an error capture, and
       the specification did not say whether the answer shows that error.
     - low
     - The answer shows the register as the packet found it, and the error shows in a later read
       (interface 7.4).
     - ``test=parity`` with ``+stepping=b``
   * - 28
     - After reset every fetch is stale until an array init, so an init that software would send from
       code fetched through the block can never be reached.
     - low
     - The init after reset is sent by the front end's reset sequence on the fill channel (interface
       5.4).
     - None, stated in the specification

4 Floorplan review
==================

The 1.3:1 floorplan with the arrays in three rows (``runs/r12_three_rows.rst``) changes the plan, so it
was reviewed again, on its first routed run, before it went through the full flow. The review worked
through cell area and pins against the outline, bands and channels, the tracks of the channels and bands
against the nets that cross them, the wire lengths of the P4 loop and the fetch path, and spare coverage
for the respin. The cases that showed no fault are the outline (19,319 um2, 1.30:1), the tracks (at most
121 of 163 M3 and 79 of 91 M7 tracks in the busiest channel row, no overflow), the fetch stages (each keeps
at least 145 ps at SS), spare reach (every type within 9.3 um of every logic cell), keep-outs and taps,
clock reach to the corner arrays, and the routes of the 172 west pins that face an array. Sign-off runs
are named as in ``runs/runs.rst``.

.. list-table:: Floorplan findings
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 29
     - The respin's map fails its next-state check on the first routed run: 14 of 4,101 registers of the
       write buffer differ. Repair at the tree stage had rebuilt two mark-force gates into the logic in
       front of them (cells ``remap*``), and placement had removed a third.
     - high
     - The row pick and mark force cells are kept as synthesized from placement on, and their nets may
       still be buffered (``flow/place.tcl``, commit 4a03553).
     - ``make eco`` map check, ``make eco-equivalence``, run ``full_b5``
   * - 30
     - The mark force now lies in a 30 x 30 um area with 25 or 26 spares of each type within 15 um, where
       the old floorplan had 61 to 63. The respin leaves 206 new nets longer than 60 um (163 before).
     - medium
     - No change. The respin routes clean and meets setup and hold, so the longer nets cost margin only.
     - run ``full_b5`` (setup and hold)
   * - 31
     - The P4 loop's worst path (``carry_q[0]`` to ``carry_q[1]``) has 371 ps at SS against 485 ps, and
       P3 to ``p4_start_q`` 201 ps against 292 ps, because the resolver spreads over the pocket, both
       bands and the channels.
     - medium
     - No change. The loop keeps over 200 ps at SS, and the respin's stop gates ahead of the row pick are
       timed in the respin's sign-off.
     - runs ``full5``, ``full_b5`` (setup)
   * - 32
     - 172 of 313 west pins, 102 of 123 east pins and 30 of 33 south pins face an array. 81 decoder
       outputs stand more than 20 um from their F4 register (at most 110.8 um, 24.3 um before), and the
       slack from ``fill_valid`` falls from 163 to 87 ps.
     - medium
     - No change. Moving every west pin beside the pocket cost 73 ps at placement (r12), and the port
       budgets are met with margin.
     - run ``full5`` (setup, port skew)
   * - 33
     - The rows of the west channel are 88% and 92% full after routing, because the length unit and the
       fill front spill into it, so the reserve for hold buffers at the array inputs is used.
     - medium
     - No change. The array inputs need no hold buffers (array clock taps), and the channel routes
       clean.
     - ``runs/r13_hold_classes.rst`` (array class 0), router violations 0
   * - 34
     - The comment on the F2 way select in ``rtl/ild_fetch.sv`` says that ways 0 to 3 and 4 to 7 sit in
       separate column pairs, which no longer holds. Each half of the select now spans two pairs.
     - low
     - The comment now says that the ways are selected in two halves, without a placement (release
       1.0.1, finding 41). The synthesized netlist is unchanged.
     - sha256 of ``build/sandnes_ild/synth/sandnes_ild.v`` before and after (``runs/r16_release_101.rst``)
   * - 35
     - One tree net fed 8 of the 16 array clock taps over 281 um of wire, and the tap of ``e0`` missed
       its target by 7.2 ps against the 4 ps tolerance.
     - low
     - A tree net feeds at most three taps (``flow/cts.tcl``, commit 4a03553). Four arrays then find no
       near net at their target, and land 7 to 27 ps late (leads of 25 to 65 ps at SS, where they were
       51 to 61 ps), but none of them needs a hold buffer.
     - ``build/sandnes_ild/cts/array_taps.rpt``, array class of ``runs/r13_hold_classes.rst``
   * - 36
     - The placement's density figures kept the names of the old columns, and the floorplan's field
       density of 59.1% hides a starting row density of 64.1%.
     - low
     - The spans are numbered west to east, and the floorplan reports the row density (commit 4a03553).
     - Floorplan and placement logs
   * - 37
     - The grid generator removes one M5 to M8 via stack on VSS in the west channel, at (21.90, 112.23),
       just below arrays ``e0`` and ``o0``.
     - low
     - No change. The stack is one of many on that rail.
     - run ``full5`` (IR drop)

5 Release review
================

The hand-off of release 1.0 was rebuilt from a clean checkout and read as chip integration receives it.
The review found the faults below. None of them changes the layout, and release 1.0.1 fixes each.

.. list-table:: Findings of the release review
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 38
     - The hand-off SDC files are the project's constraints as written. They source the sign-off
       command's SDC helper and call ``at_mean_arrival``, which chip integration has neither of, and
       which needs this layout's clock tree in the session.
     - medium
     - ``make handoff`` and ``make eco-handoff`` write the hand-off SDC of each grade and mode
       (``flow/handoff_sdc.tcl``) with every port delay counted from one named ``-reference_pin``, the
       clock pin of the register nearest the mean arrival at SS, TT and FF together (within 0.6 ps), and
       a header naming the stepping, grade, mode and the routed DEF's sha256.
     - ``make check-handoff-sdc`` (a clean STA session with the kit's Liberty, the hand-off netlist
       and SPEF), which fails on five broken copies in ``make check-handoff-sdc-selftest``
   * - 39
     - The README's 96.3 mW cannot be scaled to 96 instances or moved to the real memory, because the
       share of the arrays is not given. 48 mW is the allowance of 3 mW an array, 34.5 mW the array
       view's clock-pin energy (charged on every edge, since the view has no condition on ``ce_in``) and
       11.5 mW the logic.
     - low
     - The release notes (``doc/release_notes.rst`` sections 4.4 and 5.2, formerly the README) and
       ``doc/integration.rst`` give the split by cell class from the
       sign-off's power folder of the named run. ``make power-split`` prints it and fails where the
       classes and the allowance do not add up to the sign-off figure.
     - ``make power-split`` on runs ``full5`` and ``r101_base``
   * - 40
     - At the README's size the routed picture shows only wires. The three rows of arrays, the pocket of
       the length unit, the channels and the pin edges cannot be told apart.
     - low
     - ``doc/plan.rst`` section 5.2 (the README until release 1.3) shows ``doc/floorplan.png`` (``make
       floorplan-picture``): array outlines, placed cells
       with the length unit marked, and the pins, without wires. The routed picture stays in
       ``doc/layout.png``.
     - ``doc/floorplan.png``
   * - 41
     - Finding 34 left the comment on the F2 way select in ``rtl/ild_fetch.sv``, which names column pairs
       that the 1.3:1 floorplan no longer has.
     - low
     - The comment is corrected. The netlist synthesized from the new RTL has the same sha256 as the
       release's (169517b5...).
     - ``runs/r16_release_101.rst``
   * - 42
     - The README's DRC row says "none" without saying that the sign-off deck ran on a sample of the
       die's windows.
     - low
     - The row states that the deck ran on 42 of the die's 208 windows, as sign-off does for a die of more
       than 36 windows (now in ``doc/release_notes.rst`` section 4.2).
     - sign-off drc of ``r101_base``
   * - 43
     - ``.ci/run`` required ``yosys`` and ``openroad``, which the test command does not call, and not the
       synthesis, layout and equivalence tools, which it does.
     - low
     - ``make ci`` begins with ``make check-tools``, which names every command it runs, the tools from
       ``tools/tools.mk``. It stops on the first one missing.
     - ``make check-tools SIGNOFF=missing`` fails with ``missing tool: missing``


6 Review of the 900 MHz grade
=============================

Release 1.1 changes no RTL, no floorplan arrangement and no clock structure, but it lays the base out for
the 900 MHz constraints, which changes the netlist and the outline, and it adds a setup reserve for the
respin. A reviewer who had no part in the change read the requirements, the change and its first results
(variant ``g900c`` of ``runs/r18_grade_900.rst``) and worked the cases below. The cases that held are that
no slack item of the 900 MHz run is better than the same item at 800 MHz (setup, output setup, clock-gate
enables, pulse width, the arrays' minimum period), that hold does not depend on the period (no multicycle,
false path, maximum delay or negative edge, minimum port delays 0 at both grades), the port-register skew
(38.0 ps against 55.5 ps), the 38 ps in ``flow/respin_reserve.tcl`` (the setup uncertainty of both grades),
that the reserve reaches no hand-off view, spare coverage (906 spares, 3.0%, worst 9.05 um at placement), the SLVT share
and the respin's layer XOR.

.. list-table:: Findings of the review of the 900 MHz grade
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 44
     - No sign-off configuration passed on the first 1.1 layouts. The 800 MHz run failed its record check
       on the new figures, the 900 MHz run failed power and IR (finding 45), and the B stepping had only a
       slack run at 900 MHz.
     - high
     - The four configurations are run on the release layout, each with ``--record`` once, and then by
       ``make signoff`` from a clean checkout.
     - runs ``sandnes_ild``, ``sandnes_ild_900``, ``sandnes_ild_b``, ``sandnes_ild_b_900``
       (``runs/r18_grade_900.rst``)
   * - 45
     - The 900 MHz workload ran its clock at 1.25 ns, so sign-off's power check refused it. With the
       bench's ``+period_ns=1.111`` and a time precision of 1 ps, the half period rounds and the clock runs
       at 1.112 ns.
     - medium
     - The 900 MHz configurations pass ``period_ns=1.111`` to the workload, and the bench's time precision
       is 100 fs (``designs/*.json``), so the half period is exact.
     - power check (item ``period/clk``) of ``sandnes_ild_900`` and ``sandnes_ild_b_900``
   * - 46
     - The IR drop at 900 MHz activity had not been run.
     - medium
     - Run by the 900 MHz configurations, with the 3 mW an array that the 900 MHz limits state.
     - ir check of ``sandnes_ild_900`` and ``sandnes_ild_b_900``
   * - 47
     - The first reserve of 60 ps at ``u_config.rsp_data_q`` never bound after routing (the base had
       +245.7 ps there), and the respin costs 160 to 200 ps at that endpoint, not the 50 ps of one AO22. The
       gain of the respin from +12.6 to +55.1 ps came from a different tree and route, not from the reserve.
     - medium
     - The reserve is 220 ps, sized from the measured cost (variant ``g900d``, the release). The base then
       has +308.2 ps there and the respin +112.2 ps, and the respin's worst endpoint is a base calculator.
     - ``eco/README.rst`` section 7, run ``sandnes_ild_b_900``
   * - 48
     - The outline follows the netlist. 4.6 um2 more cell area would widen the core by one site and take
       the die to 19,403 um2, over the die-area goal, and CI checked only the utilization.
     - medium
     - The outline of release 1.1 is frozen in ``flow/floorplan.tcl``, which stops on a netlist that needs
       more at 53%, and ``make check-floorplan`` holds the die to the goal of the limits file.
     - floorplan stopped at a target of 52% (scratch copy), check-floorplan failed against a goal of
       19,000 um2, ``make ci``
   * - 49
     - The tree's flip-flop skew is 58.5 ps at SS after routing, above 5% of the 900 MHz period (55.5 ps),
       which ``doc/plan.rst`` section 3 named as the reason for its 62.5 ps budget.
     - medium
     - No change of the tree. The 62.5 ps budget stays for the whole tree, as the 900 MHz work set it, and
       sign-off's 5% bound applies to the port registers, which are within it at both grades. Section 3 of
       the plan now says so.
     - ``make check-clock-skew MAX_SKEW_PS=62.5``, sign-off clocks at 900 MHz
   * - 50
     - The integration notes and the README still gave release 1.0.1, its outline, its hold margin and the
       900 MHz read-back of the old layout.
     - medium
     - Both give release 1.1, its outline and figures, and the difference between the read-back of the
       hand-off SPEF and sign-off's hold.
     - ``doc/integration.rst``, README section 1
   * - 51
     - On ``g900c`` the hold slack fell from 8.8 to 6.9 ps, on one scan input path (``scan_in[12]`` to a
       write-buffer flop's SI), with 8.7 ps inside the block.
     - low
     - No change. On the release layout the worst hold is an internal scan path, +8.7 ps (base) and +8.9 ps (B stepping) at both grades.
     - hold of the four runs
   * - 52
     - A project script wrote ``runs/signoff.csv`` from any run, the record that sign-off's record check
       compares.
     - low
     - Removed before it was committed. The record is written by ``signoff run --record``.
     - record check of the four runs
   * - 53
     - CI no longer timed the 800 MHz constraints early, and ``designs/*.json`` still named them as the
       flow's SDC.
     - low
     - CI runs the early sign-off of the placed base at both grades, and the design files name the 900 MHz
       constraints that the flow uses.
     - ``make ci``
   * - 54
     - ``make -j 2`` starts no further sign-off run once one fails, so some verdicts would be missing.
     - low
     - ``make signoff`` runs the four configurations with ``-k``.
     - ``make signoff``

7 Review of release 1.1
=======================

Release 1.1 was read as chip integration reads a delivered block: the four configurations end in
``SIGNOFF PASS``, the clean build is recorded, and the pending list is empty. One finding was left that
needs no new layout; release 1.1.1 answers it with the testbench alone, and the RTL and both layouts are
those of release 1.1. The cases below were worked on the RTL of both steppings in sign-off's function
checks (runs ``f16b_base`` and ``f16b_b``, ``--only lock,design,bench,coverage,mutants``) and in the
project's own runs (``make bench-monitor``, ``make bench-mutants``).

.. list-table:: Findings of the review of release 1.1
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 55
     - A line in flight at a reset was not checked to be dropped. In the B stepping's copy of the RTL the
       control mutant ``rst_n`` stuck at 1 in the logic of ``p1_valid_q`` (``rtl/ild_length_unit.sv``
       line 211) survived every B run up to release 1.1 (``full_b5``, ``r101_b``, ``sandnes_ild_b``,
       ``sandnes_ild_b_900``, 19 of 20 control mutants). The base draws the same mutant (number 95), and
       there the old ``reset`` run caught it in every run, since the base's lines and so its random pulses
       differ. Under the mutant a
       window taken at the edge at which a one-cycle reset acts (edge *r* = *k*\ +2) goes on through the
       length unit: its beat is written to two arrays at edge *r*\ +5, and that write gives back a credit
       that the beat never held after the reset, so the credit count wraps and ``fill_ready`` stays low
       until the next reset. Section 1.2 of the interface drops every such transfer. The bench's pulses in
       mid-traffic were each followed by an array init, which overwrites what a dropped beat wrote, and no
       check looked at the array writes between the reset and the init, or at the credits after it. The
       old ``reset`` run meets the case only when a random pulse lands on a taken window: it did in the
       base's sign-off runs and in the project's simulator on the B stepping (``make bench-mutant
       BENCH_TEST=reset BENCH_STEPPING=b``, a fill stall after 20,000 cycles), and never in the B stepping's
       sign-off runs.
     - medium
     - No RTL change: the RTL resets ``p1_valid_q``. New run ``test=reset_flight`` in both steppings'
       design files (``tb/sandnes_ild_tb.sv``). Its 38 cases time the reset to act *d* edges after the
       acceptance of an anchor beat: a line without ``fill_seq`` from *d* = -1 to 8 (each beat in P0, P1 to
       P5, the write buffer and written), a beat 1 with ``fill_seq`` waiting for a successor, a beat 0
       waiting for its beat 1, four chained lines back to back, and a line held in the write buffer by a
       fetch of its way in every cycle, each with a pulse of one and of three cycles. At the ports: no
       answer to a fetch one cycle before the block is out of reset, a stale answer in its first cycle,
       the first transfer accepted in that cycle, eight beats accepted in eight cycles after each case,
       and, in every fourth case, an array init ahead of the first line and that line's marks fetched and
       compared. With the write monitor (``tb/ild_tb_array_monitor.sv``, ``+write_monitor``) an assertion
       on every array's write enable locks writes from edge *r*\ +1 until the first beat accepted after the
       reset can be written, or an init is accepted, in every run; and in ``reset_flight`` the writes after
       edge *r* must be exactly the first line's two beats, each one word to two arrays at {set, beat} with
       the marks of a line decoded from its own ``fill_entry`` (no chain carry from a dropped line), behind
       the init's 256 zero writes where the init comes first.
     - sign-off mutants: mutant 95 of the B draw caught by ``test=reset_flight,stepping=b``, 20 of 20
       control mutants in both steppings (``f16b_b``, ``f16b_base`` and the release runs);
       ``make bench-mutants``: the copy with the mutant (``tests/cases/mutants/``) fails
       ``reset_flight`` in both steppings, with the monitor (write lock) and without it (credits), and the
       unmutated copy passes
   * - 56
     - Sign-off's bench may not reach inside the design: with the write monitor bound to the arrays, its
       design check failed (item ``bench/inside``, run ``f16_base``). The write enables are therefore not
       watched in sign-off's runs, and the chain carry after a reset, which no port shows before the next
       array init clears every array, is checked only in the project's own runs.
     - low
     - Sign-off's design files list the bench without the monitor, and the same runs check the ports there.
       ``make bench-monitor`` runs every run of the design file with the monitor in the project's
       simulator (four states, the overwriting array model ``tests/fakeram_256x64.v``), for each stepping,
       and ``make ci`` runs it.
     - ``make bench-monitor BENCH_STEPPING=a`` and ``b``, ``make ci``

8 Review of the array clock gating
==================================

Release 1.2 gates the arrays' clock by way (``doc/plan.rst`` section 3.2). The change was reviewed against
the requirements and the plan, with the built RTL, flow scripts and run records read for facts. The cases
worked without a fault were a fetch and a drain in one cycle (same and different ways), a beat that
arrives and drains, a stale fetch, array init, a configuration packet, a reset in mid-traffic and the
first access after it, scan shift and capture, the B stepping's patch, gate-enable setup and hold at both
grades, the skew budget, IR drop and spare coverage. Two faults were shown, and the review of release 1.1.1
left one low item, row 59. Figures come from record ``runs/r21_release_12.rst``.

.. list-table:: Findings of the review of the array clock gating
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 57
     - Gates and enable logic over the frozen outline. The release 1.1 scan netlist is 3,676 um2, and the
       floorplan's refit of a 1.3:1 outline at 53% stays at 2,190 sites only up to about 3,681 um2.
       Sixteen ICGx1 cells (4.2 um2) and 100 to 130 cells of enable logic (8 to 12 um2) bring it to about
       3,690 um2: the refit needs 2,192 sites and the floorplan stops, or a grown outline gives
       19,412 um2, over the die-area goal of 19,400 um2.
     - high
     - One gate per way, eight in all (E(w) and O(w) are always accessed together), with the fetch term
       from the F0 way decode that ``ild_fetch`` already has. At the frozen outline the floorplan tests
       the plan's own utilization, the scan netlist at most 53.0% of the core outside the arrays
       (3,691.1 um2), in place of the refit (``flow/floorplan.tcl``), and ``make check-floorplan`` holds
       the floorplan to 52% to 53%.
     - First synthesis: the gating adds 10.3 um2 in the units it touches, of which 2.1 um2 are the eight
       ICGx1 and the rest enable logic, and the scan netlist takes 3,681.6 um2 (52.86%); the die stays
       19,394.6 um2 (sign-off goals). ``make faulty-floorplan``: with 200 unconnected BUFx2 added
       (3,696.1 um2, 53.07%) the floorplan stops
   * - 58
     - A gate cell cannot drive the array clock pins, and the 50 ps lead is lost behind it. An array clock
       pin is 25 fF, and an ICGx1 into one pin with 3 fF of wire gives 203 ps and a 399 ps transition at
       SS, over the arrays' 227 ps limit. The registers' mean arrival is about 221 ps, so the gate's clock
       pin would need an arrival of -32 ps to keep the pins 50 ps ahead. The tree script reconnected each
       array pin to an ungated tap, which would take the gate out of the path.
     - medium
     - The tree is built with the gates' clock pins off the clock net. Each gate drives its two pins
       through a clock buffer placed between them, and is swapped to an LVT ICGx2, since gate and buffer
       must fit between the root of the tree and the arrays' edge. The gate's clock pin is tapped from the
       tree net, and the buffer sized, that puts the arrays about 50 ps ahead of their registers. The
       targets are taken again after each round, because gates on the upper nets load them and move the
       registers (``flow/cts.tcl``). The enable path is timed against the gate's own edge.
     - Sign-off electrical and clocks at both grades in both steppings (worst clock slew 33.1 ps at TT);
       ``make check-clock-skew`` on the routed base with sign-off's SS parasitics lists each array's lead,
       51.6 to 61.5 ps, and a flip-flop skew of 30.9 ps against the 62.5 ps budget; hold repair added 989
       buffers, against 1,426 in release 1.0; ``make endpoints``: the gate enables meet setup at 900 MHz
       by 320.3 ps (base) and 312.6 ps (B stepping)
   * - 59
     - The bench's mode for the kit's array model, which ORs writes (``+array_or_writes``), was in no make
       target and was never run, so nothing showed that the bench and the design work with the kit's own
       model.
     - low
     - ``make bench-kit-array`` runs the workload with the kit's model where it lies and
       ``+array_or_writes``. From an unknown start an array init would leave every word unknown, so the
       model alone runs in two states from zero (``tools/sim.mk``). That run cannot show an unknown read
       with ``ce_in`` low, so the overwriting model stays in the four-state runs.
     - ``make bench-kit-array`` in both steppings (``BENCH PASS``), in ``make ci``

9 Review of the register clock-gate balance
===========================================

Release 1.2.1 rebuilds the base's register clock tree so that the stage-to-stage paths of the fill
pipeline share more of it and are skewed on purpose, and redoes the B stepping's respin on the new base
(``doc/plan.rst`` section 3.3). The plan was reviewed before the flow ran, with release 1.2's layout,
scripts and run records read for facts. Five findings were made, and the review of release 1.2 left one
low item, row 65. One more fault, row 66, was found while the respin was redone. Figures come from record
``runs/r22_release_121.rst``.

.. list-table:: Findings of the review of the register clock-gate balance
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 60
     - Gated branches would lose their tree. The first draft tapped the register gates as the array gates
       are tapped, and the tree script builds the tree with those gates off the clock net, so nothing would
       be built behind gates that drive 140 to several hundred flip-flops. Separately built gated branches
       have shown skew over the 62.5 ps budget, and the delay to subtract (the gate and two or three buffer
       levels, about 120 to 180 ps at SS) would need taps earlier than any net of the tree.
     - high
     - The tree builder keeps building through the register gates. The corrections come after it: a trunk
       buffer of its own for the gates of P1 to P4, and for P1, P3 and F2 the size and threshold of the
       gate, of the buffer it drives and of a delay buffer on its input (``flow/cts.tcl``). The array gates
       keep their own taps.
     - ``make check-clock-skew MAX_SKEW_PS=62.5`` on the routed base with sign-off's parasitics: flip-flop
       skew 44.8 ps at SS (30.9 ps in release 1.2); sign-off's clock check passes at both grades
   * - 61
     - The expected gain was mostly derate. On r18's worst calculator path the launch and capture arrivals
       are 224.1 and 212.0 ps nominal and 235.3 and 201.4 ps derated, so matched means recover about 12 ps,
       and moving taps toward the root shortens the shared path that CRPR credits.
     - medium
     - The plan judges the tree by the derated launch-to-capture skew after the CRPR credit and lists
       matched means, a longer shared path and skew on purpose as the levers. Measured first on release
       1.2 (``make clock-paths``): of the 33 to 39 ps on the worst paths, -4 to +2 ps is nominal skew, so
       the shared trunk and skew on purpose carry the gain.
     - Run record, nominal and derated skew and the CRPR credit on the worst paths at the tree stage,
       after global route and at sign-off (``make clock-paths``, ``make clock-paths-tree``); worst setup at
       900 MHz +84.0 ps (sign-off) against +69.6 ps
   * - 62
     - The B stepping's new paths are outside the balance. The spare flip-flops have tied inputs in the
       base, so the respin's PARERR capture from F2 (the B stepping's worst path at 900 MHz, +43.7 ps) and
       the window-half flop from F0 are in no path set of the balance, and a metal-only respin cannot add
       hold buffers (B hold at FF +8.6 ps).
     - medium
     - The respin was tried on the candidate base before sign-off. Its PARERR capture came out 25 ps worse,
       because the spare flip-flop that the map takes sits on a free leaf 12 ps earlier than before, so F2
       is clocked 10 ps before F3, which F1 to F2 (+246.7 ps) and the arrays to F2 can give. The trial was
       made on the routed candidate, not at the tree stage, since the respin script reads a routed base.
     - ``make endpoints`` and ``make clock-paths`` on both B runs; sign-off of both B configurations: B
       setup at 900 MHz +27.2 ps (16.5 ps under release 1.2, on the same capture into another spare
       flip-flop), hold +8.6 ps; the window-half flop from F0 keeps +605.5 ps
   * - 63
     - Register corrections and array taps move each other. The array leads are measured against the mean
       of about 750 driving registers, most of them write-buffer slots behind gates that the change moves,
       and release 1.2's rounds count array gates only (eight gates on upper nets once moved the registers
       by 19 ps).
     - medium
     - One pass tunes the register gates and the array taps, every target retaken after each round. A
       gate tapped already tries its own source first and keeps it after the second round, at most three
       gates share a source, and no array gate taps the root net or the trunk, since in trial runs gates
       hopping onto and off those nets moved every register by 6 to 10 ps from round to round. Each array
       gate is held to its lead at SS and above 24.7 ps at FF, and the stage stops if an array ends below
       release 1.2's least lead at FF, 23.7 ps.
     - Tree stage: array leads 47.4 to 55.7 ps at SS and 25.0 to 32.4 ps at FF; the FF floor stopped a
       first run at 18.5 ps. Routed base with sign-off's parasitics: 49.0 to 60.6 ps at SS and 23.6 to
       36.0 ps at FF, against 26.5 to 34.7 ps in release 1.2, so way 6 misses release 1.2's routed least
       at FF by 2.9 ps (listed in the README)
   * - 64
     - Direct copies lose hold margin. The wrong-way skew protects the direct copies from P1 to P2 and from
       P2 to P3 (tag, prefix count and far bits), balancing takes an estimated 4 to 7 ps of their FF hold
       (+9.3 ps), and new buffers land in the full west band.
     - low
     - The tree stage lists those copies before hold repair and budgets their buffers, one for each
       13.3 ps by which an endpoint falls short of the 10 ps margin. Hold repair may use release 1.2's 989
       buffers plus the growth of that count over release 1.2's tree (121 buffers), and the stage stops
       above it.
     - Tree stage: copies under the margin 121 (release 1.2) and 172, budget 1,102, hold buffers 1,078
       (230 on the copies against 139); the budget stopped a run given a base of 900 buffers; the west
       band's routed cell density 73.6, 72.3 and 70.4% (74.0, 72.7, 70.1% in release 1.2); hold at FF
       +6.7 ps in the base (+9.3), on an input to P0, and +8.6 ps in the B stepping (+8.6); hold in the
       ``shift`` mode at the tree stage +10.0 ps at FF (``make mode-hold``)
   * - 65
     - The gate census and the power figure rest on the workload alone, which has no stale fetch and no
       held beat, so no run had counted a way gate open with ``ce_in`` low.
     - low
     - ``make gate-census-all`` takes the census in every bench run of both steppings with the write
       monitor bound, and counts the cycles and gates open with both arrays' ``ce_in`` low, split into
       stale fetches and held beats. Seven of the ten runs of each stepping have such cycles, so no new line
       file was needed. Sign-off's power run still takes the workload's activity.
     - ``make gate-census-all`` in both steppings, in ``make ci`` (runs ``stale`` 104 cycles, ``sweep``
       2,746, ``random`` 790 to 856); it fails on a copy of the census without one ``CENSUS`` line
   * - 66
     - A buffer that the respin map put on a long new net could be moved behind a later buffer of the same
       net, so the map's limit of two buffers in a row did not hold. On the balanced base four XOR2 buffers
       in a row on the unresolved-prefix block net put the mark force into the write buffer at +11.6 ps at
       900 MHz, against +165.6 ps in release 1.2.
     - medium
     - A buffer added on a net stays on its driver (``eco/map_spares.py``).
     - ``make endpoints``: the mark force into the write buffer +77.5 ps (+165.6 ps in release 1.2) at 900 MHz

10 Review of the C stepping
===========================

Release 1.3 adds the C stepping, a metal-only respin of the B stepping's routed layout in which PARERR
becomes an error log with the set of the first error and an overflow flag (``doc/plan.rst`` section 10).
The plan was reviewed against the requirements, with the interface, the B stepping's patch, the respin
notes, the spare map and the run records read for facts. Its first draft had a chicken bit that turns the
chain stop off and PARERR.OVERFLOW. Three findings were made (rows 67 to 69), and the plan carries
PARERR.SET in place of the chicken bit. Seven more faults were found while the stepping was built (rows
70 to 76). Figures come from record ``runs/r23_release_13.rst``.

.. list-table:: Findings of the review of the C stepping
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 67
     - The chicken bit cannot save the refill it was meant for. With base chaining, a line that starts
       with five 66h prefixes and a one-byte opcode (length 6) gets begin marks at 0 and 16 and none at
       6. A loop over bytes 0 to 9 fetches at 0 and gets a wrong start at 16 with good parity, and a fetch
       at 6 finds no start, so the line is refilled from 6, byte 0 becomes unresolved and the next pass
       refills from 0 again. A code-0 step of 16 never equals a real length.
     - high
     - The bit is left out of release 1.3 (``doc/plan.rst`` section 10).
     - None needed. The model's cases of a chain stop (``stop in beat 0`` and ``stop in chained beat 0``
       in ``tests/test_model.py``) show the marks of both chainings.
   * - 68
     - The chicken bit's gate would land in the mark-force path and the loop. The lost-carry tree and the
       unresolved prefix are built from the same 32 hit NOR2s, so a gate on their overflow input lengthens
       the paths into the write buffer (+77.5 ps at 900 MHz) and the loop (+223.6 ps) by a spare stage and
       a buffer level, 160 to 320 ps at SS from clusters more than 30 um away.
     - high
     - The bit is left out (row 67). A later change of the stop would cut at the D pins of the P4
       overflow registers, from the P3 copy, where a plain register copy has about 1 ns of slack.
     - None in this release
   * - 69
     - OVERFLOW from the registered error is set by the first error. An error of a fetch presented in
       cycle n sets VALID at edge n+3, and at edge n+4 the registered error of F3 meets VALID set. A
       delayed copy of VALID alone fails at a clear: a clear at edge c with an error in F3 leaves VALID
       clear but sets OVERFLOW at c+1. The registered error also holds through idle cycles.
     - medium
     - ``parerr_kept_q`` holds "VALID was set and no clear executed" from the edge before, the error of F3
       is qualified by its read flag, and OVERFLOW takes no clear and (OVERFLOW or that error and the kept
       flag). Two flip-flops and seven gates, off the PARERR capture path.
     - Model tests of one error, consecutive errors and clears around a capture; bench run
       ``parity_log`` in the C stepping; the mutant ``fetch_parity_late_no_read`` (error without its read
       flag) fails ``parity_log`` (``make bench-mutants``)
   * - 70
     - The map of the C stepping named its nets as the B stepping's map does (``eco_far_0`` and on), so
       the first connection list put new pins on the B stepping's own nets. The next-state check found
       write-buffer registers differing from the C netlist.
     - high
     - The map reserves every net name of the parent before it names a net (``eco/map_spares_c.py``).
     - Next-state check of the map on 1,024 random states; netlist audit; equivalence of the respun
       netlist (``make eco-c-equivalence``)
   * - 71
     - Random states seldom hold a clearing write, so a net found by its function on random states could
       stand for the B stepping's keep or answer net without its clear term. The first map took such a
       copy, and the check found ``parerr_kept_q`` and ``parerr_overflow_q`` differing.
     - medium
     - The keep and answer nets are taken by name from the parent's respin and their copies by function
       (``eco/map_spares_c.py``).
     - Next-state check; the equivalence proof of the respun netlist, which covers every input state
   * - 72
     - VALID drove the B stepping's readers and nine new loads across the pocket from the QN of one
       SDFHx1. The first sign-off of the C stepping found 14 pins of that net at 350 ps against the 320 ps
       limit at SS. The respin has no fix stage, since no cell may be swapped.
     - high
     - VALID reaches the new readers through one XOR2 buffer beside its flip-flop. The respin's slew check
       lists every pin over 97% of the limit and fails on any that the B stepping does not list at the
       same slew or more.
     - Sign-off's electrical check of both C configurations; ``make eco-c-slew-selftest`` fails the
       comparison on a list with an added pin
   * - 73
     - The abstract written from a respun database lists the supply pins first, so the C stepping's LEF
       was not the base's byte for byte although its lines are the same (the B stepping's LEF of release
       1.2.1 has the same order).
     - low
     - The C stepping's hand-off carries the base's LEF once the sorted lines of the written abstract are
       shown to equal the base's (``make eco-c-handoff``).
     - ``cmp`` of the two hand-off LEF files
   * - 74
     - The testbench cleared PARERR when reset was first driven (cycle k), but the block clears it at edge
       k+2, so a read executing at edge k or k+1 would have been judged against 0. No run read PARERR
       there before.
     - low
     - The scoreboard clears PARERR at the edge at which the reset acts.
     - ``parity_log`` reads PARERR one cycle before reset and again in the first cycle after it
   * - 75
     - The plan counted about 20 gates. The spare flip-flop has only QN, so each held SET bit needs an
       inverter for its hold term, and VALID in true polarity needs one more, which the count left out.
     - low
     - The RTL carries the set inverted in F1 and holds SET inverted, so the set carry needs no gate and
       the response reads SET from the QN. The change takes 23 flip-flops, 32 gates (two of them buffers
       that keep the B stepping's VALID and answer nets at their loads) and 9 buffers on long nets, 64 of
       the 540 spares that the B stepping left.
     - Spare report of the map (``build/sandnes_ild_c/eco/spares.rpt``)
   * - 76
     - The second map hung the eight new response gates on the B stepping's answer buffer, the copy
       nearest their registers, which then drove 11 loads. Its sign-off passed, but the B stepping's
       configuration response of bits 0 to 5 fell from +248.4 ps to +197.9 ps at 900 MHz.
     - medium
     - The new bits read the answer through a buffer of their own, midway between that buffer and their
       registers, 100 um south of the answer gate (``eco/map_spares_c.py``).
     - ``make endpoints`` on both C runs: bits 0 to 5 at +237.0 ps at 900 MHz, bits 6 to 13 at +146.1 ps
       (``runs/r23_release_13.rst`` section 4)

11 Review of the D stepping
===========================

Release 2.0 adds the D stepping, an all-layer revision with the C stepping's function, laid out anew for a
1 GHz grade in the base's outline (``doc/plan.rst`` section 11). The plan was reviewed against the
requirements, with the run records, the stage-pair tables, the RTL, the patches, the testbench, the sign-off
configurations and the Makefile read for facts. The cases worked without a fault were the
register-to-register slacks at 1 GHz recomputed from the 900 MHz table, the port budgets at 1 GHz (worst
port path +84.8 ps), the P4 loop with the chain stop (+112.6 ps), the mark force into the write buffer, the
array gate enables and array init, the reset distribution, the 800 MHz grade of the same layout, the
locked 1 GHz limits and their name, the locked testbench (stepping C, ports only, the write monitor bound
to the arrays), cycle-for-cycle function when logic moves between P1 and P3, the hand-off LEF, IR drop, the
SLVT share, scan shift and the RTL kept beside the released RTL and patches. Five faults were shown (rows
77 to 81), and one of the project's own scripts was found at fault after the release commit (row 82).

.. list-table:: Findings of the review of the D stepping
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 77
     - The D netlist does not fit the frozen outline at 53%. The core leaves 6,964.4 um2 outside the
       arrays, so 53.0% allows 3,691.1 um2 of scan netlist, and the base's holds 3,681.6 um2. The 30
       flip-flops of the B and C steppings alone take about 11 um2, the B stepping's netlist had about 450
       cells more than the base's, and synthesis for 900 MHz added 42 um2 over 800 MHz, so the D netlist
       lands near 3,740 to 3,830 um2 and the floorplan stops. One more site column breaks the die goal of
       19,400 um2 and the base's LEF.
     - high
     - The C RTL is synthesized for 1 GHz first and its scan area reported by unit against 3,691.1 um2.
       The excess is recovered from the provisions that served only the respins, by synthesis for area
       with the timing closed by placement-based sizing and SLVT, and on cones with slack. The outline
       holds, and a starting utilization over 53.0% after three attempts is a listed miss
       (``doc/plan.rst`` section 11.5).
     - The C RTL synthesized for 1 GHz with the released script takes 3,711.6 um2 (53.29%), 20.5 um2
       over. Without the provisions the D RTL takes
       3,704.1 um2, and synthesized at sign-off's late derate 3,685.0 um2 (52.91%), which fits. The D
       floorplan starts at 52.91% (``runs/r24_release_20.rst`` section 2).
   * - 78
     - The 1 GHz budget left out the B and C logic, since its stage pairs came from the base. The C
       stepping's worst path at 900 MHz is the PARERR capture from F2 (+27.4 ps), about -83.6 ps at 1 GHz
       on the released layout. The base part alone, from the F2 clock to the parity error's OR, takes
       708.5 ps, which leaves about 190 ps for the AND, the hold term, an eleven-way select and the wire,
       where the spares spent 275 ps.
     - medium
     - The paths that only the B and C logic makes are budgeted: the PARERR capture, the P4 loop through
       the stop, P4 to the write buffer through the stop's mask and response bits 0 to 13. PARERR's
       registers stand in the east band beside the parity tree, so the crossing to the west falls on the
       response read, which keeps +146.1 ps at 900 MHz through spares (``doc/plan.rst`` section 11.4).
     - At sign-off at 1 GHz the PARERR capture keeps
       +248.4 ps, the P4 loop through the stop +125.2 ps, P4 to the write buffer +207.1 ps and the
       response bits +290.8 ps. At the tree stage before repair they held +70.5, -31.7, +88.1 and
       +134.4 ps (``runs/r24_release_20.rst`` section 3).
   * - 79
     - The room for moving work into P1 was overstated. The draft quoted P0 to P1 at +229.1 ps, but the
       P1 window also reads the held beat, and the P0 hold register to P1 keeps +208.5 ps at 900 MHz.
       The four boundaries from P0 to P4 then hold about +127 ps at 1 GHz, +32 ps each when balanced,
       under the 50 ps repair margin of release 1.2.1.
     - low
     - The plan quotes the path from the P0 hold register and states that moving work cannot close the
       calculators alone, so SLVT and the clock tree supply the rest (``doc/plan.rst`` section 11.3).
     - Every boundary from P0 to P4 keeps more than +35 ps at
       global route and +66 ps at sign-off, so no work was moved. The table at the tree stage, at global
       route and at sign-off, and each trial of placement and clock tree, are in
       ``runs/r24_release_20.rst`` section 3.
   * - 80
     - Continuous integration would overrun its aim of 20 minutes. It took 794 s in release 1.2.1 and
       1,018 s in release 1.3, about 224 s more for the C stepping's checks, and the same checks of the D
       stepping at two grades give about 1,240 s before any placement.
     - low
     - The D stepping runs every check. The frozen steppings leave their mutant runs to the release's
       sign-off while a committed content stamp of their RTL, patches and testbench matches, and CI's log
       says so in every run (``doc/plan.rst`` section 11.10).
     - CI on clean clones: 1,181 s at the release commit, 1,428 s at 56560a7 on an idle machine, and
       1,054 s at 23fcd76 with the early sign-offs three at a time. A run with the stamp changed ran the
       frozen steppings' mutants (``runs/r24_release_20.rst`` section 8).
   * - 81
     - The new lock breaks the sign-off of earlier commits. The lock check needs every locked file of the
       project, so a clean-checkout ``make signoff`` of release 1.3's commit beside a lock that holds the
       1 GHz limits fails its lock check in all six configurations, although it still rebuilds byte for
       byte.
     - low
     - Commit 611c102 copies the 1 GHz limits in unchanged, and the release notes state that an earlier
       release signs off beside the lock of its own time (``doc/release_notes.rst`` section 2).
     - ``signoff lock`` passes on release 2.0 with 11 locked files, and fails on a
       checkout of release 1.3's commit d2af571 beside the same lock (one locked file missing).
   * - 82
     - The stage-pair script could hide a lost row. ``scripts/stage_pairs.py`` took any table without
       PARERR rows for a table of a stepping without PARERR, so a D table that lost those rows printed
       dashes and passed.
     - low
     - A column that may lack them is now named with ``--base``; every other table must hold every row.
     - ``tests/test_stage_pairs.py`` (six tests, run by ``make ci``); its test of a D table without the
       PARERR rows fails against the first form (``runs/r24_release_20.rst`` section 9).
   * - 83
     - The project's checks judged intermediate data. ``make signoff`` shifted the chains of the base's
       and the D stepping's placed netlists, ran four-state on the synthesized netlist, took the Vt share
       and the spare reach from the placed DEF and timed the tree on the tree-stage DEF. Hold repair puts
       buffers on SI pins after placement (89 in the D stepping), the respins rewire spare flip-flops in
       the chains, and no target checked the B and C steppings.
     - medium
     - Every check defaults to the hand-off netlist and the final DEF with the hand-off SPEF, and
       ``make signoff`` runs them on all four steppings. A spare wired into the logic counts as a logic
       cell, and the B and C steppings' spare reach is a listed miss.
     - All chains of the four hand-off netlists shift, and each stepping's tied-off scan enable fails;
       the B and C respins leave 540 and 476 free spares, 55.66 and 59.38 um from the farthest logic
       cell (``runs/r25_handoff_checks.rst``).
