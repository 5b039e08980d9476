=================================
r01 First synthesis of the full RTL
=================================

The complete RTL at 32 calculators per pass was synthesized at SS with LVT as the default flavour and SLVT
allowed (``make synth``, commit 635eb70). The figures by unit are set against the plan's budget below.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
     - Area (um2)
   * - Length calculators
     - 7,589
     - 25,000
     - 768
   * - Resolver
     - 5,357
     - 12,000
     - 760
   * - Predecode and windows
     - 7,330
     - 4,000
     - 935
   * - Write buffer, fetch and configuration
     - 5,214
     - 9,000
     - 844
   * - Total
     - 25,490
     - 50,000
     - 3,307

The block came in at half the planned cells. The calculators only select and add, because predecode is
done once per byte, so predecode is over its budget and the calculators well under theirs. The resolver
builds reachable rows only. With 16 calculators per pass the count was 22,508, so 32 is the setting nearest
50,000 and is kept. Flip-flops are 4,094, SLVT 2.5% of cells.

Synthesis's own timing gave -14.8 ps at the 1.05 derate with ideal clocks and unbuffered fan-out, worst
from the P2 length-code register into the resolver's P3 register. Placement (r02) met it with margin, so no
RTL change followed. The synthesized netlist was proved equal to the RTL in 23 s with scan_en held at 0.

Consequence for the floorplan: at 53% of the core outside the arrays, the planned 1.3:1 outline is 153 um
high, and a column of four arrays needs 168 um. See r02.
