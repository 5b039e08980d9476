=====================================
r19 Release 1.1 from a clean checkout
=====================================

Commit 68be059 was cloned beside the locked folder into an empty folder with an empty ``build/``, and
``make signoff`` was run there at the default settings (four threads for layout, the respin and each
sign-off run). It synthesized both steppings for the 900 MHz constraints, laid out and streamed the base,
built its hand-off views and SDC files, respun the B stepping with its GDS, layer XOR, equivalence and
views, ran the project's own checks and the hand-off SDC read-back, and signed off the four
configurations two at a time. It took 3,531 s wall (58 min 51 s) and ended with exit 0.
``signoff run --release`` then judged each configuration in the working checkout, each with its own folder
(``build/signoff/release_<configuration>``).

.. list-table:: Release runs
   :header-rows: 1

   * - Configuration
     - ``make signoff``, clean checkout
     - ``--release``
     - Setup at SS
     - Hold at FF
     - Power at TT
   * - ``sandnes_ild``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed
     - +170.3 ps
     - +8.7 ps
     - 96.42 mW
   * - ``sandnes_ild_900``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed
     - +51.5 ps
     - +8.7 ps
     - 102.21 mW
   * - ``sandnes_ild_b``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 30 checks passed
     - +171.7 ps
     - +8.9 ps
     - 96.59 mW
   * - ``sandnes_ild_b_900``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 30 checks passed
     - +50.4 ps
     - +8.9 ps
     - 102.41 mW

Every run passes the lock check, against the locked folder, and the record check, against the figures of
``runs/r18_grade_900.rst``, which both kinds of run equal. Both GDS files of the clean build are byte for
byte those of the working checkout (md5 3e9490b8... for the base and 83291464... for the B stepping), and so
are the hand-off SDC files. The clean build's own checks passed: scan shift through 16 chains
(778 cycles), the four-state checks of the RTL and the netlist, SLVT 11.1% at placement, spares within
9.05 um, flip-flop skew within 62.5 ps, the floorplan check with the die-area goal, and the read-back of
all eight hand-off SDC files.
