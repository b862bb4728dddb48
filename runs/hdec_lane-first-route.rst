=================================
hdec_lane first route
=================================

.. sectnum::

Run
===

The lane went from its clock tree through global route, detailed route, the
routed repair, fill and GDS (``make lane-gds lane-views``, 8 threads) on the
netlist with 24 remap regions. The machine carried other jobs, with a load
of 14 to 22 on 15 cores during detailed route.

Routing
=======

Global route ended with no overflow on M2 to M6. Repair on its parasitics
inserted 100 hold buffers and left setup at +0.1 ps and hold at +3.5 ps.
The congestion report reads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              ...                          31.50%             0 /  0 /  0
    Total          1304939        252383           19.34%             0 /  0 /  0

Detailed route took 1 h 52 min over eight iterations, with 6,092, 968,
668, 25, 5, 4, 4 and 0 violations, and ended with no antenna violation,
since the kit has no antenna rules. Signal wire came to 147,567 um with
259,636 vias.

Routed repair
=============

With extracted parasitics the routed lane read setup +10.6 ps at SS and
hold +5.3 ps at FF, under the 6 ps floor that the top's reading of the lane
needs. The first repair inserted 60 hold buffers, took the wires off the 120
nets that they touched and ran the router again. The router took the old
wires of every other net as shapes and routed those nets again over them::

    [INFO DRT-0033] M1 shape region query size = 567043.
        Completing 100% with 796564 violations.
    Error: checkConnectivity break, net cfg_addr[0]

The repair stage now changes no wire. A cell on a failing path takes a
slower threshold-voltage flavour for hold, or a faster one for setup, where
the other check keeps 5 ps. The flavours of an ASAP7 cell share one layout,
so every pin stays where it was routed. One swap was enough::

    eco: u_table/g_bank\[2\].u_sram/_211_ AO21x2_ASAP7_75t_SL -> AO21x2_ASAP7_75t_L
    eco pass 1: 1 swaps, setup 10.6 ps, hold 6.4 ps

That path runs from ``tw_data_q[17]`` through an inverter and the BIST
multiplexer into ``wd_in[17]`` of bank 2, whose 50 ps hold time makes it the
shortest margin in the lane.

Extraction drops the router's patches from the database in memory, and the
first repair stage wrote its database after extracting. Sign-off then found
8,388 minimum-area markers on M2 alone. The stage now runs in two sessions:
the first extracts and chooses the swaps, the second makes them on the
routed database as it was read.

Finish
======

Fill with the L cells alone stopped at the first R cell::

    [ERROR DPL-0050] No fillers found for RVTN.

The fill list now holds FILLER and FILLERxp5 in all three flavours, and every
row is filled.

Results
=======

The figures of the first routed database are listed below, at SS for setup
and FF for hold.

==========================  ====================  ====================
Figure                      Global route          Routed, after swap
==========================  ====================  ====================
WNS                         +0.1 ps (estimate)    +10.6 ps (extracted)
Hold                        +3.5 ps (estimate)    +6.4 ps (extracted)
Overflow                    0                     not applicable
Router violations           not applicable        0
Utilization                 55%                   55%
==========================  ====================  ====================

Not checked
===========

The routed repair swaps flavours only, so a miss that needs a new cell
needs a new route of the lane. The SLVT share after the swaps was not
counted here.
