=================================
hdec_lane first placement
=================================

.. sectnum::

Run
===

The lane went from its netlist through floorplan, power grid, scan swap,
global placement, scan stitch and detailed placement with setup repair
(``make lane-detail-place``, 8 threads). Timing is at the slow corner with
ideal clocks, 5% OCV, 10% on the SRAMs and 27 ps of setup uncertainty, and
includes the scan flops and the 41 clock gates. It was run twice.

.. image:: img/hdec_lane-placed.png

Cause
=====

In the first run, global placement ended 956 ps short::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_decode/w1_window[27]$_DFFE_PP_
       15   44.8  560.3 v load_slew311/Y (BUFx16f_ASAP7_75t_R)
       16   43.3  603.6 v load_slew310/Y (BUFx16f_ASAP7_75t_R)
       ...
       12   36.6 1785.6 v load_slew269/Y (BUFx6f_ASAP7_75t_L)
             1.2 1786.8 v u_decode/w1_window[27]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
                 -956.5   slack (VIOLATED)

Timing-driven placement had repaired the slew of ``scan_en``, whose 3,874
loads cover the whole lane, with a chain of 30 buffers. The flow SDC leaves
``scan_en`` free so that shift paths are timed, and with 500 ps of input
delay it asked for a 909 ps tree that no mode needs, because ``scan_en``
only switches with the clocks at the 10 ns shift period.

With ``scan_en`` set aside, the worst path of that run was 53 ps short: from
``cfg_addr_q[5]`` through the decoder select of ``dec_limit`` and
``dec_base``, the subtraction of the old base and the addition of the new
one, into ``u_config/dec_limit[23]``. These are two 25-bit carry chains
behind an 8-way multiplexer in one cycle.

Fix
===

The flow SDC gives the paths from ``scan_en`` eleven core cycles (10 ns)
with the same-edge hold check. The sign-off shift mode times them at 10 ns
as before. A fanout limit of 20 in the flow turns long buffer chains into
trees. Between the two runs the lane RTL also changed (the second netlist of
the record hdec_lane-first-synthesis), and the configuration path above came
out with 89 ps to spare.

Results
=======

The figures of the two runs are listed below.

=========================  ============  ============
Figure                     First run     Second run
=========================  ============  ============
Global placement WNS       -956.5 ps     +62.9 ps
Global placement TNS       -1,117 ns     0
Detailed placement WNS     not reached   +54.7 ps
Detailed placement TNS     not reached   0
Hold at FF, ideal clocks   not reached   -9.8 ps
SLVT share of cells        16.1% (global) 18.4%
Utilization                53.3%         54.3%
=========================  ============  ============

The worst path after detailed placement starts at
``u_config/block_size[3]``, selects the block index in ``u_decode`` through
a chain of five AO221 gates, forms the bank enable in ``u_table`` and ends
on ``ce_in`` of ``u_table/g_bank[1].u_sram/u_mem``, 54.7 ps ahead of the
SRAM's 50 ps setup. Setup repair found nothing to do.

Not checked
===========

Hold is left for the clock tree stage, where real latencies exist. The
SRAMs' typical-only view makes every SRAM figure an estimate. No routing
was run, so the slack rests on placement parasitics.

A rerun after later RTL changes (25,505 cells, 4,100 flops) gave
+69.4 ps and no TNS after detailed placement, with 54.7% utilization, the
same hold figure and the worst path from ``u_table/e_entry[1]`` into
``u_check/u_completion_queue/count[3]``.
