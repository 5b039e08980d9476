===================================
r06 B stepping respin, first trial
===================================

The B stepping was mapped onto the spares of the routed base of r05 and rerouted with every other wire
held (``make eco eco-gds xor``, commit b6976f1, ``eco/README.rst``).

.. list-table:: Respin figures
   :header-rows: 1

   * - Figure
     - Value
   * - Spares used
     - 534 of 972: NAND2 89, NOR2 123, INV 76, AO22 77, XOR2 162 (all), flip-flop 7
   * - Of which in the P4 loop
     - 71
   * - Nets rerouted
     - 1,140 (967 changed, 173 released around two blocked pins)
   * - Router violations
     - 0
   * - Layer XOR through M1
     - 0 of 19 fixed layers differ
   * - Equivalence, B RTL to respun netlist (two steps)
     - equivalent
   * - Setup at SS / TT / FF
     - -896.4 / -223.4 / +146.2 ps
   * - Hold at SS / TT / FF
     - +7.0 / +6.4 / +5.1 ps

Sign-off's quick groups on the respin (``eco_quick``) read:

::

   FAIL  slack        setup/func/SS -0.856 ns, 745 of 9,529 endpoints
   FAIL  electrical   146 pins over the 320 ps slew limit at SS, one over its capacitance limit
   PASS  routing      6 of 6 items passed

Diagnosis. On two-input spares the chain stop puts seven gates of 80 to 160 ps in front of the P4 row
select, which had about 330 ps of slack, so the loop misses by about 430 ps. The unresolved flags reach
about 130 patch points in both channels, 14 gates deep where about nine fit, and the write-buffer slots
miss by up to 896 ps. Every XOR2 spare is used, 118 of them as buffers, and 70 nets stay longer than 60 um,
which gives the slew failures. The change takes 416 logic cells on spares against the 286 counted from the
RTL.

What follows. The loop cannot close on these spares. The base has to prepare the stop: an overflow copy of
true polarity so that one AO22 covers two bytes, and spare clusters with wider gates near the resolver and
in the channels. That is a change of the frozen base and needs its own review before the spare map is
frozen.
