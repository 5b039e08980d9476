===============================================
r05 Full sign-off of the base stepping: PASS
===============================================

The base was rebuilt from commit 79cf010 with the port buffers on their own nets, rows trimmed in the
arrays' vertical keep-out and the power grid's via stacks held to eight rows, and the whole sign-off ran on
it (``signoff run -j 6 signoff/sandnes_ild.toml --record``, folder ``full2``).

The first full run (``full1``, layout of commit 6db8d1a) had failed five checks, each with its cause:

.. list-table:: full1 against full2
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - full1
     - Cause and fix
   * - structure, equiv, rtl
     - a loop through fill_ready, 299 undriven pins, 300 nets with fighting drivers
     - the port buffers moved each port onto a new net joined by assign. Commit de81de2 keeps the port on
       its net
   * - drc
     - M6.W.2 (144), V7.M7.EN.1 (19)
     - M5-to-M8 via stacks as tall as the 1.6 um M8 straps. Eight cut rows of the kit's fixed vias
   * - record
     - no row in ``runs/signoff.csv``
     - this run recorded it

Lines from the report of ``full2``:

::

   PASS  slack        36 of 36 items passed
     setup/func/SS  0.07443 ns, u_length_unit.len_code_low_q[36] to u_resolver.g_row_q[5].tail_q[23]
     hold/func/FF   0.003824 ns, u_resolver.p3_npfx_q[98] to u_resolver.p4_npfx_q[98]
   PASS  clocks       10 of 10 items passed
     port_skew/func/SS/clk 0.02359 ns (at most 0.0625), 0 of 466 port registers over
     slew/func/TT  33.357 ps (at most 60)
   PASS  ir           2 of 2 items passed
     drop/VDD 0.83129 % (at most 3), drop/VSS 1.0251 % (at most 3)
   PASS  power        96.3 mW on the run test=workload, mode func, corner TT
   PASS  drc          3 of 3 items passed
     17669 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  routing      0 opens, 0 shorts, 0 violations, 0 nets above M7
   PASS  mutants      2 of 2 items passed
     survivor 20 (all): rtl/ild_predecode.sv:84 ... u_length_unit.g_predecode[36].u_predecode.vex_undecided
   SIGNOFF PASS sandnes_ild: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drc deck ran on 40 of the die's 198 windows, as sign-off draws them. The arrays have a typical timing
view only, so paths through them are estimates. The hold margin at FF is 3.8 ps. Hold repair added about
4,000 buffers (12% of cells), of which about 1,600 feed scan inputs, because the chains are stitched by
location across clock-gate leaves. Reordering the chains by leaf is left open.
