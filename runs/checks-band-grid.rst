==================================
Own sign-off scripts, third top
==================================

.. sectnum::

Run
===

The project's own scripts ran on the lane's recorded whole run
(``build/signoff/hdec_lane``) and on the top's third build, judged by its
whole run started at commit ``6a68f2c`` (quezon_hdec band grid record).
Each ran as its ``mk/checks.mk`` target on two threads: flat timing, skew,
SLVT, scan shift, the IR sum, the idle power runs (``checks-idle-runs``) and
then the idle power script on the four reports, and the failing cases of
skew and flat timing (``checks-cases-final``). Utilization and the reset
check were not run again: their inputs (the lane at freeze and the RTL) did
not change, and the reset check runs in CI.

The flat scripts read the SPEF through the run-time copy of commit
``d6cfe93``: 13 drivers stay unannotated, none with a load (unused input
ports and tie cells).

Results
=======

=================  =======  ==================================================================
Script             Verdict  Figure
=================  =======  ==================================================================
scan_shift         PASS     4 lane chains alone, then all 21 chains of the top with four lanes
slvt               PASS     18.8% of 136,712 cells (lane 17.6%, top 21.9%)
ir_sum             PASS     VDD 2.619%, VSS 2.880% at 1.25 times peak
skew               PASS     75.3 ps at SS, 76.3 ps at TT, 81.5 ps at FF over 25,835 pins
flat_timing        FAIL     func/SS setup -22.4 ps; func/FF and shift/FF hold -6.2 ps (listed)
idle_power         FAIL     whole block 21.8%, top's own logic 52.1%, lane 7.7% (listed)
=================  =======  ==================================================================

Both failing cases still fail their own way: skew on a slow lane clock
(325.2 ps) and flat timing on a short period (setup -481.4 ps).

Flat timing
===========

The setup miss runs from a host port into lane 1::

    Startpoint: host1_req_hpa[33] (input port clocked by core_clk)
    Endpoint: u_lane1/skid_head[47]$_DFFE_PP_

The port's input delay counts from the register clock pin of mean arrival
(``at_mean_arrival``), which in the flat run is chosen among all 25,835
register pins and is timed late through its tree, while the capture
register sits behind a lane clock gate and is timed early. The report
credits no reconvergence pessimism between the two. On the first routed top
the same kind of path missed by 44.1 ps, of which about 33 ps was the late
and early difference on the common part of the two clock paths. The sign-off
run, which reads the lane through its Liberty view and takes the mean over
the top's own registers, met these ports.

The hold miss at FF runs from ``u_lane1/u_check/xbar_dpa[18]`` to
``u_xbar/g_lane[1].g_port[7].u_queue/slot[1][33]``: the lane register's
clock arrives at 255.7 ps and the crossbar register's at 328.9 ps, and the
68 ps data path does not cover the difference with the 8 ps uncertainty.

Neither was repaired in this build.

Skew
====

Skew passed at every corner. On the first routed top the same script gave
132.4 ps at SS: a clock-tree delay buffer sat before a whole subtree because
of one register on its trunk net, which the third build's clock-tree step
lifted (two others were missed, see the quezon_hdec band grid record).

Idle power
==========

Per instance, over the idle window, the top's own cells take 6.024 mW
against 11.559 mW at peak. The clock tree takes 3.21 mW and the registers
2.21 mW, nearly all of it internal power at their clock pins; clock gates
take 0.08 mW and all other logic 0.52 mW. The top's registers are clocked
in idle. Clock gates on its register banks, an RTL change, are what would
bring the figure down.
