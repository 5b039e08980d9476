=========================
Sandnes-ILD release notes
=========================

Sandnes-ILD is released as a base stepping, a B stepping, from release 1.3 a C stepping and from release
2.0 a D stepping. The B stepping is a metal-only respin of the routed base on its spare cells, and the C
stepping one of the B stepping's layout. The D stepping is a new layout with the C stepping's function in
the base's outline. Since release 1.1 the base, B and C steppings each have one layout, signed off at
800 MHz and at the 900 MHz grade, and the D stepping's layout is signed off at 800 MHz and 1 GHz. Each
release is built from one commit, its sign-off runs write their figures to ``runs/signoff.csv``, and its
record in ``runs/`` gives the runs in full. ``runs/runs.rst`` lists every run with its commit.

1 Release 2.0.1
===============

Release 2.0.1 changes no design. The project's checks in ``make signoff`` now judge each of the four
steppings as it is handed off, where they took the base's and the D stepping's placed netlist and DEF
before: scan shift runs through the chains of the hand-off netlist, the four-state check runs on the
hand-off netlist, the Vt share and the spare reach are taken from the final DEF, and the clock tree is
timed on the final DEF with the hand-off SPEF of each corner. The B and C steppings, which no make target
checked before, get the same checks (``make checks-b`` and ``checks-c``). A spare that a respin has wired
into the logic is no longer counted as a spare.

The table gives what the checks report for each stepping in the clean-checkout ``make signoff`` of commit
dfdc1e0.

.. list-table:: Project checks on the hand-off data, release 2.0.1
   :header-rows: 1
   :widths: 28 24 12 12 12 12

   * - Check and data judged
     - Target
     - Base
     - B
     - C
     - D
   * - Scan shift, hand-off netlist
     - every chain, full scan
     - 16 chains, 4,248 flops
     - 16 chains, 4,248 flops
     - 16 chains, 4,248 flops
     - 16 chains, 4,274 flops
   * - Four-state reset, RTL and hand-off netlist
     - no unknown output
     - pass
     - pass
     - pass
     - pass
   * - SLVT share, final DEF
     - at most 35%
     - 10.51%
     - 10.51%
     - 10.51%
     - 14.02%
   * - Spares free and in use, final DEF
     - about 3%
     - 924, 0
     - 540, 384
     - 476, 448
     - 912, 0
   * - Free spare of each type, final DEF
     - within 15 um
     - 9.45 um
     - 55.66 um (miss)
     - 59.38 um (miss)
     - 10.80 um
   * - Flip-flop skew at SS, final DEF and SPEF
     - at most 62.5 ps
     - 41.4 ps
     - 47.4 ps
     - 45.5 ps
     - 60.9 ps
   * - Least array lead at FF, final DEF and SPEF
     - recorded
     - 24.7 ps
     - 23.4 ps
     - 23.5 ps
     - 22.2 ps

Each stepping's tied-off scan enable fails the scan check. A metal-only respin can add no spare, and the
B and C steppings took 384 and 448 of the base's 924 spares into their logic, so their free spares leave
up to 19,244 logic cells without a NOR2 within 15 um. ``signoff/pending`` lists both as misses of the
project's own checks. The D stepping's skew of 60.9 ps at SS is 6.5 ps above the 54.4 ps that the check
estimated on its tree-stage DEF.

``make signoff`` with the release bars from a clean checkout of commit dfdc1e0 passed in 4,470.8 s. The
four GDS files equal those of release 2.0, and all eight configurations end in ``SIGNOFF PASS`` with the
figures of release 2.0. The record is ``runs/r25_handoff_checks.rst``.

2 Release 2.0
=============

Release 2.0 adds the D stepping, an all-layer revision with the C stepping's function, laid out anew from
synthesis on in the base's outline and with the base's pins, so that it can take the base's place
(``doc/plan.rst`` section 11). Its layout is signed off at 800 MHz and at a new 1 GHz grade, whose limits
stand in ``signoff/sandnes_ild_1000.limits.toml``. Its RTL is a full tree in ``rtl_d/``, in which the
changes of the B and C steppings are written as ordinary logic (``doc/plan.rst`` section 11.2), and the
testbench runs it as stepping C. The base, B and C steppings are those of release 1.3, and the patches
``eco/b_stepping.patch`` and ``eco/c_stepping.patch`` stay as released.

The table gives the D stepping's sign-off runs, with the C stepping's of release 1.3 in brackets at
800 MHz.

.. list-table:: Sign-off of the D stepping, release 2.0
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Configuration
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Power at TT (mW)
     - Checks
   * - ``sandnes_ild_d``
     - ``SIGNOFF PASS``
     - +258.1 (+166.4)
     - +8.6 (+7.9)
     - 73.35 (73.36)
     - 29 (29)
   * - ``sandnes_ild_d_1000``
     - ``SIGNOFF PASS``
     - +66.5
     - +8.6
     - 79.15
     - 29

The scan netlist of the D stepping takes 3,685.0 um2 (52.91%) against the
3,691.1 um2 that 53.0% of the frozen core allows, and the C RTL synthesized for 1 GHz with the released
synthesis script took 3,711.6 um2 (53.29%). Its SLVT share is 14.0%,
hold repair added 1,042 buffers against the base's 1,078, and the
worse rail's static IR drop is 0.81% at 800 MHz and
0.90% at 1 GHz. Equivalence of the D netlist with the
D RTL gives EQUIVALENT for both the synthesized and the final netlist, and the LEF written from the D
database compared with the base's gives equal files, byte for byte.

The figures come from commit 8c4385c, and the release commit is 175b0bf. ``make signoff`` with the
release bars from a clean checkout of it passed in 8,622 s: all eight configurations end in
``SIGNOFF PASS``, and the four GDS files equal those of release 1.3 and of the D layout
(``runs/r24_release_20.rst`` section 8).
The record is ``runs/r24_release_20.rst``, and the review of the change is
``doc/design_review.rst`` section 11.

An earlier release signs off beside the lock of its own time. The 1 GHz limits joined the locked limits
(commit 611c102), and the lock check needs every locked file, so a checkout of release 1.3's commit
d2af571 beside the newer lock fails it (``signoff lock``: one of 11 locked files missing,
``signoff/sandnes_ild_1000.limits.toml``), and so does each of its six sign-off runs. Release 1.3 still
builds from commit d2af571, and release 2.0 rebuilds its three steppings byte for byte.

The address and write-data pins of an array that is not accessed are still not held (``doc/plan.rst``
section 11.11). The D stepping has no listed miss: its starting utilization is 52.91%, and the fix stage
left no swap. Its layout holds no setup reserve at the response for a later respin, which the base keeps
(180 ps), and its arrays lead at FF by 22.9 ps at least at the tree stage, against the base's floor of
23.7 ps.

3 Release 1.3
=============

Release 1.3 adds the C stepping, a metal-only respin of the B stepping's routed layout in which PARERR
becomes an error log: SET (bits 13:7) holds the set of the first parity error and OVERFLOW (bit 6) records
an error seen while VALID held an earlier one (``doc/interface.rst`` section 7.4). Its RTL is
``eco/c_stepping.patch`` on the B stepping's RTL, and ``make eco-c`` builds it on the B stepping's database
with 64 of the 540 spares that the B stepping left. Every layer through M1 equals the base's, and V1 to M7
differ from the B stepping. The base and the B stepping are those of release 1.2.1.

The table gives the C stepping's sign-off runs of commit 9732490, each ending in ``SIGNOFF PASS`` and
recorded, with the B stepping's of release 1.2.1 in brackets. The release commit is d2af571. ``make
signoff`` with the release bars from a clean checkout of it took 75 minutes, passed all six configurations
with the same figures and rebuilt the same netlists, GDS files and hand-off views, the base's and the B
stepping's as in release 1.2.1. The record is ``runs/r23_release_13.rst``, and the review of the change is
``doc/design_review.rst`` section 10. Release 1.2.1 stays buildable from commit ba713ca.

=====================  ============  ================  ===============  ================  ============
Configuration          Verdict       Setup at SS (ps)  Hold at FF (ps)  Power at TT (mW)  Checks
=====================  ============  ================  ===============  ================  ============
``sandnes_ild_c``      PASS          +166.4 (+166.2)   +7.9 (+8.6)      73.36 (73.30)     29
``sandnes_ild_c_900``  PASS          +27.4 (+27.2)     +7.9 (+8.6)      76.27 (76.20)     29
=====================  ============  ================  ===============  ================  ============

The B stepping's configuration response of bits 3 to 5 loses 11.4 ps at 900 MHz (+237.0 ps) to the new
answer buffer's branch on its net, and the new response bits keep +146.1 ps. Every other figure of the B
stepping moves by 5 ps or less and 0.1 mW or less.

4 Release 1.2.1
===============

4.1 Changes
-----------

Release 1.2.1 rebuilds the base's register clock tree for timing margin at 900 MHz (``doc/plan.rst``
section 3.3). In release 1.2 the worst paths of the base at 900 MHz were the calculators' P1 to P2 and P2
to P3 paths (+69.6 ps), whose derated launch clock arrived 33 to 39 ps after the derated capture clock. Of
that, -4 to +2 ps was nominal skew and the rest the 5% derate on the tree that launch and capture did not
share, less 7 to 12 ps of CRPR credit (``make clock-paths`` on run ``sandnes_ild_900`` of release 1.2).

The fill stages P1 to P4 now share a trunk of the tree down to their clock gates, so the CRPR credit on the
calculators' paths nearly doubles. P1, P3 and F2 are clocked early or late on purpose where the paths on
both sides allow it. The base's worst setup at 900 MHz rises from +69.6 ps to +84.0 ps, with 30,534 cells
against 30,643, and its power falls by 0.05 mW. The worst hold falls from +9.3 ps to +6.7 ps, and the B
stepping's worst setup at 900 MHz from +43.7 ps to +27.2 ps (section 3.5).

The RTL, the netlists, the outline and the floorplan are those of release 1.2, and the B stepping's respin
was redone on the new base. The figures come from commit 1aa8284 and runs ``sandnes_ild``,
``sandnes_ild_900``, ``sandnes_ild_b`` and ``sandnes_ild_b_900``, each ending in ``SIGNOFF PASS`` and
recorded. The release commit is ba713ca. ``make signoff`` with the release bars from a clean checkout of it
took 57 minutes, passed all four configurations with the same figures and rebuilt the same netlists, GDS
files and hand-off SDC files. The record is ``runs/r22_release_121.rst``, and the review of the change is
``doc/design_review.rst`` section 9. Release 1.2 stays buildable from commit f576bd9.

4.2 Base
--------

The table compares the targets with the base's results at both grades, release 1.2 in brackets. Figures
come from runs ``sandnes_ild`` and ``sandnes_ild_900`` unless the source names another, and
``runs/runs.rst`` lists every run.

.. list-table:: Targets and results, base, release 1.2.1
   :header-rows: 1
   :widths: 26 22 18 18 16

   * - Target
     - Specification
     - 800 MHz
     - 900 MHz
     - Source
   * - Setup at SS with 5% OCV, 1.25 ns and 1.111 ns
     - slack >= 0
     - +222.8 ps (+198.8)
     - +84.0 ps (+69.6)
     - sign-off slack
   * - Hold at FF
     - slack >= 0
     - +6.7 ps (+9.3)
     - +6.7 ps (+9.3)
     - sign-off slack
   * - Scan shift at 10 ns
     - slack >= 0
     - +4.53 ns setup, +6.7 ps hold
     - the same mode
     - sign-off slack
   * - Port budgets, and skew at the port registers
     - limits file, 5% of the period
     - 18.6 ps at SS (at most 62.5)
     - 18.6 ps at SS (at most 55.5)
     - sign-off sdc and clocks
   * - Fill rate, fetch rate, fetch latency
     - 2.0 cycles a line, 1.0 a window, 5 cycles
     - 2.0, 1.0, 5
     - 2.0, 1.0, 5
     - bench workload
   * - Start-chain loop
     - one cycle a beat
     - one cycle (P4)
     - one cycle (P4)
     - sign-off slack
   * - Static IR drop per rail, 3 mW an array
     - 3%
     - 0.72% VDD, 0.84% VSS
     - 0.75% VDD, 0.94% VSS
     - sign-off ir
   * - Power, workload at TT
     - at most 75 mW and 80 mW (release 1.2), and at most 0.5 mW over release 1.2 (release 1.2.1)
     - 73.09 mW (73.13)
     - 75.96 mW (76.01)
     - sign-off power
   * - SLVT share
     - at most 35%
     - 10.5% routed, 11.6% placed
     - the same layout
     - ``make check-vt-share``
   * - Outline aspect
     - 1.3:1, west and east long
     - 1.29:1 die (122.58 x 158.22 um), 1.30:1 core
     - the same layout
     - sign-off figures, ``make check-floorplan``
   * - Die area
     - at most 19,400 um2
     - 19,395 um2
     - 19,395 um2
     - sign-off goals
   * - Starting utilization outside the arrays
     - 53%, at most 53.0% at the frozen outline
     - 52.86%
     - the same layout
     - ``build/sandnes_ild/floorplan``
   * - Signal and supply layers
     - M1 to M7, M8 and M9
     - as specified
     - as specified
     - sign-off routing
   * - Spares
     - about 3%, six types within 15 um
     - 924 (3.0%), worst 8.99 um (placed)
     - the same layout
     - ``make check-spares``
   * - DRC and LVS
     - no class beyond a stock block's
     - none beyond a stock block's, with the DRC deck run on 42 of the die's 208 windows
     - the same layout
     - sign-off drc, which samples a die of more than 36 windows, and lvs
   * - Coverage and mutants
     - 90% of lines and branches, 85% of mutants and 70% of control mutants
     - 100%, 100%, 29 of 30 and 20 of 20
     - the same bench
     - sign-off coverage and mutants
   * - Cells
     - about 50,000 (ceiling 100,000)
     - 25,923 synthesized, 30,534 routed (30,643)
     - the same layout
     - sign-off figures

Both base configurations passed sign-off with 28 checks, and with 29 in the clean checkout under the
release bars (``runs/r22_release_121.rst`` section 13).

4.3 B stepping
--------------

The B stepping adds the chain stop on a prefix overflow and PARERR. Its RTL for reference is
``eco/b_stepping.patch`` on the base RTL, and its layout a respin of the routed base on the base's spares
(``eco/README.rst``). The base prepares the stop at two last gates, the row pick of the P4 loop and the mark
force ahead of the write buffer, which layout keeps as synthesized. It also holds 180 ps of setup in reserve
at the configuration response, where the respin adds a spare AO22. The respin on the base of release 1.2.1
uses 384 of the 924 spares and changes nothing through M1.

The table gives the B stepping's results against the same limits as the base, from runs ``sandnes_ild_b``
and ``sandnes_ild_b_900`` unless the source names another, release 1.2 in brackets.

.. list-table:: Targets and results, B stepping, release 1.2.1
   :header-rows: 1
   :widths: 26 22 18 18 16

   * - Target
     - Specification
     - 800 MHz
     - 900 MHz
     - Source
   * - Setup at SS with 5% OCV
     - slack >= 0
     - +166.2 ps (+182.7)
     - +27.2 ps (+43.7)
     - sign-off slack
   * - Hold at FF
     - slack >= 0
     - +8.6 ps (+8.6)
     - +8.6 ps (+8.6)
     - sign-off slack
   * - P4 loop through the stop's spares
     - one cycle a beat
     - +362.6 ps (+252.4)
     - +223.6 ps (+113.4)
     - ``make endpoints`` (``eco/README.rst`` section 9)
   * - Slew, capacitance and fanout
     - Liberty limits
     - none over, worst slew 300 ps of 320
     - the same layout
     - sign-off electrical
   * - Static IR drop per rail
     - 3%
     - 0.72% VDD, 0.85% VSS
     - 0.75% VDD, 0.95% VSS
     - sign-off ir
   * - Power, workload at TT
     - as for the base
     - 73.30 mW (73.37)
     - 76.20 mW (76.28)
     - sign-off power
   * - Metal-only change
     - V1 and above
     - placement, base layers, pins and outline unchanged, layer XOR through M1 clean
     - the same layout
     - sign-off frozen, ``make xor``
   * - Equal to the B RTL
     - proved
     - equivalent in two steps
     - the same netlist
     - ``make eco-equivalence``, sign-off equiv
   * - Coverage and mutants
     - 85% of mutants and 70% of control mutants
     - 29 of 30 and 20 of 20
     - the same bench
     - sign-off mutants
   * - Fill rate, fetch rate, fetch latency
     - 2.0, 1.0, 5
     - 2.0, 1.0, 5
     - 2.0, 1.0, 5
     - bench workload with ``+stepping=b``

Both B configurations passed sign-off with 29 checks, and with 30 in the clean checkout under the
release bars.

4.4 Power
---------

Release 1.2.1 changes the clock tree and the logic that repair sized, and the arrays' view stays at
13.40 mW and 14.82 mW. The table splits the base's power in the workload at TT by cell class, from
``make power-split`` on runs ``sandnes_ild`` and ``sandnes_ild_900``, release 1.2 in brackets.

==========================  ===============  =============  =============
Class                       Cells            800 MHz (mW)   900 MHz (mW)
==========================  ===============  =============  =============
Arrays, allowance           16               48.00 (48.00)  48.00 (48.00)
Arrays, view                16               13.40 (13.40)  14.82 (14.82)
Buffers and inverters       8,631 (8,731)    5.09 (5.10)    5.72 (5.74)
Flip-flops and clock gates  4,276 (4,276)    4.37 (4.38)    4.92 (4.92)
Other logic                 17,627 (17,636)  2.22 (2.25)    2.50 (2.53)
Total                                        73.09 (73.13)  75.96 (76.01)
==========================  ===============  =============  =============

Sign-off's clock network power is 1.882 mW and 2.117 mW, 0.003 mW over release 1.2's 1.879 mW and
2.114 mW. The B stepping takes 73.30 mW and 76.20 mW.

4.5 Known limitations
---------------------

The arrays have a typical timing view only, so every path through them, their power and the IR drop are
estimates. The kit's array view charges its clock-pin energy on every edge whatever ``ce_in`` is, while a
real array gates its own internal clock by ``ce_in``. On silicon the gain of the array clock gates is
therefore the clock pin and the tree behind the gate, smaller than the 23 mW that the view shows. Sign-off's
power run charges nothing to the view's tables on ``addr_in`` and ``wd_in`` (4.04 mW in the workload at
800 MHz, from ``make array-power``), and the inputs of arrays that are not accessed are not held
(``doc/plan.rst`` section 3.1).

The kit's array model ORs a write into the old word, where sign-off's simulation and a real array
overwrite it. In a four-state run it keeps every word unknown, since it ORs into an unknown start. The
project's four-state bench runs (``make bench-monitor``, ``make bench-mutant``) therefore use an
overwriting model of the array (``tests/fakeram_256x64.v``). ``make bench-kit-array`` runs the workload
with the kit's own model, in two states from zero, and with the bench's mode for it (``+array_or_writes``,
which skips the refill check). It passes in both steppings but cannot show an unknown read with ``ce_in``
low.

Sign-off's bench may not reach inside the design. The assertion on the arrays' write enables after a reset
and the exact write log of the run ``reset_flight`` therefore run only in the project's own runs, with the
write monitor (``+write_monitor``), and sign-off's runs check the same cases at the ports. The chain carry
after a reset shows at no port, because only an array init sets MARKS_VALID again and the init clears
every array. Only the write log checks it (``doc/design_review.rst`` finding 56).

One mutant survives sign-off, at ``rtl/ild_predecode.sv`` line 84 (the VEX decision of window byte 36).
``make prove-mutant`` proves it equal to the RTL at the ports of the length unit, with the unit's P1
registers made wires in both copies. That holds because with 32 calculators those registers load together
on every taken window and only the calculators read them. The proof of the whole design without that cut
ended with no answer after 525 s. Sign-off still counts the mutant.

In release 1.0, hold repair added 1,426 buffers to the base, 824 of them behind input ports. The block
absorbs the ports' minimum delay of 0, so the top needs no hold budget at its inputs
(``runs/r13_hold_classes.rst``). In release 1.2.1 hold repair added 1,078 buffers, 770 of them behind
ports (``runs/r22_release_121.rst`` section 4).

In the B stepping, a loop that runs through an instruction with five legacy prefixes refills its line on
every pass (``doc/interface.rst`` section 7.2).

The direct copies from P2 to P3, whose hold margin the skew took, need 230 hold buffers where 139 served
before. The B stepping's worst path at 900 MHz is the respin's PARERR capture from the F2 read register
into a spare flip-flop (+27.2 ps). It depends on the free leaf of the spare flip-flop that the map takes,
and it lost 16.5 ps against release 1.2.

The base's clock network takes 0.003 mW more than in release 1.2 at both grades (2.117 mW against
2.114 mW at 900 MHz), where the plan aimed at no more. Way 6's arrays lead their drivers by 23.6 ps at FF on
the routed base, 2.9 ps under release 1.2's least, while the tree stage, where the pass holds the floor,
kept 25.0 ps. The trial respin of release 1.2.1 ran on a routed candidate, not on the tree stage's
database.

The flow's timer underestimates slew on long nets with many loads (181 ps where sign-off's timer gave
321.5 ps), so the fix stage times the routed base with OpenROAD (``tools/README.rst``). Sign-off's power run
takes the workload's activity alone, while ``make gate-census-all`` shows way gates open with ``ce_in`` low
in seven of the ten bench runs.

5 Release 1.2
=============

5.1 Changes
-----------

Release 1.2 is a power recovery of both steppings. Each way's two arrays now hang on one clock gate, opened
by a registered superset of their access, so an array's clock pin toggles only in the cycles in which it may
be accessed (``doc/plan.rst`` section 3.2). In the workload at TT the base takes 73.1 mW at 800 MHz and
76.0 mW at 900 MHz, against 96.4 mW and 102.2 mW in release 1.1.1, because the arrays' view falls from
36.7 mW to 13.4 mW at 800 MHz. The base has a new layout on the frozen outline, and the B stepping's respin
was redone on it.

The figures come from commit f576bd9 and runs ``sandnes_ild``, ``sandnes_ild_900``, ``sandnes_ild_b`` and
``sandnes_ild_b_900``, each ending in ``SIGNOFF PASS`` and recorded, and passed again by
``signoff run --release``.
``make signoff`` from a clean checkout of commit f576bd9 took 60 minutes, passed all four configurations
with the same figures and rebuilt the same netlists, GDS files and hand-off SDC files. The record is
``runs/r21_release_12.rst``, and the review of the change is ``doc/design_review.rst`` section 8. The table
gives the main figures, with the checks counted under the release bars.

=====================  =============  ================  ===============  ================  =============
Configuration          Checks passed  Setup at SS (ps)  Hold at FF (ps)  Power at TT (mW)  Cells, routed
=====================  =============  ================  ===============  ================  =============
``sandnes_ild``        29             +198.8            +9.3             73.13             30,643
``sandnes_ild_900``    29             +69.6             +9.3             76.01             30,643
``sandnes_ild_b``      30             +182.7            +8.6             73.37             30,659
``sandnes_ild_b_900``  30             +43.7             +8.6             76.28             30,659
=====================  =============  ================  ===============  ================  =============

5.2 Power by cell class
-----------------------

The table splits the base's power in the workload at TT by cell class, before and after the array clock
gates. It comes from the power folders of the runs of release 1.1.1 (``release111_sandnes_ild`` and
``release111_sandnes_ild_900``) and of release 1.2 (``sandnes_ild`` and ``sandnes_ild_900``), by
``make power-split POWER_RUN=build/signoff/<run>``. Each array carries the allowance of 3 mW that the
specification states, at both grades. The cell counts are those of release 1.2.

==========================  ======  ======  ======  ======  ======
Base, workload at TT                800 MHz (mW)    900 MHz (mW)
--------------------------  ------  --------------  --------------
Class                       Cells   1.1.1   1.2     1.1.1   1.2
==========================  ======  ======  ======  ======  ======
Arrays, allowance           16      48.00   48.00   48.00   48.00
Arrays, view                16      36.72   13.40   41.06   14.82
Buffers and inverters       8,731   5.12    5.10    5.77    5.74
Flip-flops and clock gates  4,276   4.31    4.38    4.85    4.92
Other logic                 17,636  2.26    2.25    2.54    2.53
Total                               96.42   73.13   102.21  76.01
==========================  ======  ======  ======  ======  ======

The B stepping of release 1.2 took 73.37 mW at 800 MHz and 76.28 mW at 900 MHz (runs ``sandnes_ild_b`` and
``sandnes_ild_b_900`` of release 1.2), against 96.59 mW and 102.41 mW in release 1.1.1, with the same
arrays' view.

The arrays' view charges 1.345 pJ on each edge of an array's clock pin whatever ``ce_in`` is. In the
workload 5.23 of the 16 arrays are clocked in a cycle on average, and 256 of its 2,354 cycles are array
init, which opens all eight gates. The view's clock-pin share therefore falls from 34.43 mW to 11.25 mW at
800 MHz (``make array-power``). The gate opens exactly the accessed ways in this workload, since it has no
stale fetch and no beat that waits for its way. The eight gates take 0.01 mW and their drive buffers
0.06 mW. The real arrays gate their own internal clock by ``ce_in``, so on silicon the gain is the array's
clock pin and the tree behind the gate, smaller than the kit's view shows. The view also has power tables
on ``addr_in`` and ``wd_in`` that sign-off's power run does not charge, 4.04 mW at 800 MHz in the workload.
That share is the same before and after the gates, since those inputs still toggle on arrays that are not
accessed.

6 Release 1.1.1
===============

Release 1.1.1 changed the testbench only. Its run ``reset_flight`` resets the block with a line in each fill
stage in turn and checks that the line is dropped (``doc/design_review.rst`` section 7, finding 55). The
release also answered the review of release 1.1 in that section. Its RTL and layouts are those of release
1.1, buildable from commit e47dc74. ``make signoff`` with the record ran at commit fed2929, and a clean
checkout of commit 53db8f9 passed all four configurations in 3,278 s. The record is
``runs/r20_release_111.rst``. Setup, hold, power and every other recorded figure equal release 1.1's
(section 6). The table gives the checks of the recording runs and of the release runs, and the static IR
drop of the worse rail.

=====================  ====================  =====================  =======================
Configuration          Checks, ``--record``  Checks, ``--release``  IR drop, worse rail (%)
=====================  ====================  =====================  =======================
``sandnes_ild``        28                    29                     1.20
``sandnes_ild_900``    28                    29                     1.32
``sandnes_ild_b``      29                    30                     1.21
``sandnes_ild_b_900``  29                    30                     1.33
=====================  ====================  =====================  =======================

7 Release 1.1
=============

Release 1.1 added a 900 MHz grade. It is the same silicon sorted by speed, so each stepping has one layout,
and that layout is signed off at both grades. Synthesis and layout aim at the 900 MHz constraints, which
are tighter than those of 800 MHz on every setup path and equal on hold. The layout of releases 1.0 and
1.0.1 missed 900 MHz by 62.5 ps (``runs/r17_grade_900_measure.rst``), on calculator and resolver paths that
repair had left slow because they met 800 MHz.

The base of commit 3cb7ab3 and its B stepping's respin ended in ``SIGNOFF PASS`` at 800 MHz and at 900 MHz
(``runs/r18_grade_900.rst``). Release 1.1 was built by ``make signoff`` from a clean checkout of commit
68be059, which took 59 minutes and passed all four configurations, and ``signoff run --release`` passed
each of them (``runs/r19_release_11.rst``). The release answered the review of the 900 MHz change in
``doc/design_review.rst`` section 6. The table gives its figures, with the checks of the clean checkout.

=====================  =============  ================  ===============  ================  =============
Configuration          Checks passed  Setup at SS (ps)  Hold at FF (ps)  Power at TT (mW)  Cells, routed
=====================  =============  ================  ===============  ================  =============
``sandnes_ild``        29             +170.3            +8.7             96.42             30,173
``sandnes_ild_900``    29             +51.5             +8.7             102.21            30,173
``sandnes_ild_b``      30             +171.7            +8.9             96.59             30,173
``sandnes_ild_b_900``  30             +50.4             +8.9             102.41            30,173
=====================  =============  ================  ===============  ================  =============

8 Release 1.0.1
===============

Release 1.0.1 (commit 5b2feb9) kept the layout of release 1.0. It made the hand-off SDC files stand alone,
split the power by cell class and answered the release review (``doc/design_review.rst`` section 5). It was
signed off at 800 MHz in runs ``r101_base`` and ``r101_b`` (``runs/r16_release_101.rst``), with every
figure equal to release 1.0's.

=============  =============  ================  ===============  ================  =============
Configuration  Checks passed  Setup at SS (ps)  Hold at FF (ps)  Power at TT (mW)  Cells, routed
=============  =============  ================  ===============  ================  =============
``r101_base``  29             +76.5             +8.8             96.29             29,323
``r101_b``     30             +76.0             +8.8             96.49             29,323
=============  =============  ================  ===============  ================  =============

9 Release 1.0
=============

Release 1.0 (commit be2bb94) had the layout of commit 4a03553, signed off at 800 MHz in runs ``full5`` and
``full_b5`` (``runs/r14_release_base.rst``). ``make signoff`` from a clean checkout of commit be2bb94 and
``signoff run --release`` passed both steppings with the same figures (``runs/r15_release.rst``). The table
gives the figures of runs ``full5`` and ``full_b5``.

=============  =============  ================  ===============  ================  =============
Configuration  Checks passed  Setup at SS (ps)  Hold at FF (ps)  Power at TT (mW)  Cells, routed
=============  =============  ================  ===============  ================  =============
``full5``      28             +76.5             +8.8             96.29             29,323
``full_b5``    29             +76.0             +8.8             96.49             29,323
=============  =============  ================  ===============  ================  =============

10 Floorplan and RTL
====================

The floorplan holds the arrays upright in three rows (``runs/r12_three_rows.rst``), after turned arrays
failed at their pins (``runs/r11_turned_arrays.rst``). The scan chains are stitched within clock groups
(``runs/r13_hold_classes.rst``). The outline of release 1.1 is frozen (``doc/plan.rst`` section 5.1).

The RTL was frozen at commit 6ff32a3. It changed since for the second design review (eec6588), for the B
stepping's timing (5d76b48) and for one comment (67a30fb), each change named in its commit (``doc/plan.rst``
section 9). Releases 1.1 and 1.1.1 change no RTL. Release 1.2 adds the way clock gates to the array bank,
with the way request of F0 and the ways held in the write buffer as their enable (21b4a5b).
