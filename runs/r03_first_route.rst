=========================
r03 First routed layout
=========================

The clock tree, routing and GDS ran on the placed database (``make final``, commit 180c15b).

The tree was built with the arrays' clock pins detached and tapped afterwards, 42 ps ahead of their
drivers on average at SS. Skew over the flip-flops was 50 / 37 / 32 ps at SS / TT / FF and insertion
221 / 159 / 126 ps. Global route had no overflow, so detailed routing went ahead.

.. list-table:: Timing by point (ps)
   :header-rows: 1

   * - Point
     - Setup SS
     - Hold FF
   * - Tree, before repair
     - +17.8
     - -40.2
   * - After repair at the tree
     - +47.4
     - +10.0
   * - Routed, extracted
     - +118.2
     - +4.7
   * - Sign-off slack check
     - +128.3
     - +3.0

Sign-off's slack (36 of 36) and electrical (13 of 13) groups passed. Electrical had first failed
``port_buffers`` on 16 ports that met logic with no buffer, and the tree stage now buffers every port.

The router left 12 violations, all M4 wide-metal spacing:

::

   violation type: Metal Spacing
       srcs: net:_2590_ inst:u_array_bank.u_array_e3.u_ram
       bbox = (43.1280, 44.1600) - (43.1520, 44.2080) on Layer M4

Each is the lowest data pin of an upper array in a column, 0.048 um from the obstruction of the array
abutted below it. The fix is in r04.

Hold repair added 4,097 buffers (13% of cells). 1,638 of them feed scan inputs, because the chains are
stitched by location across clock-gate leaves, and 836 feed input-port registers. This is left open.
