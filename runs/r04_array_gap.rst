=========================
r04 Arrays apart
=========================

The arrays of each column now stand one grid step (2.16 um, common to the rows and the M4 tracks) apart
(commit 6db8d1a). The core became 103.3 x 174.7 um, aspect 1.69, still at 53.0% outside the arrays.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - Router violations
     - 12
     - 0
   * - Setup at SS after routing
     - +118.2 ps
     - +54.5 ps
   * - Hold at FF after routing
     - +4.7 ps
     - +6.8 ps
   * - Cells
     - 31,951
     - 32,661
   * - Utilization outside the arrays, routed
     - 62.8%
     - 63.6%

The narrower west band costs setup margin but leaves 54 ps at SS. The full sign-off of this layout is
recorded in ``runs/r05_signoff_pass.rst``.
