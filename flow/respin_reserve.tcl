# -----------------------------------------------------------------------------
# respin_reserve.tcl  Setup held in reserve for the B stepping's spares
# -----------------------------------------------------------------------------

# The B stepping's respin selects PARERR by a spare AO22 in front of the
# configuration response registers and loads the base's packet decode with its
# taps. On the base with gated arrays that cost 87 to 141 ps there at SS, and
# on the bases of release 1.1 160 to 200 ps (eco/README.rst section 7), so the
# cost moves by about 40 ps from one base to the next. Layout therefore times
# those registers 180 ps early, on top of the 38 ps setup uncertainty of both
# grades' constraints. Sign-off judges the grade's own constraints.
# The D stepping sets its own reserve.
set respin_reserve_ps [expr {[info exists ::env(RESPIN_RESERVE_PS)] ? $::env(RESPIN_RESERVE_PS) : 180}]
set_clock_uncertainty -setup [expr {38 + $respin_reserve_ps}] [get_pins {u_config.rsp_data_q*/CLK}]
