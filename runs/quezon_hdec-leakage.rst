=============================
quezon_hdec leakage
=============================

.. sectnum::

Run
===

The tenth build of the top, from synthesis to GDS, on the lane's final
views. It joins the unit clock gates and split trees of the ninth build
(quezon_hdec split trees record) with a way for the lanes' scan nets that
no longer crosses a lane, a hold fix that can try other buffer places, and
an ECO that may swap clock gates and recovers leakage. Stages ran on 4
threads, detailed route and the hold fix on 12. It answers the two items
that the eighth build left open besides the DRC tool row and the lane
utilization: the top's own idle power (20.9%) and the flat setup across the
hierarchy (-19.3 ps). Four whole or partial runs on it led to the last four
changes below; the build was made again from the ECO after each.

Changes
=======

The changes and the report that called for each are listed below.

================================  ==============================================  ==============================================
Report                            Cause read                                      Change
================================  ==============================================  ==============================================
Idle power script, eighth build:  The tree that reaches the configuration         The unit gates of the seventh build again
top's own 20.9% (1.801 of 8.639   registers' and crossbar queues' gates runs      (RTL freeze record), with the ninth build's
mW)                               in idle                                         tree step: the builder's gate tree and
                                                                                  register tree each delayed by its own chain
Ninth build, global route:        Ports under lane 2; placement's buffers on the  The 32 lane scan ports stand at the foot of
scan_in[11] -303.8 ps, 375 ps of  straight estimate were legalized to both sides  the channel between lanes 2 and 3, beside the
wire round lane 2                 of the lane, and global route went round it     clock pin; each net's buffers stand halfway
                                                                                  up the channel, at its top and (northern
                                                                                  lanes) in the band, after placement's buffers
                                                                                  are taken out; the nets are kept from repair
Ninth build, hold fix: DRT-1231   A neighbour's scan enable pin without an        Up to three attempts from the ECO database:
at a scan enable pin next to the  access point after the buffer was placed        buffer by the endpoint, by the driver, halfway
new buffer
First whole run of this build     u_lane2/xbar_valid through five OR gates, all   A clock gate whose enable misses setup may
(3aaf90f): setup -2.6 ps at       SLVT, into the crossbar's unit gate, which is   take its faster flavour
u_xbar/u_queue_gate/u_icg/ENA     clocked early
Same run: hold -0.7 ps at         One hold buffer for a -12.6 ps scan hop         Each 8 ps that an endpoint lacks of the ECO's
u_core_regs/region_tags[10][0]                                                    2 ps floor takes a buffer
SI
Second whole run (2ab00d7):       The configuration registers' unit gate in LVT   Both unit gates take SLVT after the ECO's
skew script 112.0 ps at SS        drives its tree with a 129.6 ps edge; its       passes
                                  registers end at 540.8 ps, the top's earliest
                                  at 428.9 ps
Same run, idle power script:      Leakage is 0.153 mW of the idle figure, 0.105   Leakage recovery in the ECO before its
top's own 15.7% (1.232 of 7.858   of it in SLVT, and 7,053 of the top's SLVT      passes: data-path SLVT cells with over 100 ps
mW)                               cells have over 100 ps of setup slack           of setup slack take LVT, combinational LVT
                                                                                  cells with over 250 ps take RVT, and the
                                                                                  cells of an endpoint that falls under 10 ps
                                                                                  get their flavours back
Power runs after that recovery    The 7,831 LVT flops leak about 0.023 mW         Flops with 200 ps of setup slack at every
(65e0ad0): 15.03% (1.147 of                                                       data, scan and output pin and 15 ps of hold
7.633 mW)                                                                         slack at their inputs take RVT, and LVT gates
                                                                                  from 200 ps
================================  ==============================================  ==============================================

Leakage in the kit, read from the tenth build's power report, is about ten
times as much in SLVT as in LVT and ten times as much in LVT as in RVT
(BUFx2 at TT: 10.4, 1.15 and 0.12 nW; SDFHx1: 2.89 nW in LVT, 0.30 nW in
RVT).

The last two changes were timed before they were made, on the netlist and
parasitics of the run that called for each, with the sign-off run's own
Liberty and constraints: the crossbar gate in SLVT gave +4.4 ps at its
enable; the configuration gate in SLVT gave a skew of 97.7 ps at SS by the
skew script's own reading, with setup and hold unchanged at +4.5 and
+3.8 ps.

Flow results
============

The stage results of the final build are listed below. Setup figures of the
flow are against the flow SDC, 70 ps tighter than the budget on host and
core scan inputs.

===========================  ================================================
Stage                        Result
===========================  ================================================
Synthesis                    top's own logic 26,099 cells
Detailed placement           32 lane scan nets, 80 buffers placed and 43 of
                             placement's taken out; setup +13.9 ps (ideal
                             clocks)
Clock tree                   register chain of 6, gate chain of 3; 6 size
                             steps, 4 buffers centred; top registers 477.0
                             to 510.2 ps at SS (mean 486.5), lanes +1.7 to
                             +5.8 ps against it
Clock repair                 setup -44.8 ps, hold +5.8 ps
Global route                 no overflow; setup -74.5 ps (host3_req_hpa[27]
                             into lane 3), hold -19.2 ps at FF (scan hops in
                             the configuration registers)
Detailed route               0 markers, 14 min 16 s on 12 threads
Route fix                    nothing to do
ECO                          routed setup -31.8 ps, hold -23.4 ps; leakage
                             recovery 15,175 cells to a slower flavour,
                             flops among them, none given back; then 19
                             flavour swaps
                             (the crossbar's unit gate among them) and the
                             configuration registers' unit gate listed, 15,195
                             in all (8,245 to RVT, 6,946 to LVT, 4 to SLVT);
                             eight scan hops under the 2 ps floor (-13.3 to
                             +0.8 ps) take 11 hold buffers
Hold fix                     11 BUFx2 RVT, 0 markers, first attempt, 19
                             min 16 s on 12 threads beside other runs
===========================  ================================================

After the crossbar gate's swap the ECO session read setup -1065.3 ps, where
a fresh session on the same database reads -15.4 ps (flow SDC); its later
passes made two more swaps, both toward a faster flavour. The figure is
wrong only inside that session, which is why the unit gates' swaps are now
listed after the passes.

Whole run
=========

The routed top of this build is drawn below.

.. image:: img/quezon_hdec-routed.png

``signoff run signoff/quezon_hdec.toml -j 10 --record``, at commit
``fb233cb``, ended in SIGNOFF OPEN with 28 checks passed, with only drc open on its ``tool:`` row,
which was tried again:

==============  =========================================================
Check           Result
==============  =========================================================
slack           met in both modes at every corner: setup +4.5 ps at SS
                (the crossbar's unit gate enable), hold +5.8 ps at FF
clocks          TT clock slew 45.1 ps against 60 ps; port skew 20.9 ps
ir              1.487% (VDD) and 1.332% (VSS) at peak against 1.8%
power           91.14 mW at peak
drc             368 M4.W.3, all in the lanes' SRAM footprints (open,
                ``tool:`` row, tried again); nothing else
levels          the lane's whole run, made again on the current RTL the
                same day, ends in SIGNOFF PASS
==============  =========================================================

Earlier runs on this build, each made before the change that it called for:

=========================  ================================================
Run                        Result
=========================  ================================================
Whole, at ``3aaf90f``      slack failed (setup -2.6 ps, hold -0.7 ps); the
                           run was stopped after it
Whole, at ``2ab00d7``      slack met (+4.5 and +3.8 ps), drc 368 M4.W.3 on
                           the tool row; levels failed, since the lane's
                           run predated the RTL change; skew script 112.0
                           ps, idle 15.7%, flat timing met (+2.3 ps)
Power, at ``65e0ad0``      top's own idle 15.03% (1.147 of 7.633 mW)
=========================  ================================================

A whole run at ``b88bd8d`` (configuration registers' gate in SLVT, no
leakage recovery) read the skew script at 97.7 ps, but ran its power and IR
checks while the lane's run was being made again in the folder that they
read, and failed them on the missing lane report.

Own scripts
===========

The project's scripts ran on the whole run's folder, each as its
``mk/checks.mk`` target; the idle power run over the bench's idle window is
in ``quezon_hdec.checks-idle``. Utilization and the reset check were not run
again, since their inputs did not change.

=================  =======  ==================================================================
Script             Verdict  Figure
=================  =======  ==================================================================
flat_timing        PASS     func/SS setup +1.8 ps (host3_req_valid into lane 3's clock gate of
                            the input skid's spare entry), TT, FF and shift pass; hold +5.8 ps
                            at FF
skew               PASS     97.8 ps at SS over 25,835 pins (TT 78.0 ps, FF 71.1 ps)
ir_sum             PASS     VDD 2.440%, VSS 2.223% at 1.25 times peak
slvt               PASS     13.5% of 132,825 cells (lane 17.6%, top 0.9%)
scan_shift         PASS     4 lane chains alone, then all 21 chains of the top
idle_power         PASS     top's own logic 14.99% (1.126 of 7.512 mW, printed as 15.0); whole
                            block 9.4%, lane 7.7%
=================  =======  ==================================================================

The flat setup endpoint is a clock gate that synthesis put on the 66
flops of lane 3's input skid spare entry, on the lane's free-running branch
ahead of the root clock gate, with an enable from ``req_valid``. Earlier
records and the README called it the lane's root clock gate, which it is
not; the root gate's enable comes from flops only.

Power
=====

The top's own power (the power run's figure less the lanes and the SRAMs)
is listed below, from the whole run's peak window and the idle run's idle
window.

=========================  ==============  ==============  ==============
Figure                     Eighth build    This build,     This build
                                           ``2ab00d7``
=========================  ==============  ==============  ==============
Top's own peak (mW)        8.639           7.858           7.512
Top's own idle (mW)        1.801           1.232           1.126
Top's own idle share       20.9%           15.7%           14.99%
Top's own idle leakage     not read        0.153           0.052
(mW)
=========================  ==============  ==============  ==============

In idle the builder's buffers that never stop took 0.488 mW at
``2ab00d7``, the flops 0.212 mW, the delays behind the gates 0.168 mW and the
root, trunk and feeds 0.168 mW. The idle share passes by 0.01 points, with
activity from a simulation without cell delays, so it has no margin.

Outcome
=======

The tenth build is the top's result. Against the eighth build it closes the
idle power of the top's own logic (20.9% to 14.99%) and the flat setup
across the hierarchy (-19.3 to +1.8 ps), with setup at sign-off +4.5 ps
(+3.8), hold +5.8 ps (+2.1), skew 97.8 ps (77.6) and the SLVT share of the
top 0.9% (21.4%). Open: the DRC tool row and the lane utilization.
