=======================================
r14 Sign-off of both steppings at 1.3:1
=======================================

The base of commit 4a03553 (the three-row floorplan of r12, the chains of r13, the respin's last gates kept
through repair) and its B stepping were built by the targets of ``make signoff`` and signed off in runs
``full5`` and ``full_b5``. Both end in ``SIGNOFF PASS``, the die-area goal of 19,400 um2 included, and
``signoff/pending`` is empty.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Base, ``full5``
     - B stepping, ``full_b5``
   * - Setup at SS, 5% OCV
     - +76.5 ps
     - +76.0 ps
   * - Hold at FF
     - +8.8 ps
     - +8.8 ps
   * - Scan shift at 10 ns, setup
     - +4.50 ns
     - +4.50 ns
   * - Port-register skew at SS (at most 62.5 ps)
     - 32.6 ps
     - 36.3 ps
   * - Static IR drop, VDD and VSS
     - 0.84%, 0.80%
     - 0.84%, 0.80%
   * - Power, workload at TT
     - 96.3 mW
     - 96.5 mW
   * - Die, core
     - 19,319 um2, 117.99 x 153.63 um core
     - unchanged (frozen outline)
   * - Cells, synthesized and placed
     - 25,707 and 29,323
     - 26,159 (B netlist) and 29,323
   * - Coverage, mutants
     - 100% and 100%, 29 of 30 and 20 of 20
     - bench of the B stepping
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0

The respin uses 395 of the 834 spares, moves 1,226 pins, reroutes 746 nets (100 released in four rounds)
and leaves every layer through M1 identical (``make xor``). It is equivalent to the B RTL in two steps
(``make eco-equivalence``), and sign-off's frozen check finds no change of placement, base layers, pins or
outline. The project's own checks pass on the base: scan shift through 16 chains of 264 and 265 flops
(777 cycles), the four-state checks of the RTL and the netlist, an SLVT share of 7.34%, every spare type
within 9.03 um of every logic cell, and a flip-flop skew of 53.2, 45.8 and 44.0 ps at SS, TT and FF
(estimated at the tree stage) within the 62.5 ps budget.

The worst setup path of both steppings runs from the P1 prefix flags to the length code of calculator 31
(``p1_prefix_q[31]`` to ``len_code_high_q[63]``, +76.5 ps). Its 1.09 ns of data path is the calculator's
own logic: the prefix flag fans out to 19 and 16 loads, then about 20 gates of prefix counting, an AO332
select and a chain of four full adders that form the length. The P1 and P2 registers hang behind
different clock gates, and the capture clock arrives 30 ps before the launch clock, which the path pays.
Placement puts calculator 31 at the south end of the pocket, so wire adds little. The respin's own
slowest endpoint is the P4 loop, from ``p4_start_q[15]`` through eight spares (AO22, NOR2 and NAND2 of
the stop and the lost-carry tree), the entry flag and the row pick's AO32 to ``p4_start_q[17]``, with
+88.6 ps at SS (own timing on ``full_b5``'s extraction). The spares take 483 ps of it, most of which is the
wire between clusters, and the row pick's AO32x1 takes 103 ps under its load.

Hold at FF is limited by one shift link inside the length unit (``p1_attr_q[1]`` to the SI pin of
``p1_modrm_q[0]``, +8.8 ps), which the repair's 10 ps margin left just under that margin after extraction.

The verdict lines of both runs, as the sign-off command printed them::

   PASS  lvs          7 of 7 items passed, 112 s
   PASS  slack        36 of 36 items passed, 143 s
   PASS  routing      6 of 6 items passed, 219 s
   PASS  drc          3 of 3 items passed, 666 s
   PASS  ir           2 of 2 items passed, 682 s
   PASS  mutants      2 of 2 items passed, 737 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS sandnes_ild: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  frozen       5 of 5 items passed, 90 s
   PASS  electrical   13 of 13 items passed, 114 s
   PASS  slack        36 of 36 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  ir           2 of 2 items passed, 561 s
   SIGNOFF PASS sandnes_ild_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
