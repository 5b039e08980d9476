=====================================
r18 One layout for both grades
=====================================

Record ``r17_grade_900_measure.rst`` found the release 1.0 layouts 62.5 ps (base) and 63.0 ps (B stepping)
short of 900 MHz. Every failing base path was a calculator (P1 to P2), a P2 to P3 path into the resolver or
the F2 to F3 start extraction, and each had had 60 to 76 ps to spare at 800 MHz, so repair had left its
cells small and on RVT. The cheapest fix at that cause is to give synthesis and layout the 900 MHz
constraints, which are tighter than those of 800 MHz on every setup path and equal on hold, and to sign
the one layout off at both grades. Each variant below was built in a folder of its own from the commit's
flow, judged at global route and after routing by the flow's own timing, and then by sign-off's slack at
900 MHz with a scratch configuration that points at its folder.

.. list-table:: Variants at 900 MHz
   :header-rows: 1
   :widths: 20 32 12 12 12 12

   * - Variant
     - Change
     - Flow, global route repaired
     - Flow, routed
     - Sign-off setup, base
     - Sign-off setup, B respin
   * - ``g900b``
     - layout at 900 MHz, netlist of 800 MHz
     - +34.3 ps
     - +48.3 ps
     - not run
     - not run
   * - ``g900a``
     - synthesis and layout at 900 MHz
     - +45.5 ps
     - +53.6 ps
     - +67.9 ps
     - +12.7 ps
   * - ``g900c``
     - as ``g900a``, 60 ps held in reserve at ``u_config.rsp_data_q``
     - +4.1 ps
     - +33.5 ps
     - +40.3 ps
     - +29.5 ps
   * - ``g900d``
     - as ``g900a``, 220 ps held in reserve there
     - +24.7 ps
     - +39.1 ps
     - +51.5 ps
     - +50.4 ps

All four had no overflow and no router violation. Hold at FF stayed between +5.9 and +8.9 ps in sign-off.
The sign-off figures are ``--only slack`` runs with scratch configurations that point at each variant's
folder (runs ``x_g900a``, ``x_g900a_b``, ``x_g900c``, ``x_g900c_b``, ``d_base`` and ``d_b``).

On ``g900a`` the B stepping's worst endpoint was no longer the P4 loop but the configuration response: the
respin's spare AO22 that selects PARERR sits in front of ``u_config.rsp_data_q[0]``, behind the base's
packet decode, which the 900 MHz netlist builds with less slack (+12.6 ps through the spare). ``g900c``
held 60 ps in reserve there, sized for the AO22 alone. The review of the change (``doc/design_review.rst``
finding 47) showed that this reserve never bound after routing, since the base had +245.7 ps at those
registers, and that the respin costs 160 to 200 ps there, so the gain of ``g900c`` came from a different
tree and route. ``g900d`` holds 220 ps, sized from that cost. Its base keeps +308.2 ps at the configuration
response, the respin +112.2 ps, and both steppings end on a calculator path, +51.5 ps and +50.4 ps. It is
release 1.1: ``make synth final`` and the respin on the release commit rebuild ``g900d`` byte for byte
(GDS md5 3e9490b8... for the base and 83291464... for the B stepping).

The P1 and P2 registers still hang behind different clock gates, and their launch clock still arrives about
34 ps after the capture clock (235.3 and 201.4 ps on the worst calculator path), as in release 1.0. Repair at the 900 MHz target closed those paths in logic
instead. Balancing the gates was not needed and was not tried. The flip-flop skew is 57.2, 41.5 and
32.5 ps at SS, TT and FF at the tree stage, within the 62.5 ps budget, and 58.9 ps at SS after routing
(sign-off). The floorplan's arrangement is unchanged, but the 900 MHz netlist is larger (25,917 cells and
3,378 um2 against 25,707 and 3,336 um2), so the same 53% gives a die of 122.58 x 158.22 um (19,395 um2,
within the 19,400 um2 goal) where release 1.0 had 122.31 x 157.95 um. That outline is now frozen
(``doc/plan.rst`` section 5.1). The routed SLVT share is 6.2% (``make check-vt-share`` on the routed DEF),
against 7.3% in release 1.0.

Base at 900 MHz, endpoints under 80 ps, with the SS parasitics of run ``sandnes_ild_900``
(``make slack-groups GROUPS_SLACK_MAX=80``):

::

   group            endpoints    worst_ps      sum_ps
   length_unit             62        49.9      4183.6
   length_resolver         34        65.1      2522.3
   resolver_loop            0           -           -
   write_arrays             1        76.1        76.1
   fetch                    3        71.2       229.6
   ports                    0           -           -
   respin_spares            0           -           -
   other                    0           -           -

   group            slack_ps   launch  capture stages  start -> end
   length_unit          49.9    235.3    201.4     22  u_length_unit.p1_prefix_q[16]$_DFF_P_/QN -> u_length_unit.len_code_high_q[0]$_DFF_P_/D
   length_unit          51.0    235.3    201.4     22  u_length_unit.p1_prefix_q[16]$_DFF_P_/QN -> u_length_unit.len_code_high_q[1]$_DFF_P_/D
   length_unit          51.7    235.3    201.5     22  u_length_unit.p1_prefix_q[16]$_DFF_P_/QN -> u_length_unit.len_code_high_q[2]$_DFF_P_/D
   length_unit          52.0    236.9    204.6     24  u_length_unit.p1_evex_q[24]$_DFF_P_/QN -> u_length_unit.len_code_high_q[35]$_DFF_P_/D
   length_unit          52.3    236.1    201.5     21  u_length_unit.p1_prefix_q[18]$_DFF_P_/QN -> u_length_unit.len_code_high_q[8]$_DFF_P_/D
   length_resolver      65.1    237.0    204.4     24  u_length_unit.len_code_low_q[54]$_DFF_P_/QN -> u_resolver.g_row_q[5].tail_q[24]$_DFF_P_/D
   length_resolver      65.6    233.5    205.0     17  u_length_unit.len_code_high_q[61]$_DFF_P_/QN -> u_resolver.p3_exit_q[13][2]$_DFF_P_/D
   length_resolver      68.1    236.6    204.6     25  u_length_unit.len_code_low_q[12]$_DFF_P_/QN -> u_resolver.g_row_q[1].tail_q[28]$_DFF_P_/D
   length_resolver      70.4    233.5    205.7     17  u_length_unit.len_code_high_q[61]$_DFF_P_/QN -> u_resolver.p3_exit_q[4][2]$_DFF_P_/D
   length_resolver      71.0    233.5    205.6     17  u_length_unit.len_code_high_q[61]$_DFF_P_/QN -> u_resolver.p3_exit_q[14][2]$_DFF_P_/D
   write_arrays         76.1    277.6    163.5     25  u_fetch.f0_way_q[0]$_DFF_P_/QN -> u_array_bank.u_array_o2.u_ram/addr_in[0]
   fetch                71.2    259.4    225.6     25  u_fetch.f2_offset_q[4]$_DFF_P_/QN -> u_fetch.f3_start_q[15]$_DFF_P_/D
   fetch                79.1    259.4    227.7     24  u_fetch.f2_offset_q[4]$_DFF_P_/QN -> u_fetch.f3_start_q[16]$_DFF_P_/D
   fetch                79.3    257.4    225.7     23  u_fetch.f2_offset_q[3]$_DFF_P_/QN -> u_fetch.f3_start_q[10]$_DFF_P_/D

The respin's own endpoints at both grades are in ``eco/README.rst`` section 7. The P4 loop through the
stop's eight spares went from -61.9 ps to +257.6 ps at 900 MHz, because the base now drives the 62 row-pick
gates from one AND2x6 in 74 ps where release 1.0 took 364 ps through two levels of buffers. No spare
cluster was added.

Sign-off of the release layout, each configuration in its own folder and recorded with ``--record``:

.. list-table:: Sign-off of release 1.1
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
     - IR drop VDD, VSS
   * - ``sandnes_ild``
     - SIGNOFF PASS, 28 checks passed
     - +170.3 ps
     - +8.7 ps
     - 96.42 mW
     - 0.95%, 1.20%
   * - ``sandnes_ild_900``
     - SIGNOFF PASS, 28 checks passed
     - +51.5 ps
     - +8.7 ps
     - 102.21 mW
     - 1.05%, 1.32%
   * - ``sandnes_ild_b``
     - SIGNOFF PASS, 29 checks passed
     - +171.7 ps
     - +8.9 ps
     - 96.59 mW
     - 0.96%, 1.21%
   * - ``sandnes_ild_b_900``
     - SIGNOFF PASS, 29 checks passed
     - +50.4 ps
     - +8.9 ps
     - 102.41 mW
     - 1.06%, 1.33%

The first 900 MHz runs failed their power and IR checks: the workload ran its clock at 1.25 ns, and then the
configuration named the workload in a form the command does not take. Both were configuration errors
(``doc/design_review.rst`` finding 45), fixed in ``signoff/*_900.toml``, and the runs above are the reruns.
The B stepping's control mutant at ``rtl/ild_length_unit.sv`` line 211 survives in all B runs, as it did
in ``full_b5`` (``doc/design_review.rst`` finding 55).
