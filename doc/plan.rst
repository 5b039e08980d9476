==========================
Sandnes-ILD plan
==========================

Sandnes-ILD is the x86 instruction predecoder of one server core. It decodes the length of the
instructions in every 64-byte line filled into the 64 KB, 8-way instruction cache, keeps begin, end, prefix
and parity marks for every byte in sixteen fakeram_256x64 arrays beside the cache data arrays, and returns
the marks and the first four instruction starts of each 32-byte fetch window to the decoders five cycles
after the request. It is one flat level in ASAP7 at 800 MHz, about 50,000 cells. The B stepping is a
metal-only change of the routed base database that uses spare cells, and the C stepping a metal-only change
of the B stepping's. The D stepping is a new layout with the C stepping's function in the base's outline,
for a 1 GHz grade (section 11). Ports, registers and behaviour are specified in ``doc/interface.rst``.

1 Targets
=========

The block is held to the targets below. Those that sign-off measures stand in
``signoff/sandnes_ild.limits.toml`` and, for the 900 MHz grade, ``signoff/sandnes_ild_900.limits.toml``,
which are the specification's and are never edited. The 900 MHz grade is the same silicon sorted by speed,
so each stepping has one layout that must meet both grades. The D stepping is graded at 800 MHz and 1 GHz
instead, and its 1 GHz grade is held to ``signoff/sandnes_ild_1000.limits.toml``.

.. list-table:: Targets
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Clock ``clk``, mode ``func``
     - 1.25 ns at SS, 0.63 V, 100 C with 5% OCV; hold also at FF
   * - Clock ``clk``, mode ``func``, 900 MHz grade
     - 1.111 ns at the same corner and derates, on the same layout
   * - Clock ``clk``, mode ``func``, 1 GHz grade (D stepping)
     - 1.0 ns at the same corner and derates, on the layout that also meets 800 MHz
   * - Clock ``clk``, mode ``shift``
     - 10 ns, every port 5 ns outside
   * - Uncertainty
     - 38 ps setup, 8 ps hold
   * - Port budgets in ``func``
     - fill and configuration in 560 ps, ``fill_ready`` and ``rsp_*`` out 560 ps, fetch request in 620 ps,
       decoder outputs out 500 ps
   * - Port budgets in ``func``, 900 MHz grade
     - the same shares of the period: 498 ps, 498 ps, 551 ps and 444 ps
   * - Port budgets in ``func``, 1 GHz grade
     - the same shares of the period (``doc/integration.rst`` section 9)
   * - Fetch latency
     - five cycles from the west pins to the east pins
   * - Start-chain loop
     - one cycle per beat
   * - Fill and fetch rates
     - one line every two cycles, one window per cycle
   * - Threshold voltage mix
     - SLVT at most 35% of cells, LVT unrestricted
   * - Outline
     - rectangle of height 1.3 times width, west and east the long edges, 53% starting utilization
   * - Layers
     - M1 to M7 signal, M8 and M9 power
   * - Static IR drop
     - 3% per rail, with 3 mW on every array
   * - Spares
     - about 3% of instances, six types each within 15 um of any logic cell

2 Architecture
==============

2.1 Data flow
-------------

Fill beats enter at the west edge, pass through the length calculators and the start-chain resolver, and
leave as two mark words for the arrays. Fetch requests also enter at the west edge, read both arrays of the
hit way, and leave as marks and starts at the east edge. The stages of the fill path are listed below.

.. list-table:: Fill path
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P0
     - Input registers at the west pins
   * - P1
     - The beat waits in the window register for the 14 bytes that follow it. Per-byte predecode of the 46
       window bytes (prefix classes, REX, VEX and EVEX leads, escapes, opcode and ModRM classes) is shared
       by all calculators. MODE and CHICKEN are attached to the beat as it enters this stage
   * - P2
     - ``CALCS_PER_PASS`` length calculators. Each gives a 4-bit length code, its prefix-byte count and the
       far flag
   * - P3
     - Resolver composition. For every carry-in from 0 to 15, and for the beat's entry point, the start
       vector and the carry out
   * - P4
     - Resolver loop. The registered carry selects one row of the P3 result and gives the next carry
   * - P5
     - Begin, end, prefix and parity marks and the prefix carry, written as two words into the write buffer
   * - WB
     - Eight-entry write buffer, which writes the oldest beat whose way is not being read

The stages of the fetch path are listed below.

.. list-table:: Fetch path
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - F0
     - Input registers at the west pins
   * - F1
     - Compare against every beat in flight and MARKS_VALID, way arbitration, array address and enable
   * - F2
     - Array read (218 ps typical), way multiplexer, read register
   * - F3
     - Parity check and extraction of the first four starts at or after the fetch offset
   * - F4
     - Output registers at the east pins

2.2 Start-chain resolver
------------------------

The resolver composes per-segment tables in a parallel prefix of five levels. A segment of *m* bytes has a
row for every entry offset *r* from 0 to 15: the start bits inside the segment and its exit, the first chain
position past the segment less *m*. Two halves combine by selecting the right half's row with the left
half's exit. Rows with *r* of *m*/2 or more only skip the left half and are wires, so each level needs
sixteen-way selections for *r* below *m*/2 only. The beat's table for carry-in 0 to 15 and its entry row are
registered in P3. A full table at every node (sixteen entries at each of 80 compositions) would take over
40,000 cells, which is why only reachable rows are built.

The loop in P4 is the registered carry, one sixteen-way selection of a 4-bit exit and the carry register.
The B stepping adds its stop (an OR over 32 offsets of start and overflow and a carry select) inside this
loop, so the loop is timed with room for about 35 more cells from the first synthesis.

2.3 Calculators per pass
------------------------

``CALCS_PER_PASS`` is 32 or 16. With 16 calculators a beat takes two passes, and the fill rate falls to one
line every four cycles. The choice is made at the first synthesis to come nearest 50,000 cells and is
recorded in section 6.

3 Clocking, reset and power
===========================

The block has one clock. Clock gates (``ild_clock_gate`` around an ICGx1_ASAP7_75t_R) enable the data
registers of each pipeline stage by its valid bit, the write buffer entries by their write enable, the
configuration registers by their write strobe, and the two arrays of each way by their access (section
3.2). Their test enable is ``scan_en``. Valid bits and control state stay on the free clock. The
registers of the B and C steppings are spare flip-flops on ungated leaves of the tree, so they see every
edge, and their enables are multiplexers (sections 7 and 10).

The arrays' clock pins are tapped about 50 ps ahead of the registers that drive them, so that their 50 ps
hold needs few buffers and the read path gains the same time. The register tree is held to 62.5 ps of skew
between flip-flops at every corner, the 5% of the 800 MHz period that sign-off allows at the port
registers, which ``make check-clock-skew MAX_SKEW_PS=62.5`` tests on each stepping's final layout. The 900 MHz grade keeps that
budget for the whole tree. Sign-off's own bound at the port registers is then 55.5 ps, and they are held to
it at both grades.

``rst_n`` is registered at its pin and by one distribution stage, so its latency is fixed at two cycles.
Only control registers are reset.

All flip-flops become mux-D scan flip-flops (SDFH, which has no asynchronous reset) in 16 chains stitched by
placement. The shift mode runs the same clock at 10 ns.

The block is one flat level, so no separate flat timing run across a hierarchy is needed: sign-off times the
whole block at once.

3.1 Array power
---------------

In the workload at 800 MHz and TT, release 1.1.1 takes 96.4 mW (sign-off run ``sandnes_ild``). Of this,
48.0 mW is the allowance of 3 mW on every array, 36.7 mW is the arrays' own view and 11.7 mW is the
standard cells. The view charges 1.345 pJ on each rise and each fall of an array's clock pin, with no
condition on ``ce_in``, so all sixteen arrays take 2.69 pJ a cycle whether they are accessed or not.

The view's split was taken from its power tables and the workload's activity (``scripts/array_power.py``
on that run). The table below gives it.

.. list-table:: The arrays' view in the workload, 800 MHz, TT, release 1.1.1
   :header-rows: 1
   :widths: 50 25 25

   * - Pins
     - mW
     - Share
   * - Clock pins
     - 34.43
     - 99.9%
   * - ``ce_in`` and ``we_in``
     - 0.03
     - 0.1%
   * - Leakage and switching of the view
     - 2.26
     -
   * - ``addr_in`` and ``wd_in``, in the view's tables but not charged by sign-off's power run
     - 4.04
     -

The workload's accesses were counted cycle by cycle with a census bound into the design
(``make gate-census``). Of the 2,354 cycles out of reset, 256 are array init, in which all sixteen arrays
are accessed. Outside init at most four arrays are accessed in a cycle, the two of the fetched way and the
two of the way whose beat drains. The planned gate enable of a way (a fetch in F0 for the way, a beat of the
way in the write buffer, or array init) opens exactly the accessed ways in this workload, since it has no
stale fetch and no beat that waits for its way.

.. list-table:: Arrays accessed and arrays behind an open gate per cycle, workload, release 1.1.1 RTL
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Count
     - Mean
     - Maximum
     - Mean outside init
     - Maximum outside init
   * - Arrays with ``ce_in`` high
     - 5.25
     - 16
     - 3.94
     - 4
   * - Arrays behind an open gate
     - 5.25
     - 16
     - 3.94
     - 4

Gated by way, the clock pins would take 34.43 mW x 5.25 / 16, about 11.3 mW, and the block about 73 mW at
800 MHz. The address and data inputs of an array that is not accessed are not held. Sign-off's power run
charges them nothing, and holding them would take an AND gate on each of the 136 address and data inputs
of every way, about 95 um2 against the 15 um2 that the frozen outline leaves (section 5.1). On silicon
their share is smaller still, since a real array ignores its inputs while ``ce_in`` is low.

3.2 Array clock gates
---------------------

E(w) and O(w) are always accessed together and face one channel, so each way has one clock gate in
``ild_array_bank``, eight in all, and the arrays stay behind ``ild_mark_array``. The arrays' ``ce_in``
keeps the exact access: the read after the stale compare, the beat that the write buffer drains, or array
init. That access settles late in F1, and the gate samples its enable while the clock is low, ahead of the
arrays' edge, so the gate opens on a superset of the access taken from registers through a few gates.

.. list-table:: Gate enable of way w
   :header-rows: 1
   :widths: 30 70

   * - Term
     - Source
   * - Fetch
     - ``rd_way_request[w]``, the F0 valid bit and the F0 way of ``ild_fetch``, one-hot. A stale fetch
       opens the gate and does not read
   * - Write
     - ``way_held[w]``, any write-buffer slot that holds a beat of way w. A beat drains no earlier than
       the cycle after it arrives, so a held beat covers every drain
   * - Init
     - ``init_en``, which opens all eight gates for the 256 cycles of array init

An open gate with ``ce_in`` low leaves the array as the free clock does, so the function does not change.
The assertion ``access_in_open_gate`` in ``ild_array_bank`` states that every ``ce_in`` falls in an open
gate. It fails on a copy of the RTL without the write term (``make gate-assertion-selftest``).

A gate cell cannot drive two array clock pins of 25 fF within the arrays' 227 ps transition limit, so the
layout puts a clock buffer between the two pins behind each gate and swaps the gate to an LVT cell. The
tree is built with the gates' clock pins off the clock net. Each gate is then tapped from the tree net, and
its buffer sized, whose arrival puts the way's array pins about 50 ps ahead of the mean of the registers
that drive them at SS, as before. The gate's enable is timed against the gate's own clock edge, about
130 ps ahead of the registers.

3.3 Register clock-gate balance
-------------------------------

At 900 MHz the worst setup paths of release 1.2 run from P1 to P2 and from P2 to P3 in the length unit.
``make clock-paths`` on run ``sandnes_ild_900`` of release 1.2 (SS parasitics of the run) gives, for the
worst 200 setup endpoints by the stage of the capturing register, the skew below. Skew is the launch
arrival less the capture arrival at the clock pins, nominal midway between early and late, derated as late
launch less early capture, and effective after the CRPR credit. The script's worst slack is 67.6 ps where
sign-off reports 69.6 ps for the same run. No endpoint of P0, P1, P4, P5, the write buffer or the
configuration registers is among the 200.

.. list-table:: Worst 200 setup endpoints at 900 MHz, release 1.2 (ps)
   :header-rows: 1

   * - Group (paths)
     - Endpoints
     - Worst slack
     - Nominal skew
     - Derated skew
     - CRPR
     - Effective skew
     - Clocks part at
   * - P2 (P1 to P2)
     - 74
     - +71.6
     - +2.8
     - 39.1
     - 6.6
     - 32.4
     - root buffer, 43.7 ps
   * - P3 (P2 to P3)
     - 111
     - +67.6
     - -3.4
     - 33.5
     - 11.9
     - 21.6
     - a level-1 buffer, 78.0 ps
   * - Fetch (F2 to F3, F0 and the write buffer to the arrays)
     - 15
     - +82.7
     - +30.5
     - 65.2
     - 13.3
     - 51.9
     - a level-2 buffer, 116.5 ps on F2 to F3

Of the 33 to 39 ps by which the derated launch follows the derated capture on the worst paths, the nominal
skew is -4 to +2 ps and the rest is the 5% derate on the 180 ps of tree that launch and capture do not
share. The tree builder balanced the gates' leaves within a few picoseconds (P1 224.2 ps, P2 222.6 ps, P3
226.0 ps, P4 220.1 ps, F2 225.7 ps, F3 227.9 ps, the ungated registers 220 to 225 ps), so matched means
alone would gain little. P1 and P2 part at the root, P2 and P3 one level below it.

The tree builder still builds the tree through the register gates. The corrections follow it in
``flow/cts.tcl``:

* A trunk buffer of its own (BUFx16f, LVT) on the root net clocks the gates of P1 to P4, so those stages
  share the tree down to their gates and CRPR credits about 12 ps on both P1 to P2 and P2 to P3. No array
  gate may tap the trunk or the root net, whose load would move every register behind them.
* Skew on purpose, chosen from the slack on both sides at 900 MHz (the table below): P1 is clocked 14 ps
  before P2 and P3 18 ps after it, and F2 10 ps before F3, because the B stepping's PARERR capture reads F2
  into a spare flip-flop on a free leaf. Each corrected gate is tuned by the size and threshold of the gate
  (ICGx1 RVT to ICGx4 LVT), of the buffer it drives, and of a delay buffer on the gate's input for a gate
  that moves later. The P4 loop launches and captures behind one gate and is not touched.
* The register gates and the array taps are tuned in one pass, every target retaken after each round. A
  gate tapped already tries its own source first and keeps it after the second round, at most three gates
  share a source, and each array gate is held to its 50 ps lead at SS and above release 1.2's least lead
  at FF (23.7 ps at the tree stage), and the stage stops if any array ends below that.

.. list-table:: Setup slack on both sides of the moved stages, release 1.2 at 900 MHz (ps)
   :header-rows: 1

   * - Stage
     - Into the stage
     - Out of the stage
     - Move
   * - P1
     - P0 +221.2, P0 hold register +236.9
     - P2 +71.6, arrays +140.2
     - 14 ps earlier
   * - P3
     - P2 +67.6
     - P4 +226.4, arrays +118.1
     - 18 ps later
   * - F2
     - F1 +246.7, arrays +482.9
     - F3 +82.7, PARERR spare (B stepping) +43.7
     - 10 ps earlier

Repair at the tree stage stops once a path clears its margin, so on the balanced tree a 10 ps margin would
trade the gain for smaller logic. The setup margin there is 50 ps.

Balancing removes the skew that held the direct copies from P1 to P2 and from P2 to P3 (tag, prefix count
and far bits). The tree stage lists them before hold repair and counts their buffers, one for each 13.3 ps
that an endpoint falls short of the 10 ps hold margin at FF, 13.3 ps being the mean delay that a buffer
added to those copies in release 1.2. By that count release 1.2's tree needed 121 buffers on the copies, so
hold repair may use release 1.2's 989 buffers plus the growth of that count, and the stage stops above it.

4 Timing budget
===============

Of the 1,250 ps period, 38 ps go to setup uncertainty and about 60 ps to the 5% derate, so about 1,150 ps
remain for a register-to-register path. Every port is registered at its pin, so the budgets below are for
the pin-to-register and register-to-pin paths.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - Outside
     - Left for the block
   * - fill and configuration pin to P0
     - 560 ps
     - 690 ps, less uncertainty and setup
   * - fetch pin to F0
     - 620 ps
     - 630 ps, less uncertainty and setup
   * - F4 to decoder pin
     - 500 ps
     - 750 ps, clock-to-output and wire
   * - response and ``fill_ready`` to pin
     - 560 ps
     - 690 ps

The arrays have a typical view only, so their 218 ps clock-to-output is timed with a 10% derate.

At 900 MHz, 1,111 ps less the same uncertainty and about 55 ps of derate leave about 1,020 ps for a
register-to-register path. Every port budget keeps its share of the period, so what is left for the block
at a port shrinks in the same proportion (613 ps from a fill pin to P0). Synthesis and layout therefore aim
at the 900 MHz constraints (``constraints/sandnes_ild_900.func.sdc``), which are tighter than those of
800 MHz on every path, and the layout that meets them is signed off at both grades. Hold is the same at
both grades.

Layout also holds 180 ps of setup in reserve at the configuration response registers
(``flow/respin_reserve.tcl``), where the B stepping's respin adds a spare AO22 and loads the packet
decode. That cost 160 to 200 ps on the bases of release 1.1 and 87 to 141 ps on the gated base of release
1.2 (section 7). The reserve only tightens layout, and sign-off judges each grade's own constraints.

5 Floorplan
===========

5.1 Outline
-----------

Starting utilization is the standard-cell area of the scan netlist over the core area outside the arrays.
Counted with the arrays, 53% would leave the arrays less than half the outline for any logic. The core is
therefore the array area plus the standard-cell area over 0.53, with a height of 1.3 times the width. The
scan netlist of release 1.1, synthesized for 900 MHz, holds 3,676 um2 of cells, so the core is
118.26 x 153.90 um (2,190 sites by 570 rows, 18,200 um2) and the die, with a margin of 2.16 um,
122.58 x 158.22 um (19,395 um2). 52.8% of the core outside the arrays is used. Release 1.0 had
117.99 x 153.63 um from its 800 MHz netlist. The outline of release 1.1 is frozen in
``flow/floorplan.tcl``, because chip integration holds its LEF, and ``make check-floorplan`` holds the die
to the 19,400 um2 of the die-area goal.

At the frozen outline the floorplan tests the utilization itself: the scan netlist may take at most 53.0%
of the 6,964.4 um2 outside the arrays, 3,691.1 um2, or the floorplan stops. A refit of a new 1.3:1 outline
at 53% would round to whole sites and rows and stop a netlist above about 3,681 um2, which is why release
1.2 dropped it. The scan netlist of release 1.2, with the array clock gates, holds 3,681.6 um2 (52.86%).
``make faulty-floorplan`` adds 200 unconnected BUFx2 cells (3,696.1 um2, 53.07%) and the floorplan stops
on it.

The arrays stand upright. Turned, an array would fit two columns of eight, but its pins are M4 squares of
24 nm inside its M4 obstruction, and a turned pin can then be entered only by a via whose M4 runs into the
obstruction (``runs/r11_turned_arrays.rst``). Upright, four arrays need 175 um of height, so the core holds
three rows of up to six columns, and 16 of the 18 slots are filled (``runs/r12_three_rows.rst``).

5.2 Field and bands
-------------------

Each way's two arrays form a pair: the even array mirrored and the odd array upright face a vertical channel
between them, so that both share the way's address and enable logic. Pairs stand back to back, and the outer
columns touch the core's west and east edges. The table gives the slots, west to east and south to north.

.. list-table:: Array slots
   :header-rows: 1

   * - Rows
     - West pair
     - Middle pair
     - East pair
   * - North, y 112.3 um
     - way 0
     - way 2
     - way 5
   * - Middle, y 56.2 um
     - empty
     - way 4
     - way 6
   * - South, y 2.2 um
     - way 1
     - way 3
     - way 7

The two empty slots of the west pair form a pocket of 39.3 x 42 um beside the west pins, joined to the two
bands between the rows. The data flow runs from the west pins through the pocket and the bands to the east
pins.

.. list-table:: Regions
   :header-rows: 1
   :widths: 20 15 65

   * - Region
     - Size
     - Contents
   * - Pocket
     - 39.3 x 42 um
     - Fill input registers at their pins, predecode and most length calculators
   * - Lower band
     - 12.0 um high
     - The resolver, the fetch stages, and the read data of the south and middle rows to the east
   * - Upper band
     - 14.2 um high
     - The remaining calculators, the mark generator, the write buffer, the arrays' address logic, and the
       read data of the north row to the east
   * - Channels
     - 3 x 5.89 um wide
     - Address, enable and write data of the pair's ways, the first stage of the way multiplexer, the
       configuration registers (north row), and room for about five hold buffers on each array input
   * - East edge
     - band ends
     - Final way multiplexer, read registers, parity, extraction and output registers at their pins

Channel width follows from the address and enable cells of a way and the hold reserve of its two arrays at
the mean density, plus the keep-outs at the pin edges (4.85 um), and takes all the width that the six
columns leave (5.89 um). The rows between the arrays are a multiple of 2.16 um, the grid common to the cell
rows and the M4 tracks, so 1.47 um is left north of the top row. Bands at the west and east edges were left
out, because rows narrower than a spare cluster strand port registers beyond the spares' reach. Rows in the
channels are kept and tapped like any other row. ASAP7 needs a tap within 30 um of every cell. The arrays
obstruct M1 to M4 only, so write data and read data cross them on M5 to M7.

The figure shows the field and bands on the routed layout, drawn without its wires by
``make floorplan-picture``.

.. figure:: floorplan.png
   :width: 360

   Floorplan of the routed layout, wires left out. The sixteen arrays (cyan) stand in three rows, most of
   them in abutted pairs, with the standard cells (grey) in the channels between the pairs and in the two
   bands between the rows. The length unit (magenta) fills the pocket of the two empty slots on the west
   side of the middle row. The pins sit on the west and east edges on M4 and on the south edge on M5.

5.3 Power grid
--------------

M1 and M2 carry the cell rails. M5 straps join the rails and also strap the arrays' M4 supply pins. An M8
and M9 mesh carries the supply and its straps are the block's supply pins. The static drop is held to 3% on
each rail with 3 mW on every array, since array init writes all sixteen at once.

6 Size
======

6.1 Cell budget
---------------

The cells are planned by unit. The first synthesis (``runs/r01_first_synthesis.rst``) reports each unit
against these figures. Predecode is done once per byte, so the calculators only select and add, and the
resolver builds reachable rows only. The block is half the planned size. With 16 calculators per pass it
is 22,508 cells, so ``CALCS_PER_PASS`` stays at 32, the setting nearest 50,000.

.. list-table:: Cell budget
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Plan
     - First synthesis
   * - 32 length calculators
     - 25,000
     - 7,589
   * - Resolver
     - 12,000
     - 5,357
   * - Predecode and windows
     - 4,000
     - 7,330
   * - Write buffer, fetch path and configuration
     - 9,000
     - 5,214
   * - Total
     - 50,000
     - 25,490

6.2 Spares
----------

Spare cells are about 3% of instances (924 in 154 clusters in the base of release 1.2), in clusters of
NAND2x2, NOR2x2, INVx3, AO22x2 (the 2:1 multiplexer, which the library lacks) and XOR2x2 in SLVT, and one
SDFHx1 scan flip-flop. The double drive and the fast threshold let one spare drive the wire between two
clusters at 800 MHz, where x1 LVT spares needed chains of buffers. Every type lies within 15 um
of any logic cell, so clusters stand at most about 21 um apart on a grid, and at least 300 spares lie over
the resolver and P5. Spare flip-flops hang on ungated clock leaves, so that they see every edge, and sit in
the scan chains. On the final base layout every logic cell has a free spare of each type within 9.45 um.
A metal-only respin wires spares into its logic and can add none. The B and C steppings leave 540 and 476
spares free, which no longer reach every logic cell within 15 um (55.66 and 59.38 um at worst), a miss
listed in ``signoff/pending``.

7 B stepping
============

The B stepping adds two changes to the routed base database, using spares where they sit.

* Chain stop. When the loop reaches a start whose length code is 0, the chain stops there, the rest of the
  beat is written unresolved and the next beat gets no carry.
* PARERR. A sticky flag with the way and quarter of the first mark-parity error, six flip-flops, read and
  cleared by configuration packet.

The base provides for both. The overflow flags are registered into P4 under stable names, the carry and
start-vector nets that the stop reads survive synthesis, and PARERR has its address decode. The stop joins
the base at two last gates, which synthesis keeps as module borders. In the P4 loop the chain row and the
entry row are selected side by side and picked by the beat kind in ``ild_row_pick``, so the stop's OR over
32 bytes replaces two early flags and adds nothing to the 16-row select. Ahead of the write buffer,
``ild_mark_force`` sets the unresolved code from a byte mask that already covers the bytes ahead of an
entry, so the stop only widens that mask at 32 points. The change is an RTL patch in ``eco/`` for the
reference, and a script on the routed base database that changes V1 and above only. The gate-by-gate count
of the change stands in ``eco/README.rst``.

8 Verification
==============

A reference model in Python (``model/``) gives the marks of every line, and its generator writes the test
lines in ``tests/cases/``. The self-checking testbench (``tb/``) is written from this specification and
``doc/interface.rst``. Its workload run fills and fetches together and prints ``FIGURE
fill_cycles_per_line``, ``FIGURE fetch_cycles_per_window`` and ``FIGURE fetch_latency_cycles``. Its run
``reset_flight`` resets the block with a line in each fill stage in turn and checks that the line is
dropped (``doc/interface.rst`` section 1.2): at the ports in every run, and at the arrays' write enables
and write data in the project's own runs, which bind a write monitor to the arrays (``make
bench-monitor``). Sign-off is the ``signoff`` command on ``sandnes_ild``, ``sandnes_ild_b`` and
``sandnes_ild_c``, at both grades. The C stepping's run ``parity_log`` checks PARERR's SET and OVERFLOW at
the ports, edge by edge, against the rules of the interface.

9 RTL freeze
============

The RTL is frozen at commit 6ff32a3, after the first full sign-off's runs asked for no RTL change. From
there an RTL change needs a reason from a report, a review or a failing test, named in its commit, and the
B stepping changes the frozen RTL only through ``eco/b_stepping.patch``, and the C stepping the B
stepping's RTL only through ``eco/c_stepping.patch``. Coverage (100% of lines and
branches) runs in continuous integration from the freeze on.

The frozen RTL has changed twice since. The second review (``doc/design_review.rst`` section 2) changed
it in commit eec6588: the mark generator writes the unresolved code ahead of an entry point (finding 17),
and an array init clears MARKS_VALID when its packet executes (finding 20). The B stepping's timing changed
it in commit 5d76b48: the row pick and the mark force of section 7, which keep the function (the new
netlist was proved equivalent to the RTL before it) and let the respin meet 1.25 ns
(``runs/r08_b_closure.rst``). The 1.3:1 floorplan (section 5) changed no RTL. The layout and both sign-offs
were run again from commit 4a03553 (``runs/r14_release_base.rst``).

10 C stepping (release 1.3)
===========================

The C stepping turns PARERR into an error log. It is a metal-only respin of the B stepping's routed
layout of release 1.2.1 on the spares that the B stepping left, so the base's placement, front end and M1
stay frozen and the B stepping's cells and wires are held except where the change needs them. Every target
of section 1 holds for it at both grades with the same locked limits. The base and the B stepping of
release 1.2.1 do not change.

10.1 Function
-------------

PARERR gains SET (bits 13:7), the set of the fetch whose error it holds, and OVERFLOW (bit 6), which
records an error seen while VALID already held an earlier one (``doc/interface.rst`` section 7.4). SET is
captured at the same edge as VALID, WAY and QUARTER and under the same rules, so every read shows one
consistent entry. The base holds a fetch's set in F0 only, so the set is carried to F2 in two registers
on the ungated clock, beside a fetch pipeline that never stalls. SET follows the set of the fetch in F3
while the registered VALID is clear and holds while it is set, which gives the same entry as the capture
of WAY and QUARTER with a registered select. The B stepping's worst path, the PARERR capture from F2, so
gains no load.

OVERFLOW reads the registered parity error of F3 qualified by its read flag, since that register holds
through idle cycles, and a registered copy of "VALID was set and no clear executed" from the edge before,
since a comparison with VALID alone is set by a single error (``doc/design_review.rst`` row 69). A clear
clears both, and wins at its own edge.

The spare flip-flop (SDFHx1) drives QN only. The RTL therefore carries the set inverted in F1 and holds
SET inverted, so each register of the carry takes the QN of the one before it without a gate and the
response reads SET from the QN. A chicken bit that turns the chain stop off was considered and left out
(rows 67 and 68 of the review): base chaining of a code-0 start gives a wrong start 16 bytes on, so the
bit would not save the refill that the B stepping accepts.

10.2 Cost and spares
--------------------

The change was counted gate by gate before the map, and the map (``eco/map_spares_c.py``) built it from
the spares in the following table. Response bits 6 to 13 belong to no other register, so each takes one
AND at its register's D pin and no bit gains a second multiplexer level.

.. list-table:: Spares of the C stepping by function
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Function
     - NOR2
     - INV
     - AO22
     - XOR2
     - Flip-flop
   * - Set carry, F1 and F2
     - 0
     - 0
     - 0
     - 0
     - 14
   * - SET capture (hold multiplexer, held value, VALID in both polarities)
     - 0
     - 8
     - 7
     - 1
     - 7
   * - OVERFLOW and the kept copy of VALID
     - 5
     - 2
     - 0
     - 0
     - 2
   * - Response bits 6 to 13 and their answer buffer
     - 0
     - 0
     - 8
     - 1
     - 0
   * - Buffers on long nets
     - 0
     - 0
     - 0
     - 9
     - 0

The stepping takes 64 of the 540 spares that the B stepping left, against the plan's estimate of about
23 flip-flops and 20 gates with buffers under 60. The held SET bits need an inverter each, which the
estimate left out, and the response registers of bits 6 to 13 stand about 100 um south of the answer gate.
The map lets a spare drive 100 um of new net, where the B stepping's map allowed 60 um, because every new
net is a register copy or a response bit with at least 140 ps of setup slack at 900 MHz. At 60 um the first
map needed 22 buffers. The respin's slew check holds the result to the B stepping's slew at every pin. The
following table gives the spares by type.

.. list-table:: Spares before and after the C stepping
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Type
     - Base
     - Left by B
     - Used by C
     - Left after C
     - Master
   * - NAND2
     - 154
     - 70
     - 0
     - 70
     - NAND2x2
   * - NOR2
     - 154
     - 54
     - 5
     - 49
     - NOR2x2
   * - INV
     - 154
     - 83
     - 10
     - 73
     - INVx3
   * - AO22
     - 154
     - 108
     - 15
     - 93
     - AO22x2
   * - XOR2
     - 154
     - 78
     - 11
     - 67
     - XOR2x2
   * - Flip-flop
     - 154
     - 147
     - 23
     - 124
     - SDFHx1

10.3 Timing
-----------

The new flip-flops are spares on ungated clock leaves, so they see every edge (section 3). Hold at FF
cannot be repaired with new cells and no cell may be swapped, since a threshold swap changes the front
end, so the copies between flip-flops must meet hold as placed, with spares as delay where needed. The
least hold of a new flip-flop is +18.6 ps at FF (the F1 set carry from F0, with the respin's own
extraction), so no delay was needed. The B stepping's paths keep their slack within 5 ps, except the
configuration response of bits 3 to 5, which loses 10.4 to 11.4 ps to the new answer buffer's branch on
the B stepping's answer buffer net. The new response bits keep +146.1 ps at 900 MHz, and take 244.3 ps of
the base's +390.4 ps there, more than the 180 ps that the base holds for a respin.

10.4 Layers
-----------

Every layer through M1 must equal the base's (``make xor-c``). The respin reports which of V1 to M7
differ from the B stepping (``make xor-c-layers``), since each changed layer is a mask. The C stepping
changes all twelve, V1 to M7, because the router takes every signal layer for its 116 nets. V7 to M9 are
unchanged.

11 D stepping (release 2.0)
===========================

The D stepping is an all-layer revision with the C stepping's function. It is a new layout from synthesis
on, in the base's outline and with the base's pins, so that it can take the base's place unchanged. It is
signed off at 800 MHz and at a new 1 GHz grade. The base, B and C steppings of release 1.3 do not change
and rebuild byte for byte. The following table names the parts of the D stepping.

.. list-table:: Parts of the D stepping
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - RTL
     - ``rtl_d/``, a full tree with one module per file
   * - Synthesis
     - ``make synth-d`` with ``tools/synth_d.tcl``, and ``make scan-area-d`` for the scan area by unit
   * - Constraints at 1 GHz
     - ``constraints/sandnes_ild_1000.func.sdc``
   * - Layout and views
     - ``make final-d`` and ``make handoff-d``, in ``build/sandnes_ild_d/``
   * - Design file
     - ``designs/sandnes_ild_d.json``, which runs the testbench as stepping C
   * - Sign-off at 800 MHz
     - ``signoff/sandnes_ild_d.toml``, limits ``signoff/sandnes_ild.limits.toml``
   * - Sign-off at 1 GHz
     - ``signoff/sandnes_ild_d_1000.toml``, limits ``signoff/sandnes_ild_1000.limits.toml``

11.1 Reasons
------------

A 1 GHz grade needs new masks. At 900 MHz the base's layout keeps only 84.0 ps of setup and the B and C
steppings 27.2 and 27.4 ps, while the period at 1 GHz is 111 ps shorter. With new masks the late changes
of the B and C steppings become ordinary logic, synthesized and placed with the rest, and the spares are
replenished for the next late change.

11.2 Function and RTL
---------------------

At the ports the D stepping is the C stepping cycle for cycle. This covers the registers (PARERR with SET
and OVERFLOW), the chain stop, the fetch latency of five cycles, and every edge that the ports can see from
the fill stages, the write buffer and the stale compare, such as the stale window, the edges of a reset in
flight and the credits. No stage is added or removed. Logic may move between stages where the ports cannot
see it. The testbench of release 1.3 is locked and runs the D stepping as stepping C, and the model does not
change.

The D RTL stands in ``rtl_d/`` beside the base RTL in ``rtl/`` and the patches ``eco/b_stepping.patch`` and
``eco/c_stepping.patch``, which stay as released. It differs from the C stepping's RTL (``rtl/`` with both
patches) wherever that RTL took a form to suit spare cells:

* PARERR's set is carried plain, not inverted.
* ``ild_row_pick`` and ``ild_mark_force`` are removed, and their logic is written inline in
  ``ild_resolver`` and ``ild_mark_gen``.
* PARERR's registers (VALID, WAY, QUARTER, SET, OVERFLOW and the kept copy of VALID, which is set one edge
  after VALID) form the module ``ild_parerr``, instance ``u_parerr``, which is placed in the east band
  beside the fetch unit's parity tree (section 11.4).
* The response register keeps only the bits that can be non-zero.

``tools/synth_d.tcl`` keeps no hard borders around the row pick and the mark force and no P4 overflow
taps, since they served only the respins of the base's database.

11.3 Timing at 1 GHz
--------------------

The 1 GHz grade has a period of 1,000 ps with the uncertainty (38 ps setup, 8 ps hold), the OCV and the
scan shift of the other grades. Its port budgets keep their share of the period
(``doc/integration.rst`` section 9). The D stepping has one layout, which must meet 1 GHz and 800 MHz, so
synthesis and layout aim at the 1 GHz constraints.

The budget starts from the worst path between each pair of stages in release 1.2.1 at 900 MHz (run
``sandnes_ild_900``). The period is 111 ps shorter at 1 GHz, and the table takes that from each path. P1
reads the held beat as well as the new one, so the path into P1 is counted from the P0 hold register
(P0 alone keeps +229.1 ps).

.. list-table:: Worst path between stages, release 1.2.1 (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Stages
     - 900 MHz
     - 1 GHz, the same logic
   * - P0 hold register to P1
     - +208.5
     - +97.5
   * - P1 to P2
     - +84.8
     - -26.2
   * - P2 to P3
     - +83.3
     - -27.7
   * - P3 to P4
     - +194.7
     - +83.7
   * - Write buffer to the arrays
     - +109.7
     - -1.3
   * - F2 to F3
     - +115.3
     - +4.3
   * - F0 to the arrays
     - +122.2
     - +11.2
   * - P3 to the arrays
     - +138.0
     - +27.0
   * - P4 loop
     - +260.1
     - +149.1

The four boundaries from P0 to P4 then hold about +127 ps between them, about +32 ps each if perfectly
balanced. That is less than the 50 ps setup margin of repair at the tree stage in release 1.2.1, so moving
work between stages cannot close the calculators alone. SLVT and the clock tree supply the rest. The levers
are taken in this order:

1. Work is moved between P1, P2 and P3, and none is taken into the P4 loop.
2. SLVT is used on the critical cones. The base has 10.5% SLVT cells against the limit of 35%, and a
   threshold swap leaves the area as it is.
3. Placement and the register clock tree are planned from the table at 1 GHz.

Each lever is judged at placement and after global route. The start-chain loop stays one cycle per beat
with the chain stop in it, and the 800 MHz grade of the same layout must pass too. The following table
gives the worst path of each pair at 1 GHz as the levers are applied.

.. list-table:: Worst path between stages at SS (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stages
     - Release 1.2.1, 900 MHz
     - D, tree stage before repair
     - D, global route
     - D, sign-off at 1 GHz
   * - P0 hold register to P1
     - +208.5
     - +158.4
     - +194.3
     - +209.1
   * - P1 to P2
     - +84.8
     - +19.7
     - +55.2
     - +76.3
   * - P2 to P3
     - +83.3
     - -20.3
     - +35.8
     - +66.3
   * - P3 to P4
     - +194.7
     - +59.6
     - +108.5
     - +141.3
   * - Write buffer to the arrays
     - +109.7
     - -45.9
     - +78.9
     - +105.7
   * - F2 to F3
     - +115.3
     - -20.8
     - +47.9
     - +74.9
   * - F0 to the arrays
     - +122.2
     - -75.8
     - +61.0
     - +93.9
   * - P3 to the arrays
     - +138.0
     - -77.9
     - +68.0
     - +113.7
   * - P4 loop, through the chain stop
     - +260.1
     - -31.7
     - +96.5
     - +125.2
   * - P4 to the write buffer, through the stop's mask
     - +256.9
     - +88.1
     - +192.8
     - +207.1
   * - PARERR capture from F2
     - none
     - +70.5
     - +224.2
     - +248.4
   * - PARERR clear from the packet decode
     - none
     - +4.6
     - +355.7
     - +353.2
   * - Response bits 0 to 13
     - +351.8
     - +134.4
     - +280.1
     - +290.8

Moving work between P1, P2 and P3 was not needed, because after repair every boundary from P0 to P4 keeps
more than +35 ps at global route and +66 ps at sign-off. SLVT comes from the repair's threshold swaps and
takes 14.0% of the routed cells. Placement and the register clock tree took four changes, each judged at
the tree stage or at global route. PARERR's registers stand in a box at the east end of the lower band,
and the spare clusters that start in the box join it. The arrays' clock gates and drives are SLVT. Their
lead is aimed at 55 ps at SS, 5 ps above the base's aim, because SLVT gains less at FF than at SS, and it
is held above 20 ps at FF. A port buffer that setup repair takes out is put back. ``runs/r24_release_20.rst``
section 3 lists each trial with its figures.

11.4 Paths of the B and C logic
-------------------------------

The base's table does not hold the paths that only the B and C logic makes, so they are budgeted from their
base parts. They are the PARERR capture from F2, the P4 loop through the chain stop, P4 to the write buffer
through the stop's mask, and response bits 0 to 13.

The PARERR capture is the tightest. The C stepping's capture keeps +27.4 ps at 900 MHz, about -83.6 ps at
1 GHz on the released layout. The base part alone, from the F2 clock to the parity error's OR, takes
708.5 ps. That leaves about 190 ps at 1 GHz for the read flag's AND, the hold term, the select of eleven
hold multiplexers and the wire, where the C stepping's spares spent 275 ps. PARERR's registers therefore
stand in the east band beside the parity tree, and the crossing to the west falls on the response read,
which keeps +146.1 ps at 900 MHz even through spares. The capture edge does not move, since the ports see
it.

The P4 loop through the stop keeps +223.6 ps at 900 MHz through the B stepping's spares, about +112.6 ps
at 1 GHz. P4 to the write buffer and the response bits are budgeted as rows of the table of section 11.3.

11.5 Area
---------

The outline is frozen (section 5.1). Its core leaves 6,964.4 um2 outside the arrays, so 53.0% starting
utilization allows 3,691.1 um2 of scan netlist, and the base's scan netlist holds 3,681.6 um2 (52.86%). The
B and C steppings add 30 flip-flops (about 11 um2) and their gates, the B stepping's synthesized netlist had
about 450 cells more than the base's, and synthesis for 900 MHz added 42 um2 over 800 MHz. The D netlist
was therefore expected at 3,740 to 3,830 um2 (53.7% to 55.0%). The first step was a synthesis of the C RTL
for 1 GHz with the released synthesis script, before any timing work. Its scan netlist holds 3,711.6 um2
(53.29%), 20.5 um2 over the limit, so the floorplan's check stops it.

The excess is recovered in the following order:

1. The provisions that served only the respins are dropped. These are the response registers that can only
   hold 0, the kept P4 overflow registers, the hard borders of the row pick and the mark force, and the
   names kept for the respin.
2. The netlist is synthesized for area, and the 1 GHz paths are closed by placement-based sizing and SLVT.
3. Area is recovered on the cones that have slack.

The outline does not grow. One more site column would break the die goal of 19,400 um2 and the base's
LEF, and the D stepping must keep both to take the base's place. If three different, well-founded attempts
still leave the scan netlist over 53.0%, the starting utilization is a listed miss with its figure and
cause. The floorplan's check then keeps its 53.0% and fails for the D stepping, the D layout is built on
the base's outline regardless, and the rest of the release goes on.

The scan area of the D synthesis is given by unit in the following table.

.. list-table:: Scan netlist area at 1 GHz
   :header-rows: 1
   :widths: 46 16 14 24

   * - Attempt
     - Scan area (um2)
     - Share
     - Result
   * - C RTL, released synthesis script
     - 3,711.6
     - 53.29%
     - over by 20.5 um2
   * - D RTL, without the respins' provisions
     - 3,704.1
     - 53.19%
     - over by 13.0 um2
   * - D RTL, late derate at sign-off's 1.05 in place of 1.10
     - 3,685.0
     - 52.91%
     - fits, taken

The second attempt drops the provisions of step 1. The third synthesizes without the 5% of late derate
that the released script holds above sign-off's, so placement sizing and SLVT close the 1 GHz paths (step 2).
Step 3 was not needed. The D floorplan starts at 52.91%, and ``make check-floorplan`` passes. By unit, the
D netlist differs from the base's mostly where the mark force's logic joined the write buffer (+55.2 and
-55.1 um2) and in the byte predecode (-19.8 um2). PARERR's module takes 8.3 um2.

11.6 Hold
---------

SLVT and a faster tree shorten the early paths as well, and hold repair must make up for them. Hold at FF
is repaired by class (``runs/r13_hold_classes.rst``), and the buffer count is compared with the base's
1,078.

Hold repair at the tree stage added 1,042 buffers: 477 behind ports (770 in the base), 89 on scan paths
(69), 299 on direct copies (230), 177 on other functional paths (9) and none on array inputs. SLVT and the
shorter paths leave more register pairs under the margin at FF, while the ports need fewer. Sign-off's
worst hold at FF is +8.6 ps at both grades.

11.7 Floorplan
--------------

The D stepping takes the base's outline and pins. The hand-off LEF equals the base's, the die stays within
the locked 19,400 um2, and starting utilization stays at most 53.0% (section 11.5 gives the case of a
miss). Array slots and bands (section 5.2) change only with the report that shows why. The scan enable
tree and the clock tree are built to meet slew without the fix stage's swaps where the new layout allows,
and any swap left is listed.

The fix stage found no pin over 97% of its slew limit on the routed D layout, so no swap is left. The scan
enable tree has 140 buffers in two levels. Array slots and bands are the base's.

11.8 Spares
-----------

Spares are again about 3% of instances, under the base's rules (section 6.2). Each of the six types lies
within 15 um of any logic cell, and the spare flip-flops hang on ungated leaves and sit in the scan chains.
The D stepping has a spare map of its own, and the respin script accepts the D database as a parent.

The D layout has 152 clusters, 912 spares or 3.34% of the logic cells, with every logic cell within
9.08 um of a spare of each type at placement and 10.80 um on the final layout. The 152 spare flip-flops sit on ungated leaves and in the chains. The
hand-off's ``sandnes_ild_spares.txt`` is the spare map, and ``make respin-d-trial`` runs the respin script on
the D layout as its parent (``eco/README.rst`` section 11).

11.9 Power
----------

Power is reported at TT at both grades, with the SLVT share and the split by cell class, against the C
stepping's 73.36 mW at 800 MHz. A faster grade costs power, so the figure is recorded, not targeted. The
static IR drop stays within 3% on each rail at both grades.

The following table gives the workload's power at TT by cell class (``make power-split``) and the static
IR drop of each rail.

.. list-table:: Power and IR drop
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - C, 800 MHz
     - D, 800 MHz
     - D, 1 GHz
   * - Arrays, from their tables
     - 13.41 mW
     - 13.41 mW
     - 16.24 mW
   * - Buffers and inverters
     - 5.21 mW
     - 5.23 mW
     - 6.54 mW
   * - Flip-flops and clock gates
     - 4.43 mW
     - 4.44 mW
     - 5.55 mW
   * - Other logic
     - 2.32 mW
     - 2.27 mW
     - 2.82 mW
   * - Arrays' allowance
     - 48.00 mW
     - 48.00 mW
     - 48.00 mW
   * - Total
     - 73.36 mW
     - 73.35 mW
     - 79.15 mW
   * - IR drop, VDD and VSS
     - 0.86% (worse rail)
     - 0.74%, 0.81%
     - 0.82%, 0.90%

SLVT takes 14.0% of the routed D cells, against 10.5% in the base.

11.10 Sign-off and continuous integration
-----------------------------------------

Sign-off has eight configurations, the six of release 1.3 unchanged and ``sandnes_ild_d`` and
``sandnes_ild_d_1000``. The D stepping's runs include mutants, coverage, equivalence of the D netlist with
the D RTL, and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, and the SDC of each grade and mode).
The 1 GHz limits join the locked files. A commit made before release 2.0 therefore passes the lock check
only beside the lock of its own time, as ``doc/release_notes.rst`` section 2 states.

Continuous integration keeps its aim of 20 minutes. It took 794 s in release 1.2.1 and 1,018 s in release
1.3, about 224 s more for the C stepping's checks, and the same checks of the D stepping at two grades would
take it to about 1,240 s before any placement. The D stepping runs every check. The frozen steppings, whose
inputs do not change, leave their mutant runs to the release's sign-off as long as a committed content
stamp of their RTL, patches and testbench still matches, and CI's log states this in every run.

The five early sign-offs run three at a time once the B, C and D netlists are built; one after another
they took 10.5 to 12.1 minutes. CI on clean clones passed in 885.8 s (09ba601), 1,181 s (the release
commit), 1,428 s (56560a7, early sign-offs one after another) and 1,054 s (23fcd76, three at a time), and
a run with the stamp changed ran the frozen steppings' mutants (``runs/r24_release_20.rst`` section 8).

11.11 Not in this release
-------------------------

The address and write-data pins of an array that is not accessed are still not held. They take 4.04 mW in
the view's tables at 800 MHz, which no sign-off figure charges (section 3.1). Holding them is left to a
power change with its own review.
