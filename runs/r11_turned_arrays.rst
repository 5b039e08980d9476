==============================
r11 Arrays turned, 1.3:1
==============================

First attempt at the specified outline (commit 790af34, ``FLOORPLAN_SCRIPT=flow/floorplan_turned.tcl``).
The arrays are turned (R90 and MYR90, 42.0 x 16.72 um) in two columns of eight. The two arrays of a way
face each other across a horizontal channel of 4.87 um, pairs stand back to back, and the west band is
29.4 um wide. The core is 117.99 x 153.63 um (1.30:1) and the die 19,319 um2, with 52.7% of the core
outside the arrays used. The arrays' M4 supply rails run upright once turned, so the M5 straps now repeat
every seven rail pitches (5.376 um) with VSS half a pitch from VDD, and each array stands where its rails
lie under straps of the same supply. The grid check found every supply shape connected.

The table compares the arrangement with the 1.69:1 floorplan of dad6670 at the stages it reached.

.. list-table:: Turned arrays against the base
   :header-rows: 1

   * - Figure
     - dad6670, 1.69:1
     - r11, 1.30:1
   * - Setup at SS after placement
     - +23.6 ps
     - +61.9 ps
   * - Trial global route overflow
     - 0
     - 0
   * - Setup at SS after global route, before repair
     - n/a
     - +34.1 ps
   * - Hold at FF after the tree and repair
     - n/a
     - +10.0 ps
   * - Cells after the tree
     - 32,991 (placement)
     - 33,085
   * - Router violations
     - 0
     - 3,283 after ten iterations, not falling

The placement and congestion maps (``make picture congestion-picture``) show the channels at the mean
density, with the heaviest routing where read data leaves the channels of the middle pairs to the east.

The arrangement fails at detailed routing, at the array pins. An array pin is an M4 square of 24 x 24 nm
on the array's edge, inside the array's M4 obstruction, with the array's supply rails ending 48 nm from the
edge. Upright, the router enters a pin along its M4 track from outside the array. Turned, the track runs
along the edge inside the array, so the only entry is a V4 from M5, and the pin's M4 must then grow to the
layer's minimum area (0.002 um2) along M4's direction, into the obstruction and toward the rails. Placed
off the M4 tracks, 1,946 pins had no access at all (DRT-0073). Placed with every pin on an M4 and an M5
track, each pin was entered with such a patch, which gave 2,230 M4 shorts with the arrays and 1,906 M4
spacing violations to their rails in the first iteration, and 3,283 violations after ten. Via-in-pin
settings on M4 changed nothing. The run was stopped there.

The array's view allows the turn, but no clean access to a turned pin exists without wrong-way M4, which
the router does not draw. The arrays therefore stay upright in the next attempts.
