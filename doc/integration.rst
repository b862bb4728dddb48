===============================
Quezon-HDEC integration notes
===============================

.. sectnum::

Design and sources
==================

Quezon-HDEC (``quezon_hdec``) is placed on the chip as one hard block. It
holds four copies of the hardened lane ``hdec_lane`` around a horizontal band
that carries the data flow from the host ports on its west edge to the channel
ports on its east edge. It runs on ``core_clk`` at 909 ps and ``fabric_clk`` at
2.0 ns, is fed from a checkerboard of VDD and VSS bumps over its whole area,
and routes signals no higher than M7. This document gives what the chip team
needs to place it and to meet its ports. Behaviour at the ports and registers
is defined in the *Quezon-HDEC interface specification*, and the block's
structure in the *Quezon-HDEC block specification*.

The block is not signed off (section 12). Every figure below names the run
that made it, so that it can be replaced when the block is built again. The
runs are listed below.

===================================  ===========================================================
Name used here                       Run
===================================  ===========================================================
clean rebuild                        Both levels rebuilt from RTL to GDS in a fresh clone by
                                     ``make -j 2 signoff`` at commit ``d06e9dd``. The lane's
                                     stages ran at commit ``e264f19``, whose lane inputs equal
                                     those of ``d06e9dd``. Figures from its floorplan and power
                                     stage logs, its final DEFs, its scan chain files and the
                                     lane's views. The run record *Clean rebuild* (section
                                     Third rebuild) describes it.
top run at ``d06e9dd``               Whole sign-off run of the top in the clean rebuild, ending
                                     in SIGNOFF OPEN (27 passed, drc open)
lane run at ``d06e9dd``              Whole sign-off run of the lane in the clean rebuild, ending
                                     in SIGNOFF PASS (27 passed)
own scripts on the clean rebuild     The ``make checks`` targets of commit ``d06e9dd``, run on
                                     the clean rebuild and its two whole runs
rebuild at ``6411323``               The previous clean rebuild, of the same RTL, made before
                                     the top's flow and constraint changes that followed it.
                                     Cited only for comparison and where a run was not
                                     repeated.
===================================  ===========================================================

The constraints in section 8 and section 9 are those of commit ``d06e9dd``.

Outline and placement
=====================

Outlines
--------

The outlines of both levels are listed below, as the clean rebuild's
floorplan logs give them.

===============  ======================  ======================  =================================
Level            Outline (um)            Core (um)               Source
===============  ======================  ======================  =================================
``quezon_hdec``  285.120 x 288.600       280.800 x 284.040       clean rebuild
``hdec_lane``    130.176 x 91.8          127.98 x 89.64          clean rebuild
===============  ======================  ======================  =================================

The top's core stands 2.16 um inside its outline on every edge. The block has
no pins on its north edge.

Lanes and band
--------------

The lanes are placed in two rows with a band 90 um high between them. Lanes 0
and 1 stand above the band in R0, and lanes 2 and 3 below it in MX, so that
every lane turns its pin edge to the band. The lane step is 141.312 um, which
leaves a channel of 11.136 um between the two lanes of a row (the
specification's limit is 12 um), and is a multiple of the 17.664 um M7 strap
pitch. The placements in the clean rebuild's final DEF are listed below, as
the lower left corner of each bounding box.

===========================  ===============  ======  ==================  ==================
Instance                     Master           Orient  Corner (um)         Position
===========================  ===============  ======  ==================  ==================
``u_lane0``                  ``hdec_lane``    R0      (5.568, 189.300)    north-west
``u_lane1``                  ``hdec_lane``    R0      (146.880, 189.300)  north-east
``u_lane2``                  ``hdec_lane``    MX      (5.568, 7.500)      south-west
``u_lane3``                  ``hdec_lane``    MX      (146.880, 7.500)    south-east
``u_descriptor_mem/u_mem``   fakeram_256x128  MY      (109.552, 102.288)  band centre, west
``u_tag_mem/u_mem``          fakeram_256x128  R0      (162.544, 102.288)  band centre, east
===========================  ===============  ======  ==================  ==================

The two master list SRAMs are instances of ``u_core_regs/u_engine``. The band
runs from y = 99.300 um to y = 189.300 um. The channel between lanes 2 and 3
(x = 135.744 um to 146.880 um) carries the core clock trunk, and the AHB-Lite
slave stands at its south end. Soft blockages keep both channels otherwise free
of logic in global placement.

Each lane holds its four 256x64 SRAMs in two stacks against its east and west
edges. Its 318 signal pins are on M5 along its band-facing edge, in three
groups at x = 20 to 52 um (host request and completion), 52 to 94 um (clock,
reset, configuration, table writes, BIST and scan) and 94 to 110 um (crossbar
output), in lane coordinates of the clean rebuild's final lane DEF.

Pins
====

The top's signal pins are placed by edge as listed below. Layers and spans
are those of the clean rebuild's final DEF. The pin placer sets every pin at
least 0.384 um from the next on its layer, and the floorplan script fixes the
core clock pin and the lanes' scan ports.

======  ==================================================  ======  ========  ==========================
Edge    Ports                                               Count   Layers    Span (um)
======  ==================================================  ======  ========  ==========================
West    ``hostN_req_*``, ``hostN_cpl_*`` (N = 0 to 3)       380     M4, M6    y = 99.564 to 189.072
East    ``chanP_req_*``, ``chanP_credit`` (P = 0 to 7)      464     M4, M6    y = 99.564 to 189.036
South   ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``,        145     M5        x = 81.516 to 157.932
        ``core_rst_n``, ``scan_en``, ``test_mode``,
        ``scan_in[20:0]``, ``scan_out[20:0]``
South   ``core_clk``                                        1       M5        x = 141.324
North   None                                                0       \         \
======  ==================================================  ======  ========  ==========================

The west and east pins stay within the band's height. On those edges the pins
lie on M4 (0.084 x 0.024 um) and M6 (0.069 x 0.032 um), at least 0.384 um
apart on each layer, with 156 on M4 and 224 on M6 in the west and 234 and 230
in the east. South pins are 0.024 x 0.084 um on M5. The core clock pin
is 0.144 x 0.576 um on M5, centred below the channel between lanes 2 and 3, and
no other pin stands within 1.0 um of it.

The lanes' scan ports (``scan_in`` and ``scan_out`` 0 to 15) step away from
the clock pin at 0.384 um, those of lanes 0 and 2 to the west and those of
lanes 1 and 3 to the east, so that their nets run up the channel to the band
without passing a lane. The pin placer then put AHB-Lite pins on the M5
tracks between them, so in the clean rebuild some neighbours there are
0.048 um apart. Only ``core_clk`` and the lane scan ports are fixed by
script, and every other pin may move within its span when the block is built
again.

Layers
======

The use of each metal layer is listed below. The router is given M2 to M7 at
the top and M2 to M6 in the lane. M1 carries only the cells' own pins and the
rails, and the lane and top runs at ``d06e9dd`` measure no signal wire on
M1, M8 or M9.

=====  ===========================================  ===========================================
Layer  ``quezon_hdec``                              ``hdec_lane``
=====  ===========================================  ===========================================
M1     Cell pins, VDD and VSS rails                 Cell pins, VDD and VSS rails
M2     Signals, rails                               Signals, rails
M3     Signals                                      Signals
M4     Signals, west and east pins, SRAM pins       Signals, SRAM pins
M5     Signals, south pins, supply straps           Signals, pins, supply straps
M6     Signals, west and east pins, supply straps   Signals, supply straps and supply pins
M7     Signals (only M7 over a lane), supply        Not used
       straps
M8     Supply straps only                           Not used
M9     Supply straps only, supply pins and bumps    Not used
=====  ===========================================  ===========================================

M7 runs north-south, so no east-west signal crosses a lane. The top run at
``d06e9dd`` measures 1,309.6 um of signal wire on M7 out of 379,710.7 um.

Power grid and bumps
====================

Bump map
--------

The package fixes VDD and VSS bumps in a checkerboard at a 50 um pitch, at
(25 + 50i, 25 + 50j) um from the die origin, with VDD where i + j is even and
VSS where it is odd. A bump is kept only if its 20 um landing pad lies wholly
on the die, and the die was widened until every pad that it cuts lies on it.
The 285.120 x 288.600 um die holds 6 x 6 sites, 18 for each rail, as listed
below (the clean rebuild's power log counts 36 bumps).

=========  =====  =====  =====  =====  =====  =====
y \\ x     25     75     125    175    225    275
=========  =====  =====  =====  =====  =====  =====
275        VSS    VDD    VSS    VDD    VSS    VDD
225        VDD    VSS    VDD    VSS    VDD    VSS
175        VSS    VDD    VSS    VDD    VSS    VDD
125        VDD    VSS    VDD    VSS    VDD    VSS
75         VSS    VDD    VSS    VDD    VSS    VDD
25         VDD    VSS    VDD    VSS    VDD    VSS
=========  =====  =====  =====  =====  =====  =====

Straps
------

The grid descends from the bumps through M9, M8 and M7 to the lanes' M6
pins and to the band's own M5 and M6 straps. The straps are listed below, as
the power stage sets them.

======  ==========  ==========  ==============  ================================================
Layer   Direction   Width (um)  Pitch per net   Placement
                                (um)
======  ==========  ==========  ==============  ================================================
M9      vertical    1.6         10.0            VDD centres at x = 22.5 + 10k, VSS at 17.5 + 10k
M8      horizontal  1.6         10.0            Across the core
M7      vertical    0.544       17.664          A VDD strap 2.0 um inside each lane's west edge
M6      horizontal  0.288       10.8            Over the top's own cells (the lane's M6 pins
                                                are 0.576 um at 5.4 um)
M5      vertical    0.216       5.4             Over the top's own cells and the master list
                                                SRAMs
M1, M2  horizontal  0.018       0.54 (rows)     Standard cell rails
======  ==========  ==========  ==============  ================================================

Every 20 um pad covers two M9 straps of each net and lands on the two of its
own net. The top's IR analysis feeds each of them at three points (the pad
centre and 5 um either side), so six points per bump, and the power stage
stops when the sign-off configuration's feed points differ from those of the
built grid. The M9 straps feed the M8 straps at every crossing, and the M8
straps feed M7. The lanes are placed on the M7 pitch, so every lane sees
the same M7 straps. In the clean rebuild's power log, 8 VDD straps cross each
lane at x = 2.000, 19.664, 37.328, 54.992, 72.656, 90.320, 107.984 and 125.648
um, and 7 VSS straps at x = 10.832, 28.496, 46.160, 63.824, 81.488, 99.152 and
116.816 um, in lane coordinates. Each lands on the lane's M6 supply pins with
vias, and the lane's own IR run is fed at exactly these crossings.

IR drop
-------

The specification's limit is 3% per rail at 1.25 times peak-workload power,
divided as 0.6% in the lane and 1.8% at the top at the workload's own power.
The measured drops are listed below. They are estimates, because the SRAMs'
power rests on their typical-only Liberty (section 11).

==============================  ======  ======  ======  ===================================
Figure                          VDD     VSS     Limit   Source
==============================  ======  ======  ======  ===================================
Lane, at peak                   0.473%  0.451%  0.6%    lane run at ``d06e9dd``
Top, at peak                    1.544%  1.375%  1.8%    top run at ``d06e9dd``
Sum times 1.25                  2.520%  2.283%  3%      own scripts on the clean rebuild
==============================  ======  ======  ======  ===================================

Clocks
======

Periods and pins
----------------

The clocks are listed below. They are asynchronous to each other in ``func``
mode and cross only in the register bridge and the reset synchronizers. Pin
positions are those of the clean rebuild's final DEF.

==============  ============  ============  ================================  =================================
Clock           ``func``      ``shift``     Pin                               Logic
==============  ============  ============  ================================  =================================
``core_clk``    909 ps        10 ns         South edge, x = 141.324 um, M5    Lanes, crossbar, core registers,
                (1.1 GHz)                                                     extent engine
``fabric_clk``  2.0 ns        10 ns         South edge, x = 152.172 um, M5    AHB-Lite slave, fabric half of
                                                                              the bridge
==============  ============  ============  ================================  =================================

In ``shift`` mode both clocks run at 10 ns with ``scan_en`` and ``test_mode``
at 1. Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks in
every mode.

Core clock tree
---------------

``core_clk`` runs north from its pin through the channel between lanes 2 and 3.
Two repeaters stand in that channel, one at its mouth and one where it opens
into the band, and the root buffer stands at the die centre, so the trunk
passes over no lane. The top's tree hangs on that root and drives the four
lane clock pins, the two master list SRAMs and the band's registers. Each lane
has a root clock gate right after its clock pin, with its test enable on
``test_mode``, and its own tree behind it. At the top, the delay that balances
a gated branch is placed between the gate and its registers, so that it stops
with the gate. After global route, a clock net that reads over 120 ps of
slew at SS on the routes gets a buffer beside its driver, or buffers among
its far loads where the driver is a strong clock buffer. A lane whose
registers come early against the top's then gets delay buffers at its clock
pin. In the clean rebuild one net took nine far-load buffers, and lanes 0
and 2 took one delay buffer each. These buffers, and the delay buffers on
the leaves of free-running branches, run while the block is idle
(section 12). ``fabric_clk`` has its own tree to the AHB-Lite slave and the
fabric half of the bridge.

The tree figures are listed below.

=================================  =============================  ==========  ===================================
Figure                             Result                         Limit       Source
=================================  =============================  ==========  ===================================
Core skew across the hierarchy,    99.6 ps at SS, 73.3 at TT,     100 ps      own scripts on the clean rebuild
measured flat                      57.6 at FF over 25,835 sinks
Clock slew at TT                   37.2 ps at the top, 36.1 ps    60 ps       top and lane runs at ``d06e9dd``
                                   in the lane
=================================  =============================  ==========  ===================================

The skew meets its limit at every corner, with 0.4 ps to spare at SS. At SS
the earliest sink is the top's register ``u_core_regs/first_core[14]`` at
454.1 ps and the latest is ``u_lane2/u_config/dec_base[35]`` at 553.8 ps.
Lanes 0 and 2, which took a delay buffer at their clock pins, are the late
end (485.1 to 553.8 ps). The top's own 7,687 sinks spread over 66.9 ps, and
each lane's 4,537 over 66.4 ps.

Resets
======

Both resets are active low and asynchronous at the pins. Each is synchronized
by a two-flop chain in its own domain and also into the other domain, so that
the register bridge is reset as a pair. The logic behind them is reset
synchronously. Their requirements are listed below, from the interface and
block specifications.

================  ===================================  =========================================================
Reset             Minimum length                       Effect when asserted alone
================  ===================================  =========================================================
``core_rst_n``    16 ``fabric_clk`` cycles (32 ns,     All ``core_clk`` logic and both bridge halves are reset,
                  35 ``core_clk`` cycles), with both   and requests inside the block are dropped. Credit counters
                  clocks running                       restart at 8. Host ``ready`` stays low until the table
                                                       clear after the reset ends, about 260 cycles after the
                                                       release.
``fabric_rst_n``  16 ``fabric_clk`` cycles, with       The AHB-Lite slave and both bridge halves are reset.
                  both clocks running                  Core registers, extents and host traffic are not affected.
================  ===================================  =========================================================

No order between the two resets is required. Either may be asserted and
released at any time relative to either clock, provided that both clocks run,
and both together act as ``core_rst_n`` alone with the AHB-Lite slave also
reset. The channel engines must share ``core_rst_n``, because the crossbar's
credit counters restart at their reset count with it. In the bench runs of
the top run at ``d06e9dd``, on the RTL, host ``ready`` rose 267 cycles after
each of 52 core resets.

Both resets enter on the south edge (``core_rst_n`` at x = 120.684 um and
``fabric_rst_n`` at x = 120.300 um in the clean rebuild). The constraints
bound each from its pin to its synchronizer at one core period (909 ps in
``func``) and check no hold on it.

Port budgets
============

The block assumes the budgets below of its surroundings. The delays count from
the mean clock arrival at the block's registers, and every minimum delay is 0.
They are set in ``constraints/quezon_hdec.common.sdc`` for both modes and held
by the sign-off configuration. The host, AHB-Lite input and channel output
budgets are the specification's, and the others are the project's.

===========================================  =========  ==============  ==========
Ports                                        Direction  Clock           Max delay
===========================================  =========  ==============  ==========
``hostN_req_*``, ``hostN_cpl_ready``         in         ``core_clk``    360 ps
``hostN_req_ready``, ``hostN_cpl_*``         out        ``core_clk``    360 ps
``chanP_req_*``                              out        ``core_clk``    450 ps
``chanP_credit``                             in         ``core_clk``    450 ps
``ahb_*`` inputs                             in         ``fabric_clk``  900 ps
``ahb_hrdata``, ``ahb_hreadyout``,           out        ``fabric_clk``  900 ps
``ahb_hresp``, ``ahb_irq``
``scan_in[19:0]``, ``scan_out[19:0]``        in, out    ``core_clk``    360 ps
``scan_in[20]``, ``scan_out[20]``            in, out    ``fabric_clk``  360 ps
``scan_en``, ``test_mode``                   in         ``core_clk``    360 ps
``core_rst_n``, ``fabric_rst_n``             in         own domain      0, bounded at 909 ps
===========================================  =========  ==============  ==========

Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives
10 fF. In ``func`` mode ``scan_en`` and ``test_mode`` are held at 0 by case
analysis. The top run at ``d06e9dd`` found every budget above in its
constraints at all three corners, and every port path meets setup and hold
in both modes.

Scan
====

Scan is full, with the kit's SDFH scan flop stitched by location. Chains
never mix clock domains, and chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The top has 21 chains, as listed below. Their lengths are
those of the clean rebuild's chain files of the top and the lane. SDFH has
only an inverted output, so a chain of odd length inverts its data.

==============  =================  ==============  ==============  ========
Chains          Logic              Clock           Length (flops)  Inverts
==============  =================  ==============  ==============  ========
4l to 4l+2      Lane l (0 to 3)    ``core_clk``    1,133 each      yes
4l+3            Lane l (0 to 3)    ``core_clk``    1,134           no
16, 17, 18      Top                ``core_clk``    1,921 each      yes
19              Top                ``core_clk``    1,922           no
20              Top                ``fabric_clk``  146             no
==============  =================  ==============  ==============  ========

Inside the lane, lane l's chains use its own ``scan_in[3:0]`` and
``scan_out[3:0]``, which the top connects to bits 4l to 4l+3 of its ports.
Own scripts on the clean rebuild shifted patterns through all 21 chains of
the top and through the lane's 4 chains alone, 25 chains in all, with no
wrong bit.

``scan_en`` selects the scan input of every scan flop, and ``test_mode`` opens
every clock gate through its test enable. In functional use both are held at
0, and in shift both are 1. Only ``func`` and ``shift`` are sign-off modes, so
the tester must change ``scan_en`` and ``test_mode`` only with the clocks at
the shift period. The repository's shift constraints time both from a 360 ps
input delay on ``core_clk``. In shift mode both clocks run at 10 ns and rise
together at their pins, which the timing of the test enables assumes. In
``shift`` at SS the worst setup path of the top run at ``d06e9dd`` starts at
``scan_en`` with +7,769.6 ps, and that of the lane run at ``d06e9dd`` with
+8,269.0 ps.

Memory BIST
===========

Memory BIST runs March C- over all 18 SRAMs at once, through the BIST
multiplexers of their wrappers. It is started and read over AHB-Lite with the
registers below, from the interface specification.

=========  ===============  ======  ==============================================================
Offset     Register         Type    Fields
=========  ===============  ======  ==============================================================
0x008      ``CTRL``         WO      [0] ``BIST_START``: write 1 to start
0x00C      ``CORE_STATUS``  RO      [0] ``CLEARING``, [1] ``BIST_BUSY``, [2] ``BIST_DONE``
0x010      ``BIST_FAIL``    RO      [15:0] lane l bank b at bit 4l+b, [16] descriptor memory,
                                    [17] tag memory (1 for a failure)
0x014      ``IRQ_STATUS``   W1C     [1] ``BIST_DONE``
0x018      ``IRQ_ENABLE``   RW      [1] raises ``ahb_irq`` on ``BIST_DONE``
=========  ===============  ======  ==============================================================

A write of 1 to ``CTRL.BIST_START`` holds request acceptance in all lanes and
waits until every accepted request has left the block, so a request held for
channel credit delays the start. ``BIST_BUSY`` is 1 from the write until
``BIST_DONE`` is set. At the end ``BIST_FAIL`` holds one bit per SRAM,
``BIST_DONE`` is set in both registers, and the table clear follows (about 260
cycles), so every extent is gone afterwards. Extent commands and a commit get
an ERROR response while BIST runs.

The specification gives the test's length as 10 operations per word over 256
words, about 2,600 ``core_clk`` cycles. The bench requires host ``ready`` to
stay low for at least 2,560 cycles of BIST and 256 of the clear after the
start, and fails when BIST and the clear have not ended 8,000 cycles after it
starts polling. In the bench's ``bist`` run of the top run at ``d06e9dd``,
on the RTL, ``BIST_DONE`` was read 2,583 to 2,607 cycles after each start,
and the clear had ended 2,880 cycles after it.

The bench's ``bist_fault`` run arms one stuck bit in lane 2 bank 1 and
requires its fail bit alone. ``make bist-final`` ran both runs on the clean
rebuild's final netlists of both levels, and both passed. The ``bist`` run
read ``BIST_DONE`` 2,583 to 2,601 cycles after each start and every armed
fault's fail bits as expected, and the ``bist_fault`` run read
``BIST_FAIL`` at 0x00200 (run record *Memory BIST on the final netlists*,
section Third clean rebuild).

Power
=====

Peak power is taken over the peak phase of the bench's ``workload`` run (all
four lanes accepting every cycle while extent updates stream) at TT. Idle
power is taken over the idle window of the ``idle`` run, with both clocks
running and no traffic. The figures are listed below.

========================================  ====================  =================================
Figure                                    Result                Source
========================================  ====================  =================================
Peak, whole block                         91.61 mW              top run at ``d06e9dd``
Peak, one lane with its four SRAMs        18.645 mW             lane run at ``d06e9dd``
Peak, one lane's four SRAMs               12.41 mW              lane run at ``d06e9dd``
Peak, top's own standard cells            8.032 mW              own scripts on the clean rebuild
Idle, one lane with its four SRAMs        1.014 mW              own scripts on the clean rebuild
Idle standard cells, one lane             0.498 mW (8.0%)       own scripts on the clean rebuild
Idle standard cells, top's own            1.393 mW (17.3%)      own scripts on the clean rebuild
Idle standard cells, whole block          3.387 mW (10.3%)      own scripts on the clean rebuild
Peak standard cells, whole block          32.966 mW             own scripts on the clean rebuild
========================================  ====================  =================================

The percentages are of the same cells' peak power, against the specification's
limit of 15%. The top's own logic misses it (section 12). The top's idle run
reads 84.97 mW in all, but it counts each lane at the 18.65 mW of the lane's
own peak run, so that figure is not the block's idle power.

Several figures rest on the SRAMs' typical-only models and are estimates. The
SRAM power is what their Liberty states, with 1.41 mW added to each master
list SRAM to reach the specification's 4.5 mW, so the peak power, the idle
power with SRAMs and every IR drop figure are estimates. SRAM timing has a
typical view only and takes a 10% derate at every corner. Every power figure
also rests on activity from a simulation without cell delays, which leaves
glitch power out.

Open at release
===============

The block is not released. The lane run at ``d06e9dd`` ended in SIGNOFF
PASS, and the top run at ``d06e9dd`` in SIGNOFF OPEN, with 27 checks passed
and the DRC check open. Setup and hold of the top pass in both modes at SS,
TT and FF, with setup at +27.8 ps at SS in ``func`` and hold at +2.9 ps at
FF. Flat timing across the hierarchy passes at every corner in both modes,
and the core skew across the hierarchy is 99.6 ps at SS, 0.4 ps inside its
limit (own scripts on the clean rebuild). The open items are listed below.

#. DRC rule M4.W.3, a ``tool:`` row. The top run at ``d06e9dd`` has 320
   markers, all inside the 16 SRAM footprints of the lanes (236 in lane 2,
   68 in lane 1, 16 in lane 3, none in lane 0), at the lane's M4 via pads on
   the SRAM supply bars. The project's footprint check places every one of
   them inside a footprint (own scripts on the clean rebuild). The top's DRC
   does not draw the metal of the kit SRAMs inside the lane's GDS. The lane
   run at ``d06e9dd``, whose DRC takes the supply bars from the SRAM's LEF
   pins, passes DRC on the same lane GDS, with no M4.W.3 marker in the 36 of
   its 140 windows that its deck ran on. The top's deck ran on 169 of its
   841 windows, so the top's count follows the windows sampled.

#. Idle power of the top's own standard cells, 17.3% of their peak power
   (1.393 of 8.032 mW) against the limit of 15% (own scripts on the clean
   rebuild). The clock changes of the clean rebuild added free-running
   clock buffers to the top's tree. In the idle run the 186 leaf delay
   buffers (``clkdelay_*``) take 0.262 mW, the nine far-load buffers
   (``clkroute_*``) 0.092 mW and the two lane delay buffers 0.014 mW. The
   rebuild at ``6411323`` read 14.96% (1.175 of 7.853 mW).

The idle power figures rest on activity without cell delays, so they are
estimates.
