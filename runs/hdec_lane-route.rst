=================================
hdec_lane route
=================================

.. sectnum::

Run
===

The lane went from its clock tree through global route, detailed route, the
routed repair, fill, GDS and hand-off views (``make lane-gds lane-views``,
8 threads) with the wider M5 and M6 straps, the 0.192 um lane grid, the port
buffers and the two-session repair. The whole sign-off run then read the
finished database.

.. image:: img/hdec_lane-routed.png

Routing
=======

Global route ended with no overflow and setup at -7.6 ps, hold at +8.0 ps
on estimated parasitics. Detailed route took 1 h 39 min over seven
iterations with 6,073, 1,095, 694, 29, 1, 1 and 0 violations::

    [INFO DRT-0267] cpu time = 11:52:30, elapsed time = 01:39:25, memory = 10058.98 (MB)
    detailed route: 0 violations

Signal wire came to 147,553 um (M2 38,139, M3 60,180, M4 35,948, M5 8,612,
M6 4,672) with 260,407 vias.

Routed repair
=============

With extracted parasitics the routed lane read setup +12.6 ps at SS and hold
+3.8 ps at FF, under the 6 ps floor. The repair made no swap::

    routed: setup 12.6 ps, hold 3.8 ps
    eco pass 1: 0 swaps, setup 12.6 ps, hold 3.8 ps

Every path under the floor was a scan hop from ``QN`` straight into ``SI``
of the next flop, with the capture clock 18 ps after the launch, and the
repair only changed gates::

    154.5  154.5   clock network delay (propagated)
     29.9  184.4 v r_meta[8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.2  184.5 v skid_spare[34]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
    172.6  172.6   clock network delay (propagated)
             3.8   slack (MET)

The repair now takes the launching flop last, after the gates of the path,
so a hop with no gate gets an RVT flop with a slower clock-to-output. Ten
flops went from ``SDFHx1_ASAP7_75t_L`` to ``_R`` and hold rose to +6.1 ps.

The first try stopped in the second session::

    FLOW STOP: swap of r_meta[8]$_DFFE_PP_ to SDFHx1_ASAP7_75t_R matches nothing

The swap list holds the database's names with escaped brackets, which the
reader unescaped as a Tcl list. Each line is now split on the space.

The pass line of the first session printed setup at -1357.2 ps after the
swaps. A separate session that read the same SPEF and made the same ten
swaps read +12.6 ps, the fast view session read +179 ps, and sign-off reads
+23.0 ps at SS. The figure comes from the extracting session alone, and its
cause was not found.

Sign-off
========

The whole run passed every check but ``record``, which needs the first row
of ``runs/signoff.csv``. A second whole run with ``--record`` wrote that row
and ended::

    SIGNOFF PASS hdec_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The checks that failed on the previous routed database are listed below with
their figures before and after.

==========================  ===============================  ====================
Check                       Previous routed database         This run
==========================  ===============================  ====================
structure                   10 unread inputs, 4 scan_out     pass, 10 inputs
                            drivers                          listed with reasons
electrical                  no buffer on req_valid,          pass
                            tw_valid
clocks (port skew, SS)      50.6 ps, 37 of 393 over          23.7 ps, none over
equiv, rtl                  50 and 49 registers differ       pass
routing                     8,388 M2 min-area markers and    0 markers
                            more
drc                         V1.M2.EN.2 9,987, M3.S.6 817,    pass
                            M2.S.6 136, V1.S.3 4
ir (VSS)                    0.685%                           0.446%
gatesim (bist)              BIST_FAIL read 0, 0x8 expected   pass
==========================  ===============================  ====================

The unread inputs are HPA bits 5:0, which a 64 B line ignores, and
``cfg_wdata[31:28]``, above the highest field that a lane copies. The port
skew fell with the delay chains that the clock tree stage now trims. The
equivalence failure belonged to the old routed chain: this chain passes
equivalence at every stage from the scan swap to the finished database.

Power and IR
============

The power check gives each SRAM the figures below, in mW, over the peak
window of the workload run. Each stays at about 3.1 mW from its Liberty
alone, above the 2.5 mW of the specification, so no macro power is added.

=================================  ========  =========  =======  =====
Instance                           Internal  Switching  Leakage  Total
=================================  ========  =========  =======  =====
``u_table/g_bank[0].u_sram``       2.965     0.009      0.129    3.102
``u_table/g_bank[1].u_sram``       2.965     0.005      0.129    3.098
``u_table/g_bank[2].u_sram``       2.965     0.007      0.129    3.101
``u_table/g_bank[3].u_sram``       2.965     0.020      0.129    3.114
=================================  ========  =========  =======  =====

The lane takes 18.66 mW, of which 12.42 mW is in the SRAMs. The drops are
listed below for the feed at the crossings of the top's M7 straps, as
configured, and for the default feed over the whole of the 18 M6 pin shapes
of each rail (a scratch configuration without sources, ``--only power,ir``).

=====  ================  ================  =======================================
Rail   M7 crossings      Whole M6 pins     Worst place, both feeds
=====  ================  ================  =======================================
VDD    0.465%, 3.26 mV   0.462%, 3.23 mV   ``clkbuf_sram_1`` at (19.224, 94.77) um
VSS    0.446%, 3.12 mV   0.431%, 3.01 mV   ``clkbuf_sram_1`` at (19.224, 95.04) um
=====  ================  ================  =======================================

The crossing feed adds 0.003 and 0.015 points. With 0.576 um M6 straps and
crossings 20 um apart, the drop along M6 is small, and the worst place lies
in the lower rails at the north end of the west SRAM stack with either feed.

Results
=======

The main figures of the routed database are listed below. Timing is from
sign-off, with setup at SS and hold at FF.

==========================  ====================  ====================
Figure                      Global route          Finished
==========================  ====================  ====================
WNS                         -7.6 ps (estimate)    +23.0 ps
TNS                         -7.6 ps (estimate)    0
Hold                        +8.0 ps (estimate)    +6.1 ps
Overflow                    0                     not applicable
Router violations           not applicable        0
Cells, without fill         not counted           25,007 and 4 SRAMs
SLVT share                  not counted           17.6% (4,410)
Utilization                 55%                   54.7%
Clock skew                  not counted           56.8 ps
==========================  ====================  ====================

Not checked
===========

The SRAM power, the IR drops and every path into an SRAM rest on the
typical-only fakeram views and are estimates. The gate-level BIST run passes
with the bench's fault-injection change that was in the working tree during
both runs. Flat timing across the hierarchy and the summed IR are left to the
project's own scripts, which were not run here.
