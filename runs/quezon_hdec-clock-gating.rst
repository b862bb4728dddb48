=============================
quezon_hdec clock gating
=============================

.. sectnum::

Run
===

The fourth build of the top, from synthesis on, with the RTL and flow of
commit ``35c2dcb`` and the lane's hand-off views. Stages ran on 4 threads,
detailed route on 12. It answers three misses of the third build (quezon_hdec
band grid record and the own scripts' record of the third top): the top's
idle power, VSS IR drop at the band's east end and the TT clock slew on
seven register clock pins.

Changes
=======

The changes and the miss that called for each are listed below.

================================  ==============================================  ==============================================
Miss of the third build           Cause read                                      Change
================================  ==============================================  ==============================================
Idle power of the top's own       About 1,800 of its 7,831 flops were clocked in  Top synthesis joins the synchronous reset to
logic 52.1% of peak (clock tree   idle: 1,461 had an enable that their            the enable of such flops before clock gates
3.21 mW, register clock pins      synchronous reset overrides, and the crossbar   are inferred, and the queues' and ports' state
2.21 mW)                          queues' and ports' state flops had enables of   flops share one enable each (RTL freeze
                                  one or two flops                                record). 174 flops stay on a free clock, with
                                                                                  281 clock gates (188 before)
VSS IR 1.858% against 1.8% at     The bump map drops a bump whose 20 um pad       The die grows from 282.556 to 285.120 um so
(277.1, 140.4)                    overhangs the die, and at 282.556 um the east   that the east column's pads lie on it; 36
                                  column (x = 275 um) was lost, which left the    bumps feed the grid (30 before)
                                  band's east end 50 um from its nearest bumps
TT clock slew on 7 register       Two registers on a trunk net, whose pins the    The step was fixed in commit ``d186af8``;
clock pins (113.65 ps against     lifting step did not find; five behind a        every delay buffer now takes the master of
60 ps)                            BUFx6f delay buffer in front of a leaf that a   the buffer that drove its leaf
                                  BUFx16f drove
================================  ==============================================  ==============================================

Two faults of the changed build were met and fixed before detailed route.

The first global route needed 100 congestion iterations (33 min) and ended
with setup at -1.69 ns. With 281 clock gates the tree builder had given the
root net of every gated tree its non-default rule of double spacing (588
nets, up to 66 um long in the band), and the router dropped the rule net by
net::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_core_regs\/_10119_

The trees are now built with ``-apply_ndr none``. Global route then
converged after 25 iterations, but setup still read -1.42 ns and hold
-534 ps. The worst paths ran through nets routed far round the lanes::

    7   75.6   12.1   25.3  398.8 ^ clkbuf_4_6__f_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
              1424.3  472.8  871.7 ^ u_core_regs/idle_in[2]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)

The guides of that leaf net led from its buffer in the channel between the
lower lanes down to the die's south margin, west round lane 2 and back
along the band, about 300 um for sinks 50 um away. A route with only two
congestion iterations placed the overflow at the channel's mouth (usage 25
and 26 against a vertical capacity of 24 to 25) and over the lanes, where
the lanes' scan nets wait for M7. The placer had filled the channel north
of the AHB slave with 1,834 core register cells (1,383 on the third build),
so every net between them and the band crossed the mouth. A soft blockage
now keeps global placement out of the channel north of the AHB end, and
the channel then held about 150 such cells. A region adjustment of the
mouth's vertical layers was tried first and gave no more capacity there.

Flow results
============

The stage results are listed below.

===========================  ================================================
Stage                        Result
===========================  ================================================
Synthesis                    26,738 cells of the top's own (30,735 before),
                             281 clock gates, 7,831 flops
Floorplan                    die 285.120 x 297.240 um, core 82,185 um2, 36
                             bumps
Clock tree                   no register on a trunk net; leaf balance in three
                             rounds; top registers 471.1 to 528.5 ps at SS,
                             lanes +5.3 and +13.4 ps against the top's mean
Clock repair                 setup +4.8 ps, hold +7.6 ps, 1,949 hold buffers
                             (2,141 on the third build)
Global route                 no overflow after 15 iterations (8 min 35 s),
                             478,476 um; setup -158.0 ps before repair,
                             +8.2 ps after, hold +10.0 ps
Detailed route               0 markers after iteration 4, 17 min 36 s on 12
                             threads (1 h 52 min on the third build)
Route fix, ECO               nothing to do; routed setup +6.2 ps, hold +3.0 ps
===========================  ================================================

Whole run
=========

``signoff run signoff/quezon_hdec.toml -j 8 --record``, started at commit
``3afad65``, ended in SIGNOFF FAIL with 25 checks passed. A quick run of
slack, clocks, electrical and IR (out folder ``quezon_hdec.pre``) ran beside
it.

==============  =========================================================
Check           Result
==============  =========================================================
slack           met in both modes at every corner: setup +6.2 ps at SS,
                hold +3.0 ps at FF
ir              1.652% at peak against 1.8%, so both rails pass; the
                check failed only because the pending list still held the
                IR row, which was then removed
clocks          TT slew 93.98 ps against 60 ps on 18 of 7,831 register
                clock pins (open)
drc             384 M4.W.3 in the 174 sampled windows (open, ``tool:``
                row); nothing else
levels          failed: the lane's recorded whole run predates the
                changes to ``hdec_xbar_queue.sv`` and ``hdec_xbar_port.sv``,
                which the lane's bench reads too
power           93.79 mW at peak (95.19 mW on the third build)
==============  =========================================================

The 18 pins lie on three leaf nets. Two are gated leaves of 8 and 13
configuration flops spread over up to 43 by 28 um behind a BUFx16f delay
buffer, and one holds the synchronizers and a few control flops along the
lower channel, 70 um from end to end. The leaf cluster diameter was 40 um.

The power run over the bench's idle window (out folder
``quezon_hdec.checks-idle``) and the idle power script gave::

    level                    peak mW   idle mW   idle %
    hdec_lane                  6.242     0.483      7.7
    quezon_hdec (own)         10.160     3.247     32.0
    whole (4 lanes)           35.128     5.180     14.7
    FAIL idle_power: idle over 15% of peak: quezon_hdec (own) 32.0%

Per instance, the top's registers now take 0.25 mW in idle (2.21 mW before)
and its clock gates 0.12 mW. What remains is the tree ahead of the gates:
69 BUFx16f leaf buffers driving the 277 gates three or four at a time
(0.98 mW) and 62 BUFx16f delay buffers that the tree builder put ahead of
them to meet the free registers' latency (0.81 mW), together with the
levels above (0.5 mW).

The lane's whole run was made again on the changed RTL
(``signoff run signoff/hdec_lane.toml -j 4 --record``, at commit
``56a68eb``), with the lane's layout unchanged, and ended in SIGNOFF PASS
with 27 checks passed.
