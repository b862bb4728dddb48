=============================
quezon_hdec unit gates
=============================

.. sectnum::

Run
===

The seventh build of the top, from synthesis to GDS, with the RTL of commit
``45366d8`` (unit gates over the configuration registers and the crossbar
queues, listed in the RTL freeze record), the tree of commit ``c2789ce`` and
the global route of commit ``d14cea5``, on the lane's final views. Stages ran
on 4 threads, detailed route on 12. It answered two misses of the sixth build,
the idle power of the top's own logic (20.2%) and the flat setup at host 1
inputs into lane 1 (-49.7 ps), and failed sign-off on three checks that the
sixth build passes. Its RTL, tree, SDC and global route changes were taken
out again, and the sixth build stays the top's result.

Causes and changes
==================

In the sixth build's idle run, 0.82 of the top's 1.802 mW was the tree that
reaches its 277 clock gates and the gates' own clock pins. Of these gates,
135 sat on the configuration registers and 96 on the crossbar queues, which
change only on a register access and on a push or pop. Each unit now has one
gate ahead of its own gates (RTL freeze record, changes after freeze), so the
tree behind it stops between accesses and while the crossbar is empty.

The tree builder timed each unit gate by the tree behind it and delayed the
rest of the block to meet it: on the first tree of this build the free
registers' mean came to 683 ps at SS (84 delay buffers). The tree step now
takes out every builder delay buffer, feeds each unit gate from the root net
or a later free net, delays the free registers together by a chain of
BUFx6f at the top of the builder's tree, and leaves the registers right
behind a unit gate to the leaf balance. Each trial ran the tree stage alone
on this build's placed database.

==========================================  ==================================
Trial                                       Registers at SS (tree stage)
==========================================  ==================================
Builder's tree, gate-only delays out        458 to 739 ps, free mean 683 ps
All builder delays out, unit gates fed      337 to 739 ps before balance
Unit gate and its gates balanced together   529 to 613 ps (configuration
                                            registers overshot to 585-613)
Unit gates left to the leaf balance         467 to 567 ps (kept)
Gate-only leaf buffers fed earlier          balance target rose to 560 ps,
                                            gate rounds ran out (dropped)
==========================================  ==================================

The flat timing's miss at host 1 inputs counts their budget from a register
inside a lane, timed late through the lane's tree, where the sign-off counts
it from the top's registers. The flow SDC now asks 430 ps of the host
inputs, 70 ps over the budget, so that repair works on these paths.

After its full route, global route moved a scan hop in the configuration
registers from the repaired +10 ps to -23.3 ps at FF, its capture leaf 40 ps
of wire away behind a different gate. Hold is now repaired once more after
that route (40 hold buffers) and routed again. The first routed database,
without this step, reached -14.4 ps after the ECO.

Flow results
============

The stage results are listed below. Setup figures of the flow are against
the flow SDC, 70 ps tighter than the budget on host inputs.

===========================  ================================================
Stage                        Result
===========================  ================================================
Synthesis                    top's own logic 26,105 cells, 7,831 flops, 283
                             clock gates
Detailed placement           setup +19.6 ps (ideal clocks)
Clock tree                   87 builder delay buffers out; unit gates at
                             147.2 and 199.1 ps, five free-tree delays; top
                             registers 466.7 to 566.8 ps at SS (mean 538.7),
                             lanes -9.4 to -10.1 ps and SRAMs -3.4 and +1.6
                             ps against it
Clock repair                 setup -68.7 ps (flow SDC), hold +7.8 ps
Global route                 no overflow; setup -84.9 ps (flow SDC), hold
                             -7.5 ps after the third route
Detailed route               0 markers, 15 min 39 s on 12 threads
Route fix                    nothing to do
ECO                          routed setup -42.2 ps (flow SDC), hold -10.4 ps;
                             11 flavour swaps, then hold -2.15 ps (a scan hop
                             into u_core_regs/region_tags[15][14])
===========================  ================================================

Whole run
=========

The routed top of this build is drawn below.

.. image:: img/quezon_hdec-unit-gates-routed.png

``signoff run signoff/quezon_hdec.toml -j 12 --record``, started at commit
``d14cea5``, failed on three checks, all at registers of one corner of the
configuration registers that sit far from the other registers of their
gates:

==============  =========================================================
Check           Result
==============  =========================================================
slack           hold -2.1 ps at FF in func and shift, one scan hop
                (``u_core_regs/region_tags[9][18]`` QN to
                ``region_tags[15][14]`` SI); setup +13.4 ps at SS
electrical      6 pins over 320 ps of slew at SS, worst 402.5 ps at
                ``u_core_regs/region_host_mask[8][13]`` SI, driven by
                ``region_tags[15][17]`` QN
clocks          TT clock slew 98.3 ps against 60 ps on 3 of 7,831 pins,
                worst ``u_core_regs/region_tags[15][17]``
power           91.88 mW at peak (92.54 mW on the sixth build)
drc             376 M4.W.3 in the lanes' SRAM footprints (the ``tool:``
                row, open as before); IR drop 1.49% at peak
==============  =========================================================

Every other check passed, bench, gatesim, coverage, mutants (30 of 30 and 18
of 20), equivalence, LVS, IR drop and routing among them. The clock slew
miss is a builder net inside a gated branch with 40 ps of wire (121 ps of
slew at SS), which the leaf split does not reach since it drives buffers.
The run's ``--record`` rewrote ``runs/signoff.csv``; the file was put back
to the sixth build's figures.

Own scripts
===========

The project's scripts ran on that run's folder, those not listed were not run:

=================  =======  ==================================================================
Script             Verdict  Figure
=================  =======  ==================================================================
idle_power         FAIL     top's own logic 18.6% (1.533 of 8.256 mW), from a power run over
                            the idle window beside one over the peak window
flat_timing        FAIL     func/SS setup -16.9 ps (``scan_in[10]`` into lane 2); the host 1
                            inputs that missed by 49.7 ps now meet; func/FF hold -2.1 ps
                            (the scan hop above); shift and TT were not run
scan_shift         PASS     4 lane chains alone, then all 21 chains of the top
slvt               PASS     18.6% of 134,140 cells (top 21.4%)
=================  =======  ==================================================================

Per instance, the top's idle power read as below.

==========================================  ===========  ===========
Part                                        Sixth build  This build
==========================================  ===========  ===========
Builder's tree ahead of the gates           1.075 mW     0.519 mW
Leaf delays                                 0.009 mW     0.386 mW
Root, trunk, feeds, alignment, free chain   0.190 mW     0.227 mW
Registers                                   0.249 mW     0.212 mW
Clock gates                                 0.149 mW     0.036 mW
Other cells                                 0.123 mW     0.148 mW
==========================================  ===========  ===========

Before and after
================

The figures of the last two builds are compared below.

=========================  ==============  ==============
Figure                     Sixth build     This build
=========================  ==============  ==============
Setup at sign-off (ps)     +4.6            +13.4
Hold at sign-off (ps)      +1.8            -2.1
TT clock slew (ps)         41.2            98.3
Pins over 320 ps slew      0               6
Flat setup, func/SS (ps)   -49.7           -16.9
Top's own idle             20.2%           18.6%
Peak power (mW)            92.54           91.88
=========================  ==============  ==============

Outcome
=======

The unit gates took 0.56 mW out of the tree ahead of the gates and 0.11 mW
out of the gates, but the free registers, which the builder no longer
delayed, then took 0.38 mW of leaf delays that never stop, so the top's own
idle share fell only to 18.6%. With three new sign-off misses the build was
not kept. A next attempt needs the free registers brought up by the chain
alone, with the builder tree's other gates clocked earlier than the free
leaves beside them, and the configuration registers placed with their gates.
The flow SDC's host margin, which closed the host 1 inputs in the flat
timing, went out with the rest, since it needs a build of its own.
