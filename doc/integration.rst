==============================
Sandnes-ILD integration notes
==============================

Sandnes-ILD is delivered as one hard block in two steppings, the base and the B stepping, with the same
outline, pins and supply straps. The B stepping differs from the base in V1 and the metals above it only.
This is release 1.0, commit be2bb94. The figures below come from sign-off runs ``full5`` (base) and
``full_b5`` (B stepping) on the layout of commit 4a03553, which the release build repeats byte for byte
and whose figures its ``--release`` runs repeat (``runs/r15_release.rst``).

1 Views
=======

Each stepping has the views in the following table, built by ``make handoff`` for the base and
``make eco-handoff`` for the B stepping.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - Base
     - B stepping
   * - GDS
     - ``build/sandnes_ild/handoff/sandnes_ild.gds``
     - ``build/sandnes_ild_b/handoff/sandnes_ild.gds``
   * - LEF abstract
     - ``.../sandnes_ild.lef``
     - the same outline and pins as the base
   * - Liberty at SS, TT, FF
     - ``.../sandnes_ild_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the same names under ``build/sandnes_ild_b/handoff/``
   * - SPEF at SS, TT, FF
     - ``.../sandnes_ild_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the same names under ``build/sandnes_ild_b/handoff/``
   * - Netlist
     - ``.../sandnes_ild.v``
     - ``.../sandnes_ild.v``
   * - SDC
     - ``sandnes_ild.func.sdc``, ``sandnes_ild.shift.sdc``
     - the same files
   * - Spare map
     - ``.../sandnes_ild_spares.txt``
     - ``.../sandnes_ild_spares.txt``, with the respin's nets on the spares it uses

Each Liberty view was written in a session with only its own corner loaded, and from the SDC without its
``set_driving_cell`` lines, so that the clock port's driver is not counted into every arc. The arrays have a
typical timing view only, so every arc through them is an estimate.

2 Outline, pins and layers
==========================

The block is 122.310 um wide and 157.950 um high (19,319 um2), with the west and east edges the long ones,
and is placed upright (R0). The core is 117.99 by 153.63 um, 2.16 um inside the die. The table gives the
pin placement. Pins of each edge are spread evenly along the core's extent of that edge, in the order of
``flow/floorplan.tcl``: on the west edge the fill channel in byte order from north to south with ``clk``
and ``rst_n`` in the middle, then the response and the fetch request, and on the east edge the marks byte
by byte with the starts and flags between the halves.

.. list-table:: Pins
   :header-rows: 1
   :widths: 20 40 15 25

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ``fill_*``, ``rsp_*``, ``fetch_*``, ``clk``, ``rst_n``
     - 313
     - M4
   * - East
     - ``dec_*``
     - 123
     - M4
   * - South
     - ``scan_in``, ``scan_out``, ``scan_en``
     - 33
     - M5

Arrays stand at the west and east core edges in two of their three rows, so 172 west pins and 102 east
pins face an array and reach their registers over M5 to M7. Signals use M1 to M7. M8 and M9 carry the
block's power mesh, and the supply pins are its M9 straps, so the top routes no signal over the block.

3 Power
=======

VDD and VSS are eleven M9 straps each, 1.6 um wide, that run the height of the block. The top connects them
from its own grid at every strap. With ideal supplies at the straps, the block's own static drop is 0.84% on
VDD and 0.80% on VSS in both steppings, worst at arrays ``e0`` and ``o0`` in the north row, with 3 mW on
each array. The 3% limit is shared between the levels, so the top's drop down to the block's straps must
stay below 2.16%. The power of the workload run at TT is 96.3 mW for the base and 96.5 mW for the B
stepping, of which the arrays take 84.7 mW. Both are estimates, because the arrays have no power view
beyond the 3 mW stated for them.

4 Clock and reset
=================

``clk`` enters on the west edge. The table gives the mean clock arrival at the registers, from the pin,
and the skew among the port registers, from sign-off's clock check. The skew among all flip-flops is
48.4 ps at SS.

.. list-table:: Clock tree, base
   :header-rows: 1
   :widths: 34 33 33

   * - Corner
     - Mean arrival
     - Port-register skew
   * - SS
     - 219 ps
     - 32.6 ps
   * - TT
     - 157 ps
     - 24.6 ps
   * - FF
     - 123 ps
     - 23.7 ps

Port budgets are counted from the mean arrival at the registers (``doc/plan.rst`` section 4), so the top
balances its clock to that arrival. Inputs are timed with a minimum delay of 0 at the pins, so the block
needs no hold budget from the top at its inputs. Outputs are timed with a minimum delay of 0 too, and meet
it by 44 ps at FF (``dec_prefix[19]``). The hold slack inside the block is 8.8 ps at FF in both steppings, which leaves a
few picoseconds for what flat timing at a top can lose inside a block.

Every path through an array rests on the array's typical timing view, derated by 10% for the corners,
so the read paths, the array inputs' setup and hold, the arrays' power and the IR drop are estimates.

``rst_n`` is synchronous and registered at its pin. The block is out of reset from the first cycle in which
``fill_ready`` is high (``doc/interface.rst`` section 1.2).

5 Source and decoder duties
===========================

The fill source and the decoders must keep the rules of ``doc/interface.rst``, of which these are easy to
miss.

* A line is two transfers, beat 0 and beat 1, with no other transfer between them.
* A line whose last instruction crosses byte 63 (its upper window shows a last begin mark with no end mark
  after it) must be sent again with ``fill_seq``, directly followed by the next line, before fetch enters
  the next line (section 4.3).
* A fetch whose offset byte carries the unresolved code (begin, end and prefix all set) gives no usable
  starts. The line must be filled again with ``fill_entry`` equal to that offset (section 7.2).
* An array init with nothing to drain answers 259 cycles after its packet, and fetches around it are
  stale as section 5.4 states.

6 Test
======

The block has 16 scan chains of 264 and 265 flip-flops from ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` as the shift enable of every flip-flop and the test enable of every clock gate. The shift mode
runs ``clk`` at 10 ns, and ``sandnes_ild.shift.sdc`` holds its constraints. The spare flip-flops lie in the
chains, so the B stepping's seven PARERR registers are scanned where the spares stand. The chain order is
traced from the netlist by ``scripts/scan_chains.py``.

7 B stepping
============

The B stepping is built from the base's routed database by ``make eco``, which maps the change onto the
spares of the spare map and reroutes only the changed nets. ``make xor`` compares the two GDS and must find
every layer through M1 identical. The B stepping's views replace the base's one for one, with the same
pins and power straps.
