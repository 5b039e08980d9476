=================================
r12 Arrays in three rows, 1.3:1
=================================

Second attempt at the specified outline (commit 7306673, then ``flow/floorplan.tcl``). The arrays stay
upright, since a turned array's pins cannot be entered cleanly (r11). Three rows of up to six columns hold
them: each way's even array mirrored and its odd array upright face a vertical channel of 5.89 um, pairs
stand back to back, and the outer columns touch the core edges. Ways 0 and 1 take the north and south rows
of the west pair, whose middle row stays empty. Those two slots form a pocket of 39.3 x 42 um beside the
west pins that joins the two bands between the rows (12.0 and 14.2 um high), and the length calculators
fill it. The core is 117.99 x 153.63 um (1.30:1), the die 122.31 x 157.95 um (19,319 um2), and 52.7% of the
core outside the arrays is used.

Seven placements were judged before routing, each read with its worst paths, the congestion map and the
placement picture. The table gives the ones that decided the arrangement (placement setup at SS with the
scan flops, clock gates, 5% OCV and 38 ps uncertainty; overflow of the trial global route).

.. list-table:: Placements of the three-row field
   :header-rows: 1

   * - Variant
     - Setup at SS
     - Overflow
     - Worst path
   * - Bands of 1.5 and 0.8 um at the west and east edges, channels 5.13 um
     - +19.0 ps
     - 0
     - length code of P2 to the resolver's row tail
   * - No edge bands, channels 5.89 um
     - +95.3 ps
     - 0
     - fetch offset of F2 to the start mask of F3
   * - Lower band 14.2 um, upper 12.0 um
     - +31.3 ps
     - 0
     - P1 prefix flags to the length code
   * - Pocket in the middle pair
     - +37.1 ps
     - 0
     - P1 EVEX flags to the length code
   * - Middle pocket, lower band 14.2 um
     - -51.4 ps
     - 0
     - P1 prefix flags to the length code
   * - West pins only beside the pocket
     - +9.4 ps
     - 0
     - P1 prefix flags to the length code

Edge bands thinner than a spare cluster stranded port registers beyond the spares' 15 um reach (413 cells),
so they were dropped. A thin upper band or a pocket away from the west edge splits the length unit, whose
predecode flags then fan out to about 15 calculators over longer wires (50 to 130 ps). The chosen variant
keeps the length unit together in the west pocket and the resolver in the lower band. The lower band also
carries the read data of two array rows to the east and is the most congested region, with 3.8% of the
die above 100% of the routing that the map allows, against 1.3% on the 1.69:1 floorplan.

The chosen variant was then taken through the tree and routing (commit 7306673 with the scan chains of
r13). The table compares it with the 1.69:1 floorplan of dad6670, rebuilt from the same netlist.

.. list-table:: Three rows against the base
   :header-rows: 1

   * - Figure
     - dad6670, 1.69:1
     - r12, 1.30:1
   * - Die
     - 107.95 x 179.01 um, 19,323 um2
     - 122.31 x 157.95 um, 19,319 um2
   * - Setup at SS after placement
     - +23.6 ps
     - +82.7 ps
   * - Global route overflow
     - 0
     - 0
   * - Setup at SS after routing
     - +44.3 ps
     - +54.0 ps
   * - Hold at FF after routing
     - +7.2 ps
     - +9.7 ps
   * - Router violations
     - 0
     - 0
   * - Cells after routing
     - 32,037
     - 29,882

The arrangement meets 1.3:1 at 53% with no overflow and with placed and routed timing met, so it becomes
the base floorplan (``flow/floorplan.tcl``). Its review is entered in ``doc/design_review.rst`` section 4.
