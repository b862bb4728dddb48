=================================
hdec_lane clock tree
=================================

.. sectnum::

Run
===

The clock tree stage (``make lane-clock-tree``, 8 threads) places the root
clock gate on the first row over the ``core_clk`` pin, takes the four SRAM
clock pins off their net, builds a BUFx4f to BUFx12f tree with the clock
wire estimated on M5, hangs each SRAM on a clock buffer of its own, reads
the constraints again with the tree built, and repairs setup and hold at the
slow and fast corners. It was tried six times on the placed lane of the
netlist with 16 remap regions (20,742 cells) and then run on the netlist
with 24 regions (22,073 cells), whose figures are the last column below.

Cause
=====

The first trial gave each SRAM the register leaf whose buffer stood nearest
its clock pin. On the west stack that buffer was 85 um away, and the report
read::

    worst clock pin slew 269.0 ps at u_table/g_bank[1].u_sram/u_mem/clk

The same trial repaired hold to 15 ps over the 8 ps uncertainty and inserted
3,937 BUFx2 hold buffers, which took the lane from 52% to 57%. Of them,
2,849 ended on a scan input. A typical scan hop at the fast corner reads::

     29.4  189.0 v u_check/u_send_queue/entry[120]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      8.0  196.7   clock uncertainty
    -15.8  180.9   clock reconvergence pessimism
      4.4  185.2   library hold time
             3.9   slack (MET)

Launch and capture sit 29 ps apart with 5% derates on either side of a
190 ps tree, which leaves about 4 ps for a flop that drives the next one
directly. The skew between neighbours in a chain is not the cause: only
252 of 4,096 hops capture more than 12 ps later than they launch.
``-balance_levels`` changed nothing, and ``-no_insertion_delay`` left the
free branch 150 ps ahead of the gated one (1,199 failing data inputs).

Fix
===

Each SRAM gets a BUFx4f beside its clock pin. Its input is the tree net,
among the six ranked best by arrival and distance, that brings the pin
nearest the mean register arrival, tried one by one with the placement
parasitics. The hold margin is 8 ps over the uncertainty, which covers the
4 to 6 ps by which the top reads hold inside a block. Hold repair may use
the kit's HB cells, which the flow bars with the other weak cells: in the
same trial they took 1,329 buffers where BUFx2 took 3,056.

Results
=======

The figures of the first trial, the trial with all three fixes and the run
on the final netlist are listed below, at the slow corner for setup and the
fast corner for hold, with placement parasitics.

==================================  ============  ============  ============
Figure                              First trial   Last trial    Final run
==================================  ============  ============  ============
Hold buffers                        3,937 BUFx2   1,329 HB      1,473 HB
Utilization after repair            57%           55%           55%
WNS after repair                    +1.9 ps       +1.8 ps       -3.9 ps
TNS after repair                    0             0             -12 ps
Worst hold after repair             +13.0 ps      +6.5 ps       +6.8 ps
Worst clock pin slew (slow)         269 ps        80.9 ps       61.7 ps
Register arrival, slow              233-340 ps    233-338 ps    279-352 ps
Port register farthest from mean    35.1 ps       not read      38.2 ps
==================================  ============  ============  ============

The SRAM arrivals in the final run are +3.5, +18.6, +8.7 and +24.0 ps from
the mean of 312.6 ps. The two paths that still fail after the tree run from
``req_hpa[29]`` and ``cpl_ready`` through two HB4xp67 hold buffers into
``skid_head[43]`` and the completion queue's ``count[3]``: the 500 ps host
budget and the 5% derates on a 320 ps tree leave about 320 ps, and each
HB4xp67 that hold needs at the fast corner costs 110 to 130 ps at the slow
one. The global route stage repaired both (WNS +0.1 ps).

Not checked
===========

Clock slew is read at the slow corner here. The ASAP7 limit of 60 ps holds
at the typical corner, which only sign-off reads. The SRAM arrivals rest on
their typical-only Liberty.
