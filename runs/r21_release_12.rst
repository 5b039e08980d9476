=======================================================
r21 Release 1.2: array clocks gated by access
=======================================================

Release 1.2 gates the clock of each way's two arrays by a registered superset of their access
(``doc/plan.rst`` section 3.2, ``doc/design_review.rst`` section 8). The base has a new layout on the
frozen outline, and the B stepping's respin was redone on it. The figures below name the runs that made
them.

1 Measurement before the change
===============================

The arrays' view of sign-off run ``sandnes_ild`` of release 1.1.1 was split by pin from the view's power
tables and the run's activity (``make array-power``, commit f466c1c), and the workload's accesses were
counted cycle by cycle with a census bound into the release 1.1.1 RTL (``make gate-census`` on a copy of
commit e47dc74's ``rtl/``). The clock pins take 34.43 mW of the view's 34.46 mW of internal power, and
``ce_in`` and ``we_in`` the other 0.03 mW. The view's tables also charge 4.04 mW to ``addr_in`` and
``wd_in``, which sign-off's power run does not count: with them the script's sum is 11.7% over sign-off's
figure and it fails, so it compares the pins that sign-off charges unless ``--with-bus-pins`` is given.

.. list-table:: Census of the workload, release 1.1.1 RTL (2,354 cycles out of reset)
   :header-rows: 1

   * - Count
     - Mean
     - Maximum
     - Mean outside init
     - Maximum outside init
   * - Arrays with ``ce_in`` high
     - 5.254
     - 16
     - 3.943
     - 4
   * - Arrays behind an open planned gate
     - 5.254
     - 16
     - 3.943
     - 4

256 of the cycles are array init. The planned enable never left an access outside an open gate, and it
opened no gate without an access, since the workload has no stale fetch and no beat that waits for its way.
The inputs of arrays that are not accessed were not held: sign-off charges them nothing, and an AND gate on
each of the 136 address and data inputs of the eight ways would take about 95 um2, where the frozen
outline left 15 um2.

The script was seen to fail on a copy of the run's activity without one ``wd_in`` bit, on an unreadable
value, on a table that slopes with slew, on an unknown unit and without the clock port's activity. The
census was seen to fail with ``array_ce`` forced high for way 5 (1,549 violations), with no cycle counted,
and with a renamed register.

2 RTL and synthesis
===================

One ``ild_clock_gate`` per way in ``ild_array_bank`` clocks E(w) and O(w). Its enable is
``rd_way_request[w] | way_held[w] | init_en``: the F0 valid bit with the F0 way decode that ``ild_fetch``
already had, any write-buffer slot holding a beat of the way, and array init (commit 21b4a5b). The
assertion ``access_in_open_gate`` fails on a copy without the write term (``make gate-assertion-selftest``:
exit 1, the assertion's first report at 349.375 ns), and every bench run of both steppings passes with it
(``make bench-monitor``, sign-off's bench). The B patch applies with its line numbers refreshed.

The first synthesis (content stamp of commit 21b4a5b, 10.2 s) against release 1.1.1's RTL, cell area by
instance path:

.. list-table:: Synthesized area, release 1.1.1 and release 1.2
   :header-rows: 1

   * - Unit
     - 1.1.1 (um2)
     - 1.2 (um2)
     - Change
   * - Way gates with the enable OR folded into them (``u_array_bank.g_way``)
     - 0
     - 7.58
     - +7.58, of which 2.10 are the eight ICGx1
   * - Array bank, rest
     - 93.06
     - 95.51
     - +2.45
   * - Fetch, write buffer, top
     - 680.54
     - 680.85
     - +0.31
   * - Configuration, fill front, mark generator, reset
     - 257.67
     - 258.42
     - +0.75
   * - Length unit and resolver
     - 2,346.71
     - 2,340.74
     - -5.97
   * - Netlist
     - 3,378.0
     - 3,383.1
     - +5.1

The gating takes 10.3 um2 in the units it touches (way gates, array bank, fetch, write buffer and top),
2.1 um2 of gates and about 8.2 um2 of enable logic,
against the plan's 2 um2 and 10 um2. The length unit and resolver came out 6 um2 smaller by chance of the
mapping. The scan netlist takes 3,681.6 um2, 52.86% of the 6,964.4 um2 outside the arrays, within the
3,691.1 um2 that 53.0% allows, so no area had to be recovered elsewhere. ``make faulty-floorplan`` adds 200
unconnected BUFx2 (3,696.1 um2, 53.07%) and the floorplan stops on it.

3 Clock tree
============

The tree is built with the eight gates' clock pins off the clock net, and each gate is tapped afterwards.
Five variants of ``flow/cts.tcl`` were run on the same placement, four threads, judged by the arrays' lead
over the mean of their drivers at SS after repair (the stage's ``repaired_array_lead_slow_ps``).

.. list-table:: Gate taps, tree stage
   :header-rows: 1

   * - Variant
     - Tap
     - Lead at SS, mean (range)
     - Cause
   * - a
     - a tap buffer beside each RVT ICGx1, a BUFx6f between the two array pins, sources within 60 um, three
       gates a source
     - 25.3 ps (-0.7 to 60.8)
     - gate and buffer take about 125 ps (ICGx1 80 ps, BUFx12f 44 ps), so a source at about 45 ps is
       needed, earlier than the root net (53.6 ps); four ways reached only leaf nets
   * - b
     - as a, sources within 150 um, four a source
     - 35.6 ps (9.4 to 61.3)
     - the root net took four gates, the others stayed late
   * - c
     - the gate itself as the tap, the drive buffer's size tuned
     - 45.3 ps (21.7 to 60.0)
     - 45 ps saved, still four ways late
   * - d
     - as c with the gate swapped to an LVT ICGx2
     - 66.4 ps (59.2 to 72.4)
     - every way on its target at tuning, but the gates on the upper nets loaded them and moved the
       registers 19 ps later after the targets were taken
   * - e
     - as d, the targets taken again in each round
     - 50.7 ps (46.4 to 55.6)
     - kept (commit 0a31c11)

The release layout (section 5) has 50.3 ps (46.6 to 53.7) at the tree stage and 52.0 ps (48.9 to 54.5) at
SS in ``make check-clock-skew`` on the routed DEF with estimated parasitics, 35.9 ps at TT and 27.3 ps at
FF. Each gate drives its two array pins through a BUFx6f to BUFx12f, and the worst clock slew of the block
is 33.1 ps at TT (sign-off clocks). Hold repair added 989 buffers at the tree stage (ports 769, scan 68,
functional 142, arrays 0), against 1,426 in release 1.0 (``runs/r13_hold_classes.rst``).

4 Respin reserve
================

On the first gated base (reserve 220 ps) the respin cost 87 to 141 ps at the configuration response
registers that the base has, with the SS parasitics of runs ``t12_900`` and ``t12_b_900``: ``rsp_data_q[0]``
+340.7 to +222.8 ps, ``[1]`` +359.0 to +218.0 ps, ``[2]`` +393.4 to +306.3 ps; the new PARERR bits ended at
+148.8 ps. On the bases of release 1.1 the cost was 160 to 200 ps, so it moves by about 40 ps with the
base. The reserve is now 180 ps (commit 2963e7a).

5 Layout and respin
===================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working checkout at commit 6516456 (the clock skew
script of f790069 and the docs of this record uncommitted), four threads a stage. It synthesized both
steppings, laid out the base on the frozen outline (global route without overflow, no router violation,
+57.1 ps of setup at SS against the 900 MHz constraints and +9.6 ps of hold at FF in the flow's own
extraction, 30,643 cells and 4,202.4 um2, 60.3% outside the arrays), streamed it and built its views,
respun the B stepping, ran the project's checks, read back the hand-off SDC files and signed off the four
configurations two at a time, in 3,279 s. Both base configurations ended in ``SIGNOFF PASS``. Both B
configurations failed one check, electrical, so make exited 2:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 356 s
         fail slew/func/SS: 18 pins over; worst u_mark_gen._0736_/A 0.3468 ns (at most 0.32), ...

The respin's overflow-start NOR2s read the P4 start registers. Three of those NOR2s lay 53 to 67 um from
their register (``p4_start_q[10]`` to ``[12]``, SDFHx1 at about (61, 90) um), whose nets already ran about
40 um to the mark generator, and the map leaves a far read unbuffered when no XOR2 or AO22 is free within
20 um of the driver. On the gated base every spare within 30 um of those registers is taken. A first fix
took the nearest buffer spare within 30 um of the driver (commit 2085418): 47 to 54 far nets buffered, but
``p4_start_q[12]`` stayed unbuffered and 6 pins were over (worst ``spare_15_nor2/A`` 338.5 ps, run
``sandnes_ild_b_900`` of that respin, stopped after its electrical check). The second takes, where no spare
is free beside the driver, the buffer spare nearest any base pin of the net (commit f81d6df): 57 far nets
buffered and 11 reads left far, and sign-off's electrical check passes on that respin (run ``t13_b_elec``,
worst slew 0.2854 ns at ``scan_en_tree_0_129_buffer/A``). The base did not change.

The final respin uses 396 of 924 spares (NAND2 84, NOR2 100, INV 71, AO22 48, XOR2 86, flip-flop 7),
moves 1,239 pins and reroutes 1,177 nets in two rounds with no router violation (38 s), and leaves every
layer through M1 identical (``make xor``, 133 s). It is equivalent to the B RTL in two steps
(``make eco-equivalence``), and its netlist audit finds no moved base pin outside the connection list.

6 Sign-off
==========

The base runs are those of the ``make signoff`` of section 5. The B runs were made again on the respin of
commit f81d6df with ``make -j 2 signoff-run-sandnes_ild_b signoff-run-sandnes_ild_b_900
SIGNOFF_FLAGS=--record``, four threads each. All four end in ``SIGNOFF PASS`` and wrote their figures to
``runs/signoff.csv``.

.. list-table:: Release 1.2 runs, release 1.1.1 in brackets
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
     - +198.8 ps (+170.3)
     - +9.3 ps (+8.7)
     - 73.13 mW (96.42)
     - 0.82% (1.20%)
     - 29 of 30, 20 of 20
   * - ``sandnes_ild_900``
     - SIGNOFF PASS, 28 checks passed
     - +69.6 ps (+51.5)
     - +9.3 ps (+8.7)
     - 76.01 mW (102.21)
     - 0.92% (1.32%)
     - 29 of 30, 20 of 20
   * - ``sandnes_ild_b``
     - SIGNOFF PASS, 29 checks passed
     - +182.7 ps (+171.7)
     - +8.6 ps (+8.9)
     - 73.37 mW (96.59)
     - 0.84% (1.21%)
     - 29 of 30, 20 of 20
   * - ``sandnes_ild_b_900``
     - SIGNOFF PASS, 29 checks passed
     - +43.7 ps (+50.4)
     - +8.6 ps (+8.9)
     - 76.28 mW (102.41)
     - 0.94% (1.33%)
     - 29 of 30, 20 of 20

No setup slack at 900 MHz and no hold slack at FF lost 10 ps or more against release 1.1.1. The largest
loss is the B stepping's setup at 900 MHz, 6.7 ps, now on the respin's PARERR capture
(``u_fetch.f2_word_o_q[16]`` to ``spare_143_flop``). The base's worst path at 900 MHz moved from P1 to P2
(+51.5 ps) to P2 to P3 (``u_length_unit.len_code_high_q[5]`` to ``u_resolver.p3_exit_q[0][1]``, +69.6 ps).
The port-register skew fell from 40.2 ps to 12.6 ps at SS, and the worst clock slew is 33.1 ps at TT. Both
steppings pass electrical with no pin over (worst slew 285.4 ps and 290.1 ps of 320 ps, on the scan
enable tree). The DRC deck ran on 42 of the die's 208 windows, with 23,369 (base) and 24,638 (B) markers
in the 13 rules that stock blocks break too. The gate-level simulation passes every run on the
synthesized and the final netlist of each stepping, from three random starts and from all ones.

Setup of the gate enables, of the configuration response and of the write buffer behind the mark force,
at SS with the runs' parasitics (``make endpoints``):

.. code-block:: text

   run                 array_gate_enable  config_rsp  mark_force_wb  p4_loop_spares
   sandnes_ild             +459.3          +525.8       +359.2         no path
   sandnes_ild_900         +320.3          +386.8       +220.2         no path
   sandnes_ild_b           +451.6          +356.2       +304.6         +252.4
   sandnes_ild_b_900       +312.6          +217.2       +165.6         +113.4

The gates' clock pins arrive at 85 to 105 ps at SS, about 130 ps ahead of the registers' mean of 224 ps,
and their enables still meet setup at 900 MHz by 312.6 ps.

7 Clock tree of the routed base
===============================

``make check-clock-skew MAX_SKEW_PS=62.5`` on the routed DEF with the SS parasitics of run
``sandnes_ild`` (read for every corner) gives a flip-flop skew of 30.9 ps at SS, 27.1 ps at TT and
27.1 ps at FF, within the 62.5 ps budget, and the array leads below (the excerpt is the script's own):

.. code-block:: text

   corner   array                                 drivers  driver mean     lead
   slow     u_array_bank.u_array_e0.u_ram             753        224.5     55.9
   slow     u_array_bank.u_array_e1.u_ram             753        224.5     52.4
   slow     u_array_bank.u_array_e2.u_ram             753        224.5     57.1
   slow     u_array_bank.u_array_e3.u_ram             753        224.5     51.9
   slow     u_array_bank.u_array_e4.u_ram             753        224.5     61.3
   slow     u_array_bank.u_array_e5.u_ram             753        224.5     59.1
   slow     u_array_bank.u_array_e6.u_ram             753        224.5     58.9
   slow     u_array_bank.u_array_e7.u_ram             753        224.5     51.6
   slow     u_array_bank.u_array_o0.u_ram             753        224.5     56.2
   slow     u_array_bank.u_array_o1.u_ram             753        224.5     52.6
   slow     u_array_bank.u_array_o2.u_ram             753        224.5     57.7
   slow     u_array_bank.u_array_o3.u_ram             753        224.5     52.3
   slow     u_array_bank.u_array_o4.u_ram             753        224.5     61.5
   slow     u_array_bank.u_array_o5.u_ram             753        224.5     59.9
   slow     u_array_bank.u_array_o6.u_ram             753        224.5     59.6
   slow     u_array_bank.u_array_o7.u_ram             753        224.5     51.9
   array lead slow     mean 56.2 ps, 51.6 to 61.5 ps
   array lead typical  mean 39.9 ps, 35.2 to 43.4 ps
   array lead fast     mean 31.1 ps, 26.5 to 34.7 ps

Every array is driven by the same 753 registers, since the write data and address reach all ways. The
leads are 6 ps longer than at the tree stage, because routing slowed the registers' leaves more than the
gates' short branches. The hold repair count is that of section 3, 989 buffers against 1,426.

8 Power
=======

``make power-split`` and ``make array-power`` on the power folders (mW):

.. code-block:: text

   run                      arrays  buffers  flops+gates  other  allowance  total
   release111_sandnes_ild    36.72     5.12      4.31      2.26     48.00    96.42
   sandnes_ild               13.40     5.10      4.38      2.25     48.00    73.13
   release111_sandnes_ild_900 41.06    5.77      4.85      2.54     48.00   102.21
   sandnes_ild_900           14.82     5.74      4.92      2.53     48.00    76.01
   sandnes_ild_b             13.41     5.22      4.41      2.34     48.00    73.37
   sandnes_ild_b_900         14.82     5.87      4.96      2.63     48.00    76.28

In the workload 5.230 of the 16 arrays are clocked per cycle, exactly the arrays with ``ce_in`` high, and
their clock pins take 11.25 mW at 800 MHz (34.43 mW before). The gates take 0.01 mW and their drive
buffers 0.06 mW. The plan's estimate was 73 mW at 800 MHz and 76 mW at 900 MHz, and the release's bound 75
and 80 mW. The view's tables on ``addr_in`` and ``wd_in``, which sign-off does not charge, give 4.04 mW at
800 MHz and 4.55 mW at 900 MHz, the same as before.

9 Hand-off
==========

``make handoff`` and ``make eco-handoff`` rebuilt the views of both steppings, one session a corner, and
``make check-handoff-sdc`` read back all eight SDC files (the table is in ``doc/integration.rst``
section 1). The LEF of each stepping is byte for byte that of release 1.1.1, so outline, pins, layers and
obstructions are unchanged. The netlist, the Liberty at SS, TT and FF, the SPEF, the spare map and the SDC
files differ: the SDC files only in their header (the DEF's sha256 and the arrivals) and in the reference
pin, now the clock pin of ``spare_105_flop`` in the base, which the respin leaves in place.

10 Release runs
===============

``signoff run --release`` then judged each configuration on the same build in the working checkout at
commit f576bd9, each in its own folder (``build/signoff/release12_<configuration>``), three threads each,
beside the clean build of section 12. All four end in ``SIGNOFF PASS``: ``sandnes_ild`` and
``sandnes_ild_900`` with 29 checks passed, ``sandnes_ild_b`` and ``sandnes_ild_b_900`` with 30. The lock
check passes against the locked limits and testbench, and the record check passes with 17 of 17 items
against ``runs/signoff.csv``. Every figure of section 6 repeats.

11 Continuous integration
=========================

``.ci/run`` passed on a clean clone of commit f576bd9 in 821 s (13 min 41 s), with no locked folder beside
it (lock N/A). Besides the checks of release 1.1.1 it ran the gate census of both steppings, the gate
assertion's self-test, the kit's array model in both steppings and the floorplan's utilization self-test,
and proved the placed netlist equal to the RTL.

12 Clean checkout
=================

Commit f576bd9 was cloned beside the locked folder into an empty folder with no ``build/``, and
``make signoff`` was run there at the default settings. It synthesized both steppings, laid out and
streamed the base, built its views and hand-off SDC files, respun the B stepping with its GDS, layer XOR
(and its self-test), equivalence and views, ran the project's own checks and the hand-off SDC read-back,
and signed off the four configurations two at a time. It took 3,590 s wall (59 min 50 s) and ended with
exit 0. All four configurations end in ``SIGNOFF PASS`` with the lock check and the record check
(17 of 17 items) passing: 29 checks for ``sandnes_ild`` and ``sandnes_ild_900``, 30 for ``sandnes_ild_b``
and ``sandnes_ild_b_900``, with the figures of section 6. Both synthesized netlists, both GDS files (md5
bd9355d3... for the base, 1e14d6d6... for the B stepping) and all eight hand-off SDC files of the clean
build are byte for byte those of the working checkout.

13 Not run or not judged
========================

- The census and the power figures rest on the one workload of the bench, which has no stale fetch and no
  beat that waits for its way, so no run shows a gate open without an access.
- The arrays' power and every path through them rest on the kit's typical-only view, so they are
  estimates, and the view's clock-pin energy overstates what gating saves on silicon.
- ``scripts/array_power.py`` and ``flow/endpoints.tcl`` are reports; the endpoints script was not run on a
  design that lacks one of its pin groups.
- The figures of the first gated base (``t12_900``, ``t12_b_900``, ``t13_b_elec``) come from partial
  sign-off runs (``--only``), kept only to size the reserve and to test the respin's slew fix.
- The base's final netlist was proved equal to the RTL directly (``make equivalence-place
  PLACED_NETLIST=build/sandnes_ild/final/sandnes_ild.v``, 18.8 s); the respin in two steps as before.
