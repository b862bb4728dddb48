=============================
quezon_hdec split trees
=============================

.. sectnum::

Run
===

The ninth build of the top, not kept. It joined the unit gates of the
seventh build (RTL of commit ``45366d8``, over the configuration registers
and the crossbar queues) with a clock tree step that delays the builder's
gate tree and register tree apart, and the flow of the eighth build
(quezon_hdec input margin record). Stages ran on 4 threads, detailed route
on 12. Its changes are kept on the branch ``unit-trees`` of this
repository, outside main. It was taken to GDS for a power measurement only.

Cause and change
================

On the seventh build the free registers needed 0.39 mW of leaf delays in
idle. The builder hangs the clock gates on a macro tree and the registers
on a tree of their own, both on its root net. A chain of delay buffers at
the top of both delayed them together, so the leaves behind the gates stayed
about 70 ps after the free leaves beside them, and the leaf balance then
delayed 101 free leaves. Here each of the two trees gets its own chain, found
by what its leaves drive: the register tree until the free registers' mean
meets the target, the gate tree until the late leaves behind the gates
outside the units do. The gates' remaining delay then goes behind them,
where it stops in idle. Clock buffers whose loads see over 70 ps at SS step
up in size before the balance, and one at the top of the ladder moves to
its loads' centre.

A first trial split the core clock's gates and registers onto two buffers
ahead of the builder, with every net listed for it. The builder skipped
both nets, since they already had a clock buffer (CTS-0105), so the chains
now go on the builder's own trees.

Tree-stage trials
=================

Each trial ran the clock tree stage on the seventh build's placed database.
Power is the estimate of the free clock (the buffers that never stop, the
gates' clock pins and the free registers) with placement parasitics at SS,
clocks switching only.

=============================  ===========  ===============  ================
Tree                           Leaf delays  Free clock       Registers at SS
=============================  ===========  ===============  ================
Seventh build                  116, 0.316   1.23 mW          467 to 567 ps
                               mW
Split chains                   9, 0.013 mW  0.95 mW          469 to 540 ps
                                                             (balance)
This build (own placement)     13, 0.026    0.94 mW          483 to 531 ps
                               mW
=============================  ===========  ===============  ================

Flow results
============

The stage results are listed below, against the flow SDC.

===========================  ================================================
Stage                        Result
===========================  ================================================
Clock tree                   register chain of 7, gate chain of 1; 8 size
                             steps, 5 buffers centred; top registers 482.7 to
                             530.9 ps at SS (mean 494.2)
Clock repair                 setup -55.4 ps, hold +4.4 ps
Global route                 setup -303.8 ps after the full route
                             (scan_in[11] into lane 2, 375 ps of wire and
                             1,128 ps of slew at the lane pin); a repair of
                             slew and load on the final routes brought it to
                             -251.4 ps
Detailed route               0 markers, 23 min 19 s on 12 threads
ECO                          routed setup -181.0 ps and hold -13.4 ps;
                             after flavour swaps on 51 cells setup -81.6 ps (scan_in[8]
                             into lane 2, -11.6 ps against the budget) and
                             hold -1.8 ps
Hold fix                     failed twice on DRT-1231 at
                             u_core_regs/region_tags[11][21] SE, a pin near
                             the one new buffer, also with the wires of every
                             net within 2 um destroyed and 3 sites of padding
                             around the buffer
===========================  ================================================

The scan inputs 8 to 11 leave the die's south edge below lane 2 and enter
lane 2 at its north edge, facing the band. On both the eighth and this
build global route takes them round the lane's west side, with M7 over the
lanes 0.73% used; here the repair's buffers landed on both sides of the
lane, and the path ran 375 ps of wire. The build was finished without its
hold fix, and only its power was run.

Power
=====

``signoff run signoff/quezon_hdec.toml --only power`` ran over the bench's
peak window and, with the idle defines of ``mk/checks.mk``, over its idle
window, on this build's final database without the hold fix. The idle power
script needs a whole run's bench figures, which these runs lack, so the
top's own power was read from the two reports by hand, as the script reads
it (power less macro power; windows of 2,347.9 and 1,818.0 ns, those of the
bench):

=========================  ==============  ==============  ==============
Figure                     Seventh build   Eighth build    This build
=========================  ==============  ==============  ==============
Top's own peak (mW)        8.256           8.639           8.273
Top's own idle (mW)        1.533           1.801           1.186
Top's own idle share       18.6%           20.9%           14.3%
Peak power (mW)            91.88           92.27           91.90
=========================  ==============  ==============  ==============

Outcome
=======

The split trees bring the top's own idle share under the 15% limit, but
the build misses setup at lane 2's scan inputs by 11.6 ps against the budget
and hold by 1.8 ps, which the hold fix could not mend, so it was not run
through sign-off and the eighth build stays the result. A next build needs
lane 2's scan inputs routed straight to the lane's pins (port order on the
south edge, or a route over the lane on M7) and a hold fix that survives
DRT-1231, before the unit gates and split trees can land.
