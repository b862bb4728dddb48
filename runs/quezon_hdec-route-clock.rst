===============================
quezon_hdec clock on the routes
===============================

.. sectnum::

Why
===

The second clean rebuild (commit ``6411323``, the *Clean rebuild* record)
left four misses at the top: setup -12.5 ps at SS in ``func`` at
``scan_in[0]`` into lane 0, hold -28.7 ps at FF in flat timing on lane 3's
outputs into its crossbar queues, where the sign-off run read +3.7 ps, a
core skew of 248.5 ps (127.0 ps on the incremental trial of the later flow
commits), and the DRC ``tool:`` row. Each was read path by path on that
build's databases, and every fix below went into one build.

Causes
======

Lane views read for hold
------------------------

A timing view written by ``write_timing_model`` holds one arc for each
output pin, the late one, with the lane's own late derate of 1.05 in it.
The top reads the same arc for hold. On the clean rebuild the fast view
gives 233.3 ps from ``core_clk`` to ``xbar_dpa[23]``, where flat timing reads
208.8 ps for the same path, early derated by 0.95. The top's constraints
set the lane cells' derate to 1.0 (the *quezon_hdec queue gates* record,
section The lane's timing view), which is right for setup and leaves hold
read late by 0.95 / 1.05. ``quezon_hdec.common.sdc`` now sets the early
derate of the ``hdec_lane`` cells to 0.9048 (0.95 / 1.05), so that the arc
reads 211.1 ps for hold. On the clean rebuild's sign-off database the views
then read hold -17.7 ps at FF at ``u_xbar/g_lane[3].g_port[4].u_queue/slot[0][38]``,
against -27.5 ps flat and +3.7 ps before. The remaining 9.8 ps was not taken
apart.

Unit gate feeds
---------------

The flat path above was captured late: the lane 3 queue gate's clock came
from ``clkunit_3``, a feed buffer 130 um east of its source, the
configuration gate's feed net ``clknet_unit_0``. The clock tree stage
chooses each feed by its arrival on the placement estimate, which gave that
wire 39 ps. On the routes it read 212.8 ps of slew at SS and 76.7 ps of
delay at FF, and both gates behind that net came late. Feeds are now taken
within 50 um where a net lies there, and never from another unit's feed
(``clock_feed_reach``).

Scan input route
----------------

``scan_in[0]`` ran from its port at x = 139.8 um, at the foot of the channel
between lanes 2 and 3, through a BUFx16f that repair at global placement
had put at x = 77.5 um on the die's south edge, and back east to the
channel: 222 ps of route. The lane scan route step of ``detail_place.tcl``
keeps each port's own buffer, and now moves it to its port.

Clock nets on the routes
------------------------

The first build with the three fixes above (the feed reach build, run from
the floorplan on in the working build folder) showed at global route what
the clock tree stage's estimate does not: the BUFx16f net
``clknet_1_0_0_core_clk``, 13 loads over 168 um, read 226.7 ps of slew at SS
at its far loads, and the configuration registers' first stage behind it
came at 641.5 ps at SS, where the other registers' late leaves came at
545.4 ps. Global route read hold -66.7 ps at FF on those registers::

    Endpoint: u_core_regs/first_core[17]$_SDFFCE_PN0P_
                 219.52   73.66  243.73 ^ clkbuf_leaf_20_core_clk/A (BUFx4f_ASAP7_75t_L)
                                -66.65   slack (VIOLATED)

The clock guard of ``global_route.tcl`` only listed such a net, since its
driver was a strong buffer already. Finished without a change, that build
signed off setup at +30.3 ps (``scan_in[0]`` now met) with hold -30.4 ps
at FF at ``u_core_regs/first_core[23]``, 21 endpoints, and the project's
skew script read 152.2 ps at SS (top registers 466.5 to 614.9 ps, the latest
``u_core_regs/first_region[27]``).

Four steps were added to ``global_route.tcl``, each tried on that build's
global route database before it was committed:

1. Far loads of a strong clock driver, those over 90 ps of slew at SS, get
   a BUFx12f at the centre of each group of them within 30 um.
2. A unit gate whose late leaves (97th percentile) come more than the
   balance tolerance (12 ps) behind the other registers' gives up the delay
   buffers at its clock pin, then takes its feed from the root net, as far
   as each step's delay is needed.
3. The same for every chain of delay buffers that the clock tree stage put
   behind a gate or ahead of a leaf.
4. A lane whose registers (its pin plus the lane's own latency) lie more than
   half a delay buffer ahead of the top registers' mean gets delay buffers
   at its clock pin.

On the feed reach build's global route database, at SS:

======================================  ==========  ==========
Figure (global route parasitics)        Before      After
======================================  ==========  ==========
Latest top register (ps)                641.5       565.6
Top registers' spread (ps)              137.9       66.6
Top registers' mean (ps)                530.9       524.2
Lane registers' mean (ps)               506.1       525.4
Worst hold, flow constraints (ps)       -66.7       -18.5
Worst setup, flow constraints (ps)      -63.0       -45.7
======================================  ==========  ==========

Step 1 took 13 buffers on three nets, step 2 one delay buffer from the
configuration gate (18.5 ps), step 3 19 delay buffers from 18 chains, and
step 4 one delay buffer for each lane.

Results
=======

Route-clock build
-----------------

``make top-gds`` at ``011dfda`` ran global route and every stage after it on
the feed reach build's clock-repaired database (an incremental build in the
working build folder, on the same lane). Global route repaired the same
three clock nets and read setup -45.7 ps and hold -18.5 ps on the flow's
constraints. The ECO listed 46 hold buffers on 29 pins, and the setup fix
stage made 74 swaps. The sign-off command ran its slack and clocks checks
(``--only``), and the project's skew and flat timing scripts ran on that
sign-off folder:

==========================  =================  =================  ======================
Figure                      Clean rebuild      Feed reach build   Route-clock build
                            (``6411323``)
==========================  =================  =================  ======================
Setup, func, SS             -12.5 ps           +30.3 ps           +28.3 ps
Hold, FF                    +3.7 ps            -30.4 ps           +5.4 ps
Hold, TT                    \                  -1.4 ps            +14.0 ps
Clock slew, TT              55.1 ps            36.5 ps            40.2 ps
Skew at SS (own script)     248.5 ps           152.2 ps           85.7 ps
Skew at TT and FF           \                  \                  62.4 and 58.2 ps
Flat hold, FF               -28.7 ps           -30.4 ps           +5.4 ps
Flat hold, TT               -10.1 ps           -1.4 ps            +12.2 ps
Flat setup, func, SS        -15.3 ps           -11.6 ps           -4.9 ps
==========================  =================  =================  ======================

The skew run of the route-clock build read the top's registers from 467.1
to 532.6 ps at SS and the lanes' from 483.2 to 552.7 ps, so the lanes are
now the late end (``u_lane2/u_config/dec_base[35]``).

The flat setup miss
-------------------

The one flat miss left is a host input::

    Startpoint: host1_req_hpa[49] (input port clocked by core_clk)
    Endpoint: u_lane1/skid_head[63]$_DFFE_PP_
     205.9 1203.8 v u_lane1/hold3346/Y (HB4xp67_ASAP7_75t_R)
             -4.9   slack (VIOLATED)

The sign-off run, timing the lane by its slow view, reads the same path at
+80.0 ps. The view's setup arc for ``req_hpa[49]`` is a scalar
(-38.5 ps falling), taken at an ideal input transition, since the views are
written without a driving cell. The top drives that pin at 153.1 ps of slew
at SS through 50.9 ps of wire from the last repeater, 75 um away, and the
lane's input hold buffer ``hold3346`` then takes 155.1 ps, against 100.6 ps
at an ideal input: the lane's own database, timed alone at SS, gives slack
+117.1 ps at an ideal input and +62.3 ps with a transition of 153 ps on the
port, 54.8 ps apart. Of the other 30.1 ps, 12.1 ps is the reference of the
input delay, which flat timing takes from a lane register (504.1 ps) and
the sign-off run from a top register (492.0 ps); the rest was not taken
apart.

A transition limit of 60 ps on every input pin of the top's flow copies of
the lane views, so that repair would buffer those wires, was tried from the
floorplan on: the timing-driven global placement then put a repair buffer
(``wire6049``) 31.2 um into the lower channel, and the channel guard stopped
the stage. That change was not kept.

Idle power
----------

The third clean rebuild (the *Clean rebuild* record) read the idle power of
the top's own logic at 17.3% of its peak, against 15%, where the second had
read 14.96%. Its clock tree stage fed the four queue gates 20 to 48 ps late,
since no net within the feed reach came early enough, and the balance
target rose from 453.3 to 467.4 ps at SS, so the leaf rounds delayed 179
free leaves, against 131. One trial at the clock tree stage, on the same
placed database, let the root net feed a unit gate from any distance: the
queue gates were then clocked at 235.5 to 253.0 ps for 244.2 to 250.2 ps,
the target stayed at 453.3 ps, and the leaf rounds delayed 93 free leaves.
The change was not kept, since no later stage or idle run was made of it;
the root net's longer wires to the gates would need the routes to judge.

Not checked
===========

The 9.8 ps by which the lane views still read hold better than flat timing
on lane 3's outputs was not taken apart. The route-clock build's
whole sign-off run, DRC and the other own scripts were not run; the third
clean rebuild (the *Clean rebuild* record) ran them at ``d06e9dd``.
