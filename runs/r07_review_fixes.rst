==============================================
r07 Second review: entry marks and init drain
==============================================

The second review of the plan (``doc/design_review.rst`` findings 17 to 21) was worked through the design
as it stood at efe57e6, each case with a bench check or a model test. Two cases failed on the RTL.

.. list-table:: Review cases on the design of efe57e6
   :header-rows: 1
   :widths: 10 50 40

   * - Finding
     - Check
     - Result before the fix
   * - 17
     - Fetches ahead of entries 12 and 40 (``test=directed``)
     - fail: bytes ahead of the entry read as plain interior with good parity
   * - 18
     - Init with a line right behind it (``test=config``)
     - pass, unchanged (the held transfer of finding 15)
   * - 19
     - Line crossing byte 63, refilled with ``fill_seq`` (``test=directed``)
     - pass, unchanged
   * - 20
     - Init under fetches of way 3 every cycle (``test=config``)
     - fail: "not answered within 274 cycles", the held beat never drained
   * - 21
     - B chain stop in beat 0, beat 1 unresolved in full (model, ``+stepping=b``)
     - pass, unchanged

Fix. The mark generator writes the unresolved code on the bytes ahead of an applied entry, and an array
init clears MARKS_VALID when its packet executes, so every fetch is stale and reads nothing while the
earlier beats drain (eec6588). The model (0a74545) and the bench (1fa7822) follow the specification. The
bench's new checks were each seen to fail on the RTL of efe57e6 or on a scratch copy with the matching
fault, and pass on the fixed RTL.

The layout was run again from eec6588 (``make final``, about 3 minutes on 4 threads).

.. list-table:: Base layout before and after the fixes
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r05 (79cf010)
     - eec6588
     - dad6670
   * - Synthesized cells
     - 25,490
     - 25,536
     - 25,723
   * - Setup WNS at SS, routed (flow)
     - +64.1 ps
     - +121.1 ps
     - +44.3 ps
   * - Hold WNS at FF, routed (flow)
     - not kept
     - +5.0 ps
     - +7.2 ps
   * - Sign-off setup / hold (runs a2_quick, a4_quick)
     - +74.4 / +3.8 ps (full2)
     - +135.1 / +6.4 ps
     - +53.2 / +5.7 ps
   * - Routed cells
     - 32,257
     - 32,110
     - 32,037

The layout of dad6670 also carries the B stepping's preparation of r08 (spares in SLVT at double drive,
the row pick and the mark force), which moved the worst base path to the calculators of P2
(``p1_prefix_q`` to ``len_code_high_q``). The full sign-off of that layout, run ``full3``, ends in
``SIGNOFF PASS sandnes_ild`` with 28 groups passed:

::

   PASS  slack        setup/func/SS 0.05322 ns, u_length_unit.p1_prefix_q[22] to len_code_high_q[16]
   PASS  clocks       port_skew/func/SS/clk 0.023032 ns (at most 0.0625), 0 of 467 port registers over
   PASS  ir           drop/VDD 0.86486 %, drop/VSS 1.0093 % (at most 3)
   PASS  coverage     lines 100 % (496 of 496), branches 100 % (128 of 128)
   PASS  mutants      29 of 30 caught (3 others proved equivalent), control 20 of 20
   PASS  drc, lvs     0 shorts, 0 of 32896 nets open
   figures: setup_slack_ns=0.05322 hold_slack_ns=0.005691 synth_cells=25707 power_mw=96.388

The own checks on the same layout pass: scan shift through 16 chains (778 cycles), the four-state reset
check on the RTL and the netlist, SLVT share 8.84%, every logic cell within 15 um of each spare type, and
flip-flop skew of 47.3, 32.9 and 26.4 ps at SS, TT and FF against the 62.5 ps budget.
