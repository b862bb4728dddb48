=============================
quezon_hdec route
=============================

.. sectnum::

Runs
====

The top was taken from synthesis to GDS twice on the lane's final hand-off
views, on 4 threads with detailed route on 8. The first build used the
netlist of the RTL freeze (32,148 cells) and was finished, streamed and run
through sign-off to find the top's faults. The second build starts from the
synthesis that keeps the RTL's register names (quezon_hdec register names
record), and is the one that the figures below and in the README come
from.

Clock repair
============

The first clock repair stopped in hold repair::

    [INFO RSZ-0046] Found 3009 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8770 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The tree was balanced with clock wires estimated on M5, but the repair stage
read the platform's clock wire estimate (51 ohm/um), under which the long
leaf nets gained up to 150 ps. The worst hold path ran from
``u_lane2/idle`` to ``u_core_regs/idle_in[2]`` at -170 ps, and 147 master
list SRAM data pins missed their 50 ps hold by 100 to 180 ps. The repair
stage now estimates clock wires on M5 as the tree stage does, and the first
build then inserted 4,967 hold buffers and the second 4,171.

Lane input wires
================

Global route left one miss that repair could not reach::

    wire1475/Y (BUFx16f_ASAP7_75t_SL)  42.75 fF  19.06 ps
    u_lane3/req_valid (hdec_lane)                406.74 ps slew  134.87 ps
                                                 -40.37   slack (VIOLATED)

The lane views give their input pins no slew limit, so the resizer saw
nothing wrong with a single 250 um wire from the west edge to the request
pins of the eastern lanes. Global route now repairs with a wire length limit
of 120 um, which put 638 buffers on 476 nets and brought setup to +1.3 ps.

Router
======

An earlier detailed route on 4 threads spent over three hours before its
stubborn-tiles iterations, and one of its markers lay between the 0.096 um
core clock pin and an AHB pin on the next M5 track, which no router can
move. The floorplan now keeps other pins 1 um from the clock pin, and the
router runs on 8 threads and stops after iteration 8.

The first build's router ended with 7 markers after 3 h 17 min. Six were
M3 spacing between a signal wire and VSS::

    violation type: Metal Spacing
        srcs: net:net6427 net:VSS
        bbox = (140.0040, 19.9970) - (140.0220, 20.0110) on Layer M3

Each lay on the M3 bar (0.522 by 0.034 um) of a via stack from an M2 rail
to an M7 strap, which the router takes as fixed. The seventh was a Recheck
marker with no rule. The new route fix stage removes the bottom of each such
stack (its M3 bar and its M2 to M3 and M3 to M4 vias), so that the rail is
fed from the neighbouring straps, and leaves Recheck markers to the
sign-off routing check. On the first build it removed 18 shapes at six
stacks in 85 s and left no marker.

ECO
===

On the first build the routed ECO read setup -0.1 ps and hold -0.6 ps. The
hold miss was a scan hop at the slow corner::

    u_core_regs/bist_fail_in[5]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)  ...
    u_core_regs/u_engine/new_tag[126]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)

A path from QN straight into SI has no gate to swap, and the ECO only
searched the fast corner. It now gathers hold endpoints at both corners and
may swap the launching flop, and the same database then ended at
+2.5 ps hold after one flop went to RVT. Its in-session setup figure after
the swaps read -1317.6 ps, the same kind of wrong figure as the lane's ECO
gave. The cause was not found; sign-off times the applied swaps afresh.
