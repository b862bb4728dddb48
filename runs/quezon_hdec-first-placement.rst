==================================
quezon_hdec first placement
==================================

.. sectnum::

Run
===

The top went from its netlist through floorplan, power grid, scan swap,
global placement, scan stitch and detailed placement with setup repair
(``make top``, 4 threads). The lanes are hardened and read as an abstract of
the lane's placed database (``build/hdec_lane/7_detail_place.odb``, before
its clock tree), so every figure that crosses a lane pin is an estimate.
Timing is at the slow corner with ideal clocks, 5% OCV, 10% on the master
list SRAMs and 27 ps of setup uncertainty, and includes the scan flops and
the 164 clock gates. It was run twice.

.. image:: img/quezon_hdec-placed.png

Cause
=====

The first run used a stand-in lane abstract (122.04 um wide). Global
placement ended 1,590 ps short, and setup repair started from this path::

    Startpoint: scan_en (input port clocked by fabric_clk)
    Endpoint: u_xbar/g_port[3].u_port/port_data[36]$_SDFFE_PN0P_
    Path Group: path delay
       14   18.4   26.5   59.4  457.3 v load_slew2038/Y (BUFx16f_ASAP7_75t_R)
       ...
       11   14.5   22.5   42.6 2121.4 v load_slew1724/Y (BUFx12f_ASAP7_75t_R)
                                 -1614.8   slack (VIOLATED)

Two faults met here. ``scan_en`` carries an input delay on both clocks, and
the crossing bound, written from ``fabric_clk`` to ``core_clk``, also took
the port's fabric-clock launch, so 909 ps applied to every scan enable pin
of the core domain. Timing-driven placement then repaired the slew of
``scan_en`` (7,447 flop loads and four lane pins) with a chain of about 40
buffers, where a tree was needed.

After that, ``check_setup`` stopped the detailed placement stage::

    Warning: There are 2 input ports missing set_input_delay.
      core_rst_n
      fabric_rst_n
    Warning: There are 2 unconstrained endpoints.
      u_core_rst_sync/stage[0][0]$_DFF_P_/D
      u_fabric_rst_sync/stage[0][0]$_DFF_P_/D

OpenSTA starts no path at a port without an input delay, so the reset bound
matched nothing in the flow. With the real lane abstract (130.176 um wide),
the floorplan also stopped, because seven M7 pitches per lane step came to
20.032 um, above the 20 um limit.

Fix
===

The crossing bounds now start at the registers of each clock, so ports keep
their own budgets in every mode. Each reset port has an input delay of 0 at
the mean clock arrival, and the reset bound replaces it. The flow SDC gives
``scan_en`` and ``test_mode`` ten core cycles with no hold check, as they
only switch at the 10 ns shift clock, and a fanout limit of 20 turns long
buffer chains into trees. The sign-off shift mode still times them at
10 ns. The M7 pitch is now the smallest whole division of the lane step that
stays within 20 um (eight pitches of 17.536 um).

Results
=======

The figures of the two runs are listed below.

==============================  ==================  ==================
Figure                          First run           Second run
==============================  ==================  ==================
Lane abstract                   stand-in, 122.04 um placed lane, 130.176 um
Die (um)                        265.2 x 286.4       281.5 x 286.4
Global placement WNS            -1,590 ps           +86.9 ps
Global placement TNS            -6,183 ns           0
Detailed placement WNS          not reached         +102.8 ps
Detailed placement TNS          not reached         0
Top cell area after placement   6,183 um2           6,063 um2
Scan chains (flops)             not reached         1,825 x 3, 1,826, 146
==============================  ==================  ==================

The stage itself reported +62.5 ps after repair, and the saved
database read again gives +102.8 ps, which the table lists. The worst path
enters at ``host3_req_valid`` (360 ps budget), crosses the band through two
buffers (244 ps) and meets the lane's ``req_valid`` setup of 174.7 ps in
``u_lane3``. The worst path between the top's own registers starts at
``u_core_rst_sync/q`` and ends on ``u_core_regs/u_engine/tw_data[43]``, with
147 ps to spare.

The top's own logic has 30,395 cells and 7,447 flops, twice the 15,000
cells planned. The crossbar takes 15,684 cells (32 lane and port queues of
309 cells, 8 port units of 668), and the core registers 14,002, of which
4,266 are the extent engine with its SRAM wrappers.

Not checked
===========

Hold was not analysed: the flow loads the slow corner only, and clocks are
ideal. Eight data pins of crossbar queues, all on bit 21 of the word from lane
2, keep slews of up to 341 ps against the 320 ps limit after repair.
Congestion, routing and IR drop were not run.
