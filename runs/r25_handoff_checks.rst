=============================================================
r25 Release 2.0.1: the project's checks on the hand-off data
=============================================================

The project's own checks in ``make signoff`` judged intermediate data of two steppings only. Scan shift
traced and shifted the chains of the base's and the D stepping's placed netlists, the four-state check ran
on their synthesized netlists, the Vt share and the spare reach were taken from the placed DEF (the D
stepping's Vt share from its final DEF), and the clock tree was timed on the tree-stage DEF with
estimated wires. Hold repair at the tree and route stages puts buffers on SI pins after the placed netlist
is written (69 in the base, 89 in the D stepping), and the B and C respins rewire spare flip-flops that sit
in the chains. No make target checked the B or C stepping. No layout changes in this release, and every
figure below comes from commit dfdc1e0 with the layouts built at four threads.

1 Change
========

Every check in ``scripts/checks.mk`` now defaults to the stepping's hand-off netlist
(``handoff/sandnes_ild.v``), its final DEF and the hand-off SPEF of each corner, under the stepping's
folder. ``make checks-base``, ``checks-b``, ``checks-c`` and ``checks-d`` run scan shift with the tied-off
scan enable self-test, four-state reset on the RTL and the hand-off netlist, the Vt share, the spares and
the clock tree, and ``make signoff`` runs all four. ``scripts/clock_skew.tcl`` reads one SPEF per corner.

``scripts/spare_coverage.py`` counted every cell named as a spare, so on a respun layout it would have
counted the spares that the respin had wired into the logic. A spare is now free only while every input
that ``flow/spares.tcl`` ties low is still on a spare tie cell, and one that is not is judged as a logic
cell. ``tests/test_spare_coverage.py`` runs it on two written clusters (``tests/cases/spares/``). Its four
cases fail against the former script.

2 Results before and after
==========================

The table compares the checks on the data they judged before (the same build, with the former inputs
given on the command line) with the hand-off data. Every check passed on both, except the spare reach of
the B and C steppings, which had no check before.

.. list-table:: Project checks, former inputs and hand-off data
   :header-rows: 1
   :widths: 30 17 17 12 12 12

   * - Check
     - Base, before
     - Base, after
     - B, after
     - C, after
     - D, before and after
   * - Scan shift, 16 chains
     - placed, 4,248 flops
     - hand-off, 4,248 flops
     - 4,248 flops
     - 4,248 flops
     - 4,274 flops, both
   * - Four-state reset, 69 samples
     - synthesized
     - hand-off
     - hand-off
     - hand-off
     - synthesized, hand-off
   * - SLVT share
     - 11.59% placed
     - 10.51% final
     - 10.51%
     - 10.51%
     - 14.02% final, both
   * - Spares free, in use
     - 924, 0 placed
     - 924, 0 final
     - 540, 384
     - 476, 448
     - 912, 0, both
   * - Worst distance to a free spare
     - 8.99 um
     - 9.45 um
     - 55.66 um
     - 59.38 um
     - 9.08, 10.80 um
   * - Flip-flop skew at SS, FF
     - 39.6, 28.6 ps estimated
     - 41.4, 27.3 ps
     - 47.4, 29.5 ps
     - 45.5, 29.5 ps
     - 54.4, 45.7; 60.9, 42.0 ps
   * - Least array lead at SS, FF
     - 48.2, 21.7 ps estimated
     - 51.3, 24.7 ps
     - 54.8, 23.4 ps
     - 55.0, 23.5 ps
     - 52.8, 22.1; 50.4, 22.2 ps

The spare check finds exactly the spares that the respins' own reports give as used: 84 NAND2, 100 NOR2,
71 INV, 46 AO22, 76 XOR2 and 7 flip-flops in the B stepping (``build/sandnes_ild_b/eco/spares.rpt``), and
64 more in the C stepping. With the used spares judged as logic, the B stepping's free spares leave the
following cells out of reach.

.. code-block:: text

   type       free in use  worst um  beyond  master
   nand2        70     84     48.91   10848  NAND2x2_ASAP7_75t_SL
   nor2         54    100     55.66   17199  NOR2x2_ASAP7_75t_SL
   inv          83     71     44.32    8002  INVx3_ASAP7_75t_SL
   ao22        108     46     28.38    2511  AO22x2_ASAP7_75t_SL
   xor2         78     76     34.99    5118  XOR2x2_ASAP7_75t_SL
   flop        147      7     10.27       0  SDFHx1_ASAP7_75t_L
   spares free 540, in use 384, worst distance 55.66 um

The respins take their spares around the resolver and the mark generation, where the change sits, and a
metal-only respin can add none. The target cannot be met on the frozen B and C layouts, so
``signoff/pending`` lists ``checks-b:spare-reach`` and ``checks-c:spare-reach`` with these figures.
``make check-spares-listed`` keeps the check in ``make signoff``: a reach failure passes only while the
row is listed, and a pass with the row listed, a failure for another cause, or a reach failure without
the row fails. Each of the four cases was run on the built layouts and gave its verdict.

The D stepping's skew at SS is 60.9 ps on the final layout, against 54.4 ps estimated at the tree stage,
and 1.6 ps under the budget of 62.5 ps. Its arrays' least lead at FF is 22.2 ps, above the D flow's floor
of 20 ps.

3 Self-tests on the new inputs
==============================

``make checks-faulty faulty-clock-skew MAX_SKEW_PS=62.5`` on the base's hand-off data caught every fault,
each with its own verdict.

.. code-block:: text

   faulty-scan-shift   chain  8: FAIL, 246 of 514 bits wrong  SCAN SHIFT FAIL: 1 of 16 chains
   faulty-four-state   FAIL edge 3: reset: unknown output ... dec_stale=x      FOUR-STATE FAIL
   faulty-vt-share     FAIL: SLVT share 70.00% is above 35%
   faulty-spares       FAIL: 275 logic cells have no xor2 spare within 15 um (worst 23.29 um)
   faulty-floorplan    over the 53% target
   faulty-clock-skew   FAIL: slow: flip-flop skew 254.0 ps is above 62.5 ps

The moved clock buffer of ``faulty-clock-skew`` keeps the extracted parasitics of its real place, so that
self-test estimates the wires from placement. ``faulty-scan-shift`` also runs in ``make checks-b``,
``checks-c`` and ``checks-d``, and caught the tied-off scan enable on each hand-off netlist.

4 Clean-checkout sign-off
=========================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit dfdc1e0 passed in 4,470.8 s
(6.75 GB peak). The four GDS files have the md5 sums of release 2.0 (base 87bc6f9b, B 0bb7f315, C
9bb55d12, D 48e247d6), and the checks of each stepping printed the figures of section 2. All eight
configurations end in ``SIGNOFF PASS`` under the release bars, each with its record check passing 17 of 17
items, and every figure of ``report.json`` equals that of ``runs/signoff.csv`` to its printed digits.

.. code-block:: text

   SIGNOFF PASS sandnes_ild: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_b_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_c_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_d_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off command leaves the two rows of the project's checks in ``signoff/pending`` to the project.
``runs/r25/checks_excerpt.txt`` holds the checks' lines of this run's log, and ``runs/r25/spares_b.txt``
the B stepping's spare report.

The same release run took 8,622 s for release 2.0, with the same layout flow and sign-off configurations.
The difference was not analysed, and the two times do not compare the flows.

CI (``.ci/run`` with an empty ``HOME``) on a clean clone of the release commit bdb1b57 passed in 702.9 s
with nothing else running. Its model and script tests ran 257 tests, the four of
``tests/test_spare_coverage.py`` among them, and the frozen steppings' content stamp matched, so their
mutant runs were left to the release's sign-off.

5 Open
======

* The B and C steppings miss the spare reach (section 2), listed in ``signoff/pending``.
* ``check-floorplan`` still judges the placed design, because its targets (starting utilization,
  keep-outs, pin sides, macro orientation, chains at placement and routing layers) are set at placement.
* ``scan-area-d`` judges the D stepping's synthesized netlist, because its target is the scan netlist's
  area before layout.
