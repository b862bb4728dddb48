=============================
quezon_hdec input margin
=============================

.. sectnum::

Run
===

The eighth build of the top, from the power grid on, with the RTL, placement
inputs and lane views of the sixth build (quezon_hdec idle tree record) and
the flow of commit ``1a9cdf7``. Stages ran on 4 threads, detailed route and
the hold fix on 12. It answers two items that the sixth build left open
besides the DRC tool row: the flat setup at the host 1 inputs into lane 1
(-49.7 ps) and the hold margin that the routed ECO left (+1.8 ps, which the
first route of this build did not reach).

Changes
=======

The changes and the report that called for each are listed below.

================================  ==============================================  ==============================================
Report                            Cause read                                      Change
================================  ==============================================  ==============================================
Flat func/SS setup -49.7 ps at    The flat timing counts the port budget from a   The flow SDC asks 70 ps more than the budget
host1_req_hpa[41] into lane 1,    register clocked late through a lane's tree,    of the host inputs and of the core scan
met by +11.4 ps at sign-off;      against a lane register clocked early by its    inputs, so that repair works on them; the
scan_in[10] -16.9 ps flat on the  own tree, where sign-off times the lane by its  sign-off modes keep the budget
seventh build                     view
Routed ECO hold -1.28 ps at FF    Three endpoints (scan_in[17] into a bridge SI,  The ECO lists every endpoint under its 2 ps
(scan_in[17] into                 a register-file scan hop, a credit input)       floor with 25 ps of setup room, and a new
u_bridge/acc_wdata[10] SI)        whose paths hold only RVT buffers, so no        stage puts one BUFx2 RVT ahead of each,
                                  flavour swap was left                           legalizes only those and routes
                                                                                  incrementally
================================  ==============================================  ==============================================

Flow results
============

The stage results are listed below. Setup figures of the flow are against
the flow SDC, 70 ps tighter than the budget on host and core scan inputs.

===========================  ================================================
Stage                        Result
===========================  ================================================
Clock tree                   top registers 508.0 to 553.4 ps at SS (mean
                             518.2), lanes -4.0 to -4.2 ps against it
Clock repair                 setup -61.2 ps (flow SDC), hold +4.6 ps
Global route                 no overflow (M7 0.73% used); setup -62.8 ps
                             (flow SDC, host3_req_valid into lane 3), hold
                             -8.4 ps
Detailed route               0 markers, 17 min 20 s on 12 threads
Route fix                    nothing to do
ECO                          27 flavour swaps; setup -47.3 ps (flow SDC),
                             hold -1.28 ps, five endpoints under 2 ps
Hold fix                     5 BUFx2 RVT, 0 markers, 12 min 31 s on 12
                             threads
===========================  ================================================

A first hold fix also put a BUFx12f SLVT repeater at the lane pins of
host1_req_valid and host3_req_valid, whose lane views give no slew limit
(94 ps of slew at lane 3's pin). Their slew fell to 14 ps, but the flow's
setup at the two pins fell from -21.8 and -47.3 ps to -61.9 and -69.8 ps,
so the repeaters were taken out before any sign-off run, and the build was
made again from the ECO. Its final netlist equals the first one's.

Whole run
=========

``signoff run signoff/quezon_hdec.toml -j 10 --record``, at commit
``1a9cdf7``, ended in SIGNOFF OPEN with 28 checks passed and only drc open,
on its ``tool:`` row, which was tried again:

==============  =========================================================
Check           Result
==============  =========================================================
slack           met in both modes at every corner: setup +3.8 ps at SS,
                hold +2.1 ps at FF (an input of the tag SRAM)
clocks          TT clock slew 46.3 ps against 60 ps; port skew 18.1 to
                21.1 ps against 45.5 ps
ir              1.493% (VDD) and 1.496% (VSS) at peak against 1.8%
drc             392 M4.W.3, all in the lanes' SRAM footprints (open,
                ``tool:`` row, tried again as asked); nothing else
power           92.27 mW at peak
==============  =========================================================

Own scripts
===========

The project's scripts ran on the whole run's folder, each as its
``mk/checks.mk`` target. The idle power run over the bench's idle window is
in ``quezon_hdec.checks-idle``. Utilization and the reset check were not
run again, since their inputs did not change.

=================  =======  ==================================================================
Script             Verdict  Figure
=================  =======  ==================================================================
flat_timing        FAIL     func/SS setup -19.3 ps (host3_req_valid into lane 3's root clock
                            gate); TT, FF and shift pass; hold +2.1 ps at FF
skew               PASS     77.6 ps at SS over 25,835 pins
ir_sum             PASS     VDD 2.447%, VSS 2.427% at 1.25 times peak
slvt               PASS     18.6% of 134,140 cells (lane 17.6%, top 21.4%)
scan_shift         PASS     4 lane chains alone, then all 21 chains of the top
idle_power         FAIL     top's own logic 20.9% (1.801 of 8.639 mW); whole block 11.1% and
                            lane 7.7% pass
=================  =======  ==================================================================

The flat miss is now a single endpoint, the enable of lane 3's root clock
gate, which the lane drives from ``req_valid`` through three gates. The gate
is clocked at the root of the lane's tree. Flat timing reads 173.7 ps of
lane data path and 158.1 ps of lane clock path to the gate, with 51.7 ps of
gate setup, so the lane asks 67.3 ps of setup at its pin, where the lane's
slow view asks 37.8 ps; the sign-off run meets the pin by +10.4 ps with that
view. The top's part of the path, 163 ps from the port to the lane pin,
missed the flow's 70 ps margin by 47 ps after every repair, so the top
cannot take much more out of it. The host 1 inputs that failed on the sixth
build now meet by +9.5 ps flat.

Before and after
================

The figures of the sixth build and this one are compared below.

=========================  ==============  ==============
Figure                     Sixth build     This build
=========================  ==============  ==============
Setup at sign-off (ps)     +4.6            +3.8
Hold at sign-off (ps)      +1.8            +2.1
Flat setup, func/SS (ps)   -49.7           -19.3
Flat hold, func/FF (ps)    +1.8            +2.1
Top's own idle             20.2%           20.9%
Peak power (mW)            92.54           92.27
M4.W.3 (tool row)          384             392
=========================  ==============  ==============

The top's own idle power is unchanged (1.801 against 1.802 mW); its share
rose since the top's own peak fell from 8.910 to 8.639 mW.
