==============================
Sandnes-ILD integration notes
==============================

Sandnes-ILD is delivered as one hard block in two steppings, the base and the B stepping, with the same
outline, pins and supply straps. The B stepping differs from the base in V1 and the metals above it only.
This is release 1.0.1, whose layout is that of release 1.0 (commit 4a03553) byte for byte. The figures
below come from sign-off runs ``full5`` (base) and ``full_b5`` (B stepping), which runs ``r101_base`` and
``r101_b`` of release 1.0.1 repeat (``runs/r16_release_101.rst``).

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
   * - SDC, 800 MHz
     - ``.../sandnes_ild.func.sdc``, ``.../sandnes_ild.shift.sdc``
     - the same names, written for the B stepping's layout
   * - SDC, 900 MHz
     - ``.../sandnes_ild_900.func.sdc``, ``.../sandnes_ild_900.shift.sdc``
     - the same names, written for the B stepping's layout
   * - Spare map
     - ``.../sandnes_ild_spares.txt``
     - ``.../sandnes_ild_spares.txt``, with the respin's nets on the spares it uses

Each Liberty view was written in a session with only its own corner loaded, and from the SDC without its
``set_driving_cell`` lines, so that the clock port's driver is not counted into every arc. The arrays have a
typical timing view only, so every arc through them is an estimate.

The hand-off SDC files stand alone. The project's constraints count the port budgets from the mean clock
arrival at the registers and find that arrival with a helper of the sign-off installation. In the hand-off
files the helper is replaced by the clock pin of the register whose arrival is nearest the mean at SS, TT
and FF together, named as ``-reference_pin`` of every port delay. Each file's header names the stepping,
the grade, the mode, the sha256 of the routed DEF that it was written for, and the mean arrival and the
reference pin's arrival at each corner. The reference pin is within 0.6 ps of the mean at every corner.
The files are read with propagated clocks.

``make check-handoff-sdc`` reads each hand-off SDC in a clean STA session with the kit's Liberty and the
hand-off netlist and SPEF only, and fails on a command that does not run, a name that matches nothing, a
port without a delay or a reference to the sign-off installation. ``make check-handoff-sdc-selftest``
shows it failing on five broken copies. The slacks it reports differ from sign-off's because the hand-off
SPEF is the layout tool's extraction, not sign-off's. In mode ``shift`` the kit's clock-gate model passes
no rising clock edge with its scan enable held high, so a timer that reads the kit's Liberty leaves the
7,383 registers behind clock gates untimed in shift. Sign-off times them.

.. list-table:: Hand-off SDC read back, worst slack (run ``r101_base`` and ``r101_b`` for sign-off)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - File
     - Base, setup at SS
     - Base, hold at FF
     - B, setup at SS
     - B, hold at FF
   * - ``sandnes_ild.func.sdc``
     - +66.0 ps (sign-off +76.5)
     - +8.2 ps (sign-off +8.8)
     - +59.3 ps (sign-off +76.0)
     - +8.2 ps (sign-off +8.8)
   * - ``sandnes_ild_900.func.sdc``
     - -73.0 ps (sign-off -62.5)
     - +8.2 ps
     - -79.7 ps (sign-off -63.0)
     - +8.2 ps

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
stay below 2.16%.

The power of the workload run at TT is 96.3 mW for the base and 96.5 mW for the B stepping. The table
splits the base's figure by cell class, from the sign-off's power folder of run ``r101_base``
(``make power-split POWER_RUN=build/signoff/r101_base``). The arrays' share is an estimate, because their
view has no power condition on ``ce_in`` and charges its clock-pin energy on every edge, and each array
carries the allowance of 3 mW that the specification states. For another memory, replace the first two rows
by its own figures. For 96 instances, multiply the table by 96.

.. list-table:: Power of the workload at TT by cell class, base
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Cells
     - Internal (mW)
     - Switching and leakage (mW)
     - Total (mW)
   * - Arrays, allowance of 3 mW each
     - 16
     -
     -
     - 48.00
   * - Arrays, clock-pin energy and leakage of the view
     - 16
     - 34.46
     - 2.27
     - 36.73
   * - Buffers and inverters
     - 7,805
     - 1.22
     - 3.79
     - 5.01
   * - Flip-flops and clock gates
     - 4,253
     - 3.80
     - 0.57
     - 4.38
   * - Other logic
     - 17,265
     - 0.92
     - 1.25
     - 2.17
   * - Total, sign-off ``power_mw``
     -
     -
     -
     - 96.29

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
