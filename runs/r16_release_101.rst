=============================
r16 Release 1.0.1 hand-off
=============================

Release 1.0.1 keeps the layout of release 1.0 and fixes the findings 38 to 43 of the release review
(``doc/design_review.rst`` section 5). The base was rebuilt from its netlist with ``make final``, and its
GDS is byte for byte that of runs ``full5`` and ``r15`` (md5 dfda44c1...). The RTL comment of finding 41
leaves the synthesized netlist unchanged: both synthesize to sha256 169517b5... (``make synth
BUILD=build/comment_check`` against the release's netlist). The B stepping's respin was not redone, and its
GDS is that of ``full_b5`` (md5 c5b6a9cd...).

Both steppings were signed off again on this checkout, each run with its own folder.

.. list-table:: Sign-off of release 1.0.1
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power
   * - ``r101_base``
     - SIGNOFF PASS sandnes_ild, 29 checks passed
     - +76.5 ps
     - +8.8 ps
     - 96.29 mW
   * - ``r101_b``
     - SIGNOFF PASS sandnes_ild_b, 30 checks passed
     - +76.0 ps
     - +8.8 ps
     - 96.49 mW

Every figure equals that of ``full5`` and ``full_b5``. The lock check now also covers the 900 MHz limits
file. The DRC deck ran on 42 of the die's 208 windows, and 22,696 markers lie in the 13 rules that stock
blocks break too.

The hand-off SDC files of both steppings were written by ``make handoff`` and ``make eco-handoff`` and read
back by ``make check-handoff-sdc``:

::

   build/sandnes_ild/handoff/sandnes_ild.func.sdc       setup_ss_ps    66.0  hold_ff_ps  8.2  unconstrained_endpoints     0  PASS
   build/sandnes_ild/handoff/sandnes_ild.shift.sdc      setup_ss_ps  8913.7  hold_ff_ps  8.5  unconstrained_endpoints  7383  PASS
   build/sandnes_ild/handoff/sandnes_ild_900.func.sdc   setup_ss_ps   -73.0  hold_ff_ps  8.2  unconstrained_endpoints     0  PASS
   build/sandnes_ild_b/handoff/sandnes_ild.func.sdc     setup_ss_ps    59.3  hold_ff_ps  8.2  unconstrained_endpoints     0  PASS
   build/sandnes_ild_b/handoff/sandnes_ild_900.func.sdc setup_ss_ps   -79.7  hold_ff_ps  8.2  unconstrained_endpoints     0  PASS

The setup slacks of the read-back are 10 to 17 ps below sign-off's because the hand-off SPEF is the layout
tool's extraction. Read with the SS and FF parasitics of run ``r101_base`` in place of the hand-off SPEF,
the base's ``sandnes_ild.func.sdc`` gives sign-off's figures exactly, +76.5 ps and +8.8 ps. In mode ``shift`` the kit's clock-gate model passes no rising edge with its
scan enable held high, so 7,383 gated registers stay untimed in a timer that reads the kit's Liberty. The
check counts them and does not fail on them, and sign-off times them. ``make check-handoff-sdc-selftest``
failed the check on each of five broken copies: a port delay removed, an unknown command, a cell name that
matches nothing, a reference pin that does not exist, and the sign-off helper put back.

The 800 MHz hand-off SDC is the only one that this layout meets. The 900 MHz files are delivered for the
grade of release 1.1, and ``runs/r17_grade_900_measure.rst`` gives what this layout misses there.
