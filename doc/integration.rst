==============================
Sandnes-ILD integration notes
==============================

Sandnes-ILD is delivered as one hard block in four steppings, the base and the B, C and D steppings, with the
same outline, pins and supply straps. The B stepping differs from the base in V1 and the metals above it
only, and the C stepping from the B stepping in the same layers (section 8). This is release 2.0, which adds
the D stepping, a new layout with the C stepping's function, graded at 800 MHz and 1 GHz (section 9). The
base, B and C steppings are those of release 1.3, with two speed grades, 800 MHz and 900 MHz, of the same
silicon: each of them has one layout, signed off at both grades. The base and the B stepping are those of
release 1.2.1, and the C stepping adds PARERR's SET and OVERFLOW. Release 1.2 gates the clock of each way's
two arrays by their access, which takes the workload's power from 96.4 mW to 73.1 mW at 800 MHz. Release
1.2.1 rebuilds the register clock tree of the base for setup margin at 900 MHz, and the B stepping's respin
was redone on it. Both layouts are new, on the outline of release 1.1, and the LEF abstract is byte for byte
that of release 1.2: outline, pins, layers and obstructions are unchanged. The netlist, Liberty, SPEF,
hand-off SDC files and spare map differ, since the clock tree, the cells and the wires changed. The figures
below come from sign-off runs ``sandnes_ild`` and ``sandnes_ild_b`` (800 MHz) and ``sandnes_ild_900`` and
``sandnes_ild_b_900`` (900 MHz) of release 1.2.1 (``runs/r22_release_121.rst``). The outline differs from
that of releases 1.0 and 1.0.1.

1 Views
=======

Each stepping has the views in the following table, built by ``make handoff`` for the base,
``make eco-handoff`` for the B stepping and ``make eco-c-handoff`` for the C stepping. The C stepping's
views have the B stepping's names under ``build/sandnes_ild_c/handoff/``, its LEF is the base's file (the
abstract written from its database has the same lines, with the supply pins first), and
``sandnes_ild_spares_free.txt`` lists the spares left after it by type, band and place.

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

Both grades share every view but the SDC: the GDS, the LEF, the Liberty and SPEF at each corner, the
netlist and the spare map are those of the one layout. Each Liberty view was written in a session with only its own corner loaded, and from the SDC without its
``set_driving_cell`` lines, so that the clock port's driver is not counted into every arc. The arrays have a
typical timing view only, so every arc through them is an estimate.

The hand-off SDC files stand alone. The project's constraints count the port budgets from the mean clock
arrival at the registers and find that arrival with a helper of the sign-off installation. In the hand-off
files the helper is replaced by the clock pin of the register whose arrival is nearest the mean at SS, TT
and FF together, named as ``-reference_pin`` of every port delay. Each file's header names the stepping,
the grade, the mode, the sha256 of the routed DEF that it was written for, and the mean arrival and the
reference pin's arrival at each corner. The reference pin is within 0.3 ps of the mean at every corner. In
release 1.2 that of the base is the clock pin of a spare flip-flop on an ungated leaf, which the respin
leaves in place.
The files are read with propagated clocks.

``make check-handoff-sdc`` reads each hand-off SDC in a clean STA session with the kit's Liberty and the
hand-off netlist and SPEF only, and fails on a command that does not run, a name that matches nothing, a
port without a delay or a reference to the sign-off installation. ``make check-handoff-sdc-selftest``
shows it failing on five broken copies. The slacks it reports differ from sign-off's because the hand-off
SPEF is the layout tool's extraction, not sign-off's. In mode ``shift`` the kit's clock-gate model passes
no rising clock edge with its scan enable held high, so a timer that reads the kit's Liberty leaves the
registers and arrays behind clock gates untimed in shift (7,202 endpoints in the base, 7,511 in the B
stepping, 7,518 in the C stepping). Sign-off times them. The C stepping's files read +149.0 ps (+166.4)
and +10.0 ps (+27.4) of setup at 800 and 900 MHz and +8.2 ps (+7.9) of hold.

.. list-table:: Hand-off SDC read back, worst slack (sign-off in brackets)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - File
     - Base, setup at SS
     - Base, hold at FF
     - B, setup at SS
     - B, hold at FF
   * - ``sandnes_ild.func.sdc``
     - +214.1 ps (+222.8)
     - +8.4 ps (+6.7)
     - +148.3 ps (+166.2)
     - +8.4 ps (+8.6)
   * - ``sandnes_ild_900.func.sdc``
     - +75.1 ps (+84.0)
     - +8.4 ps (+6.7)
     - +9.3 ps (+27.2)
     - +8.4 ps (+8.6)

2 Outline, pins and layers
==========================

The block is 122.580 um wide and 158.220 um high (19,395 um2), with the west and east edges the long ones,
and is placed upright (R0). The core is 118.26 by 153.90 um, 2.16 um inside the die. Release 1.0 was
122.310 by 157.950 um, and the outline of release 1.1 is frozen from here on. The table gives the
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

Arrays stand at the west and east core edges in two of their three rows, so 170 west pins and 102 east
pins face an array and reach their registers over M5 to M7. Signals use M1 to M7. M8 and M9 carry the
block's power mesh, and the supply pins are its M9 straps, so the top routes no signal over the block.

3 Power
=======

VDD and VSS are eleven M9 straps each, 1.6 um wide, that run the height of the block. The top connects them
from its own grid at every strap. With ideal supplies at the straps, the block's own static drop is at most
0.75% on VDD and 0.95% on VSS (B stepping at 900 MHz; 0.72% and 0.84% for the base at 800 MHz), with 3 mW on
each array. The C stepping's worse rail reads 0.96% at 900 MHz (run ``sandnes_ild_c_900``). The 3% limit
is shared between the levels, so the top's drop down to the block's straps must stay below 2.04%.

The power of the workload run at TT is 73.09 mW for the base, 73.30 mW for the B stepping and 73.36 mW for
the C stepping at 800 MHz, and 75.96 mW, 76.20 mW and 76.27 mW at 900 MHz, with the same 3 mW an array (73.13, 73.37, 76.01 and 76.28 mW in
release 1.2, and 96.4, 96.6, 102.2 and 102.4 mW in release 1.1.1). The table splits the base's figures by
cell class before and after the array clock gates of release 1.2, from the
sign-off's power folders (``make power-split POWER_RUN=build/signoff/<run>``). Each array carries the
allowance of 3 mW that the specification states. For another memory, replace the first two rows by its own
figures. For 96 instances, multiply the table by 96.

.. list-table:: Power of the workload at TT by cell class, base (mW)
   :header-rows: 1
   :widths: 36 12 13 13 13 13

   * - Class
     - Cells
     - 800 MHz, 1.1.1
     - 800 MHz, 1.2
     - 900 MHz, 1.1.1
     - 900 MHz, 1.2
   * - Arrays, allowance of 3 mW each
     - 16
     - 48.00
     - 48.00
     - 48.00
     - 48.00
   * - Arrays, clock-pin energy and leakage of the view
     - 16
     - 36.72
     - 13.40
     - 41.06
     - 14.82
   * - Buffers and inverters
     - 8,731
     - 5.12
     - 5.10
     - 5.77
     - 5.74
   * - Flip-flops and clock gates
     - 4,276
     - 4.31
     - 4.38
     - 4.85
     - 4.92
   * - Other logic
     - 17,636
     - 2.26
     - 2.25
     - 2.54
     - 2.53
   * - Total, sign-off ``power_mw``
     -
     - 96.42
     - 73.13
     - 102.21
     - 76.01

The kit's array view charges its clock-pin energy on every edge of the pin, whatever ``ce_in`` is. In
release 1.2 the pin of an array sees an edge only in a cycle in which its way's gate is open, 5.23 of 16
arrays a cycle on average in the workload, so the view's clock-pin share falls from 34.43 mW to 11.25 mW at
800 MHz (``make array-power``). A real array gates its own internal clock by ``ce_in``, so on silicon the
gain is the array's clock pin and the clock tree behind the gate, smaller than the view shows. The view
also has power tables on ``addr_in`` and ``wd_in`` that sign-off's power run does not charge, 4.04 mW in
the workload at 800 MHz before and after the gates, because those inputs still toggle on arrays that are
not accessed. The allowance does not scale with the clock, because the limits state it as 3 mW an array at
either grade.

4 Clock and reset
=================

``clk`` enters on the west edge. The table gives the mean clock arrival at the registers, from the pin,
and the skew among the port registers, from sign-off's clock check (run ``sandnes_ild``). The clock tree is
the same at both grades. The skew among all flip-flops is 41.4 ps at SS (``make checks-base``, on the final
DEF with the hand-off SPEF), within the block's budget of 62.5 ps, and the port registers are
within 5% of the 900 MHz period (55.5 ps) at every corner. The fill stages are skewed on purpose inside the
block: P1 about 10 ps before P2 and P3 about 20 ps after it, F2 about 9 ps before F3 (``doc/plan.rst``
section 3.3). Each way's two arrays are clocked through one clock gate and a clock buffer, and their clock
pins arrive 51.3 to 60.7 ps ahead of the mean of the registers that drive them at SS (the same check).

.. list-table:: Clock tree, base
   :header-rows: 1
   :widths: 34 33 33

   * - Corner
     - Mean arrival
     - Port-register skew
   * - SS
     - 219 ps (224 in release 1.2)
     - 18.6 ps
   * - TT
     - 159 ps (161)
     - 14.6 ps
   * - FF
     - 126 ps (127)
     - 13.3 ps

The hand-off Liberty carries the block's clock insertion as its clock-tree path arcs on ``clk``. At the
lowest input slew of their tables they are:

.. list-table:: Clock-tree path of the hand-off Liberty at the lowest input slew, base (ps)
   :header-rows: 1

   * - Corner
     - Least, 1.2
     - Least, 1.2.1
     - Greatest, 1.2
     - Greatest, 1.2.1
   * - SS
     - 138.2
     - 136.9
     - 226.9
     - 225.5
   * - TT
     - 103.2
     - 102.9
     - 167.4
     - 167.1
   * - FF
     - 82.4
     - 81.1
     - 136.8
     - 135.4

Port budgets are counted from the mean arrival at the registers (``doc/plan.rst`` section 4), so the top
balances its clock to that arrival. Inputs are timed with a minimum delay of 0 at the pins, so the block
needs no hold budget from the top at its inputs. Outputs are timed with a minimum delay of 0 too, and meet
it by 45.8 ps at FF (``dec_prefix[19]``). The hold slack of the block is 6.7 ps in the base, at an input
(``fill_data[239]`` to its P0 register, whose leaf arrives 3 ps after the registers' mean), and 8.6 ps in
the B stepping, at FF at both grades, which leaves a few picoseconds for what flat timing at a top can lose
inside a block. A timer that reads the hand-off SPEF finds 8.4 ps in both.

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
chains, so the B stepping's seven PARERR registers and the C stepping's 23 are scanned where the spares
stand. The chain order is
traced from the netlist by ``scripts/scan_chains.py``.

7 B stepping
============

The B stepping is built from the base's routed database by ``make eco``, which maps the change onto the
spares of the spare map and reroutes only the changed nets. ``make xor`` compares the two GDS and must find
every layer through M1 identical. The B stepping's views replace the base's one for one, with the same
pins and power straps.

8 C stepping
============

The C stepping is built from the B stepping's routed database by ``make eco-c``, which maps the change
onto the spares that the B stepping left and reroutes only the changed nets. ``make xor-c`` compares its
GDS with the base's and must find every layer through M1 identical, and ``make xor-c-layers`` reports the
layers that differ from the B stepping: V1 to M7, twelve masks. Its views replace the B stepping's one for
one, with the same pins and power straps. In the workload at TT it takes 0.06 mW more than the B stepping
at 800 MHz and 0.07 mW more at 900 MHz.

9 D stepping
============

The D stepping is a new layout, from synthesis on, with the C stepping's function (``doc/interface.rst``). It
takes the base's outline, pins and supply straps, and its LEF abstract is the base's, so it is a drop-in
replacement for the base. It is an all-layer revision with masks of its own. One layout is signed off at
800 MHz and at a 1 GHz grade, in the configurations ``sandnes_ild_d`` and ``sandnes_ild_d_1000``.

9.1 Port budgets
----------------

At 1 GHz each port budget keeps its share of the period. The budgets count from the mean clock arrival at
the registers, as at the other grades (section 4). The following table gives them at both grades of the D
stepping.

.. list-table:: Port budgets of the D stepping (ps)
   :header-rows: 1
   :widths: 50 25 25

   * - Port group
     - 800 MHz
     - 1 GHz
   * - Fill and configuration inputs, and ``fill_ready``
     - 560
     - 448
   * - Fetch inputs
     - 620
     - 496
   * - Decoder outputs
     - 500
     - 400
   * - Response outputs
     - 560
     - 448
   * - Reset and scan
     - 560
     - 448

Inputs and outputs keep a minimum delay of 0 at both grades, and hold does not depend on the grade.

9.2 Views
---------

``make handoff-d`` builds the D stepping's views in ``build/sandnes_ild_d/handoff/`` under the base's
names. The table lists them.

.. list-table:: Hand-off views of the D stepping
   :header-rows: 1
   :widths: 30 70

   * - View
     - File in ``build/sandnes_ild_d/handoff/``
   * - GDS
     - ``sandnes_ild.gds``
   * - LEF abstract
     - ``sandnes_ild.lef``, the base's file
   * - Liberty at SS, TT, FF
     - ``sandnes_ild_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - SPEF at SS, TT, FF
     - ``sandnes_ild_ss.spef``, ``_tt.spef``, ``_ff.spef``
   * - Netlist
     - ``sandnes_ild.v``
   * - SDC, 800 MHz
     - ``sandnes_ild.func.sdc``, ``sandnes_ild.shift.sdc``
   * - SDC, 1 GHz
     - ``sandnes_ild_1000.func.sdc``, ``sandnes_ild_1000.shift.sdc``
   * - Spare map
     - ``sandnes_ild_spares.txt``

The hand-off SDC files stand alone as the other steppings' do (section 1), with a named reference pin in
place of the mean arrival. The abstract written from the D database must equal the base's.

``make handoff-d`` compares the abstract written from the D database with the base's hand-off LEF by
``cmp`` and stops on any difference. The two files are equal byte for byte, so the D stepping's LEF is the
base's.

9.3 Results
-----------

The following table gives the D stepping's figures that a top depends on.

.. list-table:: D stepping at the hand-off
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 800 MHz
     - 1 GHz
   * - Setup at SS, sign-off
     - +258.1 ps
     - +66.5 ps
   * - Hold at FF, sign-off
     - +8.6 ps
     - +8.6 ps
   * - Setup at SS and hold at FF, hand-off SDC read back
     - +255.4 ps, +8.3 ps
     - +56.0 ps, +8.3 ps
   * - Mean clock arrival at the registers, SS, TT and FF
     - 229.5, 166.0, 131.1 ps
     - 229.5, 166.0, 131.1 ps
   * - Port-register skew, sign-off
     - 32.7 ps
     - 32.7 ps
   * - Power, workload at TT
     - 73.35 mW
     - 79.15 mW
   * - Static IR drop, VDD and VSS
     - 0.74%, 0.81%
     - 0.82%, 0.90%
   * - Scan chains
     - 16 of 267 or 268 flip-flops
     - the same

The read-back uses the flow's own parasitics (``_ss.spef``, ``_ff.spef``), and sign-off extracts its own,
so the 1 GHz setup differs by 10.5 ps between the two.
