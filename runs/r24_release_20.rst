=======================================================
r24 Release 2.0: the D stepping at 800 MHz and 1 GHz
=======================================================

Release 2.0 adds the D stepping, a new layout from synthesis on with the C stepping's function, in the
base's outline with the base's pins (``doc/plan.rst`` section 11, ``doc/design_review.rst`` section 11). It
is signed off at 800 MHz and at a new 1 GHz grade. The base, B and C steppings of release 1.3 do not
change. Every layout stage ran with four threads. The figures below name the runs that made them, and the
sign-off figures come from commit 8c4385c.

1 RTL and function
==================

``rtl_d/`` holds the D RTL: the C stepping's RTL (``rtl/`` with both patches) with the chain stop, the row
pick and the mark force written inline, PARERR's registers in ``ild_parerr`` (instance ``u_parerr``) with
SET carried and held plain, and a 14-bit response register. The function checks of
``signoff/sandnes_ild_d.toml`` run the locked testbench of release 1.3 as stepping C.

.. code-block:: text

   bench      14 of 14 items, all 11 runs BENCH PASS (fill 2 cycles a line, fetch 1 a window, latency 5)
   coverage   lines 100 %, 532 of 532; branches 100 %, 138 of 138
   mutants    all 29 of 30 caught (at least 85 %), control 20 of 20 (at least 70 %)
   survivor   rtl_d/ild_predecode.sv:84, the base's survivor, proved equal (runs/r20_release_111.rst)
   gatesim    passed on the final netlist in both D runs

The project's own runs pass on the D RTL with ``BENCH_STEPPING=d`` (CI on a clean clone of commit 09ba601):
``bench-monitor`` 11 runs, ``gate-census`` and ``gate-census-all`` (11 runs, no access outside an open
gate), ``bench-kit-array`` and the bench mutants. ``tests/cases/mutants/d_fetch_parity_late_no_read.txt``
is the C stepping's PARERR mutant on the D RTL, and ``parity_log`` fails on it with and without the write
monitor while the unmutated copy passes.

Equivalence ends EQUIVALENT for the D RTL against its synthesized netlist (``make equivalence-d``, 17.1 s)
and against its final netlist (``make equivalence-d-final``, 15.1 s). The D RTL was also compared with the
C stepping's RTL by hand, outside the flow: both were lowered to gates, the D side with x values tied to 0,
and the equivalence tool, with registers free, found them EQUIVALENT. A copy with SET captured inverted
gave NOT-EQUIVALENT on ``rsp_data[10]``. That comparison is not a target of the project.

2 Area
======

The scan netlist (every flip-flop at its scan twin's size) is held to 53.0% of the 6,964.4 um2 that the
frozen core leaves outside the arrays, 3,691.1 um2 (``make scan-area-d``). The first synthesis, the C RTL
with the released script at 1 GHz, was 20.5 um2 over. The second attempt dropped the respins' provisions
and the third synthesized without the 5% late derate that the released script adds above sign-off's. The
third fits and is the D netlist.

.. list-table:: Synthesis at 1 GHz, scan netlist area
   :header-rows: 1
   :widths: 40 12 14 12 22

   * - Attempt
     - Cells
     - Scan area (um2)
     - Share
     - Result
   * - C RTL, ``tools/synth.tcl``
     - 26,401
     - 3,711.6
     - 53.29%
     - over by 20.5 um2
   * - D RTL, ``tools/synth_d.tcl``, late derate 1.10
     - 26,230
     - 3,704.1
     - 53.19%
     - over by 13.0 um2
   * - D RTL, late derate 1.05 (sign-off's)
     - 25,981
     - 3,685.0
     - 52.91%
     - fits, taken
   * - D RTL, late derate 1.10, effort ``high``
     - 25,640
     - 3,653.1
     - 52.45%
     - fits; its layout stopped at the array taps

On the C RTL, the goal ``area`` gave the same netlist as ``balanced``. The table gives the D netlist by
unit against the base's (``make scan-area-d``). The mark generator's logic is now counted with the write
buffer, since the mark force lost its hard border.

.. code-block:: text

   unit                               area um2       base    change
   top                                    69.3       48.6     +20.7
   u_array_bank                          102.7      103.1      -0.4
   u_config                               19.1       19.1      +0.0
   u_fetch                               295.3      303.8      -8.4
   u_fill_front                          221.0      221.0      +0.0
   u_length_unit                         399.1      398.9      +0.2
   u_length_unit (byte predecode)        436.2      456.0     -19.8
   u_length_unit (calculators)           775.5      772.3      +3.3
   u_mark_gen                              6.7       61.8     -55.1
   u_parerr                                8.3        0.0      +8.3
   u_reset                                 1.1        1.1      +0.0
   u_resolver                            851.2      851.7      -0.5
   u_write_buffer                        499.5      444.3     +55.2
   total                                3685.0     3681.6      +3.5
   scan netlist 3685.0 um2, 52.91% (-6.1 um2 against the limit)

The floorplan's starting utilization is 52.91%, and ``make check-floorplan`` passes on the D layout. The
outline, rows, array slots and bands are the base's.

3 Timing at 1 GHz
=================

The table gives the worst setup between stages at SS (``runs/r24/stage_pairs.txt``, from
``scripts/stage_pairs.py``): release 1.2.1 at 900 MHz (run ``sandnes_ild_900``), the D stepping's tree
stage before repair (placement parasitics), its global route after repair, and sign-off at 1 GHz (``make
clock-paths`` on run ``sandnes_ild_d_1000``). The last four rows are paths that only the B and C logic
makes. The clear's crossing from the packet decode in the west to PARERR in the east is the one path that
the east box adds, and it holds +353.2 ps at sign-off.

.. code-block:: text

   stages                                          1.2.1, 900   D tree   D global   D sign-off
   P0 hold register to P1                              +208.5   +158.4     +194.3       +209.1
   P1 to P2                                             +84.8    +19.7      +55.2        +76.3
   P2 to P3                                             +83.3    -20.3      +35.8        +66.3
   P3 to P4                                            +194.7    +59.6     +108.5       +141.3
   Write buffer to the arrays                          +109.7    -45.9      +78.9       +105.7
   F2 to F3                                            +115.3    -20.8      +47.9        +74.9
   F0 to the arrays                                    +122.2    -75.8      +61.0        +93.9
   P3 to the arrays                                    +138.0    -77.9      +68.0       +113.7
   P4 loop, through the chain stop                     +260.1    -31.7      +96.5       +125.2
   P4 to the write buffer, through the stop's mask     +256.9    +88.1     +192.8       +207.1
   PARERR capture from F2                                   -    +70.5     +224.2       +248.4
   PARERR clear from the packet                             -     +4.6     +355.7       +353.2
   Response bits 0 to 13                               +351.8   +134.4     +280.1       +290.8

The levers were taken in the plan's order. Moving work between P1, P2 and P3 was not needed: after repair
every boundary from P0 to P4 keeps over +35 ps at global route and +66 ps at sign-off. SLVT on the critical
cones comes from the repair's threshold swaps, 14.0% of the routed cells against the limit of 35%. Placement
and the register clock tree took the changes below. Each was judged at the tree stage or at global route,
and the table lists every trial in the order run, with the flow's own figures.

.. list-table:: Layout trials at 1 GHz
   :header-rows: 1
   :widths: 44 56

   * - Trial
     - Result
   * - C RTL, released tree settings
     - stopped at the tree stage: an array's lead at FF 12.3 ps, under the 23.7 ps floor
   * - C RTL, effort ``high``, released tree settings
     - routed, setup +51.6 ps at SS, hold +9.7 ps at FF
   * - D RTL (both fitting netlists), PARERR box, released tree settings
     - stopped at the tree stage: leads at SS 38.1 to 53.7 ps against an aim of 50, at FF 18.6 and 18.8 ps
   * - SLVT array clock gates and drives
     - leads at SS on the aim (47.8 to 57.6 ps), at FF 21.2 ps, still under 23.7
   * - Floor at FF 20 ps
     - the derate-1.05 netlist routed, setup +23.5 ps, hold +9.1 ps; the effort-``high`` netlist stopped
       (19.6 ps). Sign-off at 1 GHz: setup +33.3 ps, hold +8.8 ps; electrical failed, since setup repair
       took out the port buffer of ``fill_valid``
   * - Port buffers restored after each setup repair
     - routed, setup +23.2 ps, hold +9.5 ps; one buffer restored at the tree stage and one at global
       route. ``make check-spares`` failed: four or five logic cells per type beyond 15 um (worst 19.6 um),
       all in the PARERR box, which legalization keeps other cells out of
   * - Spare clusters that start in the box join its group
     - spares within 9.1 um of every logic cell; the tree stage stopped at an FF lead of 19.9 ps
   * - Array lead aimed at 55 ps at SS
     - routed, setup +55.9 ps, hold +8.3 ps: the D layout. With the 23.7 ps floor it stopped at 23.1 ps
   * - The D layout's settings without the PARERR box
     - stopped at the tree stage: hold repair added 1,207 buffers, over its budget of 1,048

SLVT gates gain less at FF than at SS, so the same lead at SS leaves less at FF. The D layout aims 5 ps
higher at SS, which the paths into the arrays pay (+93.9 ps or more at sign-off), and holds the lead at FF
above 20 ps. Its leads at SS are 51.6 to 57.6 ps and at FF 22.9 to 29.3 ps at the tree stage, and hold
repair put no buffer on an array input. The register offsets of release 1.2.1 (P1 14 ps before P2, P3
18 ps after, F2 10 ps before F3) were not all reached: P1 arrives at 232.1 ps against an aim of 218.7 ps
and P3 at 261.5 against 250.7 ps, and the table above is that of these arrivals.

4 Hold, clock tree and slew
===========================

Hold repair at the tree stage added 1,042 buffers, against the base's 1,078 (``flow/hold_classes.tcl``):

.. code-block:: text

   class       buffers  endpoints     D    base
   array             0          0     0       0
   port            477        270   477     770
   scan             89         87    89      69
   copies          299        196   299     230
   functional      177        175   177       9
   total                             1042    1078

The functional class grows from 9 to 177 buffers. SLVT and the shorter 1 GHz paths leave more register
pairs under the hold margin at FF, while the ports need 293 fewer. Sign-off's worst hold at FF is +8.6 ps at
both grades.

The fix stage found no pin over 97% of its slew limit on the routed D layout, so it swapped no cell: the
scan enable tree (140 buffers in two levels) and the clock tree meet slew without it. The tree holds
62.5 ps of skew between flip-flops at every corner (54.4 ps at SS, ``make checks-d``), and sign-off's clock
check passes at both grades (clock slew at TT 32.7 ps, port skew 32.7 ps).

5 Layout, spares and hand-off
=============================

The D layout keeps the base's outline (die 19,394.6 um2) and pins. The abstract written from the D
database equals the base's hand-off LEF byte for byte, which ``make handoff-d`` checks with ``cmp`` before
it writes the SDC files. Placement holds the 40 cells of ``u_parerr`` and six spare clusters in a box at
the east end of the lower band (x 90 to 120.42 um, y 44.16 to 56.16 um), beside the fetch unit's parity
tree.

The spares are 152 clusters of the six types, 912 cells or 3.34% of the logic cells, every logic cell within
9.08 um of a spare of each type. The 152 spare flip-flops hang on ungated leaves and sit in the scan
chains. The hand-off's ``sandnes_ild_spares.txt`` is the spare map of the D stepping. ``make
respin-d-trial`` runs ``eco/respin.tcl`` on the D layout as its parent with a one-pin list that changes no
function (a spare inverter beside PARERR takes VALID's net on its input):

.. code-block:: text

   eco_pin_moves 1   eco_nets 2   held_nets 31843   routing_rounds 1   router_violations 0
   m1_outside_pins 0   routed_setup_wns_slow_ps 55.9   routed_hold_wns_fast_ps 8.3   32.5 s

``doc/layout_d.png`` and ``doc/congestion_d.png`` are the routed D layout and the congestion of a global
route on its placement (``make pictures-d``). The hand-off SDC files read back clean (``make
check-handoff-sdc``): at 800 MHz setup +255.4 ps and hold +8.3 ps, at 1 GHz +56.0 ps and +8.3 ps, with the
flow's own parasitics.

6 Sign-off, power and IR drop
=============================

Both D configurations were recorded with ``--record`` on the layout of commit 8c4385c
(``runs/signoff.csv``). In the clean-checkout run of section 8 each ends in ``SIGNOFF PASS`` with 29
checks, and its record check matches those rows, 17 of 17 items. The table gives them beside the C stepping
of release 1.3.

.. list-table:: D stepping, sign-off
   :header-rows: 1
   :widths: 32 17 17 17

   * - Figure
     - C, 800 MHz
     - D, 800 MHz
     - D, 1 GHz
   * - Setup at SS
     - +166.4 ps
     - +258.1 ps
     - +66.5 ps
   * - Hold at FF
     - +7.9 ps
     - +8.6 ps
     - +8.6 ps
   * - Power, workload at TT
     - 73.36 mW
     - 73.35 mW
     - 79.15 mW
   * - Clock network power
     - 1.926 mW
     - 1.898 mW
     - 2.373 mW
   * - IR drop, VDD and VSS
     - 0.86% (worse rail)
     - 0.74%, 0.81%
     - 0.82%, 0.90%
   * - Placed cells
     - 30,550
     - 31,085
     - 31,085
   * - Wire length
     - 340,487 um
     - 331,013 um
     - 331,013 um

The power by class (``make power-split``, ``runs/r24/power_split.txt``) is given below. At 800 MHz the
D stepping takes 0.01 mW less than the C stepping. At 1 GHz the arrays' tables add 2.83 mW and the logic
2.97 mW.

.. code-block:: text

   class                         C 800 MHz   D 800 MHz   D 1 GHz
   arrays                            13.41       13.41     16.24
   buffers and inverters              5.21        5.23      6.54
   flip-flops and clock gates         4.43        4.44      5.55
   other logic                        2.32        2.27      2.82
   allowance fakeram_256x64          48.00       48.00     48.00
   sum                               73.36       73.35     79.15

7 Continuous integration
========================

CI runs every check of the D stepping: its function checks with mutants, the project's bench runs with
``BENCH_STEPPING=d`` (monitor, census, kit array, the two bench mutants), the 1 GHz configuration's design
check, the D netlist's scan area and equivalence, and its early sign-off at 1 GHz. The frozen steppings'
function checks compare ``signoff/frozen_steppings.sha256`` (``make frozen-stamp``: the sha256 of
``rtl/``, both patches, ``tb/``, the line files, the frozen steppings' design and sign-off files and the
800 MHz limits, and the sign-off command's version) with their inputs. While it matches they run lock,
design, bench and coverage, and leave their mutants to the release's sign-off. CI's log says so for each
of the three:

.. code-block:: text

   sandnes_ild: the frozen steppings' content stamp signoff/frozen_steppings.sha256 matches, so the mutant runs are left to the release's sign-off

``.ci/run`` on a clean clone of commit 09ba601 with an empty HOME passed in 885.8 s, with the two D sign-off
runs beside it. The release commit's CI and a run with the stamp changed are in section 8.

8 Release commit and clean checkout
===================================

The release commit is 175b0bf. It was cloned into a new folder beside the locked folder, with an empty
build folder, and three runs were made from it on this machine (15 cores, four threads a layout stage).

``make signoff SIGNOFF_FLAGS=--release`` passed in 8,622 s (2 h 24 min), the two CI runs below beside it
for its first 46 minutes. It built the four steppings from synthesis to GDS, ran the project's checks, and
signed off the eight configurations three at a time with the release bars:

.. code-block:: text

   SIGNOFF PASS sandnes_ild: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_b_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_c_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_d_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each record check passed 17 of 17 items against ``runs/signoff.csv``. The GDS files of the clean build
equal those of release 1.3 and of the D layout of commit 8c4385c (md5):

.. code-block:: text

   base  build/sandnes_ild/final/sandnes_ild.gds     87bc6f9bd5519f439d5ebbcb21e08aa2
   B     build/sandnes_ild_b/final/sandnes_ild.gds   0bb7f3150943385ec9760380d8c1fcf7
   C     build/sandnes_ild_c/final/sandnes_ild.gds   9bb55d125b1fa241eea862786de298de
   D     build/sandnes_ild_d/final/sandnes_ild.gds   48e247d65ae37869d3d67632eda3b8c6

The run changed no committed file (``git status`` clean afterwards).

``.ci/run`` on a second clean clone of 175b0bf with an empty HOME passed in 1,181 s, inside the aim of
1,200 s, with the build of ``make signoff`` beside it. Its log names the stamp for each frozen stepping:

.. code-block:: text

   sandnes_ild: the frozen steppings' content stamp signoff/frozen_steppings.sha256 matches, so the mutant runs are left to the release's sign-off
   sandnes_ild_b: the frozen steppings' content stamp signoff/frozen_steppings.sha256 matches, so the mutant runs are left to the release's sign-off
   sandnes_ild_c: the frozen steppings' content stamp signoff/frozen_steppings.sha256 matches, so the mutant runs are left to the release's sign-off

A third clone of 175b0bf with one character of ``signoff/frozen_steppings.sha256`` changed ran ``.ci/run``
in the same way and passed in 1,532 s, over the aim, as expected when the mutants run. Its log printed
"does not match, so the mutants run" for all three frozen steppings, and their mutant checks passed, 2 of
2 items each, in 417 to 515 s.

CI on a clean clone of 56560a7 (the record and a script fix after the release commit), with nothing else
running, passed in 1,428 s, over the aim. Every stage took 20 to 50% longer than in the release commit's
run (the D mutants 372 s against 277 s, the base's early sign-off 177 s against 129 s), so the time of one
CI run here varies by about that much. The five early sign-offs had run one after another for 12.1
minutes. Commit 23fcd76 runs them three at a time once the B, C and D netlists are built, and CI on a
clean clone of it, with nothing else running, passed in 1,054 s, with the early sign-offs taking 4.7
minutes.

9 Not run, and open
===================

* The first lever, moving work between P1, P2 and P3, was not tried: every boundary kept over +35 ps at
  global route without it (section 3).
* The register offsets of release 1.2.1 were not all reached (P1 232.1 ps against 218.7, P3 261.5 against
  250.7 ps at the tree stage).
* The arrays lead at FF by 22.9 ps at least, under the base's floor of 23.7 ps; the D flow holds a floor of
  20 ps (section 3).
* Hold repair puts 177 buffers on functional paths against the base's 9 (section 4).
* The D layout holds no setup reserve at the configuration response for a later respin. Only the one-pin
  trial respin was run on it (section 5).
* The D netlist synthesized with effort ``high`` (3,653.1 um2, 52.45%) was not laid out to the end: its
  tree stage stopped at an FF lead of 19.6 ps.
* The D RTL was compared with the C stepping's RTL by hand only; that comparison is not a make target.
* The surviving mutant (``rtl_d/ild_predecode.sv:84``, the base's) and the B stepping's five-prefix loop
  refill carry over from earlier releases.

A fault of the project's own script was found and mended after the release commit.
``scripts/stage_pairs.py`` took any table with no PARERR rows for a base table, so a D table that lost
those rows would have printed dashes instead of failing. A base column is now named with ``--base``, and
``tests/test_stage_pairs.py`` shows a D table without the PARERR rows failing; one of its tests fails
against the first form. Rerun on the clean checkout's tree and global-route tables of the D layout, the
script gives the same D columns as section 3.
