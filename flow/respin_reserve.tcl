# -----------------------------------------------------------------------------
# respin_reserve.tcl  Setup held in reserve for the B stepping's spares
# -----------------------------------------------------------------------------

# The B stepping's respin selects PARERR by a spare AO22 in front of the
# configuration response registers and loads the base's packet decode with its
# taps, which cost 160 to 200 ps there at SS (eco/README.rst section 7). Layout
# therefore times those registers 220 ps early, on top of the 38 ps setup
# uncertainty of both grades' constraints. Sign-off judges the grade's own
# constraints.
set respin_reserve_ps 220
set_clock_uncertainty -setup [expr {38 + $respin_reserve_ps}] [get_pins {u_config.rsp_data_q*/CLK}]
