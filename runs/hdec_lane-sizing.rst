==========================
hdec_lane remap sizing
==========================

.. sectnum::

Run
===

The lane was synthesized twice from the same RTL with the flow's own
synthesis step (ORFS, slow corner, LVT, RVT and SLVT, inferred clock gates),
once with ``REMAP_REGIONS`` at 16 and once at 24, to set the sizing parameter
nearest the 24,000 cells planned per lane.

Results
=======

The cells of each unit at the two settings are listed below, as Yosys's
hierarchy report counts them with their submodules. The lane total also holds
the lane's own logic and the root clock gate.

==============================  ==========  ==========
Unit                            16 regions  24 regions
==============================  ==========  ==========
``u_config``                    6,465       7,682
``u_remap``                     2,086       3,063
``u_decode``                    4,726       4,710
``u_check`` with its queues     797         797
``u_table`` with four wrappers  1,356       1,356
``u_bist``                      478         478
Lane total                      19,893      22,073
Area with SRAMs (um2)           5,480       5,770
==============================  ==========  ==========

Decision
========

24 regions come nearest the estimate, 1,927 cells under it, and 24 is the
top of the accepted range, so the lane stays under the estimate with the
parameter set. The lane outline grew from 130.176 x 90.72 um to
130.176 x 96.12 um to keep 54% utilization, with the width, and so the top's
lane step, unchanged. The top's own logic at 24 regions is 32,218 cells at
synthesis (register file and engine 11,145, crossbar about 15,700), against
its estimate of 15,000.
