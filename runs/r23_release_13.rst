================================================
r23 Release 1.3: the C stepping, PARERR as a log
================================================

Release 1.3 adds the C stepping, a metal-only respin of the B stepping's routed layout of release 1.2.1 in
which PARERR records the set of the first parity error (SET, bits 13:7) and an overflow flag (OVERFLOW, bit
6) (``doc/plan.rst`` section 10, ``doc/design_review.rst`` section 10). The base and the B stepping are
those of release 1.2.1: their RTL, netlists, layouts, GDS and figures do not change. Every stage ran with
four threads. The figures below name the runs that made them.

1 Specification and model
=========================

``doc/interface.rst`` section 7.4 states when SET and OVERFLOW are set and when a read first shows them,
with edge tables for one error alone, errors in two consecutive fetches and far apart, a clear one edge
before, at and one edge after a capture, reads around the capture and OVERFLOW edges, and reset in
mid-traffic with a fetch and a packet in the first cycle after it. Section 8 gains six rows. The model's
``ParerrRegister`` steps PARERR of the three steppings edge by edge, and 19 model tests assert the exact
answers of reads at named edges for every case of the tables (``python3 -m pytest -q tests``: 247 passed).
Twelve wrong rules tried on copies of the model each failed between 1 and 17 of them.

The table repeats the specification's edges of VALID and OVERFLOW for the C stepping (errors in fetches
presented in the cycles given, VALID clear before cycle *n*, a read executing at an edge answers the value
before it) and names the model test and the ``parity_log`` case that check each row. Every row passes in
both.

.. list-table:: Edges of VALID and OVERFLOW and their checks
   :header-rows: 1
   :widths: 22 9 9 10 10 10 30

   * - Case
     - Errors
     - Clear
     - VALID set, first read
     - OVERFLOW set
     - First read of OVERFLOW
     - Model test, ``parity_log`` case
   * - One error alone
     - *n*
     - none
     - *n+3*, *n+4*
     - never
     - never
     - ``test_parerr_one_error_alone``, the single errors of cases 7 and 8
   * - Two consecutive errors
     - *n*, *n+1*
     - none
     - *n+3*, *n+4*
     - *n+5*
     - *n+6*
     - ``test_parerr_errors_in_consecutive_fetches``, case 1 (three errors)
   * - Two errors far apart
     - *n*, *n+10*
     - none
     - *n+3*, *n+4*
     - *n+14*
     - *n+15*
     - ``test_parerr_errors_far_apart``, case 2 (20 cycles apart)
   * - Clear one edge before a second capture
     - *n*, *n+4*
     - *n+6*
     - again *n+7*, *n+8*
     - never
     - never
     - ``test_parerr_clear_around_a_capture[before]``, case 3
   * - Clear at a second capture
     - *n*, *n+4*
     - *n+7*
     - *n+3*, *n+4*
     - never
     - never
     - ``test_parerr_clear_around_a_capture[at]``, case 4
   * - Clear one edge after a second capture
     - *n*, *n+4*
     - *n+8*
     - *n+3*, *n+4*
     - never
     - never
     - ``test_parerr_clear_around_a_capture[after]``, case 5
   * - Clear at the capture of a first error
     - *n*, *n+1*
     - *n+3*
     - *n+4* (fetch *n+1*), *n+5*
     - never
     - never
     - ``test_parerr_clear_at_the_capture_of_a_first_error``, run ``parity`` (clear at the capture edge,
       another error one fetch behind)
   * - Reads around both edges
     - *n*, *n+1*
     - none
     - read at *n+3* answers 0
     - *n+5*
     - read at *n+5* answers 0
     - ``test_parerr_read_around_a_capture``, ``test_parerr_read_around_overflow``, cases 1 and 2
   * - Reset in mid-traffic, access in the first cycle after
     - every cycle
     - reset
     - cleared where reset acts
     - cleared
     - read answers 0
     - ``test_parerr_reset_in_mid_traffic``, ``test_parerr_reset_at_the_overflow_edge``, case 8

2 RTL and testbench
===================

``eco/c_stepping.patch`` on the B stepping's RTL adds 23 registers: the set carried inverted in F1 and
true in F2, SET held inverted, OVERFLOW and the kept copy of VALID (``make eco-rtl-c synth-c``). The
testbench takes ``+stepping=c``, judges SET and OVERFLOW at the edge at which each read executes, and
stops on an unknown stepping. Its run ``parity_log`` covers the cases of section 1 at the ports in the C
stepping, and every SET bit must be read as 0 and as 1. The C design file has the ten runs of the B
stepping and ``parity_log``, and its run ``parity`` checks the C stepping's answers with SET and OVERFLOW.
``parity_log``'s cases are numbered as in the table above: 1 three consecutive errors, 2 two errors 20
cycles apart, 3 to 6 clears one edge before, at and one edge after a capture and after a first capture, 7
a clear at the OVERFLOW edge, 8 reset in mid-traffic. The runs of the base and the B stepping print the
same lines as before.

.. code-block:: text

   make bench-monitor BENCH_STEPPING=a   PASS: bench-monitor a, 10 runs
   make bench-monitor BENCH_STEPPING=b   PASS: bench-monitor b, 10 runs
   make bench-monitor BENCH_STEPPING=c   PASS: bench-monitor c, 11 runs
   make bench-mutants                    8 of 8 PASS, fetch_parity_late_no_read caught by parity_log (c, c_monitor)

Sign-off's mutants of the C configuration catch 29 of 30 (96.7%, bar 85%) and 20 of 20 control mutants
(bar 70%), with 100% of lines and branches covered. The survivor is the known ``ild_predecode.sv:84``
(``tests/cases/mutants/predecode_36_vex_undecided.txt``, proved equal). The only draw that touched the C
change, SET's enable inverted, was caught.

3 Respin
========

``make eco-c`` maps the change onto the 540 spares that the B stepping left and routes it on the B
stepping's database with every other wire held. The final map is that of commit 9732490, after two faults
of the first map's sign-off (section 5).

.. code-block:: text

   type     left by B   used   left
   nand2           70      0     70
   nor2            54      5     49
   inv             83     10     73
   ao22           108     15     93
   xor2            78     11     67
   flop           147     23    124
   total          540     64    476

   eco_pin_moves 147   eco_nets 116   held_nets 31563   routing_rounds 1   router_violations 0
   audit: 30550 instances, 132495 unmoved pins checked, 147 pins moved by the list, 0 problems

The change takes 23 flip-flops, 32 gates and 9 buffers, by function in ``runs/r23/c_spares.txt`` and by
band in ``eco/README.rst`` section 10. ``runs/r23/c_spare_map_after.txt`` lists the 476 spares left, the
hand-off's spare map for the next change. All 23 flip-flops hang on ungated leaves. The map's next-state
check against the C netlist passes on 1,024 random states, and equivalence ends EQUIVALENT in both steps,
the C RTL against its synthesized netlist and that netlist against the respun one (``make
eco-c-equivalence``, 16.5 s for the second step).

``make xor-c`` finds every layer through M1 identical to the base's. ``make xor-c-selftest`` fails the XOR
on a copy with one M1 rectangle added. Against the B stepping, twelve layers differ (``make xor-c-layers``):

.. code-block:: text

   layer  class   xor um2        layer  class   xor um2
   21/0   V1       0.0761        20/0   M2       2.4231
   25/0   V2       0.1597        30/0   M3       8.8910
   35/0   V3       0.1611        40/0   M4       6.9894
   45/0   V4       0.1486        50/0   M5      25.3976
   55/0   V5       0.1152        60/0   M6      12.9022
   65/0   V6       0.0983        70/0   M7      14.2223
   V7, M8, V8, M9 and every layer through M1: identical

4 Timing, hold and power
========================

Both C configurations end in ``SIGNOFF PASS`` with 29 checks at commit 9732490, recorded with
``--record``. The table gives them beside the B stepping's runs of release 1.2.1 (commit 1aa8284).

.. list-table:: B and C steppings, sign-off
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - Figure
     - B, 800 MHz
     - C, 800 MHz
     - B, 900 MHz
     - C, 900 MHz
   * - Setup at SS
     - +166.2 ps
     - +166.4 ps
     - +27.2 ps
     - +27.4 ps
   * - Hold at FF
     - +8.6 ps
     - +7.9 ps
     - +8.6 ps
     - +7.9 ps
   * - Power, workload at TT
     - 73.30 mW
     - 73.36 mW
     - 76.20 mW
     - 76.27 mW
   * - Clock network power
     - 1.916 mW
     - 1.926 mW
     - 2.156 mW
     - 2.166 mW
   * - IR drop, worse rail
     - 0.85%
     - 0.86%
     - 0.95%
     - 0.96%
   * - Wire length
     - 338,042 um
     - 340,487 um
     - 338,042 um
     - 340,487 um

The worst setup path of both steppings at 900 MHz is the PARERR capture from ``u_fetch.f2_word_o_q[16]``
into ``spare_111_flop``. It keeps its cells, pins and loads; its arrival rises 0.7 ps because the D net of
its last XOR2 reads 3.70 fF against 3.56 fF, and the required time rises as much (excerpts of both reports
in ``runs/r23/parerr_capture_b_c_900.txt``). The worst hold moves from the input ``fill_data[239]`` to
``fetch_offset[5]`` into ``u_fetch.f0_offset_q[5]``, +7.9 ps against +8.6 ps for the same path in the B
stepping: the F0 gated clock's first buffer drives 36.16 fF against 35.46 fF, so the register is clocked
1.0 ps later
(``runs/r23/hold_f0_offset_b_c.txt``). Neither net gains a pin. The extraction lumps the coupling of the
new wires beside them into their ground capacitance.

The respin's endpoints at SS with each run's parasitics (``make endpoints``, ``runs/r23/endpoints_b_c.txt``)
are given below at 900 MHz. The B stepping's figures that move by more than 5 ps are the configuration
response of bits 3 to 5 only.

.. list-table:: Respin endpoints at 900 MHz
   :header-rows: 1
   :widths: 40 15 15 30

   * - Endpoint
     - B
     - C
     - Cause
   * - Configuration response, bits 0 to 2
     - +273.1 ps
     - +271.6 ps
     - wires
   * - Configuration response, bits 3 to 5
     - +248.4 ps
     - +237.0 ps
     - the new answer buffer's input and about 43 um of wire on the B stepping's answer buffer net
   * - Configuration response, bits 6 to 13
     - none
     - +146.1 ps
     - new endpoints
   * - P4 loop through the stop's spares
     - +223.6 ps
     - +218.6 ps
     - coupling of new wires, 0.1 to 0.9 fF a net
   * - Write buffer behind the mark force
     - +77.5 ps
     - +73.2 ps
     - coupling of new wires
   * - Array gate enables
     - +257.5 ps
     - +253.4 ps
     - coupling of new wires

The new flip-flops' worst hold at FF, from ``make eco-c-flop-timing`` with the respin's own extraction, is
+18.6 ps (``u_fetch.f1_set_n_q[0]`` from ``u_fetch.f0_set_q[0]``), and their worst setup at SS +336.3 ps
at 900 MHz. The table gives each group's least; every register is listed in ``runs/r23/c_flop_timing.txt``.
No spare was needed as a delay.

.. list-table:: Worst hold of the new flip-flops at FF
   :header-rows: 1
   :widths: 50 25 25

   * - Registers
     - Least hold
     - Started by
   * - ``u_fetch.f1_set_n_q[6:0]``
     - +18.6 ps
     - ``u_fetch.f0_set_q``
   * - ``u_fetch.f2_set_q[6:0]``
     - +19.7 ps
     - the F1 carry
   * - ``u_config.parerr_set_n_q[6:0]``
     - +39.9 ps
     - the F2 carry
   * - ``u_config.parerr_overflow_q``
     - +74.6 ps
     - OVERFLOW itself
   * - ``u_config.parerr_kept_q``
     - +98.5 ps
     - the packet register

The power at TT rises by 0.06 mW at 800 MHz and 0.07 mW at 900 MHz, within the 0.1 mW that needs a cause.
At 900 MHz switching power rises 0.044 mW, internal power 0.024 mW and clock network power 0.010 mW, with
2,445 um more wire. The cell count and area do not change, since no cell is added.

5 Faults of the first map
=========================

The first map (commit d80f1cd) routed clean, and its sign-off without the function checks found 14 pins
of the VALID net at 350 ps against the 320 ps limit at SS: the QN of one SDFHx1 drove the B stepping's
readers and nine new loads. The second map (commit 9ded7fb) put one buffer beside that flip-flop, and both
of its sign-off runs passed, with the configuration response of bits 0 to 5 at +197.9 ps at 900 MHz
against +248.4 ps, because the eight new response gates hung on the B stepping's answer buffer. The final map gives the new bits a buffer of their own. The respin's slew check
now fails on any pin over 97% of the limit that the B stepping does not list at the same slew or more;
the one listed pin, ``u_mark_gen._0736_/A`` at 310.4 ps, is the B stepping's own. ``make
eco-c-slew-selftest`` fails the comparison on a list with one added pin.

6 Hand-off
==========

``make eco-c-handoff`` writes the GDS, netlist, Liberty and SPEF at SS, TT and FF (one session a corner),
the SDC of each grade and mode and the spare maps. The abstract written from the C database lists the
supply pins first, as the B stepping's does, and has the same lines as the base's LEF, so the hand-off
carries the base's file (``cmp`` equal). ``make check-handoff-sdc`` reads the C stepping's four files
back: +149.0 ps setup and +8.2 ps hold at 800 MHz, +10.0 ps and +8.2 ps at 900 MHz, no unconstrained
endpoint in ``func``.

7 Clean checkout and continuous integration
===========================================

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the release commit d2af571, placed beside
the locked folder, took 4,477.5 s (74.6 minutes) and exited 0. It rebuilt the three steppings and signed
off the six configurations under the release bars, three runs at a time, with the lock and the record
checks passing (17 of 17 figures within 2% of ``runs/signoff.csv``).

.. code-block:: text

   SIGNOFF PASS sandnes_ild: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_b_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_c_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal the recorded ones to the digits given here, and it rebuilt the synthesized and final
netlists, the GDS files, the hand-off SDC files and the LEF of all three steppings byte for byte as in the
working checkout. The base's and the B stepping's GDS files are release 1.2.1's (md5 87bc6f9b... and
0bb7f315...), and the C stepping's is 9bb55d12.... ``.ci/run`` on a clean clone of d2af571 with an empty
HOME passed in 1,018 s, while the sign-off above ran beside it.

8 Not run and after the release
===============================

The gate census and the kit's array model were run on the C stepping after the release commit, and CI now
runs them too (``make gate-census``, ``gate-census-all`` and ``bench-kit-array`` with ``BENCH_STEPPING=c``:
BENCH PASS in every run, no access outside an open gate). A
map that keeps the B
stepping's configuration response within 5 ps and the new bits above +180 ps at once was not found: a
variant that fed the new bits' buffer from the answer gate itself cost bits 3 to 5 as much (11.6 ps with
the respin's own extraction). One trial limited the new nets to M2 to M5, a change of the layer range in
the respin script that was not kept. It released 47 of the B stepping's held nets in a second routing
round, and the flow's worst setup at 900 MHz fell from +8.7 ps to +5.3 ps and its worst hold at FF from
+4.3 ps to +2.5 ps, so it was not carried to sign-off.
