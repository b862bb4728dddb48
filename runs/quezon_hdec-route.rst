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

Second build
============

The second build placed 30,735 synthesized cells and reached global route
with setup +3.2 ps, hold +10.1 ps and no overflow. Its router ended after
3 h 10 min with 4 markers, all on VSS via stacks of the same kind, and the
route fix removed 12 shapes at four stacks. The routed ECO read setup
-2.1 ps and hold +3.5 ps and made one flavour swap (setup +5.6 ps on the
flow's extraction).

The detailed route itself ran with the earlier ``detail_route.tcl``, which
ended with an error on its 4 markers after saving the database. The script
that replaced it differs only in leaving the markers to the route fix
stage, so the stage's stamp was written by hand for the new script and the
later stages ran from ``make top-gds``.

The whole sign-off run (``signoff run signoff/quezon_hdec.toml -j 8
--record``) gave the following results.

==============  =========================================================
Check           Result
==============  =========================================================
slack           setup and hold met in both modes at SS and FF, except
                one output setup in func at SS: -1.4 ps from
                ``u_lane1/scan_out[3]`` to the port ``scan_out[7]``
ir              VDD 2.263%, VSS 3.045% against 1.8%
clocks          TT slew 109.8 ps against 60 ps at one register clock pin
electrical      four pins over the 320 ps slew limit at SS
drc             21,581 V6.S.1-2-3, 212 M4.W.3 and 2 M5.W.3 markers
gatesim         failed from seed 2 on the final netlist (see below)
routing, lvs    passed
==============  =========================================================

The run ended in SIGNOFF FAIL with 22 checks passed. Routing, slack and
electrical count as failed, not open, because the pending list that the
run read still named routing and did not yet name the two misses. The
first V6 marker lies at (95.95, 114.75) in the band. The M2 to M7 supply
stacks are drawn with V6 arrays at 66 nm (``via6_7_544_36_1_8_66_66``)
because their ``add_pdn_connect`` has no ``-cut_pitch``, which is the
likely source; the markers were not yet read one by one.

Gatesim failed on every run of the final netlist from seed 2::

    BENCH FAIL idle at 6.000 ns, core cycle 7: AHB slave not in its reset state during fabric reset (hreadyout 1, hresp 1)

The bench counted the fabric clock's rise at time 0 as the first reset
edge and expected the slave's reset state at the fourth. The slave's
response register is not reset directly: it leaves any state within two
edges once the synchronized reset acts, which is two edges after the reset
falls. Where the random start left the netlist's clock tree high, the rise
at time 0 was no edge to the registers, and the check came one edge early.
The bench now counts from the second rise, and gatesim alone with it
(``signoff run --only gatesim``, run ``quezon_hdec.gatesim2``) passed 24 of
24.

The power check, read before the IR run, gave each master list SRAM
(``fakeram_256x128``) 3.09 mW from its Liberty (2.96 mW internal, 0.13 mW
leakage), to which the configuration adds 1.41 mW, so each counts 4.5 mW.
Each lane counts with the 18.66 mW of its own run.
