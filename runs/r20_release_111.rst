=======================================================
r20 Release 1.1.1: a reset with lines in flight
=======================================================

Release 1.1.1 adds the bench run ``reset_flight`` (``doc/design_review.rst`` section 7, findings 55 and
56) and changes no RTL, constraint or layout script. Every figure below comes from the runs named with
it, on commit fed2929.

1 Function checks
=================

Sign-off's function checks (``--only lock,design,bench,coverage,mutants``, four threads each) were run on
the new bench of both steppings before the layout. A first version bound the write monitor to the arrays
from the bench itself; its design check failed on that bind (item ``bench/inside``, runs ``f16_base`` and
``f16_b``), so sign-off's design files list the bench without the monitor.

.. list-table:: Function checks, bench without the monitor
   :header-rows: 1

   * - Run
     - Verdict
     - Mutants, all
     - Control mutants
     - Coverage
   * - ``f16b_base``
     - PARTIAL, 5 of 5 groups passed
     - 29 of 30 (3 proved equivalent)
     - 20 of 20
     - 100% lines, 100% branches
   * - ``f16b_b``
     - PARTIAL, 5 of 5 groups passed
     - 29 of 30 (2 proved equivalent)
     - 20 of 20, mutant 95 caught by ``test=reset_flight,stepping=b``
     - 100% lines, 100% branches

The one survivor of both draws is mutant 22 (``rtl/ild_predecode.sv`` line 84), proved equal to the RTL by
``make prove-mutant`` as before. In the base, mutant 95 (the same change) is caught by ``test=reset``,
the first run in the design file's order that fails on it.

2 Project runs
==============

The project's own runs use the simulator of ``tools/README.rst``, four states, the kit's cell models and
the overwriting array model ``tests/fakeram_256x64.v``.

* ``make bench-monitor BENCH_STEPPING=a`` and ``b``: all ten runs of the design file pass in each stepping
  with the write monitor on the sixteen arrays, so the write lock after every reset holds in every run
  (12.7 s and 12.5 s for the ten runs).
* ``make bench-mutants``: the copy with the mutant of
  ``tests/cases/mutants/length_unit_212_p1_valid_reset.txt`` fails ``reset_flight`` and the unmutated
  copy passes, in each stepping, with and without the monitor. With the monitor the first error is the
  write lock: two arrays written at edge *r*\ +5 after the one-cycle reset of case ``FLIGHT_LINE d=1``,
  and then the write log holds three write edges where two were expected. Without it the first error is
  the credits: none of eight beats taken on an idle channel after the same case, since the dropped
  beat's write gave back a credit that it did not hold and the count wrapped. Each run takes about 1 s.
* ``make bench-mutant BENCH_TEST=reset BENCH_MONITOR=0``: the old ``reset`` run also fails on the
  mutated copy in this simulator, in both steppings, by a fill stall 20,000 cycles after a random pulse
  met a taken window. In sign-off's runs of the B stepping it never did (finding 55).
* ``make bench-mutant BENCH_MUTANT=predecode_36_vex_undecided``: the target fails (``not caught by
  reset_flight``), as it must for a mutant that the run does not catch.
* ``make bench-monitor`` on the B stepping's mutated copy (``BENCH_RTL_DIR`` pointed at it) fails:
  ``reset_flight`` on the write lock and ``reset`` on a fill stall, while the other eight runs pass.

``reset_flight`` takes 7,437 cycles and 446 beats, 0.06 s with the binary of sign-off's bench run
``sandnes_ild``. With the monitor the bench notes, for each case, how many victim writes land up to the reset's
edge: none from *d* = -1 to 5, beat 0 at *d* = 6, both beats from *d* = 7, none for the line held in the
write buffer, and three of eight beats for the stream at *d* = 9, at both pulse widths and in both
steppings.

3 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` ran in the working checkout at commit fed2929 (the docs of this
record uncommitted), at the default settings. Synthesis was not run again: the content stamps of both
steppings' netlists matched their unchanged inputs, so the netlists of release 1.1 were used (the clean
build of section 6 synthesized them again). It rebuilt both layouts from the synthesized netlists, the
hand-off views and SDC files, the respin with its layer XOR and equivalence, ran the project's own checks
and the read-back of the eight hand-off SDC files, and signed off the four configurations two at a time.
It took 2,869 s wall (47 min 49 s) and ended with exit 0.

.. list-table:: Release 1.1.1 runs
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
     - +170.3 ps
     - +8.7 ps
     - 96.42 mW
     - 1.20%
     - 29 of 30, 20 of 20
   * - ``sandnes_ild_900``
     - SIGNOFF PASS, 28 checks passed
     - +51.5 ps
     - +8.7 ps
     - 102.21 mW
     - 1.32%
     - 29 of 30, 20 of 20
   * - ``sandnes_ild_b``
     - SIGNOFF PASS, 29 checks passed
     - +171.7 ps
     - +8.9 ps
     - 96.59 mW
     - 1.21%
     - 29 of 30, 20 of 20
   * - ``sandnes_ild_b_900``
     - SIGNOFF PASS, 29 checks passed
     - +50.4 ps
     - +8.9 ps
     - 102.41 mW
     - 1.33%
     - 29 of 30, 20 of 20

The record check is not applicable in a ``--record`` run: each run wrote its 15 figures to
``runs/signoff.csv``, which they left unchanged, since every recorded figure equals release 1.1's. Both
GDS files are byte for byte those of release 1.1 (md5 3e9490b8... for the base and 83291464... for the B
stepping). Every input that sign-off hashes in its report (netlists, DEF, GDS, RTL, constraints) equals
that of release 1.1's release runs, apart from ``tb/ild_tb_pkg.sv``, ``tb/sandnes_ild_tb.sv`` and the
design file. The gate-level simulation passes ``reset_flight`` on the synthesized and the final netlist of
each stepping, from three random starts and from all ones. The hand-off SDC read-back gives, at 900 MHz,
+40.2 ps (base) and +38.3 ps (B stepping) of setup and +8.8 ps of hold, as in release 1.1.

4 Release runs
==============

``signoff run --release`` then judged each configuration on the same build in the working checkout at
commit 5c217b7, whose code and configurations are those of fed2929, each with its own folder
(``build/signoff/release111_<configuration>``), four threads each and two at a time (2,544 s wall for the
four). All four end in ``SIGNOFF PASS``: ``sandnes_ild`` and ``sandnes_ild_900`` with 29 checks passed,
``sandnes_ild_b`` and ``sandnes_ild_b_900`` with 30. The lock check passes against the locked limits, and
the record check passes with 17 of 17 items against ``runs/signoff.csv``. Every figure of the table in
section 3 repeats, mutants included.

5 Continuous integration
========================

``.ci/run`` passed on a clean clone of commit 5c217b7 in 741 s (12 min 21 s), with no locked folder
beside it (lock N/A). It ran the tool check, the model's tests (228 passed), the function checks of both
steppings side by side (bench, coverage and mutants, control mutants 20 of 20 in both),
``bench-monitor`` of both steppings, ``bench-mutants`` (four variants caught), the design checks of the
900 MHz configurations, placement with the floorplan check, equivalence of the placed netlist and the
early sign-off of the base at both grades and of the B stepping at 900 MHz.

6 Clean checkout
================

Commit 53db8f9 was cloned beside the locked folder into an empty folder with no ``build/``, and
``make signoff`` was run there at the default settings. It synthesized both steppings, laid out and
streamed the base, built its views and hand-off SDC files, respun the B stepping with its GDS, layer XOR
(and its self-test), equivalence and views, ran the project's own checks and the hand-off SDC read-back,
and signed off the four configurations two at a time. It took 3,278 s wall (54 min 38 s) and ended with
exit 0. All four configurations end in ``SIGNOFF PASS``, with the lock check and the record check
(17 of 17 items) passing: 29 checks for ``sandnes_ild`` and ``sandnes_ild_900``, 30 for ``sandnes_ild_b``
and ``sandnes_ild_b_900``, with the figures of section 3. Both synthesized netlists, both GDS files and
all eight hand-off SDC files of the clean build are byte for byte those of the working checkout.
