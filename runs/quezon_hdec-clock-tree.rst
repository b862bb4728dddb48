=============================
quezon_hdec clock tree
=============================

.. sectnum::

Run
===

The clock tree and its repair were built on the top placed with the
REMAP_REGIONS = 24 netlist (32,218 cells, 7,879 flops, 188 clock gates). The
lanes were read as an abstract of a lane placed at its new outline
(130.176 x 96.12 um) in the top's own build folder from the lane's scripts,
because the lane's own hand-off views did not exist yet. That abstract has no
clock tree, so the lane's register latency is the estimate of
``lane_latency_estimate`` (300 ps slow, 180 ps fast), taken from a trial lane
tree. A trial on the lane's own routed database later read 313.7 ps and
192.3 ps. Figures are at the slow corner with placement parasitics. Four
runs decided the design below.

Cause
=====

The stock tree builder left the top's registers spread over 126 ps::

    core_clk registers: 7301, arrival 302.6 to 428.2 ps, mean 373.6 ps

Registers behind the 188 inferred clock gates came about 40 ps after the free
ones (mean 393 to 406 ps against 353 ps), and the builder put the clock gates
on a tree of their own, as it does with macros. With the lane clock pins on
the same net, it also clocked the lanes apart from the top registers. The
lane pins could not be fed from any net of the top's tree, since the lane's
own latency (about 300 ps) is longer than the tree's root arrival allows::

    u_lane0   pin 240.8 ps, target 99.5, lane registers 540.8 against 399.5 (+141.3)

Once the tree was balanced, hold repair stopped::

    [INFO RSZ-0046] Found 5831 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8793 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Of the 5,831 endpoints, 2,821 were scan inputs. The chains had been stitched by
location before the tree existed, so neighbours in a chain sat on different
leaves and every shift step carried the full clock path below the root as hold.

Fix
===

The clock stage now builds the structure that the specification describes
and balances it by script (``flow/quezon_hdec/clock_tree.tcl``):

- The lane and master list SRAM clock pins leave the net before the tree is
  built.
- Two BUFx16f repeaters stand in the channel between the lower lanes and a
  third at the die centre is the root. The builder's own roots hang on it.
- Every leaf net whose registers arrive more than 12 ps ahead of the 97th
  percentile of the tree as built gets a BUFx6f, for up to four rounds.
- The lanes get a branch of their own from the root: one BUFx12f per column
  at the band centre and one at each lane pin. Whichever side is early, the
  top's tree or the lane branch, takes one more buffer after the root until
  the lane registers' mean lies within 10 ps of the top's.
- Each SRAM clock pin gets its own buffer, fed from the tree net that brings
  it closest to the register mean.

A new stage (``clock_repair.tcl``) then reorders every chain so that the
flops of one leaf follow each other, keeping each chain's flops and its last
flop, before repair at both corners.

Results
=======

The figures of the runs are listed below, the last from ``make top``.

==================================  ===============  =================
Figure                              Stock tree       Balanced tree
==================================  ===============  =================
Top register arrival (ps)           302.6 to 428.2   493.2 to 546.2
Top register mean (ps)              373.6            518.0
Lane registers against the top      +8 to +40 ps     +5.8 to +8.1 ps
SRAM clock pins against the top     +18 ps           +2.4 to +3.2 ps
Hold endpoints before repair        5,831            1,989
Hold buffers                        8,793, stopped   4,679
Setup after repair (ps)             not reached      +4.5
Hold after repair (ps)              not reached      -5.2
==================================  ===============  =================

The trunk buffers stand at x = 141.32 um, 9.45 um and 101.52 um up the
channel, and the root at 148.5 um, with outputs at 40.4, 88.9 and 129.7 ps.
The 53 ps of spread and the 518 ps latency are the price of the balance:
about 1,900 delay buffers went into the leaves, and with 5% OCV the long path
below the root costs hold on port inputs and SRAM inputs (50 ps of
fakeram hold). Flat skew across the hierarchy has not been measured: it needs
the lane's routed tree, whose trial spread was 277.5 to 351.0 ps.
