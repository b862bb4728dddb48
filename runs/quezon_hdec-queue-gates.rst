==========================
quezon_hdec queue gates
==========================

.. sectnum::

Why
===

The whole sign-off run of the eleventh top build (commit ``1c538dd``) left
one setup miss in ``func`` at SS::

    setup/func/SS: -0.008038 ns (at least 0), u_lane2/xbar_valid to
      u_xbar/u_queue_gate/u_icg/ENA; 1 of 17061 endpoints miss, by 0.008038 ns in all

One clock gate clocked all 32 crossbar queues. Its enable was the OR of all
four lanes' ``xbar_valid``, every queue's entry and the synchronized reset,
so the path from lane 2's output pin ran across the band through three
buffers and five OR levels, all SLVT, to a gate that is clocked early
because its whole unit hangs behind it (clock pin at 207.5 ps at SS against
the lane's clock pin at 212.4 ps). This is the specification's known risk of
gate enables meeting an early gated clock, and no sizing was left on the
path.

The lane's timing view
======================

Flat timing across the hierarchy read the same path at +11.6 ps, where the
lane's view read -8.0 ps. (The flat timing script's worst path at
``func``/SS, +6.9 ps, is another path.) The gap of 19.6 ps was taken apart
in two sessions on the eleventh build's sign-off netlist and parasitics:

======================================  ==========  ==========  ==========
Figure at SS                            View, top   View, no    Flat
                                        derate      top derate
======================================  ==========  ==========  ==========
Clock pin to ``xbar_valid`` arc (ps)    501.3       477.4       481.5
Arrival at ``u_lane2/xbar_valid`` (ps)  713.8       689.9       693.7
Band path to the gate's ENA (ps)        363.9       363.9       364.3
Slack at ENA (ps)                       -8.0        +15.8       +11.6
======================================  ==========  ==========  ==========

The lane's views are written with the lane's own 5% early and late derates
on every cell and wire inside it, and the top's constraints derated the
lane's cells by 5% once more, so every arc of the view counted the lane's
variation twice: 23.9 ps on this arc (477.4 x 1.05 = 501.3). With the lane
cells' derate at 1.0 the view reads the path 4.2 ps better than flat
timing, 3.8 ps of it in the arc itself; that remainder was not taken apart
further (the view's arc has no input slew index, and flat timing sees the
real slew at the lane's clock pin and the real output net). The same
session read the worst setup at +6.9 ps and the worst hold at SS at
+18.1 ps over the whole top.

The view is right for the lane alone, so the fix is at the top:
``quezon_hdec.common.sdc`` sets the derate of the ``hdec_lane`` cells to 1.0
when the lane is a Liberty cell (flat timing has no such cell), and the
sign-off configuration gives the reason under ``depth_derates``. The check
arcs of the view keep the lane's own derate, since the top derates cell
delays only.

Change
======

``hdec_xbar.sv`` gives each lane's eight queues a gate of their own
(``u_xbar/g_lane[N].u_queue_gate``), enabled by that lane's valid, its own
16 slot valid bits and the synchronized reset, with ``test_mode`` as its
test enable: an OR of 18 inputs beside the lane's output pins, where the one
gate had 69 from across the band. The behaviour at the ports and registers
is unchanged. A review of the change against the requirements and the
specification (design review record, section Crossbar queue gates per lane)
found one fault, in the flow: the ECO stage named the new gates without the
escaped brackets that the database keeps, and would have stopped; the names
are now built from a braced pattern.

The clock tree stage finds unit gates by query, so it took the four queue
gates (24 gates behind each, in place of 96 behind the one gate) with no
change.

Placement strips
================

The first top build of the change (made beside the clean rebuild, on the
same lane) showed a new fault of global placement: 111 cells of the core
registers' access path (the ``acc_rdata`` registers and their AND gates) lay
in the core's 5.3 um strip south of lane 3, up to 27 um east of the last
south pin, with their nets to the band crossing the lane on M7. Global
route's first pass read 10,282 of overflow (4,578 on the eleventh build),
and the stage ended with 662,136 um of wire (458,466) and -1,587 ps of
setup before repair; that build was stopped there. ``global_place.tcl`` now
puts soft blockages over the strips outside the lanes (north, beside the
lanes, and south beyond the south pins): on the same database 3 cells were
left in the south strip beyond the pins and 2 beside the lanes, and the
first pass read 2,117 of overflow with 440,915 um of wire.

Unit gate feeds
===============

That build, with the strips closed, routed and reached the ECO stage, but
its clock tree fed the configuration registers' unit gate at 142.6 ps for a
wanted 187.1 ps, and two queue gates 47 and 64 ps early: the tree step picks
each unit gate's feed from five trials on the free nets, and none came
closer. Global route read hold -69.6 ps at FF on a scan hop from
``u_core_regs/decoder_size[0][0]`` (clocked at 257.4 ps) to
``u_core_regs/first_decoder[15]`` (385.6 ps), and the ECO listed 109 hold
endpoints for up to 8 buffers each; the build was stopped in its hold fix
stage. The tree step now takes the feed that comes closest without being
later than the balance tolerance (12 ps) and makes up the rest with delay
buffers at the gate's clock pin, made by odb like the feed buffers
(``insert_buffer`` there stopped the stage with EST-0104 in the clean
rebuild's first attempt). In the clean rebuild the configuration gate is
clocked at 180.4 ps for 187.1 and the queue gates of lanes 2 and 3 at 247.6
and 242.5 ps for 244.2 and 245.5; those of lanes 0 and 1 came 23.3 and
29.1 ps late (271.5 and 279.3 ps for 248.2 and 250.2), since no trial
fitted, with 4 delay buffers in all.

Result
======

In the clean rebuild at ``6411323`` (the *Clean rebuild* record, second
rebuild) no queue gate enable is among the five worst setup endpoints of the
core clock in the top's sign-off run, which read -12.5 ps (a scan input of
lane 0), then +2.8, +9.8, +16.7 and +17.5 ps, so every queue gate's enable
has at least +17.5 ps at SS, where the one gate of the eleventh build read
-8.0 ps:

=============================  ==================  ==================
Figure                         Eleventh build      Clean rebuild
=============================  ==================  ==================
Queue gate enable, setup, SS   -8.0 ps (one gate)  over +17.5 ps
Worst setup, func, SS          -8.0 ps             -12.5 ps (scan_in)
Worst hold, FF                 +0.8 ps             +3.7 ps
Top power at peak              91.25 mW            91.43 mW
=============================  ==================  ==================

The function checks of the change passed in that run (bench 16 of 16,
coverage, mutants, gatesim 24 of 24). The idle power of the top's own logic
is given in the README from ``make checks`` on the same build.

Not checked: the queue gates' enable slack was not read path by path, only
bounded by the report's fifth worst path.
