==============================
quezon_hdec upper channel
==============================

.. sectnum::

Why
===

The lane outline record left the lane 96.12 um high at 51.5% utilization,
because two top builds on a lane 91.8 um high failed at global route. Its
reading of the cause, the band's horizontal M4 demand beside the master list
SRAMs, was not checked against where the overflow lay. This run read the
first-pass congestion reports of the tenth build and of the top on the
shorter lane GCell by GCell, found the cause, and rebuilt the top on the
91.8 um lane (commit ``0afdd12``) with it removed. This is the eleventh top
build.

Cause
=====

Of the tenth build's first-pass overflow of 22,889, 19,682 lay in one row of
GCells, y = 193.23 to 193.80 um, the row that straddles the upper lanes' pin
edge (y = 193.62 um). That row has 4 horizontal tracks in the band, and its
GCells held up to 84 nets. The build on the shorter lane had the same row at
y = 189.24 um with no horizontal track left, 19,842 of its 24,324 overflow.
Most of the nets named there are the ones that feed all four lanes (``act_*``,
``cfg_*``, ``tw_*``, ``lane_epoch``), each from one driver to the same pin of
every lane.

An odb query of the clock repair databases placed those drivers: 85 of the
122 such nets on the tenth build, and 82 of 123 on the shorter lane, were
driven from the channel between the upper lanes, 5 to 14 um above the band,
where global placement had put 1,176 (and 1,028) of the top's cells. The
channel between the lower lanes was already kept free by a soft blockage; the
upper one was not. From a driver just above the band, the shortest tree to
the four lanes runs along the upper lanes' pin row and down to the lower
lanes, so the first pass put every such net into the one row that has no room
for it. The master list SRAMs are 16.7 um wide each and were not the cause.

Change
======

``flow/quezon_hdec/global_place.tcl`` puts the same soft blockage over the
whole channel between the upper lanes. Nothing else in the flow changed, and
the lane is the 91.8 um one of commit ``0afdd12``, whose own build and
views were used as they were.

Global route
============

A first-pass probe on the new detailed placement (``global_route
-congestion_iterations 0 -allow_congestion``, same layer adjustments) read an
overflow of 3,634, at most 7 in one GCell (M3 1,749, M4 1,730), with 422,100
um of wire; the upper channel held no cell and no four-lane net was driven
from above the band.

===================================  ==============  ==============  ==============
Figure                               Tenth build     91.8 um lane,   91.8 um lane,
                                                     channel free    channel closed
===================================  ==============  ==============  ==============
Die (um)                             285.120 x       285.120 x       285.120 x
                                     297.240         288.600         288.600
Cells in the upper channel           1,176           1,028           0
Four-lane nets driven from above     85 of 122       82 of 123       0 of 123
Clock repair, setup (ps)             -44.8           -59.8           -49.1
Overflow iterations                  19              27              17
Wire after the first route (um)      462,797         530,111         458,466
Setup after the first route (ps)     -103.3          -1,273.7        -107.2
Setup at the end of the stage (ps)   -74.5           -541.7          -76.7
Setup TNS at the end (ns)            -0.72           -17.37          -0.94
Hold at the end, estimated (ps)      -19.2           -15.2           -20.7
===================================  ==============  ==============  ==============

The first route ended with no overflow, and its wire is as short as the tenth
build's: no net was taken round the lanes.

Routed build
============

===========================  ================================================
Stage                        Result
===========================  ================================================
Detailed route               0 violations after 7 iterations (8,309, 1,046,
                             551, 8, 4, 4, 0), 15 min 20 s on 12 threads
Route fix                    0 markers
ECO                          routed setup -29.0 ps and hold -22.6 ps on the
                             flow's constraints; 14,645 cells to a slower
                             flavour, none given back; 11 swaps in its passes;
                             4 hold endpoints (6 buffers); the unit gates'
                             swaps listed
Hold fix                     every first attempt stopped on DRT-1231 at
                             ``u_core_regs/region_host_mask[10][14]``'s SE
                             pin, 16 um from every new buffer, and so did
                             the second and third before commit ``54987b1``;
                             with that pin's neighbourhood freed,
                             the second attempt routed with no marker
===========================  ================================================

The ECO session's timing went wrong again after its first pass swapped the
crossbar queue gate's flavour (setup -556.6 ps, then -17.0 ps after two more
swaps toward a faster flavour), as the README lists.

First whole run
===============

The whole sign-off run on that first finished database failed two checks
and passed the others that it reached before it was stopped in DRC:

- electrical: 8 pins over the 320 ps slew limit at SS, all on the net of
  ``u_core_regs/select_region[0]`` (an x1 flop with 8 loads), worst 455.4 ps
  at ``u_core_regs/place5112/A``. The leakage recovery had taken that flop to
  RVT, but an ECO session that gave the flop its LVT back still read the
  same 8 pins over, so the net itself is too heavy for its driver. The hold
  fix stage now puts a buffer at the driver of each such net (commit
  ``1c538dd``): one net on this build.
- slack: setup -8.0 ps at SS in ``func`` at ``u_xbar/u_queue_gate/u_icg/ENA``,
  the crossbar queue gate's enable, from ``u_lane2/xbar_valid`` through three
  buffers and five OR gates, all in SLVT (1 of 17,061 endpoints).

A session on the ECO's database with the flow's constraints read the same
-8.0 ps at that enable. With the gate's clock buffer ``clkunit_1`` in RVT
(from LVT) it read +3.2 ps there, but the gate's registers then clock 11 ps
later and the hold of ``u_xbar/g_lane[2].g_port[2].u_queue/slot[0][6]``'s
scan input came to +0.2 ps; that change was not made.

Final build
===========

With the slew buffer the stages from the ECO on were run again: the ECO
listed the same 4 hold endpoints and the one net, and the hold fix stage's
second attempt routed its 7 buffers with no marker. The whole sign-off run
on that build, made at commit ``1c538dd``, was started before the slack row
went into ``signoff/pending`` and so ended in SIGNOFF FAIL (27 passed, slack
failed, drc open); the whole run made again with the row in place ends in
SIGNOFF OPEN (27 passed; open: drc, slack; the drc
item is the ``tool:`` row). Its figures, which the two runs share:

==================================  ===========================================
Figure                              Result
==================================  ===========================================
Setup at SS, ``func``               -8.0 ps at ``u_xbar/u_queue_gate/u_icg/ENA``
                                    (1 of 17,061 endpoints); ``shift`` +8,474 ps
Hold at FF                          +0.8 ps
Electrical                          0 pins over; worst slew 295.2 ps at SS
Clock slew at TT                    37.6 ps (limit 60)
IR drop at peak (VDD / VSS)         1.544% / 1.373% (limit 1.8%)
Power (``workload``, TT)            91.25 mW
Wire                                392,008 um, 0 router markers
DRC                                 320 M4.W.3 markers (the ``tool:`` row),
                                    every one inside a lane's SRAM footprint
Core                                280.800 x 284.040 um (79,758 um2)
==================================  ===========================================

The project's own scripts on the same build (``make checks`` targets, run
one at a time):

==================  ===========================================================
Script              Result
==================  ===========================================================
utilization         PASS, 53.9% (54% +- 1)
flat timing         PASS in every mode and corner; func/SS setup +6.9 ps,
                    FF hold +0.8 ps
skew                PASS, 96.9 ps at SS, 74.0 at TT, 67.8 at FF over 25,835
                    sinks
SLVT                PASS, 13.4% of the whole block (lane 17.6%, top 1.1%)
IR sum              PASS, VDD 2.520%, VSS 2.280% at 1.25 times peak
idle power          PASS, lane 8.0%, top's own logic 13.8% (1.060 of
                    7.669 mW), whole block 9.4%
scan shift          PASS, 4 lane chains and 21 top chains
reset               PASS, 20 control outputs known for 600 cycles
==================  ===========================================================

The lane's whole run for the 91.8 um lane, made at commit ``0afdd12`` with
``--record``, ends in SIGNOFF PASS with 27 checks passed: setup +29.1 ps,
hold +6.1 ps, IR drop 0.473% and 0.451%, 18.645 mW.

Decision
========

The outline change is kept: the lane meets the utilization target (53.9%)
and both levels are routed and judged on it. The top leaves one real miss,
setup at the crossbar queue gate's enable by 8.0 ps against the lane's
timing view, listed in ``signoff/pending``; flat timing across the hierarchy
passes it.

.. image:: img/quezon_hdec-routed.png
