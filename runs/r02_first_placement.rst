=========================
r02 First placement
=========================

The floorplan, grid, scan swap, chains, spares and timing-driven placement ran on the r01 netlist
(``make place``, commit 2a017c0).

Outline. The plan's rule (arrays plus the scan netlist's 3,603 um2 of cells over 0.53, at 1.3:1) gives a core
153 um high, and the array columns need 168 um. The script keeps the area at 53% of the core outside the
arrays and raises the height to the column, so the core is 107.2 x 168.2 um at an aspect of 1.57. Keeping
1.3:1 instead would have needed a core about 129 x 168 um, about 30% utilized outside the arrays. The
aspect is listed as a miss in ``signoff/pending``.

.. list-table:: Placement
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization outside the arrays, floorplan / placed
     - 53.0% / 56.4%
   * - Band density west / channel 0 / channel 1 / east
     - 64.6% / 65.3% / 63.5% / 61.0%
   * - Setup at SS, ideal clocks
     - +49.6 ps, TNS 0
   * - Trial global route
     - no overflow after four rounds, highest layer use M3 at 32.5%
   * - Chains
     - 16 of 264 to 265 flip-flops
   * - Spares
     - 810 cells in 135 clusters, worst distance 9.6 um, 405 over the resolver and P5

The worst path ran inside length calculator 18. Placement resized most LVT cells to RVT where slack
allowed, which leaves SLVT at 6.1% of cells. The floorplan check passed 9 of 9, and failed on a copy
with one array turned upright.
