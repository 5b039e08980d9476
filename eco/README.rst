===========================================
Metal-only respins of the B and C steppings
===========================================

1 Design
========

The B stepping changes two things (``doc/plan.rst`` section 7). The start
chain stops at a start whose length code is 0: the rest of the beat is written
unresolved, a chained beat 0 behind it restarts at its entry and a chained
beat 1 is written unresolved in full. PARERR holds the way and quarter of the
first mark-parity error until a configuration write clears it. The RTL of the
change is ``b_stepping.patch``; the respin builds the same logic on the routed
base database from the spare cells that placement left there, so that only
connections, V1 and the metals above it change.

The spares stand in clusters of one NAND2x2, NOR2x2, INVx3, AO22x2 and XOR2x2
in SLVT and one SDFHx1 in LVT each, inputs tied low, the flip-flop in a scan
chain on the ungated clock. The double drive and the fast threshold let one
spare drive the wire between clusters, which single-drive LVT spares could
not (section 4). The AO22 serves as AND2 (B pins left on the tie) and as OR2 (A1 = A2,
B1 = B2); the XOR2 serves as a buffer with B on the tie. The
flip-flops of the kit store D and drive its complement on QN, so a register's
value is the inverse of its QN net and every base register is read there.

2 Logic on spares
=================

2.1 Base nets read
------------------

The change reads the following base signals. Registers are found by name;
copies of a value in either polarity, the parity groups and the packet decode
are found by their function on random register states.

.. list-table:: Base nets
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Base source
   * - Start flags, 32
     - QN of ``u_resolver.p4_start_q``
   * - Overflow flags, 32
     - QN of ``u_resolver.p4_ovf_q``
   * - P3 entry, none and beat flags
     - QN of ``u_resolver.p3_tag_q[11]``, ``[12]``, ``[10]``, and every
       combinational pin that reads a copy of the first two, which are the
       pins of the row pick
   * - Late entry of P4
     - QN of ``u_resolver.p4_tag_q[11]`` and ``[12]``
   * - Parity inject
     - QN of ``u_resolver.p4_tag_q[18]``
   * - Byte mask, 32
     - the nets that carry the unresolved mask of a byte where the
       mark-force gates (``u_mark_gen.u_mark_force``) read it
   * - Parity error of F2
     - D of ``u_fetch.f3_parity_err_q``, a copy of ``u_fetch.f2_read_q``, and
       the group ORs of bytes 0 to 7, 8 to 11 and 12 to 15 inside the parity
       check
   * - Way and window half of F2
     - copies of ``u_fetch.f1_select_q[0..7]``, QN of ``u_fetch.f0_offset_q[5]``
       and ``u_fetch.f0_valid_q``
   * - Configuration packet
     - QN of ``u_fill_front.p0_data_q[0]``, ``[4..7]``, ``[16]``, the write
       strobe, the response load (reset and read or write) and the internal
       reset
   * - Registers re-driven
     - D of ``u_resolver.p4_tag_q[11]``, ``p4_start_q[0]``, ``p4_ovf_q[0]``
       and ``u_config.rsp_data_q[0..5]``

2.2 Gate-by-gate count
----------------------

The count below is that of the respin on the 1.3:1 base of commit 4a03553
(``build/sandnes_ild_b/eco/spares.rpt``). The split of the byte mask by type
follows how many clusters of mark-force gates read each byte's mask.

.. list-table:: Logic of the change by function
   :header-rows: 1
   :widths: 40 8 8 8 8 8 8 10

   * - Function
     - NAND2
     - NOR2
     - INV
     - AO22
     - XOR2
     - Flop
     - Total
   * - Overflow starts (start and overflow of each byte)
     - 0
     - 32
     - 0
     - 0
     - 0
     - 0
     - 32
   * - Lost-carry tree (OR over 32, both polarities of the top)
     - 10
     - 21
     - 0
     - 1
     - 0
     - 0
     - 32
   * - Entry flags of the row pick (use and none of P3)
     - 2
     - 0
     - 0
     - 4
     - 0
     - 0
     - 6
   * - Stop prefix (32 flags, from copies of the tree's nodes)
     - 21
     - 28
     - 15
     - 0
     - 32
     - 0
     - 96
   * - P4 tag and byte 0 (restart, forced start and overflow)
     - 0
     - 1
     - 1
     - 3
     - 0
     - 0
     - 5
   * - Byte mask (mask ORed with the stop, one inverter per byte)
     - 43
     - 0
     - 47
     - 0
     - 0
     - 0
     - 90
   * - PARERR capture (error, way, half, six registers)
     - 6
     - 12
     - 2
     - 1
     - 12
     - 6
     - 39
   * - PARERR clear and answer (decode, valid, response)
     - 5
     - 4
     - 6
     - 8
     - 0
     - 1
     - 24
   * - Buffers on long nets and far base nets
     - 0
     - 0
     - 0
     - 28
     - 43
     - 0
     - 71
   * - Total spares used
     - 87
     - 98
     - 71
     - 45
     - 87
     - 7
     - 395

The P4 loop takes the first three rows, 70 cells. The chain stop reaches the
row pick through seven gates: the NOR2 of a byte, four tree levels, the top
NOR2 and the gate of the entry flag. The row pick (``ild_row_pick``) selects
between the chain row and the entry row at the last gate before the P4
registers, so those seven gates take the place of the base's two P3 flags
and add nothing to the 16-row select behind them. The same holds for the
marks: the mark-force gates (``ild_mark_force``) set the unresolved code at
the last gate before the write buffer, and the stop widens their byte mask
at 32 points instead of patching 128 mark bits. The window half of F1
(``f1_offset_q[5]``, which the B RTL widens) is the seventh flip-flop. Its
clock gate becomes a hold multiplexer, as do the enables of PARERR, since
every spare flip-flop sees every edge.

2.3 Mapping onto the spares
---------------------------

``map_spares.py`` builds the logic with the polarity of each signal tracked,
inverting only where a gate needs the other one. The mark-force gates that
read a byte's mask are grouped in clusters of 15 um, and each cluster gets
one NAND2 of the mask's and the stop's complements, next to it. The mask's
complement comes from one spare inverter per byte, so that the base net
gains one load. The gates of the loop are placed first, then the byte mask
where its readers stand, then PARERR and the prefix, each at the centroid of
what it joins and on the nearest free spare of its type, followed by swaps
within a type. Nets longer than 60 um or with more than ten pins get XOR2
buffers at the centroids of their sinks, at most two in a row and only on a
spare within 15 um of the buffer's place. A buffer stays on the net's driver,
so that a later buffer of the same net never takes it as a sink. A base net that the change reads
more than 30 um from its driver gets one buffer, an XOR2 or else an AO22,
within 20 um of the driver for all its far readers, because a base
register's output cannot drive that much wire. Where every such spare within
20 um is taken, the spare of either kind nearest any base pin of the net,
within 20 um of it, serves, so that the net grows by a short branch. The script then simulates the patched base netlist
against the B stepping's synthesized netlist on 1,024 random states, every
register's next value, every output and every array input, and writes the
connection list and the map of the seven new registers.

3 Flow
======

The respin runs on the routed base as the base flow left it
(``build/sandnes_ild/final``), which is never rebuilt from here. The targets
are included from ``eco.mk``.

.. list-table:: Make targets
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Output
   * - ``eco``
     - ``build/sandnes_ild_b/final/sandnes_ild.odb``, ``.def``, ``.v`` and
       the spare report ``build/sandnes_ild_b/eco/spares.rpt``
   * - ``eco-gds``
     - ``build/sandnes_ild_b/final/sandnes_ild.gds``, streamed as the base's
   * - ``xor``
     - ``build/sandnes_ild_b/xor/report.txt``, the layer XOR against the base
   * - ``xor-selftest``
     - a copy of the base GDS with one M1 rectangle added must fail the XOR
   * - ``eco-equivalence``
     - ``build/sandnes_ild_b/equivalence/synth/verdict.txt`` and
       ``.../respin/verdict.txt``

``respin.tcl`` reads the parent (the base, for the B stepping) from its DEF, applies the connection list
(new nets and pins moved between nets, no cell added, moved or removed) and
destroys the wiring of every net whose pins changed. Every other net is held:
its wire is detached and its shapes stand as special wires of the same net,
so that global and detailed routing see them as fixed and route only the
changed nets. A pin that the held wires shut in, or a router violation, has
the held nets around it released and routed with the changed ones, and the
routing runs again, up to five rounds. The held wires are then put back as
they were, and the database, DEF, netlist, parasitics and timing reports are
written. ``audit_netlist.py`` compares the respun netlist with the base pin
by pin and fails on any change that the connection list does not make.

M1 must not change, although every new connection lands on an M1 pin. Vias
are kept inside the pins where the router can, and after each clean round
the M1 of every changed net (the enclosures of its vias down to M1 and any M1
wire) is checked against the pin shapes of its own pins. A box outside them
gets an M1 obstruction over it, the net is routed again, and the
obstructions are removed at the end. The wires that the respin takes away
are checked the same way before they go, since an old enclosure outside its
pin would leave M1 changed too.

``layer_xor.py`` merges and XORs every layer of the two GDS files. V1, M2 and
the layers above may differ; every other layer, the front end and M1, must be
identical, or it exits 1.

Equivalence runs in two steps, because a single job from the B RTL to the
respun netlist ends without an answer: the B RTL against its synthesized
netlist by the base rules, then that netlist against the respun one, with the
seven spare flip-flops named after the B registers they hold in the copy that
the job reads (``tools/eco.mk``).

4 First trial
=============

4.1 Result
----------

The trial ran on the routed base of 32,257 cells (setup slack +64.1 ps at the
slow corner, no router violation) with 162 clusters of spares, the last of
the routed bases it was repeated on. The figures
come from ``build/sandnes_ild_b/final/figures.txt``, ``eco/spares.rpt``, the
XOR report, the audit and the two verdicts.

.. list-table:: First trial figures
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Spares used
     - 534 of 972: NAND2 89, NOR2 123, INV 76, AO22 77, XOR2 162, flop 7
       (416 logic, 118 buffers)
   * - Pins moved, nets rerouted
     - 2,305 pins; 1,140 nets, of which 967 changed and 173 held nets
       released around two shut-in pins and four violations
   * - Router violations
     - 0 after five rounds
   * - M1 outside the pins
     - one via enclosure in the third round, rerouted under an obstruction;
       none left, none among the removed wires
   * - Layer XOR, front end and M1
     - identical on all 19 fixed layers; V1 to M7 differ (M2 27.7 um2, M3
       81.6, M4 90.4, M5 223.5, M6 383.2, M7 368.6, vias 1 to 3.5 each)
   * - XOR self-test, one M1 rectangle added
     - fails as it must: ``19/0 differs FAIL``, exit 1
   * - Netlist audit
     - 0 changes outside the connection list
   * - Equivalence, B RTL to synthesized netlist
     - EQUIVALENT
   * - Equivalence, synthesized to respun netlist
     - EQUIVALENT
   * - Setup WNS, slow / typical / fast
     - -896.4 / -223.4 / +146.2 ps
   * - Hold WNS, slow / typical / fast
     - +7.0 / +6.4 / +5.1 ps
   * - Slew and capacitance limits
     - 146 pins over the 320 ps slew limit at the slow corner (42 typical,
       11 fast) and one over 46 fF, on the new nets and on base nets that
       gained a far load
   * - Run time
     - about 4 minutes for the respin, 4 for the XOR

Setup fails on two groups of paths, compared here with the base at the slow
corner.

.. list-table:: Setup slack by endpoint group, slow corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoints
     - Base
     - Respin
     - Failing
   * - Write-buffer slots (mark words)
     - +169.5 ps
     - -896.4 ps
     - 713 of 1,024
   * - P4 start flags (loop)
     - +325.6 ps
     - -430.1 ps
     - 32 of 32
   * - P4 carry (loop)
     - +454.9 ps
     - -326.4 ps
     - 4 of 4
   * - P4 tag
     - +955.3 ps
     - -153.3 ps
     - 1 of 19
   * - PARERR flip-flops
     - none
     - -188.7 ps
     - 5 of 7
   * - Configuration response
     - +540.0 ps
     - +118.9 ps
     - 0

The spares were used as follows by band of the floorplan.

.. list-table:: Spares used of those present, by band
   :header-rows: 1
   :widths: 25 12 12 12 12 12 12

   * - Band
     - NAND2
     - NOR2
     - INV
     - AO22
     - XOR2
     - Flop
   * - West
     - 19/57
     - 43/57
     - 14/57
     - 17/57
     - 57/57
     - 0/57
   * - First channel
     - 27/29
     - 26/29
     - 27/29
     - 25/29
     - 29/29
     - 2/29
   * - Second channel
     - 22/34
     - 23/34
     - 16/34
     - 16/34
     - 34/34
     - 1/34
   * - East
     - 2/19
     - 10/19
     - 0/19
     - 0/19
     - 19/19
     - 0/19
   * - Between arrays
     - 19/23
     - 21/23
     - 19/23
     - 19/23
     - 23/23
     - 4/23

4.2 Open points
---------------

* Timing of the loop. Each spare stage costs 80 to 160 ps at the slow corner
  with the wire between clusters, and the chain stop adds seven of them
  between the P4 registers and the row select, which had about 330 ps to
  spare. A respin of this change cannot close the loop at 1.25 ns with
  two-input x1 spares. The spare map needs either the OR over the 32
  start-and-overflow pairs prepared in the base (a registered copy of the
  overflow flags in true polarity, so that an AO22 takes two bytes in one
  stage) or wider spares near the resolver (NOR3, NAND4, AO222, x2 drive).
* Timing of the mark words. The unresolved flags reach about 130 patch
  points spread over both channels and the full height, through the prefix,
  its buffers and the polarity inverters: the worst path has 14 gates,
  where the 980 ps from the P4 registers to the slots allow about nine. The
  slot D paths themselves take only the one patch gate.
* Spares short. All 162 XOR2 are used, 118 of them as buffers, and 70 new
  nets are still longer than 60 um; most slew failures lie on those nets,
  the rest on base nets such as the way selects of F1, which gained loads
  far from their drivers. By area, the first channel has 27 of 29 NAND2,
  26 of 29 NOR2, 27 of 29 INV, 25 of 29 AO22 and all XOR2 in use, and its
  gates reached into the array gaps and the west band; the longest span
  from a gate to what it joins is 205 um.
* Held routing. 173 held nets next to a shut-in pin, a violation or the M1
  obstruction were released and rerouted with the changed nets; the other
  32,351 kept their wires exactly.
* Equivalence takes two steps: a single job from the B RTL to the respun
  netlist ends INCONCLUSIVE (no register relation found), with or without
  the seven new registers named. The respun netlist is proved against the
  synthesized one, which is proved against the RTL.
* The seven spare flip-flops keep their names and their places in the scan
  chains; a chain now also shifts through the PARERR registers, and the
  shift mode was not simulated.
* Signoff's quick groups (slack, electrical, routing) on the respin:
  routing passes (6 of 6 items); slack fails with setup at -0.856 ns slow
  and -0.240 ns typical (745 and 215 of 9,529 endpoints), hold at +4.8 ps;
  electrical fails on the slew and capacitance pins above
  (``build/signoff/eco_quick``).

5 Respin on the prepared base
=============================

The first trial's open points were closed in three steps on the base and the map, each judged on the
respin's routed timing (``runs/r08_b_closure.rst``): spares in SLVT at double drive, the row pick at the
end of the P4 loop, and the mark force with byte-mask patches and bounded buffering. The respin of the base
of commit dad6670 passed the full sign-off in run ``full_b2``. After the PARERR hold fix of the third
review and the buffers on far base reads (``doc/design_review.rst`` finding 25), it passes again in run
``full_b3``, with ``SIGNOFF PASS sandnes_ild_b``.

.. list-table:: Respin figures, first trial and base dad6670 (``full_b3``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First trial (r06)
     - Base dad6670 (``full_b3``)
   * - Spares used
     - 534 of 972
     - 410 of 882: NAND2 94, NOR2 98, INV 71, AO22 40, XOR2 100, flop 7
   * - Pins moved, nets rerouted
     - 2,305 pins, 1,140 nets
     - 1,257 pins, 680 nets, none released
   * - Router violations
     - 0
     - 0 in one round
   * - Layer XOR, front end and M1
     - identical
     - identical on all fixed layers
   * - Equivalence, two steps
     - EQUIVALENT, EQUIVALENT
     - EQUIVALENT, EQUIVALENT
   * - Setup at SS, sign-off
     - -856 ps
     - +57.1 ps
   * - Hold, sign-off
     - +4.8 ps
     - +6.9 ps
   * - Slew and capacitance
     - 146 slew pins, one capacitance pin
     - none over, worst slew 292 ps of 320
   * - Frozen placement, base layers, pins, outline
     - not judged
     - 0 changes
   * - Power at TT, workload
     - 96.6 mW (``b_quick2``)
     - 96.6 mW

The worst setup path of the respin is the base's own calculator path in P2, and the respin's own paths
have more slack than it. Of the new nets, 163 are still longer than 60 um, and none breaks a limit. The scan
chains of the respun netlist shift through all 16 chains, the seven PARERR flip-flops included
(``make checks-b``, which ``make signoff`` runs on the B stepping's hand-off netlist).

6 Respin on the 1.3:1 base
==========================

The base moved to the three-row floorplan of ``doc/plan.rst`` section 5, and the respin was mapped and
routed again on it without a change to the map. On the first routed run of that floorplan the map's
next-state check failed on 14 registers of the write buffer, because repair had rebuilt two mark-force gates
into the logic in front of them (``doc/design_review.rst`` finding 29). Layout now keeps the row pick and the
mark force as synthesized from placement on, and the map passes. The table compares the respin on the
two bases.

.. list-table:: Respin figures, base dad6670 (``full_b3``) and base 4a03553 (``full_b5``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base dad6670, 1.69:1
     - Base 4a03553, 1.3:1
   * - Spares used
     - 410 of 882
     - 395 of 834: NAND2 87, NOR2 98, INV 71, AO22 45, XOR2 87, flop 7
   * - Pins moved, nets rerouted
     - 1,257 pins, 680 nets, none released
     - 1,226 pins, 746 nets, 100 released in four rounds
   * - Router violations
     - 0
     - 0
   * - Layer XOR, front end and M1
     - identical on all fixed layers
     - identical on all fixed layers
   * - Equivalence, two steps
     - EQUIVALENT, EQUIVALENT
     - EQUIVALENT, EQUIVALENT
   * - Setup at SS, sign-off
     - +57.1 ps
     - +76.0 ps
   * - Hold, sign-off
     - +6.9 ps
     - +8.8 ps
   * - Slew and capacitance
     - none over, worst slew 292 ps of 320
     - none over, worst slew 299 ps of 320
   * - Power at TT, workload
     - 96.6 mW
     - 96.5 mW

The worst setup path of the respin is again the base's calculator path in P2. The respin's own slowest
endpoint is the P4 loop through the stop's spares, with +88.6 ps at SS (``runs/r14_release_base.rst``). Of
the new nets, 212 are longer than 60 um, and none breaks a limit.

7 Respin at the 900 MHz grade
=============================

Release 1.1 lays out the base for the 900 MHz constraints, so the base changes and the respin was mapped
and routed again on it, with the same map, spare rules and scripts. On the base of release 1.0 the respin's
P4 loop missed 900 MHz by 61.9 ps. Its base part, the entry flag's AND2 with two levels of buffers to the
62 row-pick gates, took 364 ps, because at 800 MHz the base's own paths through it had slack to spare and
repair left it on small RVT cells. Laid out for 900 MHz, the base's P3 paths through the same gate need
it fast, and repair sizes it to one AND2x6 that drives the 62 gates directly in about 74 ps. The eight
spares of the loop take about 394 ps, against 484 ps before. No spare cluster was added.

On the first base laid out for 900 MHz (``runs/r18_grade_900.rst``, variant ``g900a``) the respin's
worst endpoint was the configuration response, +12.6 ps. The spare AO22 that selects PARERR sits in front
of ``u_config.rsp_data_q[0..5]``, and the respin's taps load the base's packet decode, which together cost
160 to 200 ps there at SS in the variants measured. Layout now holds 220 ps in reserve at those registers
(``flow/respin_reserve.tcl``). A first reserve of 60 ps, sized for the AO22 alone, never bound after
routing. The table gives the respin's own endpoints at both grades, timed on the routed respin with
sign-off's SS parasitics (release 1.0: run ``m900_b`` on the layout of ``full_b5``; release 1.1: run
``d_b`` of variant ``g900d``, whose GDS is that of the release).

.. list-table:: Respin endpoints at SS, release 1.0 and release 1.1
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint
     - 1.0, 800 MHz
     - 1.0, 900 MHz
     - 1.1, 800 MHz
     - 1.1, 900 MHz
   * - P4 loop through the stop's eight spares
     - +77.1 ps
     - -61.9 ps
     - +421.1 ps
     - +282.1 ps
   * - Configuration response (``rsp_data_q``)
     - +402.5 ps
     - +263.5 ps
     - +251.2 ps
     - +112.2 ps
   * - Write buffer behind the mark force
     - +124.4 ps
     - -14.6 ps
     - +289.4 ps
     - +150.4 ps

Each figure is the worst path into those registers from any start. The base of release 1.1 has +308.2 ps
at the configuration response at 900 MHz, so the respin costs 196 ps there. The respin's worst endpoint is
now a calculator of the base, as in the base itself.

On the release 1.1 base the respin uses 376 of 906 spares (NAND2 80, NOR2 98, INV 71, AO22 26, XOR2 94,
flip-flop 7), moves 1,172 pins and reroutes 627 nets in one round with no router violation, and leaves every
layer through M1 identical (``make xor``). It is equivalent to the B RTL in two steps
(``make eco-equivalence``).

8 Respin on the gated base
==========================

Release 1.2 gates the arrays' clock by way, so the base was laid out again on the frozen outline and the
respin was mapped and routed again on it, with the same map, spare rules and scripts. On the first gated
base the respin cost 87 to 141 ps at the configuration response registers, and the reserve there was
re-sized to 180 ps (``flow/respin_reserve.tcl``).

The first respin on the release base broke the slew limit of 320 ps at SS on 18 pins (sign-off electrical,
worst 346.8 ps). Three overflow-start NOR2s read P4 start registers 53 to 67 um away, whose nets already
ran about 40 um to the mark generator, and the map leaves such a read unbuffered when no XOR2 or AO22 is
free within 20 um of the driver: on the gated base every spare within 30 um of those registers is taken.
The map now takes, in that case, the buffer spare nearest any base pin of the net (section 2.3). 57 far
nets are buffered and 11 reads are left far, and no pin is over the limit.

The table gives the respin's own endpoints at both grades on the routed respin of release 1.2, with the
SS parasitics of its sign-off runs (``make endpoints`` with ``ENDPOINTS_RUN`` at runs ``sandnes_ild_b`` and
``sandnes_ild_b_900``), beside release 1.1 (section 7).

.. list-table:: Respin endpoints at SS, release 1.1 and release 1.2
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint
     - 1.1, 800 MHz
     - 1.1, 900 MHz
     - 1.2, 800 MHz
     - 1.2, 900 MHz
   * - P4 loop through the stop's spares
     - +421.1 ps
     - +282.1 ps
     - +252.4 ps
     - +113.4 ps
   * - Configuration response (``rsp_data_q``)
     - +251.2 ps
     - +112.2 ps
     - +356.2 ps
     - +217.2 ps
   * - Write buffer behind the mark force
     - +289.4 ps
     - +150.4 ps
     - +304.6 ps
     - +165.6 ps

The base of release 1.2 has +386.8 ps at the configuration response at 900 MHz, so the respin's worst
endpoint there lies 170 ps below it, within the 180 ps held in reserve. The P4 loop through the spares
lost 169 ps against release 1.1, since its spares stand farther from the resolver's registers, and keeps
+113.4 ps. The respin's worst endpoint at 900 MHz is the PARERR capture from the F2 read register into a
spare flip-flop, +43.7 ps (sign-off).

On the release 1.2 base the respin uses 396 of 924 spares (NAND2 84, NOR2 100, INV 71, AO22 48, XOR2 86,
flip-flop 7), moves 1,239 pins and reroutes 1,177 nets in two rounds with no router violation, and leaves
every layer through M1 identical (``make xor``). It is equivalent to the B RTL in two steps
(``make eco-equivalence``).

9 Respin on the balanced base
=============================

Release 1.2.1 rebuilds the base's register clock tree (``doc/plan.rst`` section 3.3), so the respin was
mapped and routed again on the new base. A trial on a candidate base showed two faults before sign-off. The
mark force into the write buffer ran through four XOR2 buffers in a row on the unresolved-prefix block net
(+11.6 ps at 900 MHz), because the map moved a buffer it had added on a long net behind a later buffer of
the same net. A buffer now stays on its driver (section 2.3). The PARERR capture lost 25 ps, because the
spare flip-flop that the map takes sits on a free leaf 12 ps earlier than before, so the base clocks F2
10 ps before F3.

The table gives the respin's endpoints at SS with the parasitics of the sign-off runs ``sandnes_ild_b``
and ``sandnes_ild_b_900`` of release 1.2.1 (``make endpoints``), beside release 1.2 (section 8).

.. list-table:: Respin endpoints at SS, release 1.2 and release 1.2.1
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint
     - 1.2, 800 MHz
     - 1.2, 900 MHz
     - 1.2.1, 800 MHz
     - 1.2.1, 900 MHz
   * - P4 loop through the stop's spares
     - +252.4 ps
     - +113.4 ps
     - +362.6 ps
     - +223.6 ps
   * - Configuration response (``rsp_data_q``)
     - +356.2 ps
     - +217.2 ps
     - +387.4 ps
     - +248.4 ps
   * - Write buffer behind the mark force
     - +304.6 ps
     - +165.6 ps
     - +216.5 ps
     - +77.5 ps

The P4 loop through the spares keeps +223.6 ps at 900 MHz, against +282.1 ps in release 1.1 and
+113.4 ps in release 1.2. The base has +390.4 ps at the configuration response at 900 MHz, so the respin
costs 142.0 ps there, within the 180 ps held in reserve. The respin's worst endpoint is the PARERR capture
from ``u_fetch.f2_word_o_q[16]`` into ``spare_111_flop``, +27.2 ps at 900 MHz (sign-off): its capture leaf
arrives at 220.8 ps nominal where release 1.2's ``spare_143_flop`` arrived at 233.2 ps.

The respin uses 384 of 924 spares (NAND2 84, NOR2 100, INV 71, AO22 46, XOR2 76, flip-flop 7), moves
1,213 pins and reroutes 850 nets in two rounds with no router violation, and leaves every layer through M1
identical (``make xor``). It is equivalent to the B RTL in two steps (``make eco-equivalence``).

10 C stepping on the B stepping
===============================

The C stepping (``doc/plan.rst`` section 10) is the B stepping's RTL with ``c_stepping.patch`` on top, and
its respin takes the B stepping's routed layout as its parent. ``respin.tcl`` is the same script: it reads
the parent named by ``BASE_DEF``, applies a connection list and holds every other wire. The map,
``map_spares_c.py``, reads the parent's netlist, DEF and register map (the B stepping's seven spare
flip-flops), takes as free every spare whose inputs all stand on its own tie net, and builds the change
with the classes of ``map_spares.py``. New nets never take a name that the parent gave, and the PARERR
keep and answer nets of the B stepping are taken by name, because random states seldom hold a clearing
write and a net found by its function alone may lack the clear term. VALID reaches the new readers through
one buffer beside its flip-flop, and the response bits through a buffer of their own, so that the B
stepping's nets keep their loads. The table lists the targets.

.. list-table:: Targets of the C stepping
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Result
   * - ``eco-c``
     - map, respin, netlist audit against the B stepping and the slew check against it
       (``build/sandnes_ild_c/final``)
   * - ``eco-c-gds``, ``xor-c``, ``xor-c-layers``
     - GDS, the XOR against the base through M1, and the layers that differ from the B stepping
   * - ``xor-c-selftest``, ``eco-c-slew-selftest``
     - an M1 rectangle added to the C stepping's GDS must fail the XOR, and a pin added to its slew list
       must fail the comparison with the parent
   * - ``eco-c-equivalence``
     - the C RTL against its synthesized netlist, then that netlist against the respun one
   * - ``eco-c-flop-timing``
     - worst hold at FF and setup at SS at every spare flip-flop in use
   * - ``eco-c-handoff``
     - hand-off views, with the base's LEF once the written abstract's lines equal it, and the spares
       left after the C stepping (``sandnes_ild_spares_free.txt``)

The respin moves 147 pins, reroutes 116 nets with 31,563 held, routes in one round with no router
violation, and leaves every layer through M1 identical to the base's. Both equivalence steps end
EQUIVALENT. The spares used by band of the floorplan are given in the following table, as used of those
that the B stepping left.

.. list-table:: Spares used by the C stepping, by band
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Band
     - NAND2
     - NOR2
     - INV
     - AO22
     - XOR2
     - Flip-flop
   * - Pocket
     - 0/4
     - 1/1
     - 7/8
     - 6/20
     - 3/9
     - 10/23
   * - Channels
     - 0/34
     - 2/29
     - 1/41
     - 2/42
     - 3/34
     - 7/57
   * - Lower band
     - 0/3
     - 2/5
     - 0/4
     - 4/15
     - 0/8
     - 1/28
   * - Upper band
     - 0/13
     - 0/3
     - 2/14
     - 3/15
     - 3/11
     - 4/23
   * - North edge
     - 0/16
     - 0/16
     - 0/16
     - 0/16
     - 2/16
     - 1/16

The following table gives the respin's endpoints at SS with the parasitics of the sign-off runs of each
stepping (``make endpoints``).

.. list-table:: Respin endpoints at SS, B and C steppings
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint
     - B, 800 MHz
     - B, 900 MHz
     - C, 800 MHz
     - C, 900 MHz
   * - P4 loop through the stop's spares
     - +362.6 ps
     - +223.6 ps
     - +357.6 ps
     - +218.6 ps
   * - Configuration response, bits 0 to 5
     - +387.4 ps
     - +248.4 ps
     - +376.0 ps
     - +237.0 ps
   * - Configuration response, bits 6 to 13
     - none
     - none
     - +285.1 ps
     - +146.1 ps
   * - Write buffer behind the mark force
     - +216.5 ps
     - +77.5 ps
     - +212.2 ps
     - +73.2 ps
   * - Array gate enables
     - +396.5 ps
     - +257.5 ps
     - +392.4 ps
     - +253.4 ps

No pin of the B stepping's paths in these groups gains a load except the answer buffer's net of bits 3 to
5, which takes the new answer buffer's input and about 40 um of wire, so those bits lose 10.4 to 11.4 ps.
The other losses, 4.1 to 5.0 ps, come from the new wires beside the B stepping's: the extraction lumps
their coupling into each net's ground capacitance, which rises by 0.1 to 0.9 fF on the nets of the P4 loop
and the mark force. The PARERR capture keeps its cells, pins and loads, and reads +27.4 ps at 900 MHz
against +27.2 ps.

The first map attached the eight response gates to the B stepping's answer buffer and drove VALID's new
readers from its flip-flop. Its sign-off found 14 pins of the VALID net at 350 ps against the 320 ps slew
limit, and the configuration response of bits 0 to 5 at +197.9 ps at 900 MHz. Both were cured by the
buffers above, and the respin's slew check now fails on any pin over 97% of the limit that the B stepping
does not list at the same slew or more.

Open points: the new response bits take 244.3 ps of the base's +390.4 ps at the configuration response,
beyond the 180 ps that the base holds for a respin, so a further stepping that adds response logic behind
these bits has about 146 ps at 900 MHz. All twelve layers from V1 to M7 change against the B stepping. A
trial that limited the new nets to M2 to M5 released 47 of the B stepping's nets and lost 3.4 ps of setup
and 1.8 ps of hold in the flow's timer, and was not kept (``runs/r23_release_13.rst`` section 8).

11 The D stepping as a parent
=============================

The D stepping (``doc/plan.rst`` section 11) is a new layout, so a later metal-only change starts from its
routed database. ``respin.tcl`` takes it as it takes the base or the B stepping: ``BASE_DEF`` names
``build/sandnes_ild_d/final/sandnes_ild.def``, ``SDC`` the 1 GHz constraints, and the connection list is
built on the D netlist. The D layout differs from the base as a parent in the following ways.

* The chain stop, PARERR and the response are ordinary logic with their own names (``u_parerr.*``
  and the chain stop's nets inside ``u_resolver``, such as ``carry_lost`` and ``restart``), and the
  row pick and the mark force have no hard borders, so a map finds its taps by function or by the
  register names of ``registers.tsv``.
* The layout holds no setup reserve at the configuration response. At sign-off at 1 GHz the response bits
  keep +290.8 ps and the PARERR capture +248.4 ps.
* The spares are the hand-off's ``sandnes_ild_spares.txt``, 152 clusters of the six types. Six of them
  stand in PARERR's box at the east end of the lower band and belong to its placement group.

``make respin-d-trial`` runs the script on the D layout with ``tests/cases/d_respin_trial.txt``, a list
that moves the input of the spare inverter ``spare_53_inv`` onto VALID's net and so changes no function.
It moves one pin, reroutes two nets with 31,843 held, routes in one round with no violation, leaves no M1
shape outside the pins, and keeps the flow's setup at +55.9 ps and hold at +8.3 ps at 1 GHz. The netlist
audit against the D layout is part of the target.
