===============================================
r17 Release 1.0 timed at the 900 MHz grade
===============================================

The routed layouts of release 1.0 (base of commit 4a03553, GDS as in ``full5`` and ``full_b5``) were timed
against the 900 MHz limits with the new configurations, each run with its own folder::

   signoff run -j 4 signoff/sandnes_ild_900.toml   --only slack --out build/signoff/m900_base
   signoff run -j 4 signoff/sandnes_ild_b_900.toml --only slack --out build/signoff/m900_b

Both fail on setup in mode ``func`` at SS. Hold at FF and every output and shift check pass.

.. list-table:: Sign-off slack at 900 MHz, release 1.0 layouts
   :header-rows: 1

   * - Run
     - Setup at SS
     - Failing endpoints
     - Hold at FF
   * - ``m900_base``
     - -62.5 ps (``p1_prefix_q[31]`` to ``len_code_high_q[63]``)
     - 114 of 9,496
     - +8.8 ps
   * - ``m900_b``
     - -63.0 ps (``p1_prefix_q[9]`` to ``len_code_low_q[28]``)
     - 132 of 9,506
     - +8.8 ps

``flow/slack_groups.tcl`` sorted every failing endpoint by the units at its start and end, on the routed
database with sign-off's SS parasitics (``parasitics/SS.spef`` of each run) and the 900 MHz constraints.
Its timer reads the worst path 4.7 ps worse than sign-off's and finds a few more endpoints. A path through a
spare cell counts as the respin's, whatever its units.

Base stepping:

::

   endpoints with slack under 0 ps
   group            endpoints    worst_ps      sum_ps
   length_unit             61       -67.2     -2195.0
   length_resolver         54       -39.7      -811.4
   resolver_loop            0           -           -
   write_arrays             0           -           -
   fetch                    6       -22.7       -85.0
   ports                    0           -           -
   respin_spares            0           -           -
   other                    0           -           -

   group            slack_ps   launch  capture stages  start -> end
   length_unit         -67.2    227.8    198.1     26  u_length_unit.p1_prefix_q[9]$_DFF_P_/QN -> u_length_unit.len_code_low_q[28]$_DFF_P_/D
   length_unit         -62.5    225.7    196.2     25  u_length_unit.p1_prefix_q[31]$_DFF_P_/QN -> u_length_unit.len_code_high_q[63]$_DFF_P_/D
   length_unit         -61.9    227.8    198.1     26  u_length_unit.p1_prefix_q[9]$_DFF_P_/QN -> u_length_unit.len_code_low_q[31]$_DFF_P_/D
   length_unit         -61.0    225.7    196.3     25  u_length_unit.p1_prefix_q[31]$_DFF_P_/QN -> u_length_unit.len_code_high_q[61]$_DFF_P_/D
   length_unit         -60.6    225.7    196.4     25  u_length_unit.p1_prefix_q[31]$_DFF_P_/QN -> u_length_unit.len_code_high_q[62]$_DFF_P_/D
   length_resolver     -39.7    229.1    198.6     26  u_length_unit.len_code_low_q[4]$_DFF_P_/QN -> u_resolver.g_row_q[0].tail_q[29]$_DFF_P_/D
   length_resolver     -39.2    227.6    199.2     23  u_length_unit.len_code_low_q[17]$_DFF_P_/QN -> u_resolver.p3_exit_q[3][0]$_DFF_P_/D
   length_resolver     -38.4    229.1    197.8     27  u_length_unit.len_code_low_q[4]$_DFF_P_/QN -> u_resolver.p3_exit_q[0][3]$_DFF_P_/D
   length_resolver     -35.8    228.9    197.6     28  u_length_unit.len_code_low_q[12]$_DFF_P_/QN -> u_resolver.g_row_q[1].tail_q[27]$_DFF_P_/D
   length_resolver     -35.4    229.1    197.9     27  u_length_unit.len_code_low_q[4]$_DFF_P_/QN -> u_resolver.p3_exit_q[0][2]$_DFF_P_/D
   fetch               -22.7    251.3    209.3     22  u_fetch.f2_word_e_q[41]$_DFF_P_/QN -> u_fetch.f3_start_q[15]$_DFF_P_/D
   fetch               -16.9    251.3    209.4     21  u_fetch.f2_word_e_q[41]$_DFF_P_/QN -> u_fetch.f3_start_q[11]$_DFF_P_/D
   fetch               -16.7    251.3    209.4     21  u_fetch.f2_word_e_q[41]$_DFF_P_/QN -> u_fetch.f3_start_q[19]$_DFF_P_/D
   fetch               -15.0    256.1    209.4     21  u_fetch.f2_offset_q[0]$_DFF_P_/QN -> u_fetch.f3_start_q[16]$_DFF_P_/D
   fetch               -13.5    256.1    209.2     19  u_fetch.f2_offset_q[0]$_DFF_P_/QN -> u_fetch.f3_start_q[5]$_DFF_P_/D

B stepping:

::

   endpoints with slack under 0 ps
   group            endpoints    worst_ps      sum_ps
   length_unit             61       -67.9     -2223.2
   length_resolver         54       -41.3      -951.4
   resolver_loop            0           -           -
   write_arrays             0           -           -
   fetch                    5       -23.4       -83.4
   ports                    0           -           -
   respin_spares           24       -61.9      -345.2
   other                    0           -           -

   group            slack_ps   launch  capture stages  start -> end
   length_unit         -67.9    230.5    202.5     26  u_length_unit.p1_prefix_q[9]$_DFF_P_/QN -> u_length_unit.len_code_low_q[28]$_DFF_P_/D
   length_unit         -62.6    228.7    199.2     25  u_length_unit.p1_prefix_q[31]$_DFF_P_/QN -> u_length_unit.len_code_high_q[63]$_DFF_P_/D
   length_unit         -61.0    228.7    199.4     25  u_length_unit.p1_prefix_q[31]$_DFF_P_/QN -> u_length_unit.len_code_high_q[61]$_DFF_P_/D
   length_unit         -60.6    228.7    199.5     25  u_length_unit.p1_prefix_q[31]$_DFF_P_/QN -> u_length_unit.len_code_high_q[62]$_DFF_P_/D
   length_unit         -60.3    230.5    202.5     26  u_length_unit.p1_prefix_q[9]$_DFF_P_/QN -> u_length_unit.len_code_low_q[31]$_DFF_P_/D
   length_resolver     -41.3    232.1    207.8     23  u_length_unit.len_code_low_q[18]$_DFF_P_/QN -> u_resolver.p3_exit_q[3][0]$_DFF_P_/D
   length_resolver     -40.4    233.8    207.1     26  u_length_unit.len_code_low_q[4]$_DFF_P_/QN -> u_resolver.g_row_q[0].tail_q[29]$_DFF_P_/D
   length_resolver     -38.9    233.6    207.9     28  u_length_unit.len_code_low_q[12]$_DFF_P_/QN -> u_resolver.g_row_q[1].tail_q[27]$_DFF_P_/D
   length_resolver     -37.2    231.0    207.0     25  u_length_unit.len_code_low_q[22]$_DFF_P_/QN -> u_resolver.g_row_q[3].tail_q[27]$_DFF_P_/D
   length_resolver     -36.1    233.8    208.2     27  u_length_unit.len_code_low_q[4]$_DFF_P_/QN -> u_resolver.p3_exit_q[0][3]$_DFF_P_/D
   fetch               -23.4    260.8    220.4     22  u_fetch.f2_word_e_q[41]$_DFF_P_/QN -> u_fetch.f3_start_q[15]$_DFF_P_/D
   fetch               -17.5    260.8    220.5     21  u_fetch.f2_word_e_q[41]$_DFF_P_/QN -> u_fetch.f3_start_q[11]$_DFF_P_/D
   fetch               -17.4    260.8    220.5     21  u_fetch.f2_word_e_q[41]$_DFF_P_/QN -> u_fetch.f3_start_q[19]$_DFF_P_/D
   fetch               -13.3    265.7    220.5     21  u_fetch.f2_offset_q[0]$_DFF_P_/QN -> u_fetch.f3_start_q[16]$_DFF_P_/D
   fetch               -11.7    265.7    220.3     19  u_fetch.f2_offset_q[0]$_DFF_P_/QN -> u_fetch.f3_start_q[5]$_DFF_P_/D
   respin_spares       -61.9    244.5    194.4     17  u_resolver.p4_start_q[15]$_DFF_P_/QN -> u_resolver.p4_start_q[17]$_DFF_P_/D
   respin_spares       -44.8    244.5    194.5     17  u_resolver.p4_start_q[15]$_DFF_P_/QN -> u_resolver.p4_start_q[23]$_DFF_P_/D
   respin_spares       -31.1    244.5    211.0     17  u_resolver.p4_start_q[15]$_DFF_P_/QN -> u_resolver.p4_start_q[21]$_DFF_P_/D
   respin_spares       -21.7    244.5    193.6     17  u_resolver.p4_start_q[15]$_DFF_P_/QN -> u_resolver.p4_start_q[30]$_DFF_P_/D
   respin_spares       -15.7    244.5    210.9     17  u_resolver.p4_start_q[15]$_DFF_P_/QN -> u_resolver.p4_start_q[19]$_DFF_P_/D

Every failing path of the base is a P1 to P2 path of a calculator, a P2 to P3 path into the resolver or the
F2 to F3 start extraction. None is a port, array or write-buffer path. In each, the launch clock arrives 30
to 45 ps after the capture clock, because the launching registers hang behind clock gates whose branches
are one level deeper or more loaded. At 800 MHz these paths had 60 to 76 ps of slack, so repair left them
on RVT cells (20,085 of the 29,323 placed cells are RVT after repair, against 20 in synthesis).

The B stepping adds the P4 loop through the chain stop's eight spares (-61.9 ps). Its base part, the entry
flag's AND2 with two levels of buffers to 62 row-pick gates, takes 364 ps, and the launch clock arrives
50 ps after the capture clock.

The five worst paths of each group are in ``build/groups/m900_base`` and ``build/groups/m900_b``
(``make slack-groups``), from which the lines above are copied.
