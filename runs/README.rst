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
   * - quezon_hdec-register-names
     - quezon_hdec
     - 7feedbc
     - synthesis to global route, RTL comparison on the scan-swapped database
     - +3.2 (estimated parasitics)
     - 0
     - +10.1 (FF, estimated)
     - 0
     - \-
     - 30,735 (top cells at synthesis)
   * - quezon_hdec-route, first build (netlist of the freeze)
     - quezon_hdec
     - d35bde3
     - routed, route fix, ECO, GDS, whole run stopped before its end
     - -0.1 (flow), met at sign-off
     - 0
     - -0.6 (SS, sign-off), +2.5 after the new ECO
     - 0
     - 7 router markers, 0 after the route fix
     - 83,286 (core)
   * - quezon_hdec-route, second build
     - quezon_hdec
     - 48ac5d9
     - routed, route fix, ECO, GDS, whole sign-off run
     - -1.4 (one scan output in func)
     - -0.001
     - +3.5 (SS and FF)
     - 0
     - 21,795 (sign-off DRC)
     - 83,286 (core)
   * - checks-routed
     - both
     - 48ac5d9
     - the project's own scripts on the routed levels
     - \-
     - \-
     - \-
     - \-
     - \-
     - SLVT 18.4% of the block
   * - quezon_hdec-band-grid
     - quezon_hdec
     - 5f3c90f (run at 6a68f2c)
     - routed, route fix, ECO, GDS, whole sign-off run
     - +18.5
     - 0
     - +2.4 (FF)
     - 0
     - 0 router markers; 212 M4.W.3 (sign-off DRC, tool row)
     - 81,426 (core)
   * - checks-band-grid
     - both
     - 6a68f2c
     - the project's own scripts on the third top build
     - -22.4 (flat, func SS)
     - \-
     - -6.2 (flat, FF)
     - \-
     - \-
     - skew 75.3 ps at SS; SLVT 18.8% of the block
   * - quezon_hdec-clock-gating (fourth build)
     - quezon_hdec
     - 35c2dcb (run at 3afad65)
     - routed, route fix, ECO, GDS, whole sign-off run
     - +6.2
     - 0
     - +3.0 (FF)
     - 0
     - 0 router markers; 384 M4.W.3 (sign-off DRC, tool row)
     - 82,185 (core)
   * - quezon_hdec-gate-tree (fifth build)
     - quezon_hdec
     - d1162c0 (run at ffc6785)
     - routed, route fix, ECO, GDS, whole sign-off run, own scripts
     - +5.3 (flat -53.6)
     - 0
     - +4.4 (FF; flat +4.4)
     - 0
     - 0 router markers; M4.W.3 (sign-off DRC, tool row)
     - 82,185 (core)
   * - quezon_hdec-idle-tree (sixth build)
     - quezon_hdec
     - d284836 (runs at d284836 and fef71ed)
     - routed, route fix, ECO, GDS, two whole sign-off runs, own scripts
     - +4.6 (flat -49.7)
     - 0
     - +1.8 (FF; flat +1.8)
     - 0
     - 0 router markers; 384 M4.W.3 (sign-off DRC, tool row)
     - 82,185 (core)
   * - quezon_hdec-unit-gates (seventh build, not kept)
     - quezon_hdec
     - d14cea5
     - routed, route fix, ECO, GDS, whole sign-off run (FAIL), own scripts
     - +13.4 (flat -16.9)
     - 0
     - -2.1 (FF; flat -2.1)
     - 0
     - 0 router markers; 376 M4.W.3 (sign-off DRC, tool row)
     - 82,185 (core)
   * - quezon_hdec-input-margin (eighth build)
     - quezon_hdec
     - 1a9cdf7
     - routed, route fix, ECO, hold fix, GDS, whole sign-off run, own scripts
     - +3.8 (flat -19.3)
     - 0
     - +2.1 (FF; flat +2.1)
     - 0
     - 0 router markers; 392 M4.W.3 (sign-off DRC, tool row)
     - 82,185 (core)
   * - quezon_hdec-split-trees (ninth build, not kept)
     - quezon_hdec
     - branch unit-trees
     - routed, route fix, ECO, GDS without hold fix, power runs
     - -81.6 (flow SDC; -11.6 against the budget)
     - \-
     - -1.8 (FF, flow)
     - 0
     - 0 router markers
     - 82,185 (core)
   * - quezon_hdec-leakage (tenth build)
     - quezon_hdec
     - fb233cb
     - routed, route fix, ECO, hold fix, GDS, whole sign-off run, own scripts
     - +4.5 (flat +1.8)
     - 0
     - +5.8 (FF; flat +5.8)
     - 0
     - 0 router markers; 368 M4.W.3 (sign-off DRC, tool row)
     - 82,185 (core)
   * - hdec_lane-outline (lane 91.8 um high, not kept)
     - hdec_lane
     - ac2c99e with the outline changed
     - routed, ECO, GDS, views, whole sign-off run (PASS)
     - +29.1
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 11,472 (core)
   * - hdec_lane-outline (top on that lane, band 4.32 um lower, not kept)
     - quezon_hdec
     - ac2c99e with the outline changed
     - global route
     - -541.7 (estimated parasitics)
     - -17.37
     - -15.2 (estimated)
     - 0
     - \-
     - 79,826 (core)
   * - hdec_lane-outline (top on that lane, band as on the tenth build, not kept)
     - quezon_hdec
     - ac2c99e with the outline changed
     - global route
     - -379.8 (estimated parasitics)
     - -24.92
     - +2.5 (estimated)
     - 0
     - \-
     - 82,185 (core)
   * - hdec_lane-ir-feed (lane whole run with the corrected feed points)
     - hdec_lane
     - e2dea91
     - whole sign-off run (PASS)
     - +23.0
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 12,025 (core)
   * - hdec_lane-ir-feed (top whole run on the tenth build, made again)
     - quezon_hdec
     - e2dea91
     - whole sign-off run (OPEN: drc tool row), IR sum
     - +4.5
     - 0
     - +5.8 (FF)
     - 0
     - 368 M4.W.3 (sign-off DRC, tool row)
     - 82,185 (core)
   * - quezon_hdec-upper-channel (lane whole run on the 91.8 um lane)
     - hdec_lane
     - 0afdd12
     - whole sign-off run (PASS)
     - +29.1
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 11,472 (core)
   * - quezon_hdec-upper-channel (eleventh build, first finished database, not kept)
     - quezon_hdec
     - 54987b1
     - routed, route fix, ECO, hold fix, GDS, whole sign-off run (FAIL: slack, electrical; stopped in DRC)
     - -8.0
     - -0.008
     - not read
     - 0
     - 0 router markers
     - 79,758 (core)
   * - quezon_hdec-upper-channel (eleventh build)
     - quezon_hdec
     - 1c538dd
     - routed, route fix, ECO, hold and slew fix, GDS, whole sign-off runs, own scripts
     - -8.0 (flat +6.9)
     - -0.008
     - +0.8 (FF; flat +0.8)
     - 0
     - 0 router markers; 320 M4.W.3 (sign-off DRC, tool row)
     - 79,758 (core)
   * - quezon_hdec-queue-gates (first top build of the per-lane queue gates, stopped in hold fix)
     - quezon_hdec
     - 3320742
     - ECO
     - see record
     - see record
     - -69.6 (FF, global route)
     - 10,282 first pass, then 2,117 with the strips closed
     - \-
     - 79,758 (core)
   * - clean-rebuild (first rebuild, lane)
     - hdec_lane
     - 2340e96
     - whole sign-off run (PASS), release run (PASS)
     - +29.1
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 11,950 (die)
   * - clean-rebuild (first rebuild, top; cut off in its whole run)
     - quezon_hdec
     - ead7a7b
     - GDS, whole sign-off run without drc, mutants and record (FAIL: crossings, slack)
     - -84.3
     - see record
     - +2.8 (FF)
     - not read
     - not reached
     - 82,286 (die)
   * - clean-rebuild (second rebuild, lane)
     - hdec_lane
     - 6411323
     - whole sign-off run (PASS)
     - +29.1
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 11,950 (die)
   * - clean-rebuild (second rebuild, top)
     - quezon_hdec
     - 6411323
     - GDS, whole sign-off run (FAIL: slack; open: drc), own scripts
     - -12.5 (flat -15.3)
     - -0.013
     - +3.7 (FF; flat -28.7)
     - 0
     - 0 router markers; 312 M4.W.3 (sign-off DRC, tool row)
     - 82,286 (die)
   * - quezon_hdec-route-clock (feed reach build, incremental from the floorplan)
     - quezon_hdec
     - 011dfda without its global route steps
     - GDS, sign-off slack and clocks, skew and flat timing
     - +30.3 (flat -11.6)
     - 0
     - -30.4 (FF)
     - not read
     - not run
     - 82,286 (die)
   * - quezon_hdec-route-clock (route-clock build, incremental from global route)
     - quezon_hdec
     - 011dfda
     - GDS, sign-off slack and clocks, skew and flat timing
     - +28.3 (flat -4.9)
     - 0
     - +5.4 (FF)
     - not read
     - not run
     - 82,286 (die)
   * - quezon_hdec-route-clock (lane pin transition limit, from the floorplan)
     - quezon_hdec
     - uncommitted change on 011dfda
     - global placement, stopped at the channel guard
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - quezon_hdec-route-clock (root net feeds, clock tree stage only)
     - quezon_hdec
     - uncommitted change on 7115c93
     - clock tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - clean-rebuild (third rebuild, lane)
     - hdec_lane
     - e264f19
     - whole sign-off run (PASS)
     - +29.1
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 11,950 (die)
   * - clean-rebuild (third rebuild, top)
     - quezon_hdec
     - d06e9dd
     - GDS, whole sign-off run (OPEN: drc), own scripts (idle power fails)
     - +27.8 (flat +5.7)
     - 0
     - +2.9 (FF; flat +2.9)
     - 0
     - 0 router markers; 320 M4.W.3 (sign-off DRC, tool row)
     - 82,286 (die)
   * - clean-rebuild (fourth rebuild, lane)
     - hdec_lane
     - c405b86
     - whole sign-off run (PASS)
     - +29.1
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 11,950 (die)
   * - clean-rebuild (fourth rebuild, top)
     - quezon_hdec
     - c405b86
     - GDS, whole sign-off run (OPEN: drc), own scripts (idle power fails)
     - +25.7 (flat +30.4)
     - 0
     - +4.3 (FF; flat +4.3)
     - 0
     - 0 router markers; 420 M4.W.3 (sign-off DRC, tool row)
     - 82,286 (die)
