=============================
quezon_hdec gate tree
=============================

.. sectnum::

Run
===

The fifth build of the top, from the lane abstract on, with the RTL of the
fourth build and the flow of commit ``d1162c0``. Stages ran on 4 threads,
detailed route on 12. It answers the two misses that the fourth build left
open (quezon_hdec clock gating record): the top's own idle power (32.0%)
and the TT clock slew on 18 register clock pins.

Changes
=======

The changes and the miss that called for each are listed below.

================================  ==============================================  ==============================================
Miss of the fourth build          Cause read                                      Change
================================  ==============================================  ==============================================
Idle power of the top's own       The tree builder treated the 277 clock gates    Gates clustered as registers are (20 to a
logic 32.0% of peak               as macros: clustered four to a leaf within      leaf); no delay buffers from the tree builder,
                                  260 um, and delayed to the free registers'      so the leaf balance delays early leaves behind
                                  latency by 62 BUFx16f delay buffers ahead of    their gates (up to eight rounds); BUFx8 leaf
                                  the gates; 1.8 of the 3.25 mW in idle           buffers
TT clock slew 93.98 ps on 18      Leaves of 8 to 13 flops spread over up to       Leaf clusters within 20 um (40 before)
register clock pins               43 um, one of them 70 um long
================================  ==============================================  ==============================================

One fault of the changed build was met and fixed before detailed route.
Timing repair inside an incremental global route stopped the router::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (145, 192) usage=65535 limit=3300

A usage of 65,535 is a counter that has run below zero. Timing repair now
runs on the routes as they stand, and the design is routed again in full
after it.

Flow results
============

The stage results are listed below.

===========================  ================================================
Stage                        Result
===========================  ================================================
Clock tree                   1,216 tree buffers; leaf balance in five rounds;
                             top registers 476.3 to 527.0 ps at SS, lanes
                             +4.8 and +13.6 ps against the top's mean
Clock repair                 setup +4.9 ps, hold +6.6 ps, 1,978 hold buffers
Global route                 no overflow (6 min 39 s); setup -163.7 ps before
                             repair; after repair and a second full route
                             setup -19.9 ps and hold -4.9 ps, one endpoint
                             each
Detailed route               0 markers after iteration 4, 14 min 50 s on 12
                             threads
Route fix                    nothing to do
ECO                          routed setup -52.2 ps, hold -6.1 ps; 9 flavour
                             swaps, then setup +3.8 ps and hold +4.4 ps in the
                             flow's own timing of the swapped database
===========================  ================================================

The ECO again printed a wrong setup figure of its own after its swaps
(-1581.4 ps); its timing report written after the swaps reads +3.8 ps.

Whole run
=========

``signoff run signoff/quezon_hdec.toml -j 8 --record``, started at commit
``ffc6785``, ended in SIGNOFF OPEN with 27 checks passed and two open. A
quick run of slack, clocks, electrical, IR and power (out folder
``quezon_hdec.pre``) ran beside it.

==============  =========================================================
Check           Result
==============  =========================================================
slack           met in both modes at every corner: setup +5.3 ps at SS
                (a clock gate's enable), hold +4.4 ps at FF
ir              VDD 1.497%, VSS 1.524% at peak against 1.8%
clocks          TT slew 71.08 ps against 60 ps on 18 of 7,831 register
                clock pins (open); port skew and tree pass
drc             384 M4.W.3 in the 174 sampled windows (open, ``tool:``
                row); nothing else
levels          passed, on the lane's whole run made again on the
                current RTL
power           93.68 mW at peak (83.63 mW in macros)
==============  =========================================================

The 18 pins lie on three leaf nets of 9 to 12 flops, each driven by a
BUFx16f: two gated leaves of configuration flops behind a delay buffer,
spread over 42 um, and one free leaf of the synchronizers along the lower
channel, 70 um from end to end. The tree builder kept them as single
clusters although it was given a diameter of 20 um, and the leaf buffer
given as BUFx8 is not the one that drives them. The leaves were not split.

Own scripts
===========

The project's scripts ran on this build's whole run (each as its
``mk/checks.mk`` target, on two threads) and on the lane's whole run. The
idle power run over the bench's idle window is in
``quezon_hdec.checks-idle``. Utilization and the reset check were not run
again: their inputs (the lane at freeze and the RTL) did not change, and the
reset check runs in CI.

=================  =======  ==================================================================
Script             Verdict  Figure
=================  =======  ==================================================================
scan_shift         PASS     4 lane chains alone, then all 21 chains of the top with four lanes
slvt               PASS     19.3% of 133,776 cells (lane 17.6%, top 24.1%)
ir_sum             PASS     VDD 2.452%, VSS 2.462% at 1.25 times peak
skew               PASS     69.4 ps at SS, 53.3 ps at TT, 57.2 ps at FF over 25,835 pins
flat_timing        FAIL     func/SS setup -53.6 ps; hold meets at every corner (+4.4 ps at FF)
idle_power         FAIL     top's own logic 24.1%; whole block 12.4% and lane 7.7% pass
=================  =======  ==================================================================

The idle power script read::

    level                    peak mW   idle mW   idle %
    hdec_lane                  6.242     0.483      7.7
    quezon_hdec (own)         10.050     2.421     24.1
    whole (4 lanes)           35.018     4.355     12.4
    FAIL idle_power: idle over 15% of peak: quezon_hdec (own) 24.1%

Per instance, the top's idle power is now 44 BUFx16f delay buffers ahead of
the gates (0.64 mW), 31 BUFx8 leaf buffers driving the 277 gates (0.43 mW),
the free registers' part of the tree (0.47 mW), the registers (0.25 mW,
mostly leakage) and the clock gates (0.14 mW). The delay buffers came from
the tree builder's latency balance across the gates::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 44 delay buffers

which the delay buffer derate of 0 does not stop (62 on the fourth build).
Moving that delay behind the gates, or root gates on the crossbar and the
register file, would be the next step.

The flat setup miss is the kind seen on the earlier builds: host inputs
into lane 1's skid registers, where the port budget counts from a reference
pin chosen among all register pins and timed late through a lane's tree,
against a lane register clocked early, with no pessimism removed between
the two. The sign-off run meets these ports. The flat hold miss of the third
build (-6.2 ps at FF from a lane output into the crossbar) is gone.

Before and after
================

The figures of the three builds are compared below.

=========================  ==============  ==============  ==============
Figure                     Third build     Fourth build    Fifth build
=========================  ==============  ==============  ==============
Setup at sign-off (ps)     +18.5           +6.2            +5.3
Hold at sign-off (ps)      +2.4            +3.0            +4.4
IR at peak, VDD / VSS (%)  1.630 / 1.858   1.652 (worst)   1.497 / 1.524
TT clock slew (ps, pins)   113.65, 7       93.98, 18       71.08, 18
Top's own idle (%)         52.1            32.0            24.1
Whole block idle (%)       21.8            14.7            12.4
Peak power (mW)            95.19           93.79           93.68
Detailed route (min)       112             18              15
=========================  ==============  ==============  ==============
