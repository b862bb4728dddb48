=================================
Own sign-off scripts, first runs
=================================

.. sectnum::

Run
===

The project's own scripts (``make checks``, described in the sign-off
scripts document) ran for the first time against real inputs: the lane's
scan-swapped database for utilization, the RTL for the four-state reset
check, and an older routed lane with its whole sign-off run
(``build/signoff/hdec_lane.run1``) for the lane parts of SLVT, IR and scan
shift. Every tool ran on two threads. ``make signoff`` was brought to run
the whole chain from a clean checkout, and the failing cases were run again.

Whole sign-off chain
====================

``make signoff`` stopped at once, because ``signoff-lane`` and
``signoff-top`` depended on targets that did not exist::

    make: *** No rule to make target 'top-final', needed by 'signoff-top'.  Stop.

``lane-final`` is now the lane's GDS and views, and ``top-final`` runs
``top-gds`` in a second make after ``lane-final``, because the top chooses
its lane views when ``mk/top.mk`` is read. The sign-off runs no longer stop
the chain on a FAIL verdict, so the top and the scripts still run, and the
last step fails on the verdicts and the scripts.

A dry run then stopped at the first stage. make runs every recipe line that
holds ``$(MAKE)`` even under ``-n``, and the stage wrapper found no output
and its log folder missing::

    build/hdec_lane/1_synth.v: running
    flow/scripts/run_stage.sh: line 33: build/hdec_lane/logs/1_synth.log: No such file or directory

Under ``-n`` the wrapper is now replaced by its command alone. In a copy of
the checkout with an empty ``build``, ``make -n signoff`` printed the lane
from synthesis to views, the top from synthesis to GDS, both ``signoff run``
lines with ``-j 8`` and every check, ended with status 0 and wrote no file.

Results
=======

The utilization script read the lane's scan-swapped database of the frozen
RTL::

    utilization           51.5%
    FAIL utilization: 51.5% is outside 54% +- 1

Not run
=======

Idle power, flat skew, flat timing, the summed IR drop, the block's SLVT
share and the scan shift through the final netlists were not run on final
inputs, because the top has no final netlist, parasitics or whole sign-off
run yet. The four-state reset check and the failing cases were not run again
after the changes above.
