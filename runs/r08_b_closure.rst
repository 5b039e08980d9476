===========================================
r08 B stepping respin: closing the timing
===========================================

The first trial (r06) missed setup by 896 ps. Its two causes were the seven spare gates that the chain
stop puts in front of the 16-row select of the P4 loop, and the unresolved flags that reached about 130
mark-bit patch points deep in the mark logic. Three changes were tried in turn on the base and the respin,
each judged on the respin's routed timing (``make final eco``, about 4 minutes together).

.. list-table:: Respin timing after each change, slow corner (flow reports)
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Step
     - Change
     - Setup WNS
     - Setup TNS
     - Worst endpoint
   * - 0
     - r06 map on the base of eec6588 (x1 LVT spares)
     - -893.4 ps
     - -353,725 ps
     - write-buffer slot
   * - 1
     - Spares NAND2x2, NOR2x2, INVx3, AO22x2, XOR2x2 in SLVT
     - -310.0 ps
     - -11,739 ps
     - ``p4_start_q`` (loop)
   * - 2
     - Chain and entry rows picked at the last gate (``ild_row_pick``)
     - -461.1 ps
     - -23,724 ps
     - write-buffer slot; loop +104 ps
   * - 3
     - Unresolved code forced at the last gate (``ild_mark_force``), byte-mask patches
     - -1,424.5 ps
     - -22,607 ps
     - a chain of 40 XOR2 buffers
   * - 4
     - Long-net buffers only near their target and at most two deep; patches per cluster
     - +46.5 ps
     - 0
     - base P2 path; 6 slew pins
   * - 5
     - NAND2 patches behind one inverter per byte
     - +46.0 ps
     - 0
     - base P2 path; no slew pin

Step 1 halved the delay of each spare stage on the wire between clusters. The loop still missed, because
the stop entered the row select ahead of its AND-OR: the path from the P3 flags to ``p4_start_q`` took
about 800 ps of base logic. With the rows selected side by side and picked by the beat kind at the last
gate (step 2), that part is one gate, and the loop met with 104 ps to spare. The mark path then led,
through the full-adder parity of the base and the patch that moved its load. Step 3 moved the unresolved
code to one force gate per mark bit behind a byte mask, so that the respin patches 32 mask nets, but the
long-net buffering built a chain of XOR2 repeaters, each placed on the nearest free spare however far from
its target. Step 4 bounded it, and step 5 took the two AO22 pins per patch off the base's mask nets, which
had pushed six pins over the 320 ps slew limit.

The respin of step 5 (base dad6670) uses 348 of 882 spares against 530 of 882 at step 0, reroutes 610
nets with no held net released and no router violation, keeps M1 and every layer below it identical, and
is equivalent to the B RTL in its two steps. Sign-off's quick groups on it (``b4_quick``) read:

::

   FAIL  slack        36 of 37 items passed: nothing fails under the pending row sandnes_ild_b:slack
   FAIL  electrical   13 of 14 items passed: nothing fails under the pending row sandnes_ild_b:electrical
   figures: period_ns=1.25 setup_slack_ns=0.054604 hold_slack_ns=0.005911

Both failures were the pending rows themselves, which were then removed. Steps 2 and 3 change the frozen
RTL (5d76b48) without changing its function: the synthesized netlist of dad6670 was proved equivalent to
the RTL of 8586fbc (EQUIVALENT, exit 0, an equivalence job run by hand outside the flow), and the bench,
coverage and mutants pass on the new RTL.

The full sign-off of the respin, run ``full_b2``, ends in ``SIGNOFF PASS sandnes_ild_b`` with 29 groups
passed:

::

   PASS  frozen       placement, base_layers, pins, pin_order, outline: 0 changes
   PASS  slack        setup/func/SS 0.054604 ns, hold/func/SS 0.017769 ns
   PASS  electrical   slew/func/SS 0 pins over; worst u_mark_gen._0524_/B 0.2803 ns (at most 0.32)
   PASS  ir           drop/VDD 0.87086 %, drop/VSS 1.0114 % (at most 3)
   PASS  power        total 96.57 mW on the run test=workload,stepping=b, mode func, corner TT
   figures: setup_slack_ns=0.054604 hold_slack_ns=0.005911 synth_cells=26124 power_mw=96.567

The scan shift check on the respun netlist (``make check-scan-shift`` with ``SCAN_NETLIST`` set to it)
passes: 16 chains of 265 and 266 flip-flops, the seven PARERR flip-flops among them, 778 cycles.
