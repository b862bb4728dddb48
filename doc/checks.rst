===============================
Quezon-HDEC sign-off scripts
===============================

.. sectnum::

Checks
======

Eight targets of the block specification are not measured by ``signoff``.
The project holds them with its own scripts in ``scripts/``. Each script reads
what the flows and the sign-off runs of both levels leave under ``build/``,
prints its figures as a table and ends on one line that starts with PASS or
FAIL. A missing input, a tool that stops and a report without the figure are
failures, never a pass.

The scripts and their limits are listed below.

==================================  ===========================  ===========================================
Target                              Script                       Limit
==================================  ===========================  ===========================================
Lane utilization at RTL freeze      ``signoff_utilization.tcl``  54%, within one point
Idle standard-cell power            ``signoff_idle_power.py``    at most 15% of peak in the lane, in the
                                                                 top's own cells and in the whole block
Core skew across the hierarchy      ``signoff_skew.tcl``         at most 100 ps at SS, TT and FF
SLVT share                          ``signoff_slvt.py``          at most 32% of cells in each level and in
                                                                 the whole block
Summed static IR drop               ``signoff_ir_sum.py``        (lane + top) x 1.25 at most 3% on each rail
Flat timing across the hierarchy    ``signoff_flat_timing.tcl``  no negative setup or hold slack in ``func``
                                                                 and ``shift`` at SS, TT and FF
Scan shift through every chain      ``signoff_scan_shift.py``    every pattern bit leaves every chain intact
Control outputs after reset         ``signoff_reset_x.py``       no X or Z on any control output
==================================  ===========================  ===========================================

``signoff_flat_load.tcl`` reads both levels into one timing run and is
used by both the skew and the flat timing script.

Running
=======

``make signoff`` builds both levels from a clean checkout to GDS and hand-off
views, runs ``signoff`` on the lane and then on the top (``-j 8``, out folders
``build/signoff/hdec_lane`` and ``build/signoff/quezon_hdec``), and then runs
``make checks``. It then draws the IR maps of both levels
(``runs/img/NAME-ir-RAIL.png``, by ``scripts/ir_map.py``) from the whole runs'
node voltages. A failing verdict does not stop the run. The target fails at
the end when either report is missing or says FAIL, or when ``make checks``
or a map fails. ``make -n signoff`` prints the whole chain without running a
stage.

``make checks`` runs every script, goes on after a failure, keeps each log as
``build/checks/TARGET.log`` and prints one line per script. A failing script
whose name (``utilization``, ``idle_power``, ``skew``, ``slvt``, ``ir_sum``,
``flat_timing``, ``scan_shift`` or ``reset_x``) begins a row of
``signoff/pending`` is reported as OPEN. Any other failure fails the target,
and so does a pending row under a script that passes. Every tool runs on two
threads. The targets are listed below.

=======================  ==========================================================================
Target                   Runs
=======================  ==========================================================================
``checks-utilization``   ``openroad`` on the lane's scan-swapped database
``checks-idle-power``    ``signoff`` power runs over the idle window for both levels, then the script
``checks-skew``          ``sta`` once for each corner in ``func``
``checks-slvt``          the script on both final netlists
``checks-ir-sum``        the script on both sign-off reports
``checks-flat-timing``   ``sta`` once for each mode and corner (six runs)
``checks-scan-shift``    Icarus on the lane alone, then on the top with four lanes linked
``checks-reset-x``       Icarus on the RTL of ``design.json``, in the landing checks
``checks-cases``         six scripts on their bad inputs (section 5), in the landing checks
``checks-cases-final``   skew and flat timing on their bad inputs, once both final views exist
=======================  ==========================================================================

The inputs of each script are listed below. ``NAME`` is ``hdec_lane`` or
``quezon_hdec``. ``LANE_SIGNOFF`` and ``TOP_SIGNOFF`` on the make command line
point the scripts at other sign-off folders. The SLVT, IR and idle power
scripts print the lane's figures before they read the top, so that a lane run
can be judged alone.

=======================  ========================================================================
Script                   Reads
=======================  ========================================================================
utilization              ``build/hdec_lane/4_scan_swap.odb``
idle power               ``build/signoff/NAME/report.json`` and ``build/signoff/NAME.checks-idle/report.json``
skew, flat timing        ``build/signoff/NAME/layout/final.v``,
                         ``build/signoff/NAME/parasitics/CORNER.spef``,
                         ``constraints/quezon_hdec.MODE.sdc``, the kit's and fakeram Liberty
SLVT                     ``build/signoff/NAME/layout/final.v``
IR sum                   ``build/signoff/NAME/report.json``
scan shift               both ``final.v``, ``build/hdec_lane/6_scan_stitch.chains``,
                         ``build/quezon_hdec/scan_chains.txt``, the kit's cell and fakeram models
reset                    the RTL of ``design.json``, the kit's fakeram models
=======================  ========================================================================

Methods
=======

Utilization
-----------

The lane at RTL freeze is its database after the scan swap: every cell of the
synthesized netlist with its flops as scan flops, the taps and the four SRAMs,
before placement adds any buffer. Cells, taps and SRAMs are summed over the
core area, with fill and decap left out. One point of the 11,472 um2 core is
about 115 um2 of cells, so the outline must be set again when the cell area
at freeze moves by more than that. The script also requires exactly four
SRAMs.

Idle power
----------

The peak figure is each level's power check in its whole sign-off run, taken
over the peak window of the workload run (``peak_start_ns`` to
``peak_end_ns``). The idle figure is a second run of the same check over the
idle window of the idle run (``idle_start_ns`` to ``idle_end_ns``), in which
both clocks run and no traffic flows. Both configurations must therefore take
the power window from ``[vars]``, as below, and ``checks-idle-runs`` overrides
the entries with ``-D`` and writes to ``build/signoff/NAME.checks-idle``.

.. code-block:: toml

   [vars]
   power_run  = "test=workload"
   power_from = "peak_start_ns"
   power_to   = "peak_end_ns"

   [power]
   workload = "$power_run"
   from_ns  = "$power_from"
   to_ns    = "$power_to"

Standard-cell power is ``power_mw`` less ``macro_power_mw``. The macro share
holds the SRAMs and, at the top, each lane at its own run's power, so the
difference is the level's own cells. The whole block counts the top's own
cells and four copies of the lane, whose power is that of ``u_lane0``. Each
report's ``workload_ns`` must equal its window as the bench printed it, within
2%, so that a power run over the wrong window fails.

Flat timing and skew
--------------------

Each ``sta`` run reads the kit's Liberty of all three flavours at one
corner, the typical-only fakeram views, the top's final netlist with the
lane's linked into ``u_lane0`` to ``u_lane3``, the top's SPEF, and the lane's
SPEF once for each lane with ``-path``. The SDC is the top's sign-off SDC of
the mode, read with ``::clock_tree_built`` set, so the clocks are propagated
and port delays count from the mean arrival. The run adds the two items
below.

====================================================  ================================================
Addition                                              Reason
====================================================  ================================================
Run-time copy of each SEQ Liberty without the         OpenSTA passes no rising edge through an ICG
condition on the ICG's ``CLK`` to ``GCLK`` arc        held enabled, which leaves gated registers
                                                      untimed in ``shift``
10% derate on ``fakeram_256x64``                      The lane's SDC sets it, and the top's SDC cannot
                                                      name a cell that the top reads only through the
                                                      lane's Liberty
Run-time copy of each SPEF (``build/checks/           The extractor writes flat names such as
flat_spef``) with every ``/`` escaped and every ``|``  ``u_core_regs/net11024`` under the divider ``|``;
written as the divider ``/``                          OpenSTA keeps them escaped once it has read the
                                                      netlist and matched none of them, which left
                                                      105,229 drivers of the first routed top without
                                                      parasitics
====================================================  ================================================

The run stops with FAIL on any driver with loads that the SPEF files leave
unannotated or only partly annotated. Drivers with no load (unused input ports
and tie cells whose output reaches nothing) have no net in the SPEF; the log
counts them.

Flat timing passes when the worst setup slack and the worst hold slack are both
at least zero in ``func`` and ``shift`` at SS, TT and FF. Skew is the spread of
the late arrival of the rising ``core_clk`` edge over every register and SRAM
clock pin of both levels, in ``func``, at each corner. The log lists the
spread inside each lane and among the top's own registers, and the earliest
and latest pins.

Each run takes its settings from the environment, as listed below.

=================  ===============================================  ==============================
Variable           Meaning                                          Default
=================  ===============================================  ==============================
``FLAT_CORNER``    ``SS``, ``TT`` or ``FF``                         none
``FLAT_MODE``      ``func`` or ``shift``                            ``func``
``FLAT_LANE_DIR``  the lane's sign-off folder                       ``build/signoff/hdec_lane``
``FLAT_TOP_DIR``   the top's sign-off folder                        ``build/signoff/quezon_hdec``
``FLAT_SDC``       an SDC in place of the mode's                    ``constraints/quezon_hdec.MODE.sdc``
``FLAT_TRIAL``     1 to read no parasitics, and so always fail      0
=================  ===============================================  ==============================

A trial run, with the two folders pointing at other netlists, tries a script
before the final views exist.

SLVT share
----------

Kit cells are counted by the flavour suffix of their names (``_L``, ``_R``,
``_SL``) in each level's final netlist, which holds no physical-only cell. The
whole block is the top's own cells and one lane for each ``hdec_lane``
instance.

Summed IR drop
--------------

Each level's ``ir`` check gives the worst drop of every supply net (items
``drop/VDD`` and ``drop/VSS``) at the workload's power. The lane's and the
top's drops are added for each rail and multiplied by 1.25, because static
drop scales with power. Both levels must have measured the same nets.

Scan shift
----------

Icarus simulates the final netlist with the kit's cell models. The kit models
only the RVT cells, so a run-time copy gives every module LVT and SLVT twins.
The copy also gives flop and latch outputs 50 ps of delay, because with
zero-delay clock buffers a flop would otherwise take its neighbour's new value
on the same edge. ``test_mode`` and ``scan_en`` are 1, every other input is 0,
and both clocks run at 10 ns.

A chain of length L gets L + 8 pattern bits, seeded by its chain number, and
then L fill bits. Every pattern bit must leave ``scan_out`` L - 1 edges after
the edge that took it in, inverted where the chain file says that the chain
inverts (SDFH has only QN). A wrong length or order, a cut and a second driver
all fail. The lane runs alone with chains 0 to 3, and then inside the top,
where chain b of lane l is the top's chain 4l + b.

Control outputs after reset
---------------------------

Icarus runs the RTL of ``design.json`` from an all-X start, with the kit's
fakeram models and a latch model of the ICG. A run-time copy of the fakeram
models writes plainly, because the kit's models OR each write into the old
word and so keep a cleared X entry at X. Both clocks run at their periods.
Both resets are held for 16 ``fabric_clk`` cycles (32 ns), the minimum length,
and released together between edges. The inputs rest: no request, completion
ready at 1, no credit, AHB idle and functional mode.

For 600 ``core_clk`` cycles after the release, which cover the table clear,
every control output is sampled at each falling edge of either clock. The
control outputs are every ``*_valid`` and ``*_ready``, ``ahb_hreadyout``,
``ahb_hresp``, ``ahb_irq`` and ``scan_out``. Icarus cannot read concurrent
assertions, and the script lists each one and leaves it out.

Memory BIST on the final netlists
---------------------------------

``make bist-final`` builds the testbench under Verilator on the final
netlists of both levels (the top's ``final.v`` with the lane's ``final.v``
for ``hdec_lane``) and runs ``bist`` and ``bist_fault`` side by side. The
cell models are those of the scan shift, with the kit's clock gate, and the
SRAMs are the testbench's own models, which take the armed faults by the end
of their instance path. ``LANE_FINAL_V`` and ``TOP_FINAL_V`` on the command
line point it at other netlists, and ``BIST_FAULT`` at another memory.

``bist`` passes on the testbench's pass line. ``bist_fault`` must also read
back a ``BIST_FAIL`` with exactly one bit set, the bit of the memory that
``BIST_FAULT`` names (lane 2 bank 1, bit 9, by default). Each BIST run prints
``CORE_STATUS`` and all 18 fail bits. The simulation has no cell delays, and
Verilator resolves no X, so the run shows function only.

Failing cases
=============

Each script was seen to fail on the bad input below. ``make checks-cases``
repeats all but the skew and flat timing cases in about ten seconds, and fails
unless every case fails with the message given. ``make checks-cases-final``
does the same for skew and flat timing, which read both levels' final views.
Until those exist, these two cases fail for the missing netlist and have been
seen to fail their own way only in trial runs (``FLAT_TRIAL``) on placed
netlists.

============================  ======================================  ===========================================
Script                        Bad input in ``tests/cases/``           Failure
============================  ======================================  ===========================================
``signoff_utilization.tcl``   ``utilization_damage.tcl``: one SRAM    ``3 SRAMs in the lane, not 4``
                              taken out of the lane
``signoff_idle_power.py``     ``idle_power_*.json``: the top idles    ``idle over 15% of peak:
                              at 18% of its peak                      quezon_hdec (own) 18.0%, whole (4 lanes)
                                                                      16.2%``
``signoff_skew.tcl``          ``skew_slow_lane.sdc``: every cell of   ``skew``; in trial, lane 0's latest sink at
                              lane 0 at twice its late delay          11.4 ns against 7.6 ns in the other lanes
``signoff_slvt.py``           ``slvt_lane.v``, ``slvt_top.v``: half   ``over 32% SLVT: hdec_lane 50.0%, whole
                              of the lane's cells SLVT                (4 lanes) 45.0%``
``signoff_ir_sum.py``         ``ir_sum_*.json``: 0.58% and 1.96% on   ``over 3% at 1.25 times peak power:
                              VDD                                     VDD 3.175%``
``signoff_flat_timing.tcl``   ``flat_timing_short_period.sdc``:       ``negative slack``
                              ``core_clk`` at 450 ps
``signoff_scan_shift.py``     ``scan_shift_cut.v``,                   ``chain 2 did not shift the pattern
                              ``scan_shift_cut.chains``: the middle   through``, chains 0, 1 and 3 intact
                              flop of chain 2 fed from a tie cell
``signoff_reset_x.py``        ``reset_x_sync.sv`` in place of         ``unknown samples of control outputs after
                              ``rtl/hdec_sync.sv``: a synchronizer    reset``, from the first sample on
                              whose first stage never loads
============================  ======================================  ===========================================

Not covered
===========

Skew is judged in ``func`` only, on the late arrival. The whole block's idle
ratio takes the four lanes as equal to ``u_lane0``. The scan simulation checks
shifting, not capture. The reset check holds the inputs at rest and does not
cover a reset of one domain alone, which the testbench covers.
