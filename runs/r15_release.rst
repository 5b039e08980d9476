=====================================
r15 Release 1.0 from a clean checkout
=====================================

Commit be2bb94 was cloned into an empty folder, with an empty ``build/``, and ``make signoff`` was run
there at the default settings (four threads for layout and the respin). It synthesized both steppings,
laid out and streamed the base, built its hand-off views, respun the B stepping with its GDS, layer XOR,
equivalence and views, ran the project's own checks, and signed off both steppings. It took 2930.68 s wall, 6816552 KB peak.
``signoff run --release`` then judged each stepping again, each with its own folder
(``build/signoff/release_sandnes_ild`` and ``build/signoff/release_sandnes_ild_b``). Every run ends in
``SIGNOFF PASS``, and the record check finds every main figure within 2% of ``runs/signoff.csv``.

The layout of be2bb94 is that of commit 4a03553. Both GDS files of the release build are byte for byte
equal to those of runs ``full5`` and ``full_b5``, and every sign-off figure of the release runs equals
theirs, so the figures of ``runs/r14_release_base.rst`` stand for the release.

.. list-table:: Release runs
   :header-rows: 1

   * - Run
     - Folder
     - Verdict
   * - ``make signoff``, base
     - ``build/signoff/sandnes_ild``
     - SIGNOFF PASS, 28 checks passed
   * - ``make signoff``, B stepping
     - ``build/signoff/sandnes_ild_b``
     - SIGNOFF PASS, 29 checks passed
   * - ``--release``, base
     - ``build/signoff/release_sandnes_ild``
     - SIGNOFF PASS, 28 checks passed
   * - ``--release``, B stepping
     - ``build/signoff/release_sandnes_ild_b``
     - SIGNOFF PASS, 29 checks passed

The lock check is not applicable in a checkout that has no locked folder beside it. It passes in the
working checkout (runs ``full5`` and ``full_b5``). The DRC deck ran on 42 of the die's 208 windows, as in
every run.

The deliverables of the release build are the two GDS files (``build/sandnes_ild/final`` and
``build/sandnes_ild_b/final``), the layer XOR between them (``build/sandnes_ild_b/xor/report.txt``), the
base database and DEF with the spare map, the respin's connection list and script (``make eco``), and the
hand-off views of each stepping in ``build/sandnes_ild/handoff`` and ``build/sandnes_ild_b/handoff``: GDS,
LEF, Liberty and SPEF at SS, TT and FF, the netlist, and the SDC of the modes ``func`` and ``shift``.

Lines of the project's own checks and of the sign-off runs, as printed::

   0 layer(s) that must be identical differ; 102 s
   PASS: every scan flop lies on exactly one chain from scan_in[i] to scan_out[i]
   SCAN SHIFT PASS: 16 chains, 777 cycles
   FOUR-STATE PASS: 69 samples
   FOUR-STATE PASS: 69 samples
   PASS: SLVT share 7.34% is within 35%
   PASS: every logic cell has a spare of each of the 6 types within 15 um
   PASS: flip-flop skew within 62.5 ps at every corner
   SIGNOFF PASS sandnes_ild: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sandnes_ild_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   signoff 1.6d: sandnes_ild (block, asap7); logs in build/signoff/release_sandnes_ild
   PASS  slack        36 of 36 items passed, 138 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sandnes_ild: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: sandnes_ild_b (block, asap7); logs in build/signoff/release_sandnes_ild_b
   PASS  frozen       5 of 5 items passed, 90 s
   PASS  slack        36 of 36 items passed, 122 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sandnes_ild_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
