=================
Sandnes-ILD runs
=================

Every run that decided something is listed below with the commit it was made from. Timing is the flow's
own report at the named stage (slow corner SS for setup, fast corner FF for hold, 5% derate, 38 ps and
8 ps uncertainty) unless the row names sign-off. Area is the standard-cell area without taps and fillers.

.. list-table:: Runs
   :header-rows: 1
   :widths: 6 10 14 9 7 9 9 8 9 9

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01
     - 635eb70
     - synthesis
     - -14.8
     - n/a
     - n/a
     - n/a
     - n/a
     - 25,490
     - 3,307
   * - r02
     - 2a017c0
     - placement
     - +49.6
     - 0
     - n/a
     - 0
     - n/a
     - 25,931
     - 3,603
   * - r03
     - 180c15b
     - detailed route
     - +118.2
     - 0
     - +4.7
     - 0
     - 12
     - 31,951
     - 4,270
   * - r03s
     - 180c15b
     - sign-off slack
     - +128.3
     - 0
     - +3.0
     - n/a
     - n/a
     - n/a
     - n/a
   * - r04
     - 6db8d1a
     - detailed route
     - +54.5
     - 0
     - +6.8
     - 0
     - 0
     - 32,661
     - 4,330

   * - r05
     - 79cf010
     - sign-off, PASS
     - +74.4
     - 0
     - +3.8
     - 0
     - 0
     - 32,257
     - 4,286

   * - r06
     - b6976f1
     - B respin, routed
     - -896.4
     - -303,187
     - +5.1
     - 0
     - 0
     - 32,257
     - 4,286

   * - r07
     - dad6670
     - sign-off, PASS (``full3``)
     - +53.2
     - 0
     - +5.7
     - 0
     - 0
     - 32,037
     - 4,299

   * - r08
     - dad6670
     - B sign-off, PASS (``full_b2``)
     - +54.6
     - 0
     - +5.9
     - 0
     - 0
     - 32,053
     - 4,299

   * - r09
     - 4eaac8f
     - B sign-off, PASS (``full_b3``)
     - +57.1
     - 0
     - +6.9
     - 0
     - 0
     - 32,053
     - 4,299

   * - r10
     - b1f131e
     - sign-off of both, PASS (``full4``, ``full_b4``)
     - +53.2 / +57.1
     - 0
     - +5.7 / +6.9
     - 0
     - 0
     - 32,037
     - 4,299

   * - r11
     - 790af34
     - detailed route stopped, 1.3:1 turned arrays
     - +34.1 (global)
     - 0
     - +10.0
     - 0
     - 3,283
     - 33,085
     - 4,167

   * - r12
     - 7306673
     - detailed route, 1.3:1 three rows
     - +54.0
     - 0
     - +9.7
     - 0
     - 0
     - 29,882
     - 4,127

   * - r13
     - 4a03553
     - detailed route, chains by clock group
     - +61.1
     - 0
     - +7.0
     - 0
     - 0
     - 29,323
     - 4,080

   * - r14
     - 4a03553
     - sign-off of both, PASS (``full5``, ``full_b5``)
     - +76.5 / +76.0
     - 0
     - +8.8 / +8.8
     - 0
     - 0
     - 29,323 / 29,323
     - 4,080 / 4,080

   * - r15
     - be2bb94
     - release, clean checkout, ``make signoff`` and ``--release``, PASS
     - +76.5 / +76.0
     - 0
     - +8.8 / +8.8
     - 0
     - 0
     - 29,323 / 29,323
     - 4,080 / 4,080

   * - r16
     - 00ecba6
     - release 1.0.1, layout of r15, sign-off of both, PASS (``r101_base``, ``r101_b``)
     - +76.5 / +76.0
     - 0
     - +8.8 / +8.8
     - 0
     - 0
     - 29,323 / 29,323
     - 4,080 / 4,080

   * - r17
     - 00ecba6
     - layouts of r15 at 900 MHz, sign-off slack (``m900_base``, ``m900_b``), FAIL
     - -62.5 / -63.0
     - 114 / 132 endpoints
     - +8.8 / +8.8
     - 0
     - 0
     - 29,323 / 29,323
     - 4,080 / 4,080

   * - r18
     - 3cb7ab3
     - one layout for both grades, sign-off of four configurations, PASS (``sandnes_ild``, ``sandnes_ild_900``, ``sandnes_ild_b``, ``sandnes_ild_b_900``)
     - +51.5 / +50.4 at 900 MHz, +170.3 / +171.7 at 800 MHz
     - 0
     - +8.7 / +8.9
     - 0
     - 0
     - 30,173 / 30,173
     - 4,174 / 4,174

   * - r19
     - 68be059
     - release 1.1, clean checkout, ``make signoff`` and ``--release`` of four configurations, PASS
     - +51.5 / +50.4 at 900 MHz, +170.3 / +171.7 at 800 MHz
     - 0
     - +8.7 / +8.9
     - 0
     - 0
     - 30,173 / 30,173
     - 4,174 / 4,174

   * - r20
     - fed2929
     - release 1.1.1, bench run ``reset_flight``, ``make signoff`` with the record, ``--release`` and clean checkout (53db8f9) of four configurations, PASS
     - +51.5 / +50.4 at 900 MHz, +170.3 / +171.7 at 800 MHz
     - 0
     - +8.7 / +8.9
     - 0
     - 0
     - 30,173 / 30,173
     - 4,174 / 4,174

   * - r21
     - f81d6df
     - release 1.2, array clocks gated by way, new base layout and respin, ``make signoff`` with the record of four configurations, PASS
     - +69.6 / +43.7 at 900 MHz, +198.8 / +182.7 at 800 MHz
     - 0
     - +9.3 / +8.6
     - 0
     - 0
     - 30,643 / 30,659
     - 4,202 / 4,202

   * - r22
     - 1aa8284
     - release 1.2.1, register clock tree balanced on the fill stages, new base layout with the fix stage and respin, ``make signoff`` with the record of four configurations, PASS
     - +84.0 / +27.2 at 900 MHz, +222.8 / +166.2 at 800 MHz
     - 0
     - +6.7 / +8.6
     - 0
     - 0
     - 30,534 / 30,550
     - 4,182 / 4,182

   * - r23
     - 9732490
     - release 1.3, the C stepping as a respin of the B stepping (PARERR SET and OVERFLOW), sign-off with the record of its two configurations, and ``make signoff`` of the six configurations from a clean checkout of d2af571 with the release bars, PASS
     - +27.4 at 900 MHz, +166.4 at 800 MHz (C)
     - 0
     - +7.9 (C)
     - 0
     - 0
     - 30,534 (C)
     - 4,182 (C)
   * - r24
     - 8c4385c
     - release 2.0, the D stepping as a new layout with the C stepping's function, sign-off at 800 MHz and 1 GHz with the record of both configurations
     - +66.5 at 1 GHz, +258.1 at 800 MHz (D)
     - 0
     - +8.6 (D)
     - 0
     - 0
     - 31,085 (D)
     - 4,230 (D)
   * - r25
     - dfdc1e0
     - release 2.0.1, the project's checks on each stepping's hand-off netlist and final layout, and ``make signoff`` of the eight configurations from a clean checkout with the release bars, PASS; the B and C steppings' spare reach is a listed miss
     - +66.5 at 1 GHz, +258.1 at 800 MHz (D)
     - 0
     - +8.6 (D)
     - 0
     - 0
     - 31,085 (D)
     - 4,230 (D)

Run records: ``r25_handoff_checks.rst``, ``r24_release_20.rst``, ``r23_release_13.rst``, ``r22_release_121.rst``, ``r21_release_12.rst``, ``r20_release_111.rst``, ``r19_release_11.rst``, ``r18_grade_900.rst``, ``r17_grade_900_measure.rst``, ``r16_release_101.rst``, ``r15_release.rst``, ``r14_release_base.rst``, ``r13_hold_classes.rst``, ``r12_three_rows.rst``, ``r11_turned_arrays.rst``,
``r09_third_review.rst``, ``r08_b_closure.rst``, ``r07_review_fixes.rst``, ``r06_eco_trial.rst``, ``r05_signoff_pass.rst``, ``r01_first_synthesis.rst``, ``r02_first_placement.rst``, ``r03_first_route.rst`` and
``r04_array_gap.rst``. ``signoff.csv`` holds the figures of recorded sign-off runs.
