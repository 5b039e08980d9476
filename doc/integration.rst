==============================
Sandnes-ILD integration notes
==============================

Sandnes-ILD is delivered as one hard block in two steppings, the base and the B stepping, with the same
outline, pins and supply straps. The B stepping differs from the base in V1 and the metals above it only.
The figures below come from sign-off runs ``full3`` (base) and ``full_b3`` (B stepping) on the layout of
commit dad6670.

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

The block is 107.946 um wide and 179.010 um high, with the west and east edges the long ones. The
core is 103.6 by 174.7 um. The table gives the pin placement.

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

Signals use M1 to M7. M8 and M9 carry the block's power mesh, and the supply pins are its M9 straps, so the
top routes no signal over the block.

3 Power
=======

VDD and VSS are M9 straps of 1.6 um that run the height of the block. The top connects them from its own
grid at every strap. With ideal supplies at the straps, the block's own static drop is 0.86% on VDD
and 1.01% on VSS (``full3``, and the same for the B stepping in ``full_b3``), with 3 mW on each array. The 3% limit is
shared between the levels, so the top's drop down to the block's straps must stay below 1.99%. The power
of the workload run at TT is 96.4 mW for the base and 96.6 mW for the B stepping, both estimates because
the arrays have no power view beyond the 3 mW stated for them.

4 Clock and reset
=================

``clk`` enters on the west edge. The table gives the mean clock arrival at the registers, from the pin, and
the skew between the register tree's flip-flops.

.. list-table:: Clock tree, base
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Mean arrival
     - Flip-flop skew
     - Port-register skew
   * - SS
     - 230 ps
     - 47.3 ps
     - 23.0 ps
   * - TT
     - 166 ps
     - 32.9 ps
     - 15.2 ps
   * - FF
     - 131 ps
     - 26.4 ps
     - 10.7 ps

Port budgets are counted from the mean arrival at the port registers (``doc/plan.rst`` section 4), so the
top balances its clock to that arrival. The hold slack inside the block is 5.7 ps at FF (6.9 ps for the B
stepping), which leaves little room for the few picoseconds that flat timing at a top can lose inside a
block.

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

The block has 16 scan chains of 265 and 266 flip-flops from ``scan_in[i]`` to ``scan_out[i]``, with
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
