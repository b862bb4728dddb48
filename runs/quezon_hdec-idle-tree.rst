=============================
quezon_hdec idle tree
=============================

.. sectnum::

Run
===

The sixth build of the top, from the clock tree on, with the RTL, placement
and lane views of the fifth build (quezon_hdec gate tree record) and the flow
of commit ``d284836``. Stages ran on 4 threads, detailed route on 12. It
answers the two misses that the fifth build left open besides the DRC tool
row: TT clock slew on 18 register clock pins (71.08 ps) and the idle power of
the top's own logic (24.1%).

Changes
=======

The changes and the miss that called for each are listed below.

================================  ==============================================  ==============================================
Miss of the fifth build           Cause read                                      Change
================================  ==============================================  ==============================================
TT clock slew 71.08 ps on 18      Three leaf buffers drove sinks spread over 42   Leaves whose sinks span more than 30 um are
register clock pins               to 70 um, and one (the synchronizers along the  cut at the median until none does, each part
                                  lower channel) stood 50 um north of its flops   with a copy of the leaf buffer; a leaf buffer
                                                                                  more than 15 um (x plus y) from its sinks'
                                                                                  centre moves there (58 leaves cut, 107
                                                                                  copies, 64 moved)
Idle power of the top's own       44 BUFx16f delay buffers of the builder's       Delay buffers whose fan-out reaches only clock
logic 24.1%                       latency balance ahead of the gates (0.64 mW),   gates are taken out (38); each early gate then
                                  and BUFx16f throughout the tree ahead of the    gets its delay right behind it, in rounds
                                  gates and of the free registers                 (BUFx6f); buffers ahead of the gates and of the
                                                                                  free registers take the smallest master that
                                                                                  keeps 45 ps of slew at their loads at SS
================================  ==============================================  ==============================================

Trials that decided the changes
===============================

Each trial ran the clock tree stage alone on the fifth build's placed
database, and the tree's power ahead of the gates was read by
``report_power`` at TT with only the clocks switching (placement estimate).
That figure read 1.94 mW on the fifth build's tree, where the fifth build's
idle run gave its buffers 1.93 mW. The two sizing trials ran before the fault
described below was found, so their sizes were chosen on slews read without
wire parasitics; the built tree reads 1.31 mW.

============================================  ==========================  ==================================
Trial                                         Tree ahead of the gates     Registers at SS (tree stage)
============================================  ==========================  ==================================
Fifth build                                   1.94 mW                     476 to 527 ps
Delay buffers out, no sizing, 30 um leaves    1.69 mW                     442 to 524 ps
Sizing of the gates' tree only (faulty)       1.99 mW (159 free buffers)  519 to 550 ps
Sizing of all free buffers (faulty)           1.24 mW                     525 to 577 ps
============================================  ==========================  ==================================

Sizing only the tree ahead of the gates made the gated leaves late, and the
leaf balance then delayed the free leaves with buffers that never stop.

Two faults of the first builds were met and fixed before detailed route:

- The sizing read each trial master with the nets on its pins left without
  wire parasitics: a BUFx4f read 37 ps of slew at its loads where it drove
  129 ps once the block was estimated again. Each trial master is now given
  to all open buffers at once and the whole block estimated before the
  slews are read. The sized-down free tree then came about 100 ps behind the
  gated leaves, so the balance target is now at least the free registers'
  mean; the gates are delayed to meet it.
- Setup repair at global route took out the one repeater of
  ``host1_req_hpa[49]`` on its 190 um way to lane 1, and the full route after
  it read 615 ps of slew and 204 ps of wire at the lane pin (-62.1 ps). The
  repair now keeps every buffer.

Flow results
============

The stage results are listed below.

===========================  ================================================
Stage                        Result
===========================  ================================================
Clock tree                   38 delay buffers out; 58 leaves cut (107
                             copies), 64 leaf buffers moved; 73 of 102 free
                             buffers sized down; 1,914 gate delays in eight
                             rounds and 238 leaf delays; top registers 523.3
                             to 582.9 ps at SS (mean 534.3), lanes -3 ps and
                             the SRAMs +3 and +7 ps against it; tree ahead of
                             the gates 1.31 mW (1.94 on the fifth build)
Clock repair                 setup -19.5 ps (three endpoints), hold +7.7 ps
Global route                 no overflow; after repair and a second full
                             route setup -13.35 ps, hold -8.22 ps
Detailed route               0 markers, 16 min 18 s on 12 threads
Route fix                    nothing to do
ECO                          routed setup -18.7 ps, hold -7.1 ps; 13 flavour
                             swaps, then setup +4.65 ps and hold +1.80 ps in
                             the flow's own timing of the swapped database
===========================  ================================================

The ECO printed a wrong setup figure of its own after its swaps again
(-1734.4 ps); its timing report written after the swaps reads +4.65 ps.

Moving the balance delay behind the gates clocks each gate about 100 ps ahead
of its registers, so the gates' enable paths lost that much: the clock
repair began at -165.6 ps on 587 endpoints, the worst of them a gate enable
in the crossbar. After the ECO the worst path is a gate enable from the
register block's access address (+4.65 ps), and the core reset
synchronizer's output reaches several gates' enables within 22 ps.

Whole runs
==========

``signoff run signoff/quezon_hdec.toml -j 8 --record``, started at commit
``d284836``, ended in SIGNOFF FAIL with 27 checks passed: every item of the
clocks check passed, and the check failed only on its stale row in
``signoff/pending`` ("nothing fails under the pending row"). The row was
taken out and the whole run made again at commit ``fef71ed``
(``-j 12 --record``): SIGNOFF OPEN with 28 checks passed (clocks 16 of 16)
and only drc open, on its ``tool:`` row, with the same figures as the first
run.

==============  =========================================================
Check           Result (first whole run)
==============  =========================================================
slack           met in both modes at every corner: setup +4.6 ps at SS
                (a clock gate's enable, u_core_regs/_18291_), hold +1.8 ps
                at FF (a scan hop into u_core_regs/region_tags[7][7])
clocks          TT clock slew 41.2 ps against 60 ps (71.08 ps on the
                fifth build); port skew 16.1 ps against 45.5 ps; tree
                passes
ir              1.53% at peak against 1.8%
drc             384 M4.W.3 in the 174 sampled windows (open, ``tool:``
                row, tried again as asked); nothing else
levels          passed
power           92.54 mW at peak (83.63 mW in macros; 93.68 on the fifth
                build)
==============  =========================================================

Own scripts
===========

The project's scripts ran on the first whole run (each as its
``mk/checks.mk`` target, on two threads; ``ir_sum`` with ``TOP_SIGNOFF`` set
to that run's folder, and the idle power script by hand on the same
reports) and on the lane's whole run. The idle power run over the bench's
idle window is in ``quezon_hdec.checks-idle``. Utilization and the reset
check were not run again: their inputs (the lane at freeze and the RTL) did
not change, and the reset check runs in CI.

=================  =======  ==================================================================
Script             Verdict  Figure
=================  =======  ==================================================================
scan_shift         PASS     4 lane chains alone, then all 21 chains of the top with four lanes
slvt               PASS     19.2% of 134,523 cells (lane 17.6%, top 23.8%)
ir_sum             PASS     VDD 2.449%, VSS 2.470% at 1.25 times peak
skew               PASS     66.3 ps at SS, 48.9 ps at TT, 42.5 ps at FF over 25,835 pins
flat_timing        FAIL     func/SS setup -49.7 ps; hold meets at every corner (+1.8 ps at FF)
idle_power         FAIL     top's own logic 20.2%; whole block 11.0% and lane 7.7% pass
=================  =======  ==================================================================

The idle power script read::

    level                    peak mW   idle mW   idle %
    hdec_lane                  6.242     0.483      7.7
    quezon_hdec (own)          8.910     1.802     20.2
    whole (4 lanes)           33.877     3.736     11.0
    FAIL idle_power: idle over 15% of peak: quezon_hdec (own) 20.2%

Per instance, the top's idle power is now the 31 leaf buffers that drive the
277 gates (0.52 mW, most of it the wire between gates spread over the band),
the free registers' tree with its leaf copies (0.37 mW), the registers
(0.25 mW), the root, trunk, lane feeds and alignment buffers (0.19 mW), the
gates (0.15 mW) and the gates' upper tree (0.15 mW). The nine delay buffers
left ahead of free registers take 0.03 mW, and the 2,152 gate and leaf delays
behind the gates 0.02 mW. The top's own peak fell from 10.05 to 8.91 mW,
since the delay behind the gates is now BUFx6f in place of the 1,627
BUFx16f leaf delays of the fifth build, so the share fell less than the idle
power did (from 2.421 to 1.802 mW). Closing the rest needs the gates nearer
to one another or root gates over whole units; neither is done.

The flat setup miss is the kind seen on the earlier builds: host 1 inputs
into lane 1's skid registers (five endpoints), where the port budget counts
from a reference pin chosen among all register pins and timed late through
a lane's tree, against a lane register clocked early, with no pessimism
removed between the two. The sign-off run meets these ports.

Before and after
================

The figures of the last three builds are compared below.

=========================  ==============  ==============  ==============
Figure                     Fourth build    Fifth build     Sixth build
=========================  ==============  ==============  ==============
Setup at sign-off (ps)     +6.2            +5.3            +4.6
Hold at sign-off (ps)      +3.0            +4.4            +1.8
IR at peak (%)             1.652           1.524           1.53
TT clock slew (ps, pins)   93.98, 18       71.08, 18       41.2, none
Port skew (ps)             30.2            18.1            16.1
Flat skew at SS (ps)       not run         69.4            66.3
Top's own idle (%)         32.0            24.1            20.2
Whole block idle (%)       14.7            12.4            11.0
Peak power (mW)            93.79           93.68           92.54
Detailed route (min)       18              15              16
=========================  ==============  ==============  ==============
