=================================
hdec_lane outline
=================================

.. sectnum::

Why
===

The frozen RTL fills 51.5% of the lane core at freeze (RTL freeze record),
against the specification's 54% within one point. The run below tried the
outline that the frozen netlist calls for, rebuilt the lane on it, and rebuilt
the top on the new lane as far as global route. The change was not kept: the
lane signed off, but the top's global route on it missed setup by 380 to
540 ps, where the tenth top build's global route read -74.5 ps. The outline
on the main line stays 130.176 x 96.12 um.

Change
======

The run was made from commit ``ac2c99e`` with two changes, which are not in
the repository:

- the lane's ``die_height`` from 96.12 to 91.8 um (``flow/hdec_lane/settings.tcl``);
  the width, 130.176 um, fixes the top's lane step and stayed, and the core,
  127.98 x 89.64 um, holds 166 rail pairs of 0.54 um and the two SRAM stacks
  (84.48 um with their gap) with 5.16 um of rows below them;
- the lane's detailed route on 11 threads (8 before), with the other stages
  at 8.

The top was built twice on the new lane: once with the flow unchanged, which
puts the band 4.32 um lower on a die of 285.120 x 288.600 um, and once with
``edge_margin_y`` at 11.82 um, which keeps the band, its grid and the die
(285.120 x 297.240 um) where the tenth top build had them.

Lane
====

The utilization script on the scan-swapped database reads::

    cells                3345.1
    taps                   34.5
    SRAMs (4)            2809.0
    core                11472.1
    utilization           53.9%
    PASS utilization: 53.9% (54% +- 1)

and 57.3% on the finished database, with the repair's buffers.

===========================  ================================================
Stage                        Result
===========================  ================================================
Synthesis                    22,069 cells, the same netlist as the frozen one
                             apart from source paths in its attributes
Clock tree                   worst clock pin slew 61.7 ps at an SRAM clock pin
Global route                 no overflow; setup +0.9 ps, hold +6.8 ps on
                             estimated parasitics (old outline: -7.6 and +8.0)
Detailed route               0 violations after 8 iterations (8,894, 1,102,
                             779, 49, 18, 3, 3, 0), 1 h 15 min on 11 threads
                             (old outline: 1 h 39 min on 8)
ECO                          11 flavour swaps; setup +21.6 ps, hold +4.9 ps
===========================  ================================================

The lane's whole sign-off run, made with ``--record`` after a first whole run
had failed only the record check on the new die and core areas (11,950 and
11,472 um2 against 12,512.5 and 12,025 recorded), ends in SIGNOFF PASS with
27 checks passed: setup +29.1 ps at SS, hold +6.1 ps at FF, 18.645 mW, IR
drop 0.473% (VDD) and 0.451% (VSS) against 0.6%, 144,841 um of signal wire,
0 DRC markers, clock skew 61.2 ps and latency 282.9 ps at SS. Its IR run was
fed at the corrected points of the lane IR feed commit.

.. image:: img/hdec_lane-outline-routed.png

Top on the new lane
===================

Both top builds placed and built their clock trees as the tenth build did,
and both failed at global route:

===================================  ==============  ==============  ==============
Figure                               Tenth build     Band 4.32 um    Band where the
                                                     lower           tenth had it
===================================  ==============  ==============  ==============
Die (um)                             285.120 x       285.120 x       285.120 x
                                     297.240         288.600         297.240
Clock repair, setup (ps)             -44.8           -59.8           -50.1
First-pass overflow                  22,889          24,324          not read
Overflow iterations                  19              27              29
Wire after the first route (um)      462,797         530,111         554,567
Setup after the first route (ps)     -103.3          -1,273.7        -1,316.7
Setup at the end of the stage (ps)   -74.5           -541.7          -379.8
Setup TNS at the end (ns)            -0.72           -17.37          -24.92
===================================  ==============  ==============  ==============

The first-pass overflow was read in sessions of their own from each build's
clock repair database (``global_route -congestion_iterations 0
-allow_congestion``): an overflow of 24,324 with the band 4.32 um lower and
22,889 on the tenth build, 90% of it inside the band on both and most of it
horizontal on M4 (18,442 and 18,528), with up to 70 tracks over in one GCell
on both. The overflow iterations then
took some nets round the lanes through the die's margins. The worst path
after the first route ran from ``host3_req_hpa[45]`` into lane 3 through one
net of 675 um, from the band's south strip west along the band's edge, down
the die's west margin, east under lanes 2 and 3, up the east margin and back
along the band's edge to the pin::

    place6120/Y (BUFx2_ASAP7_75t_L)        113.1 fF   304.4 ps slew
    u_lane3/req_hpa[45] (hdec_lane)      3794.0 ps slew  1272.5 ps wire
    slack (VIOLATED)                    -1273.7

Repair then buffered such nets along their detours, and host requests into
lanes 1 and 3 and the lane scan outputs stayed 120 to 540 ps short. The band
with the tenth build's geometry failed the same way, so the band's position
on the die is not the cause. The tenth build's band had as much first-pass
overflow and came through its iterations without such detours; the band's
M4 congestion leaves global route's outcome to chance, and the shorter lane
only changed the draw.

A third session on the clock repair database of the build with the band
4.32 um lower closed the die's margins round the lanes to routing on M2 to
M7 (north of the upper lanes, beside the lanes outside the band, and along
the south edge outside the span of its ports, x = 75 to 168 um) and routed
with ``-allow_congestion``. After all 50 overflow iterations an overflow of
22,748 remained and setup read -1,434.3 ps (``idle_in[2]`` of the
configuration registers)::

    Total          3458760        725013           20.96%            16 / 17 / 22748
    [WARNING GRT-0115] Global routing finished with congestion.

So the band of that placement does not route inside itself: its M4 demand
has to come down, by a lower density in the band or a different spread of
the master list SRAMs' neighbours, before the margins can be closed.

Decision
========

The outline change was not kept, and the lane utilization stays open in
``signoff/pending`` at 51.5%. A top built on the 91.8 um lane needs the band's
horizontal demand on M4 lowered before the outline can change; closing the
margins alone leaves the overflow in place, as above.
The lane IR feed points, found wrong while the top's power stage was read for
this run, were corrected on the main line (lane IR feed commit).

Later
=====

The reading above, that the band's M4 demand beside the master list SRAMs
caused the overflow, was wrong. A later look at the same congestion reports
GCell by GCell put 86% of the first-pass overflow of both builds in the one
row of GCells at the upper lanes' pin edge, filled by nets that feed all four
lanes from drivers that global placement had put in the channel between the
upper lanes. With that channel closed, the top routed on the 91.8 um lane and
the outline was changed (quezon_hdec upper channel record).
