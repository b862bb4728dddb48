==================================
Own sign-off scripts, routed top
==================================

.. sectnum::

Run
===

The project's own scripts ran on the routed lane and the routed top, each
as its ``make checks`` target, against the lane's recorded whole run
(``build/signoff/hdec_lane``) and the top's whole run at commit
``48ac5d9``. Each tool ran on two threads. The top's scan shift was also run
once on the top's globally routed netlist, where it passed in 18 min 45 s.

Results
=======

The results of each script are listed below.

=================  =======  ==================================================================
Script             Verdict  Figure
=================  =======  ==================================================================
scan_shift         PASS     4 lane chains alone, then all 21 chains of the top with four lanes
slvt               PASS     18.4% of 139,759 cells (lane 17.6%, top 20.2%)
reset_x            PASS     20 control outputs known for 600 core cycles after reset
utilization        FAIL     51.5% at freeze against 54% +- 1 (listed)
ir_sum             FAIL     VDD 3.410%, VSS 4.364% at 1.25 times peak (listed)
idle_power         FAIL     whole block 23.0%, top's own logic 53.8%, lane 7.7% (listed)
flat_timing        FAIL     no valid figure, see below (listed)
skew               FAIL     no valid figure, see below (listed)
=================  =======  ==================================================================

Flat parasitics
===============

The first flat runs gave setup -24.9 ps and hold -48.8 ps at FF, and a
skew of 139.1 ps at SS, with one clock leaf buffer at 125 ps. The log showed
why::

    Found 105229 unannotated drivers.
    Found 23157 partially unannotated drivers.
    Warning 1650: build/signoff/quezon_hdec/parasitics/FF.spef line 826774, net u_bridge/_289_ not found.

Most nets of both levels were timed without their wires. The sign-off SPEF
divides paths with ``|`` and keeps the slashes inside flat names, and
reading the netlists under that divider as well did not change the count.
The loader now stops with FAIL when any driver has no parasitics, so that
neither script reports a figure from a partly annotated design. Its case
with a short clock period (``checks-cases-final``) therefore fails with the
annotation message, not with negative slack, until the names are matched.

Not run
=======

``make checks`` was not run as one target on these inputs; each script ran
on its own as listed. The failing cases of section 5 of the sign-off
scripts document were run at the start of the work (all six failed as they
should) and not again after the loader change.
