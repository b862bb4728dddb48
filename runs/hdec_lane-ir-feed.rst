=================================
hdec_lane IR feed
=================================

.. sectnum::

Finding
=======

The lane's IR run is fed where the top's M7 straps cross the lane's M6
supply pins. The lane's sign-off sources still assumed a strap pitch of
19.968 um per net, with VSS at 11.984 um, from a lane grid that the top no
longer uses. The top builds its M7 straps over every lane at 17.664 um per
net, VDD at 2.000 + 17.664k um (k = 0 to 7) and VSS at 10.832 + 17.664k um
(k = 0 to 6), as its power stage writes to ``m7_over_lane.tcl`` and as the
lane grid record had already noted. The feed points came to light while the
top's power stage was read for the lane outline run.

Change
======

``flow/scripts/ir_sources.tcl`` now reads the strap centres that the top's
power stage writes, and the lane's sources in ``signoff/hdec_lane.toml`` were
written again from the lane's power stage database: 8 VDD and 7 VSS points
on each of its 18 M6 pin rows, 270 in all, against 234 before. The top's
power stage now stops when the lane's sources do not lie under its straps.
Run by hand on the old list, the check stops with::

    the lane's VDD sources in signoff/hdec_lane.toml lie at x = {2.000 21.968
    41.936 61.904 81.872 101.840 121.808}, not under the top's M7 straps at
    x = {2.000 19.664 37.328 54.992 72.656 90.320 107.984 125.648}

and on the new list it reads ``lane IR sources in signoff/hdec_lane.toml lie
under the top's M7 straps``, with the strap centres of the tenth top build.

Runs
====

The lane's whole run was made again on its final database with the new
sources, and the top's whole run was made again after it on the tenth top
build, both at commit ``e2dea91``:

=========================  ==========================  ==========================
Figure                     Before (lane run on the     After
                           current RTL; top at
                           ``fb233cb``)
=========================  ==========================  ==========================
Lane verdict               SIGNOFF PASS, 27 passed     SIGNOFF PASS, 28 passed
                                                       (the record check too)
Lane IR drop VDD, VSS      0.465%, 0.446%              0.467%, 0.446%
Lane worst point           ``clkbuf_sram_1`` (19.224,  the same
                           94.77)
Top verdict                SIGNOFF OPEN, 28 passed,    SIGNOFF OPEN, 29 passed,
                           drc open (368 M4.W.3)       drc open (368 M4.W.3)
Top IR drop VDD, VSS       1.487%, 1.332%              1.487%, 1.332%
Summed x 1.25 (own         2.440%, 2.223%              2.442%, 2.222%
script)
=========================  ==========================  ==========================

The drop peaks at the lane's SRAM clock buffer by its north edge, between
two M6 pin rows, so the denser feed along the rows moves it by hundredths
of a point. The top's DRC row was tried again and gave the same 368 markers,
from the same sampled windows.
