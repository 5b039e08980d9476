===============================
r13 Hold repair by its causes
===============================

Hold repair added 3,709 buffers to the routed layout of dad6670, about 12% of its cells, and 1,709 of
them served scan inputs. The chains were stitched by location in 16 strips, across the leaves of the
clock gates, so a shift path from a flop behind one gate to a flop behind another saw the skew between
their leaves (commit 6558fe2 changes this).

The scan flops are now grouped by the clock net that reaches them, a clock gate's output or the free
clock, which gives 21 groups. The groups are laid end to end from west to east by their centres, each
walked in a serpentine of 8 um columns, and the list is cut into 16 chains of 264 and 265 flops. A shift
path crosses from one group to another only where a group ends (20 crossings in all). ``flow/hold_classes.tcl``
charges each hold buffer to the worst fast-corner hold path through it and sorts the paths by endpoint
class. It runs at the end of the clock tree stage and alone on any stage (``HOLD_STAGE``).

The table gives the classes at the clock tree stage and after routing. The first two columns are on the
1.69:1 floorplan (``build/hold``), the last two on the 1.3:1 base of commit 4a03553.

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - Figure
     - 1.69:1, chains by location, tree
     - 1.69:1, chains by group, tree
     - 1.3:1, chains by group, tree
     - 1.3:1, chains by group, routed
   * - Array inputs
     - 6
     - 14
     - 0
     - 0
   * - Ports
     - 870
     - 787
     - 723
     - 824
   * - Scan inputs
     - 1,571
     - 48
     - 66
     - 109
   * - Functional
     - 245
     - 154
     - 203
     - 493
   * - Total
     - 2,692
     - 1,003
     - 992
     - 1,426
   * - Hold WNS at FF, TNS
     - +9.9 ps, 0
     - +10.1 ps, 0
     - +10.0 ps, 0
     - +7.0 ps, 0
   * - Setup WNS at SS
     - +51.6 ps
     - +47.3 ps
     - +66.7 ps
     - +61.1 ps
   * - Cells
     - 36,186 with fill
     - 34,725 with fill
     - 32,538
     - 29,323 without fill
   * - Cell area
     - 4,191.4 um2
     - 4,090.0 um2
     - 4,054.1 um2
     - 4,079.9 um2

The routed layout of dad6670 had 3,709 hold buffers, 1,709 on scan inputs, and 32,037 cells. The base
now has 1,426 and 109, in 29,323 cells.

Each remaining class has the following cause.

- Array inputs need none. Each array's clock is tapped about 50 ps ahead of the registers that drive it,
  which covers the arrays' 50 ps hold.
- Ports take most of the rest. An input has a minimum delay of 0 at its pin and its register stands at
  the mean clock arrival, so the path from the pin must carry about 17 ps more than it has: the early
  derate of the clock, 8 ps of uncertainty, the flop's hold time and the 10 ps margin, against a port
  buffer of about 12 ps. No endpoint of the class meets hold without its buffers. The zero minimum is the
  block's contract with the top, which then needs no hold budget at the block's inputs
  (``doc/integration.rst``), so it stays. Moving the gates of the port registers one tree level up cut
  this class to 567 at the tree stage on the 1.69:1 floorplan, but the registers behind them then needed
  189 buffers and the skew at SS reached 62.4 ps against the 62.5 ps budget, so that was not kept.
- Scan inputs keep about 100, most between spare flops, which sit on a 21 um grid on free leaves of their
  own, and at crossings between leaves within one gate's group.
- Functional endpoints keep about 500, and every one of them meets hold without its buffers at the
  routed layout's estimate. They come from the 10 ps margin of the repair after global routing. A margin
  of 5 ps in both repairs gave 1,360 buffers in all and 6.8 ps of hold at FF after routing, so the
  margin stays at 10 ps as cover for the difference between the flow's estimate and sign-off's
  extraction.

The scan shift check passes through all 16 chains on the routed netlist (``make check-scan-shift``).
Chain ends now stand up to 208 um from their south pins, and 53 buffers carry the longest links.
