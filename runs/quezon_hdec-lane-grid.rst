=======================================
quezon_hdec lane grid and M7 pitch
=======================================

.. sectnum::

Run
===

The first detailed route of the top, on the balanced clock tree and a global
route without overflow, stopped before its first iteration.

Cause
=====

The router found no access point on one pin of every lane::

    [ERROR DRT-0073] No access point for u_lane0/act_clear_all (hdec_lane).
    [ERROR DRT-0073] No access point for u_lane2/act_clear_all (hdec_lane).
    [ERROR DRT-0073] No access point for u_lane3/act_clear_all (hdec_lane).

Every lane pin is an M5 strip 0.024 um wide, centred on the lane's own M5
tracks (offset 0.012 um, pitch 0.048 um). The lanes stood at x = 5.504 um and
145.792 um, on the M7 track grid (0.064 um) but not on the M5 grid, so at the
top every lane pin lay 0.032 um off an M5 track. Most pins were still reached
off the track, and this one was not.

Fix
===

Lane origins, the lane step and the M7 strap pitch now lie on a 0.192 um grid,
the least common multiple of the M5 and M7 track pitches (``lane_grid``). The
step must still hold a whole number of strap pitches of at most 20 um, so the
pitch moved from 17.536 um to 17.664 um (92 grid steps, eight per lane step).
The master list SRAM origins are put on the M4 track pitch for their M4 pins,
and the eastern SRAM is rounded away from the engine onto the strap grid, so
that the gap between the two never falls below 24 um. The figures before and
after are listed below.

===============================  ==================  ==================
Figure                           Before              After
===============================  ==================  ==================
Die (um)                         281.468 x 297.240   282.556 x 297.240
Lane origins x (um)              5.504, 145.792      5.568, 146.880
Lane step, channel (um)          140.288, 10.112     141.312, 11.136
M7 strap pitch (um)              17.536              17.664
Lane pins off the M5 tracks      all, by 0.032 um    none
SRAM gap at the band centre      35.9 um             36.3 um
===============================  ==================  ==================

Lane straps
===========

The M7 straps now cross every lane at the same lane coordinates, written by
the power grid stage to ``build/quezon_hdec/m7_over_lane.tcl``: VDD at
2.000 + 17.664k um (k = 0 to 7) and VSS at 10.832 + 17.664k um (k = 0 to 6),
0.544 um wide. The lane's IR feed points must be regenerated from these; the
lane still assumes a 19.968 um pitch with VSS at 11.984 um.
