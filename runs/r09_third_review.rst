===================================
r09 Third review: B stepping again
===================================

A third reading of the plan, the specification and the RTL worked the cases of the recent changes through
them (``doc/design_review.rst`` findings 22 to 28). One case failed on the design: the B stepping's PARERR
kept WAY and QUARTER[1] held through a clear, so the error of the fetch that followed a clear at a capture
edge was recorded with the old way. Three cases showed that the decoders could read a line without a start
at a true instruction boundary, with good parity: a line behind a B-stepping chain stop, a line not filled
since an array init, and a line filled alone behind an instruction crossing into it.

Fix. The hold of WAY and QUARTER drops with a clear, in ``eco/b_stepping.patch`` and in the respin's map
(4eaac8f). The specification gives the decoders one check that covers the other three cases: they take
starts from an answer only when the byte at the fetch offset is a start, and otherwise fill the line again
from that offset (``doc/interface.rst`` section 7.2). The bench checks both (8701868). Each new check
failed on a scratch copy with its fault (the old patch, a lost clear, a read that sees its own edge's
capture, chaining without ``fill_seq``, no unresolved bytes ahead of an entry, no init writes) and passes
on the design. While the random streams shifted, a mutant of the 0F 3A decode in calculator 6 survived
once, and a directed sweep of 0F 3A and C4 behind prefixes at every byte of beat 0 now catches it. The
bench also showed that the specification's opcode table gave 62 a ModRM in 64-bit code where the design
and the model decode it without one behind a REX, which section 6.1 now states.

The respin of the new patch first broke the slew limit by 6 ps: the NOR2 of byte 14 read the overflow flag
110 um from its register. A base net read more than 30 um from its driver now gets one buffer next to the
driver.

.. list-table:: Respin of the base dad6670 before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``full_b2``
     - ``full_b3``
   * - Spares used
     - 348 of 882
     - 410 of 882
   * - Setup at SS, sign-off
     - +54.6 ps
     - +57.1 ps
   * - Hold, sign-off
     - +5.9 ps
     - +6.9 ps
   * - Worst slew at SS
     - 280 ps (320 allowed)
     - 292 ps
   * - Power at TT, workload
     - 96.6 mW
     - 96.6 mW

Run ``full_b3`` ends in ``SIGNOFF PASS sandnes_ild_b`` with 29 groups passed:

::

   PASS  slack        setup/func/SS 0.057148 ns, hold/func/SS 0.019364 ns
   PASS  electrical   slew/func/SS 0 pins over; worst spare_98_nand2/A 0.2921 ns (at most 0.32)
   PASS  frozen       placement, base_layers, pins, pin_order: 0 changes
   PASS  ir           drop/VDD 0.87071 %, drop/VSS 1.0109 % (at most 3)
   figures: setup_slack_ns=0.057148 hold_slack_ns=0.006857 synth_cells=26159 power_mw=96.576

Its bench ran on the testbench as it stood when the run started. With the final testbench (8701868) both
steppings were signed off again in full, on the same layouts: run ``full4`` ends in ``SIGNOFF PASS
sandnes_ild`` and run ``full_b4`` in ``SIGNOFF PASS sandnes_ild_b``, with the same figures as ``full3`` and
``full_b3`` (coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20 on the base).
