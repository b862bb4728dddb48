==============
Runs
==============

.. sectnum::

Table of runs
=============

Each run that decided something is listed below, newest last, with a record
of its own in this folder. WNS and TNS are at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 27 ps setup uncertainty; hold is the worst hold slack
at the fast corner. A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - hdec_lane-first-synthesis
     - hdec_lane
     - cac23ae
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,995 (cells)
   * - hdec_lane-first-placement
     - hdec_lane
     - cac23ae
     - detailed placement
     - +69.4 (ideal clocks)
     - 0
     - -9.8 (FF, ideal clocks)
     - \-
     - \-
     - 11,334 (core)
   * - quezon_hdec-first-placement
     - quezon_hdec
     - 28e1861
     - detailed placement
     - +102.8 (ideal clocks)
     - 0
     - not run
     - \-
     - \-
     - 6,063 (top cells)
   * - hdec_lane-clock-tree
     - hdec_lane
     - 0651161
     - global route
     - +0.1 (estimated parasitics)
     - 0
     - +3.5 (FF)
     - see record
     - \-
     - 12,028 (core)
   * - quezon_hdec-clock-tree
     - quezon_hdec
     - 88c1004
     - clock repair
     - +4.5
     - see record
     - -5.2 (FF)
     - \-
     - \-
     - see record
   * - quezon_hdec-lane-grid
     - quezon_hdec
     - 88c1004
     - floorplan (DRT-0073 on lane pins)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 83,987 (die)
   * - hdec_lane-route
     - hdec_lane
     - 015588f
     - finished, GDS, views, whole sign-off run
     - +23.0
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 12,025 (core)
   * - quezon_hdec global route (no record of its own; figures in signoff/pending)
     - quezon_hdec
     - 015588f
     - global route on the lane abstract
     - -56.5 (estimated parasitics)
     - -0.11
     - +9.8 (FF)
     - 0
     - \-
     - 83,286 (core)
   * - rtl-freeze
     - both
     - 78085fa
     - synthesis and scan swap
     - \-
     - \-
     - \-
     - \-
     - \-
     - lane utilization 51.5%
