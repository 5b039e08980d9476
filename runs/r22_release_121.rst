==============================================================
r22 Release 1.2.1: register clock tree balanced on the stages
==============================================================

Release 1.2.1 rebuilds the base's register clock tree so that the fill stages' paths share more of it and
are skewed on purpose, and redoes the B stepping's respin on the new base (``doc/plan.rst`` section 3.3,
``doc/design_review.rst`` section 9). The RTL, the synthesized netlists, the outline and the floorplan do
not change. Every stage ran with four threads. The figures below name the runs that made them.

1 Measurement before the change
===============================

``make clock-paths CLOCK_PATHS_RUN=build/signoff/release12_sandnes_ild_900`` on the final database of
release 1.2 (commit aa6529b) with the SS parasitics of its ``--release`` run at 900 MHz gives the worst 200
setup endpoints, grouped by the stage of the capturing register. The script's worst slack is 67.6 ps, 2.0 ps
under sign-off's +69.6 ps for the same run, and the comparisons below use the script on both sides.

.. code-block:: text

   group          count worst_ps  nom_skw  der_skw   crpr eff_skw   shared  part
   P2                74     71.6      2.8     39.1    6.6    32.4     43.7  clkbuf_0_clk         (P1 to P2)
   P3               111     67.6     -3.4     33.5   11.9    21.6     78.0  clkbuf_leaf_1_clk    (P2 to P3)
   fetch             15     82.7     30.5     65.2   13.3    51.9    116.5  clkbuf_2_2__f_clk    (F2 to F3)

The worst path runs from ``u_length_unit.len_code_high_q[5]`` to ``u_resolver.p3_exit_q[0][1]``, launched
at 222.9 ps and captured at 226.7 ps nominal, 240.9 and 207.9 ps derated, with 11.9 ps of CRPR credit. The
worst P1 to P2 path launches at 224.9 ps and captures at 222.6 ps nominal, 243.6 and 204.6 ps derated,
with 6.6 ps of credit, because P1 and P2 part at the root buffer. So of the 33 to 39 ps of derated skew,
-4 to +2 ps is nominal and the rest derate on the unshared tree. The nominal mean arrivals of the gates'
leaves were 224.6 ps (P0), 222.3 ps (P0 hold), 224.2 ps (P1), 222.6 ps (P2), 226.0 ps (P3), 220.1 ps (P4),
231.0, 238.3, 225.7 and 227.9 ps (F0 to F3) and 218.1 to 233.5 ps (the eight write-buffer slots), and
220.2 to 225.4 ps for the ungated registers by unit (``leaves.txt`` of the same run). The plan's section
3.3 took these figures before the tree changed.

2 Clock tree
============

The tree builder's run is that of release 1.2, and the corrections follow it in ``flow/cts.tcl``. Each
variant below ran on the same placement and was judged at the tree stage before repair. Only the last was
routed and signed off.

.. list-table:: Variants of the corrections, tree stage
   :header-rows: 1
   :widths: 6 44 50

   * - Variant
     - Change
     - Result
   * - a
     - P1's gate moved onto the net of P2's gate; P1 14 ps before and P3 18 ps after the mean of the other
       registers
     - did not settle in six rounds: array gates hopping onto and off that net and the root moved every
       register by 6 to 10 ps from round to round, and the other registers' mean rose by 7 ps
   * - b
     - as a, targets taken against P2's own leaves, no array gate on that net
     - registers settled, but the arrays lost their nearest sources: leads at FF down to 10.5 ps
   * - c
     - a trunk buffer of its own for P1 to P4 on the root net, no array gate on the root or the trunk,
       array gates keep their source after round 2
     - settled after round 2, but two arrays kept 18.5 to 22 ps of lead at FF, under 23.7 ps
   * - d
     - as c, each array gate tuned above 24.7 ps at FF, at most three gates a source, finer drive sizes
     - every lead at FF 25.0 to 32.4 ps, insertion 224.3 ps against 227.5 ps
   * - e
     - as d, F2 10 ps before F3 after the trial respin (section 6)
     - kept (commit 9663dfc)

The corrected gates, from ``build/sandnes_ild/cts/register_gates.rpt``:

.. code-block:: text

   stage    offset   target  arrival  gate                 root                 delay
   P1        -14.0    205.6    207.8  ICGx2_ASAP7_75t_L    BUFx8_ASAP7_75t_L    -
   P3         18.0    237.6    236.7  ICGx2_ASAP7_75t_L    BUFx8_ASAP7_75t_L    BUFx3_ASAP7_75t_R
   F2        -10.0    223.6    223.3  ICGx2_ASAP7_75t_L    BUFx8_ASAP7_75t_L    -
   F3            -        -    233.6
   P2            -        -    219.6
   other         -        -    225.7

Repair at the tree stage stops once a path clears its margin, and on variant d the calculator paths
started 15 to 20 ps nearer to it, so with release 1.2's 10 ps margin repair sized less logic and the gain
was gone by routing. The margin was compared on variant d through routing, with the flow's own estimates:

.. list-table:: Setup repair margin at the tree stage, variant d (ps, SS, 900 MHz)
   :header-rows: 1

   * - Margin
     - After repair
     - Global route
     - Routed
     - Routed cells
     - Routed area (um2)
   * - release 1.2, 10
     - +50.5
     - +13.4
     - +57.1
     - 30,643
     - 4,202.4
   * - 10
     - +34.8
     - not routed
     - not routed
     -
     -
   * - 30
     - +60.2
     - +27.7
     - +44.4
     - 30,529
     - 4,196.5
   * - 40
     - +81.4
     - +34.1
     - +41.2
     - 30,693
     - 4,207.6
   * - 50
     - +88.4
     - +58.0
     - +89.3
     - 30,741
     - 4,196.5

The 30 ps margin was signed off for timing at 900 MHz (``--only timing``, run ``try1_900``): +52.7 ps on
P1 to P2, +86.0 ps on P2 to P3, so the calculators' P1 to P2 logic had been left too slow. The 50 ps margin
was kept. Variant e with it gives +74.5 ps after repair, +43.6 ps at global route and +70.5 ps routed, with
30,534 cells and 4,182.2 um2.

3 Tree stage and global route
=============================

The worst path between two stages, from ``make clock-paths-tree`` on the tree stage's database (wires from
placement, after repair, so the slacks are repaired ones and the clocks those of the tree). Release 1.2's
tree was rebuilt on the same placement from commit aa6529b's ``flow/cts.tcl`` with this release's
``flow/clock_paths.tcl`` sourced and its tree-stage report calls added after ``report_array_leads``; it
reproduced release 1.2's stage figures (989 hold buffers, 33,582 instances, routed 30,643 cells):

.. list-table:: Worst path between stages at the tree stage, 900 MHz, SS (ps)
   :header-rows: 1

   * - Stages
     - Slack, 1.2
     - Slack, 1.2.1
     - Nominal skew
     - Derated skew
     - CRPR
   * - P1 to P2
     - +50.5
     - +74.5
     - +3.2 to -8.9
     - 40.0 to 25.4
     - 6.8 to 12.5
   * - P2 to P3
     - +59.4
     - +76.5
     - +0.2 to -19.0
     - 36.1 to 18.1
     - 12.1 to 12.5
   * - F2 to F3
     - +57.5
     - +107.9
     - -1.1 to -7.4
     - 36.7 to 30.2
     - 17.9 to 19.3

Before repair the worst P1 to P2 setup rose from -32.7 to -13.0 ps and the worst P2 to P3 from +48.2 to
+63.5 ps (``pairs_setup_tree.txt`` of the stage). After global route, before its repair, the worst 200
endpoints give (``clock_paths_global.txt`` of the route stage):

.. code-block:: text

   release 1.2        group  count worst_ps  nom_skw  der_skw   crpr eff_skw
                      P2        45     34.0      6.9     44.3    6.9    37.4
                      P3       102     13.4     -9.2     28.7   12.2    16.5
   release 1.2.1      P2        24     57.6     -6.7     28.6   12.6    15.9
                      P3       119     43.6    -23.8     14.6   12.6     2.0

The register tree's mean insertion delay at SS is 224.2 ps at the tree stage (227.5 ps in release 1.2) and
219.4 ps routed (223.9 ps), with a flip-flop skew of 38.3 ps and 41.5 ps (32.3 and 29.8 ps), within the
62.5 ps budget.

4 Hold
======

The tree stage lists the direct copies from P1 to P2 and from P2 to P3 before hold repair
(``copies_hold_tree.txt``), and counts one buffer for each 13.3 ps that an endpoint falls short of the
10 ps margin at FF:

.. list-table:: Direct copies before hold repair, FF
   :header-rows: 1

   * - Stages
     - Under 30 ps, 1.2 / 1.2.1
     - Under 10 ps, 1.2 / 1.2.1
     - Worst (ps), 1.2 / 1.2.1
     - Buffers counted, 1.2 / 1.2.1
   * - P1 to P2
     - 13 / 13
     - 3 / 3
     - +1.5 / +3.3
     - 3 / 3
   * - P2 to P3
     - 180 / 193
     - 118 / 169
     - -0.0 / -8.3
     - 118 / 231

The budget is 989 + (234 - 121) = 1,102 buffers, and hold repair added 1,078. By class: ports 770 (776 in
release 1.2), scan 69 (68), the copies 230 (139), other functional 9 (6), arrays 0 (0). The copies'
buffers are 18.4 um2. Hold after repair is +9.9 ps at FF in the ``func`` mode and +10.0 ps in the
``shift`` mode (``make mode-hold``, ``hold_shift.txt``: +19.0, +16.5 and +10.0 ps at SS, TT and FF, no
failing endpoint). The west band's routed cell density, without fill, is 73.6%, 72.3% and 70.4% in spans 1
to 3 (the west pair and the pocket), against 74.0%, 72.7% and 70.1% in release 1.2.

5 Placement and routing
=======================

Placement did not change. Routing left no overflow and no router violation. The routed base has 30,534
cells and 4,182.2 um2 outside the arrays, against 30,643 and 4,202.4 um2 in release 1.2, and +70.5 ps of
setup at SS against 900 MHz and +9.7 ps of hold at FF in the flow's own extraction.

6 B stepping
============

The respin was tried on variant d's routed base before sign-off, and ``make endpoints`` and ``make
clock-paths`` read it with the SS parasitics of a ``--only timing`` sign-off run (runs ``tryb2_900`` and
``tryb3_900``). The last column is the release's respin on variant e, with the parasitics of run
``sandnes_ild_b_900``:

.. list-table:: Respin paths at 900 MHz, SS (ps)
   :header-rows: 1

   * - Path
     - 1.2
     - Trial on d
     - Trial with the map fix
     - Release (e)
   * - PARERR capture from F2 to a spare flip-flop
     - +43.7
     - +15.7
     - +18.2
     - +27.2 (sign-off)
   * - Mark force into the write buffer
     - +165.6
     - +11.6
     - +126.2
     - +77.5
   * - P4 loop through the stop's spares
     - +113.4
     - +75.7
     - +68.6
     - +223.6

On the trial the mark force ran through four XOR2 buffers in a row on the unresolved-prefix block net,
since the map moved a buffer it had added behind a later buffer of the same net. A buffer now stays on its
driver (commit d75c5f0, ``doc/design_review.rst`` row 66). The PARERR capture lost 25 ps because the
spare flip-flop that the map takes, ``spare_103_flop``, sits on a free leaf at 219.8 ps where release 1.2's
``spare_143_flop`` sat at 233.2 ps. F2 is therefore clocked 10 ps before F3 in variant e. The trial ran on
a routed base, not at the tree stage, since the respin script reads a routed DEF.

The release respin uses 384 of 924 spares, moves 1,213 pins and reroutes 850 nets in two rounds with no
router violation, leaves every layer through M1 identical (``make xor``, 110 s, and ``make xor-selftest``
fails on a copy with one M1 rectangle added), and is equivalent to the B RTL in two steps (``make
eco-equivalence``, 6.9 s for the second). The base has +390.4 ps at the configuration response at 900 MHz
and the respin +248.4 ps, so the respin costs 142.0 ps there, within the 180 ps reserve (169.6 ps on
release 1.2). The P4 loop through the stop's spares keeps +223.6 ps at 900 MHz, against +282.1 ps in
release 1.1 and +113.4 ps in release 1.2.

7 Fix stage
===========

The first sign-off of variant e failed electrical in both base runs, and the B runs were stopped:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 405 s
         fail slew/func/SS: 2 pins over; worst scan_en_tree_0_129_buffer/A 0.3215 ns (at most 0.32),
         scan_en_tree_0_133_buffer/A 0.3203 ns (at most 0.32)

Both pins hang on ``scan_en_tree_1_4``, a net of 303 um and 28 loads driven by a BUFx4 of the scan
enable tree, which placement builds and routing had detoured (285.4 ps worst in release 1.2). The flow's
own timer gave that pin 181 ps, and OpenROAD, which sign-off runs, 321.5 ps on the same SPEF, so the
flow's repair could not see it. The fix stage (commit 94acbae) lets OpenROAD time the routed DEF with the
flow's SPEF, lists every pin over 97% of the limit and gives its driver the SLVT cell of the same
footprint, then checks again and stops on any pin left over. It swapped one cell:

.. code-block:: text

   swapped scan_en_tree_1_4_buffer              BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL

Before the swap the flow's check listed seven pins, up to 329.9 ps against a threshold of 310.4 ps, and
after it none (304.6 ps); at 95% the check stopped on that pin, which was seen to fail once. Sign-off's
electrical check then gives 297.3 ps worst in the base and 300.4 ps in the B stepping. No shape from V1
up moved, so the respin reads the same wires.

8 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` ran in the working checkout at commit 1aa8284 (this record and the
documents uncommitted), four threads a stage, in 3,167 s. It rebuilt the fix stage, the GDS and the views,
respun the B stepping, ran the project's checks and signed off the four configurations two at a time. All
four end in ``SIGNOFF PASS`` and wrote their figures to ``runs/signoff.csv``. The final netlist of the
base is equivalent to the RTL (``make equivalence-place PLACED_NETLIST=build/sandnes_ild/final/sandnes_ild.v``,
12.9 s), and sign-off's equivalence check passes in all four runs.

.. list-table:: Release 1.2.1 runs, release 1.2 in brackets
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
     - IR drop, worse rail
     - Mutants, all and control
   * - ``sandnes_ild``
     - SIGNOFF PASS, 28 checks passed
     - +222.8 ps (+198.8)
     - +6.7 ps (+9.3)
     - 73.09 mW (73.13)
     - 0.84% (0.82%)
     - 29 of 30, 20 of 20
   * - ``sandnes_ild_900``
     - SIGNOFF PASS, 28 checks passed
     - +84.0 ps (+69.6)
     - +6.7 ps (+9.3)
     - 75.96 mW (76.01)
     - 0.94% (0.92%)
     - 29 of 30, 20 of 20
   * - ``sandnes_ild_b``
     - SIGNOFF PASS, 29 checks passed
     - +166.2 ps (+182.7)
     - +8.6 ps (+8.6)
     - 73.30 mW (73.37)
     - 0.85% (0.84%)
     - 29 of 30, 20 of 20
   * - ``sandnes_ild_b_900``
     - SIGNOFF PASS, 29 checks passed
     - +27.2 ps (+43.7)
     - +8.6 ps (+8.6)
     - 76.20 mW (76.28)
     - 0.95% (0.94%)
     - 29 of 30, 20 of 20

The group that sets the worst slack of each configuration:

.. list-table:: Worst setup and hold paths
   :header-rows: 1

   * - Configuration
     - Worst setup
     - Worst hold
   * - ``sandnes_ild``
     - fill port to P0 (``fill_valid`` to ``u_fill_front.inflight_q[3]``), +222.8 ps
     - fill port to P0 (``fill_data[239]`` to ``u_fill_front.p0_data_q[239]``), +6.7 ps
   * - ``sandnes_ild_900``
     - P2 to P3 (``u_length_unit.len_code_low_q[4]`` to ``u_resolver.p3_exit_q[0][0]``), +84.0 ps
     - the same port path, +6.7 ps
   * - ``sandnes_ild_b``
     - respin's PARERR capture (``u_fetch.f2_word_o_q[16]`` to ``spare_111_flop``), +166.2 ps
     - the same port path, +8.6 ps
   * - ``sandnes_ild_b_900``
     - the same PARERR capture, +27.2 ps
     - the same port path, +8.6 ps

The base's worst setup at 900 MHz rose by 14.4 ps, over the 12 ps asked. Two figures lost more than 5 ps
against release 1.2, both in the B stepping, whose worst setup fell by 16.5 ps at both grades on the
PARERR capture from ``u_fetch.f2_word_o_q[16]`` into ``spare_111_flop``. The map takes the spare
flip-flop nearest the parity tree, and on the new tree that flip-flop's free leaf arrives at 220.8 ps
nominal where release 1.2's ``spare_143_flop`` arrived at 233.2 ps, with the launch 5 ps earlier
(``make clock-paths`` on run ``sandnes_ild_b_900``). The base's hold fell by 2.6 ps to +6.7 ps on an input
to P0: the registers' mean arrival, from which the port budgets count, fell by 4.7 ps, while P0's leaves
stayed at 222.7 ps. Sign-off's clock network power is 1.882 mW and 2.117 mW in the base, 0.003 mW over
release 1.2's 1.879 mW and 2.114 mW, from the trunk buffer, the delay buffer and the larger gates; the B
stepping's is 1.916 mW and 2.156 mW, under release 1.2's 1.920 mW and 2.161 mW. The port-register skew
rose from 12.6 ps to 18.6 ps at SS, within 55.5 ps, and the worst clock slew is 33.1 ps at TT.

At 900 MHz with the run's SS parasitics, ``make clock-paths`` gives:

.. list-table:: Worst path between stages at sign-off, 900 MHz, SS (ps, script's slacks)
   :header-rows: 1

   * - Stages
     - Slack, 1.2
     - Slack, 1.2.1
     - Nominal skew
     - Derated skew
     - CRPR
   * - P1 to P2
     - +71.6
     - +84.8
     - +2.3 to -8.6
     - 39.0 to 25.3
     - 6.6 to 12.1
   * - P2 to P3
     - +67.6
     - +83.3
     - -3.8 to -24.4
     - 33.0 to 12.4
     - 11.9 to 12.1
   * - F2 to F3
     - +82.7
     - +115.3
     - +1.4 to -5.5
     - 39.3 to 32.1
     - 17.9 to 19.2

The worst 200 endpoints are P2 (63, P1 to P2), P3 (107, P2 to P3) and fetch (30, the write buffer and F0 to
the arrays), against 74, 111 and 15. The nominal mean arrivals of the gates' leaves are 201.7 ps (P1),
211.5 ps (P2), 231.8 ps (P3), 208.4 ps (P4), 221.7 ps (F2) and 230.8 ps (F3).

9 Clock tree of the routed base
===============================

``make check-clock-skew MAX_SKEW_PS=62.5`` on the routed DEF with the SS parasitics of run ``sandnes_ild``
(read for every corner), and the same on release 1.2's DEF and run:

.. code-block:: text

   release 1.2.1  corner     flop min  flop mean   flop max  flop skew
                  slow          198.4      219.0      243.1       44.8
                  typical       145.0      158.5      179.9       34.9
                  fast          112.4      125.5      145.6       33.3
   release 1.2    slow          212.3      223.8      243.2       30.9
                  typical       152.4      161.1      179.5       27.1
                  fast          118.1      126.9      145.1       27.1

.. list-table:: Array leads over their drivers, routed, sign-off parasitics (ps)
   :header-rows: 1

   * - Array
     - SS, 1.2
     - SS, 1.2.1
     - FF, 1.2
     - FF, 1.2.1
   * - e0 / o0
     - 55.9 / 56.2
     - 49.0 / 50.1
     - 32.1 / 32.7
     - 27.7 / 29.0
   * - e1 / o1
     - 52.4 / 52.6
     - 50.7 / 51.1
     - 34.2 / 34.7
     - 32.5 / 33.2
   * - e2 / o2
     - 57.1 / 57.7
     - 57.8 / 58.1
     - 28.8 / 29.6
     - 28.7 / 29.2
   * - e3 / o3
     - 51.9 / 52.3
     - 52.6 / 52.9
     - 31.2 / 31.9
     - 30.9 / 31.5
   * - e4 / o4
     - 61.3 / 61.5
     - 57.2 / 57.2
     - 33.1 / 33.6
     - 35.7 / 36.0
   * - e5 / o5
     - 59.1 / 59.9
     - 59.6 / 60.6
     - 29.2 / 30.3
     - 28.2 / 29.4
   * - e6 / o6
     - 58.9 / 59.6
     - 53.4 / 54.2
     - 30.8 / 31.7
     - 23.6 / 24.6
   * - e7 / o7
     - 51.6 / 51.9
     - 54.7 / 55.2
     - 26.5 / 27.1
     - 27.2 / 28.0

At the tree stage every lead at FF stayed over release 1.2's least (25.0 ps against 23.7 ps, the flow's
own figure). Routed, way 6's arrays lead by 23.6 and 24.6 ps at FF, under release 1.2's routed least of
26.5 ps, so the routed FF floor is missed by 2.9 ps. The arrays' hold at FF still needs no buffer, and
sign-off's hold at the arrays passes.

10 Power and cells
==================

By ``make power-split`` on the base runs, release 1.2 in brackets (mW):

.. list-table:: Power of the workload at TT by cell class, base
   :header-rows: 1

   * - Class
     - Cells
     - 800 MHz
     - 900 MHz
   * - Arrays, allowance and view
     - 16
     - 61.40 (61.40)
     - 62.82 (62.82)
   * - Buffers and inverters
     - 8,631 (8,731)
     - 5.09 (5.10)
     - 5.72 (5.74)
   * - Flip-flops and clock gates
     - 4,276 (4,276)
     - 4.37 (4.38)
     - 4.92 (4.92)
   * - Other logic
     - 17,627 (17,636)
     - 2.22 (2.25)
     - 2.50 (2.53)
   * - Total
     -
     - 73.09 (73.13)
     - 75.96 (76.01)

The routed base has 30,534 cells and 4,182.2 um2 outside the arrays, against 30,643 and 4,202.4 um2.

11 Hand-off
===========

``make handoff`` and ``make eco-handoff`` rebuilt the views of both steppings at both grades, one session a
corner. The LEF of each stepping is byte for byte that of release 1.2 (compared with views rebuilt from
commit aa6529b's scripts on release 1.2's layouts). The hand-off SDC files differ from release 1.2's only
in their header and their reference pin (``spare_96_flop/CLK`` in the base, where it was
``spare_105_flop/CLK``), and ``make check-handoff-sdc`` passes all eight. The netlist, Liberty, SPEF and
spare map differ. The Liberty's clock-tree path arcs on ``clk``, at the lowest input slew, are:

.. code-block:: text

                  base, 1.2        base, 1.2.1      B, 1.2           B, 1.2.1
   SS  least      138.2            136.9            141.6            138.6
       greatest   226.9            225.5            238.5            233.6
   TT  least      103.2            102.9
       greatest   167.4            167.1
   FF  least       82.4             81.1
       greatest   136.8            135.4

12 Continuous integration
=========================

``.ci/run`` passed on a clean clone of commit ba713ca with an empty HOME, in 794 s (13 min 15 s), while
the clean-checkout sign-off of section 13 ran beside it. It runs ``make gate-census-all`` on both
steppings (10 runs each, ``PASS``).

13 Clean checkout
=================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of the release commit ba713ca placed beside
the locked folder, four threads a stage, and took 3,448 s (57 min 28 s). It exited 0, and all four
configurations end in ``SIGNOFF PASS`` under the release bars with the lock and record checks passing
(17 of 17 recorded figures): 29, 29, 30 and 30 checks, with the figures of section 8. It rebuilt both
synthesized netlists, both GDS files (md5 87bc6f9b... base, 0bb7f315... B stepping) and all eight hand-off
SDC files byte for byte as in the working checkout, and the fix stage made the same one swap.

14 Tables
=========

``runs/r22/`` holds the full tables behind this record, each file naming its generator and run: the
worst 200 setup endpoints, the gates' leaves and the setup and hold between stages at sign-off for
release 1.2 and 1.2.1 (``release12_900_*``, ``release121_900_*``), the setup between stages at the tree
stage (``*_tree_pairs_setup.txt``) and the worst 200 endpoints after global route
(``*_global_paths.txt``).

15 Not run or not judged
========================

Flip-flop skew, insertion delay and array leads were taken at the tree stage and on the routed base, not
after global route, where only the paths were reported. Hold buffers exist only from the tree stage on.

The trial respin ran on a routed candidate, not on the tree stage's database. Variants a to c were judged
at the tree stage only, and the repair margins of 10 to 40 ps were not signed off except 30 ps, for timing
only. The census of every bench run counts gate-open cycles but sign-off's power run still takes the
workload alone. The window-half flop of the B stepping, from ``u_fetch.f0_offset_q[5]`` into ``spare_133_flop``,
keeps +605.5 ps at 900 MHz (+602.1 ps in release 1.2, ``make clock-paths`` on the runs' parasitics); its
hold was judged only through sign-off's hold of the whole respin.
