=================================
Quezon-HDEC block specification
=================================

.. sectnum::

Design
======

Quezon-HDEC is the host-to-device address decoder of a CXL Type-3 memory
expander, built in ASAP7 for a core clock of 1.1 GHz (909 ps). Four identical
lanes each accept one host request per cycle. A lane decodes the host physical
address through eight HDM decoders into a device physical address (DPA), looks
up the block in a 1,024-entry dynamic-capacity block table, remaps the tag and
checks ownership, write permission and poison. A request that passes is sent
through a credited crossbar to one of eight channel-engine ports, which are the
two subchannels of each of four DDR5-8800 channels. A rejected request returns
a completion on its host port. The top also holds the extent update engine,
which keeps the master extent list and writes the lane tables, and a 32-bit
AHB-Lite register block on its own fabric clock.

With each lane's traffic spread evenly over two ports that no other lane
uses, the block sustains four requests per cycle (4.4 G/s), less one request
slot in every lane for each table write. Latency without contention is 11
core cycles against a limit of 14. The planned size is about 111,000 cells
and 18 SRAMs, made up of four lanes of about 24,000 cells and four SRAMs
each, and about 15,000 cells and two SRAMs of the top's own.

What is seen at the ports and registers is defined in the *Quezon-HDEC
interface specification*, which a reference model and the testbench are built
from. This document describes how the block is built to meet it.

The names below are fixed, because the sign-off limits use them.

=====================  =============================================================================
Item                   Name
=====================  =============================================================================
Top level and module   ``quezon_hdec``
Lane level and module  ``hdec_lane``, hardened once and placed four times as ``u_lane0`` to ``u_lane3``
Clocks                 ``core_clk`` (909 ps) and ``fabric_clk`` (2.0 ns), with SDC names equal to the ports
Modes                  ``func`` and ``shift``
Resets                 ``core_rst_n`` and ``fabric_rst_n``, active low
Sizing parameter       ``REMAP_REGIONS``, 24 in this build, 8 to 24 accepted
Bench figures          ``requests_per_ns``, ``latency_cycles``, ``peak_start_ns``
=====================  =============================================================================

Units and pipeline
==================

Lane units
----------

The lane contains the units below, one module per file.

====================  ==========================================================================
Module                Function
====================  ==========================================================================
``hdec_lane_decode``  Eight HDM decoders compared on ``hpa[51:28]`` with a one-hot select in one
                      cycle, way and offset extraction with a two-stage divide-by-three for 3, 6
                      and 12 ways, position check, DPA, channel port and channel address
``hdec_lane_table``   Four ``hdec_sram_256x64`` banks (bank = index[1:0]), SEC-DED decode and
                      correction, and the table write port
``hdec_lane_remap``   ``REMAP_REGIONS`` tag regions, each with valid, a 16-bit host mask, tag low,
                      tag high and channel tag base, all compared in stage D
``hdec_lane_check``   Active, ownership, permission and region checks, channel request and
                      completion formatting
``hdec_lane_config``  The lane's copy of the committed configuration and the 256-bit
                      extent-active vector
``hdec_lane_bist``    March C- over the lane's four banks
====================  ==========================================================================

Top units
---------

The top contains the units below.

======================  ==========================================================================
Module                  Function
======================  ==========================================================================
``hdec_xbar``           Credited 4x8 crossbar with a two-entry queue for each lane and port,
                        round-robin over the lanes at each port, a credit counter for each port
                        and the two epoch counters of the release drain
``hdec_ahb_regs``       AHB-Lite slave and the fabric-local registers ``ID`` and ``STATUS``
``hdec_reg_bridge``     Four-phase handshake between ``fabric_clk`` and ``core_clk``
``hdec_core_regs``      Core registers with the shadow configuration, commit, BIST and clear
                        sequencing, and the broadcast to the lanes
``hdec_extent_engine``  Master extent list, free-ID map, table writes, activation and release
``hdec_top_bist``       March C- over the two master-list memories
``hdec_sram_256x64``    Wrapper of a table bank with its BIST multiplexers
``hdec_sram_256x128``   Wrapper of a master-list memory with its BIST multiplexers
``hdec_clock_gate``     Wrapper of the kit's ICG, with its test enable
``hdec_sync``           Synchronizer chain without reset
======================  ==========================================================================

Pipeline
--------

The pipeline is listed below by the rising edge of ``core_clk`` at which each
stage's register is loaded. Edge 0 samples the host handshake.

====  =====  =======  ===========================================================================
Edge  Stage  Level    Work
====  =====  =======  ===========================================================================
0     I      lane     Input skid register on the lane's free-running clock branch
1     D      lane     Eight decoder compares and one-hot select, region compares
2     W1     lane     Decoder field select, granularity shift, first half of the divide-by-three
3     W2     lane     Second half of the divide-by-three, way, offset and channel port
4     A      lane     DPA, block index and bank select, loaded into the SRAM's own input register
5     R      lane     Read data captured in a register at the macro pins
6     E      lane     SEC-DED syndrome and correction
7     C      lane     Checks, channel tag, completion of a rejected request, pass pulse
8     Q      lane     Output queue and lane output register
9     X1     top      Crossbar queue for the lane and port
10    X2     top      Port arbitration with credit, port register driving ``chanP_req_*``
11    \      channel  The channel engine samples the request
====  =====  =======  ===========================================================================

No flop stands in front of the SRAM. The address computed in stage A goes
straight to the macro pins, so the SRAM's input register serves as the stage
register, and the path into the address pins is checked at the slow corner.

Stalls
------

The lane stalls only at stage A. A request moves from A into R only when its
bank has no table write in that cycle and the output queue and completion
queue have room for it and for every request already in R, E and C. Each
queue therefore holds at least four requests past A, and back-pressure from
the crossbar credits or from ``hostN_cpl_ready`` stops the lane at A. Stages R
to C never stall, which the update rules of section 4.2 rely on.

A rejected request leaves through the completion queue and never reaches the
crossbar. The reasons, their order and the status codes are given in the
interface specification, section Checks. Poison from the request or from the
entry is forwarded on ``chanP_req_poison``.

Block table entry
=================

Each lane's block table has 1,024 entries of 64 bits, one for each block, in
four banks of 256 words (bank = index[1:0], row = index[9:2]). An entry holds
56 data bits (extent ID, owner host mask, write host mask, poison, remap index,
valid and nine reserved bits) and eight check bits. The field positions and
the check-bit equations are given in the interface specification, section
Table entry and checks, and are coded once in ``hdec_pkg``.

The data columns of the (64,56) SEC-DED code are all 56 eight-bit values of
weight three. Every column has odd weight, so a single error gives a syndrome of odd weight and a double error a
non-zero syndrome of even weight. An all-zero data word has all-zero check
bits, so a cleared entry is an all-zero word.

An entry counts only while the active bit of its extent is set in the lane.

Extent updates
==============

Add and release
---------------

The extent engine keeps 256 extents in two ``hdec_sram_256x128``, one for the
descriptors and one for the 128-bit extent tags, and a free-ID map.
Commands run one at a time.

An ADD runs these steps:

1. Scan the list for an allocated extent that overlaps the range (256 reads,
   without stalling traffic).
2. Allocate the lowest free ID and write the descriptor and tag.
3. Write the entry into each block of the range, in all four lanes at once,
   one block per cycle.
4. Wait for the drain distance of rule 3 after the last table write.
5. Set the extent's bit in the active vector of every lane.

A RELEASE runs these steps:

1. Clear the extent's active bit in every lane and flip the epoch in the same
   cycle.
2. Write a cleared entry into each block of the range.
3. Wait until the old epoch has drained (section 4.3).
4. Free the ID and its blocks.

Update rules
------------

Three rules make an update take effect at one cycle boundary in all lanes:

1. Table writes, active-bit changes and the epoch reach every lane through
   the same number of registers, so all lanes act on them at the same edge.
2. A table write takes its bank in stage R for one cycle. The lane holds
   stages I to A in that cycle and accepts no request, so each write costs one
   request slot in every lane.
3. An active bit changes no sooner than 3 cycles after the last table write to
   a block of that extent, which is the distance from R to C plus one. A
   request that read an older entry has then left stage C before the change.
   This holds only because stages R to C never stall.

Release drain
-------------

A request that passed stage C before a release can still wait in the lane's
output queue or in a crossbar queue for as long as the channel engine
withholds credit. The extent's ID and blocks must not be reused until such a
request has left on its channel port. The drain is tracked with a one-bit
epoch and the signals below.

=========================  ===================  ================================================
Signal                     Direction            Meaning
=========================  ===================  ================================================
``lane_epoch``             core regs to lanes   Current epoch (``epoch`` at the lane), flipped with the active-bit clear
``pass_valid``             lane to crossbar     Pulse for each request that passes stage C
``pass_epoch``             lane to crossbar     Lane's epoch at that pulse
``xbar_epoch``             lane to crossbar     Epoch carried with the request to its port
``epoch_drained[1:0]``     crossbar to engine   Bit e is high while the count of epoch e is zero
=========================  ===================  ================================================

The crossbar keeps one counter for each epoch. A pass pulse increments the
counter of its epoch, and a send on a channel port decrements the counter of
the request's epoch. Requests checked from the flip onwards are rejected as
inactive, and requests checked before it carry the old epoch. The engine frees
the ID once ``epoch_drained`` of the old epoch is high. It must not sample
that bit until the pass pulses of the last cycle before the flip have reached
the counter, which takes the number of registers on the pass path plus one
cycle.

Because commands run one at a time and a release ends only when its epoch has
drained, at most one flip is outstanding, and one bit is enough.

Clear after reset and after BIST
--------------------------------

The SRAMs keep their contents through a reset and are random at power-up. A
random word decodes as a correct or correctable entry with a probability of
65/256, so stale entries would come alive when their extent ID is reused.
After every core reset and after every BIST run, the block therefore runs the
full clear:

- a cleared entry into all 1,024 entries of every lane, four banks at once
  (``tw_all``), in 256 cycles
- all 256 extents of the master list and the free-ID map marked free
- the active vector of every lane cleared (``act_clear_all``)

``CORE_STATUS.CLEARING`` is 1, ``hostN_req_ready`` is 0 and extent commands
are refused until the clear ends.

Configuration commit
--------------------

The decoder, region, ``CHAN_GRAN`` and ``BLOCK_SIZE`` registers are written to
shadow registers in ``hdec_core_regs``. The lanes work from their own copies in
``hdec_lane_config``, which change only at a commit, so a request uses the
settings of one commit from stage D to stage C.

A write of 1 to ``CTRL.COMMIT`` runs these steps:

1. Hold every lane at stage I (``hold``), so that no request is accepted.
2. Wait until every lane reports ``idle``, with stages D to C empty. Requests
   held at A by back-pressure lengthen this step.
3. Stream the whole configuration into every lane at once over ``cfg_valid``,
   ``cfg_addr`` and ``cfg_wdata``.
4. Release all lanes in the same cycle.

With 24 regions the stream has 130 words (32 for the decoders, 96 for the
regions, ``CHAN_GRAN`` and ``BLOCK_SIZE``), so a commit stops acceptance for
about 130 cycles plus the drain. Requests past stage C are not affected,
because nothing after C reads the configuration. ``CHAN_CREDITS`` is not part
of a commit and loads the credit counters when it is written.

Memory BIST
-----------

A write of 1 to ``CTRL.BIST_START`` holds and drains the lanes as a commit
does, and extent commands are refused while BIST runs. March C- then runs over
all 18 memories at once through the BIST multiplexers of the wrappers. It has
10 operations per word over 256 words, about 2,600 cycles in all. The result is
one fail bit per memory in ``BIST_FAIL``. The full clear of section 4.4
follows, so every extent is gone after BIST.

Protocol models
---------------

The update protocol is model-checked with two Murphi models, run by
``make model``. One covers the messages between the register bridge, the engine
and two lanes, and the other the lane pipeline cycle by cycle against the
engine's writes, the stall at A and the drain. Their results, the decisions
they settled and what they leave out are given in the document *Quezon-HDEC
protocol models*.

Memories
========

All 18 SRAMs are the kit's fakeram views behind wrappers. The macros are
listed below. Their Liberty has a typical view only, so timing applies a 10%
derate to them, and every power figure here is an estimate.

===================  ===============================  =====  ============  =============
Macro                Use                              Count  Size (um)     IR power (mW)
===================  ===============================  =====  ============  =============
``fakeram_256x64``   Block table, four banks a lane   16     16.72 x 42.0  3.09
``fakeram_256x128``  Master extent list and tags      2      16.72 x 84.0  4.50
===================  ===============================  =====  ============  =============

The IR figures are derived in section 10.6. The clock-to-output time is
218 ps, so every SRAM output is registered before any logic. All pins of a
macro are on its left edge on M4.

Clocks, resets and test
=======================

Clocks and modes
----------------

The clocks and their periods in each mode are listed below. The two clocks are
asynchronous to each other in ``func`` mode, and they cross only in the register
bridge and the reset synchronizers.

==============  =========  =========  =================================================
Clock           ``func``   ``shift``  Logic
==============  =========  =========  =================================================
``core_clk``    909 ps     10 ns      Lanes, crossbar, core registers, extent engine
``fabric_clk``  2.0 ns     10 ns      AHB-Lite slave and the fabric half of the bridge
==============  =========  =========  =================================================

In ``func`` mode ``scan_en`` and ``test_mode`` are 0, held by case analysis.
The ``shift`` mode leaves both free and times them as inputs on ``core_clk``
at the 10 ns shift period, with the test ports' input delay, so that every
scan enable and clock gate test pin is checked for setup and hold as they
switch between shift and capture. Holding ``test_mode`` at 1 would also
leave the gated registers untimed, because the timer passes no rising edge
through the kit's clock gate while its test pin is held at 1. The flow's SDC
leaves both free as well and gives their paths ten core cycles (9.09 ns,
under the shift period), with their hold checks repaired.

``core_clk`` enters at the centre of the south edge and runs north through the
channel between lanes 2 and 3 to a root at the die centre. The top's tree
drives the four lane clock pins and the band's registers. Core skew across the
hierarchy, measured flat, is at most 100 ps.

Clock gating
------------

Each lane has a root clock gate (``hdec_clock_gate``, with its test enable on
``test_mode``) right after its clock pin. The input skid and the registers that
capture the broadcast from the top are on a small free-running branch ahead of
the gate. The enable is computed from flops on that branch, so its path starts
at a register and has a full cycle less the early clock of the gate.

The enable is high while any of the following is true:

- the input skid holds a request
- the occupancy counter, which counts up at each host handshake and down at
  each crossbar or completion handshake, is not zero
- a table write, active-bit change, epoch change, hold or configuration word
  is pending
- BIST runs
- the synchronized reset is asserted

Finer clock gates are inserted by synthesis on registers that share an
enable. The synchronized reset is part of the enable of every clock gate, root
and fine, so that a synchronous reset reaches gated registers. The top's data
registers are gated by their incoming valid, never by their own, which could
not reload a register once it had emptied. Where a register's synchronous
reset overrides its enable, synthesis of the top joins the reset to the
enable of its gate, so that the register is clocked only when it is written or
reset. In idle, with no traffic, only the synchronizers, the lane status
samples, the epoch counters and a few control flops of the top are clocked
(174 of the top's 7,831 flops in the synthesis of commit ``a387a70``).

The top has two gates of the same kind over whole units, ahead of the finer
gates that synthesis puts there, so that in idle the tree that reaches those
finer gates stops as well:

- ``u_core_regs/u_cfg_gate`` clocks the configuration registers (interrupt
  enable, credits, granularity, block size, ECC inject, extent command fields,
  decoder and region registers), which change only on a register access or in
  reset; its enable is the registered access valid or the synchronized reset.
- ``u_xbar/g_lane[N].u_queue_gate`` (N = 0 to 3) clocks lane N's eight
  crossbar queues, which change only on a push (lane N's valid), on a pop
  (granted only to a queue that holds an entry) or in reset; its enable is
  lane N's valid, an entry in one of lane N's queues or the synchronized
  reset. Since the enable comes from lane N and its own queues alone, its
  path runs from that lane's crossbar output pins and does not cross the
  band to the other lanes.

The ports, the epoch counts and the credit load stay on the top's clock
ahead of these gates.

The top's clock tree puts the delay that balances a gated branch behind its
gate, between the gate and its registers, so that the delay stops with the
gate; the buffers ahead of the gates and of the free registers are the
smallest that keep the clock slew at their loads within 45 ps at the slow
corner. Each gate is then clocked about 100 ps ahead of its registers, which
its enable path must allow (the clock-gating checks time it).

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized
in its own domain by an ``hdec_sync`` chain, and also into the other domain for
the register bridge. Resets are synchronous throughout, since the kit's scan
flops have no asynchronous reset. The bridge is reset as a pair, with both halves
held in reset while either reset is asserted.

The minimum length and the effect of each reset alone are listed below. The
behaviour at the ports is given in the interface specification, section
Clocks and resets.

================  ======================  ==================================================
Reset             Minimum length          Effect when asserted alone
================  ======================  ==================================================
``core_rst_n``    16 ``fabric_clk``       All ``core_clk`` logic and both bridge halves
                  cycles (32 ns, 35       are reset. Requests in the lanes and crossbar are
                  ``core_clk`` cycles)    dropped, and the channel engines, which share this
                                          reset, restart with them. Credit counters restart
                                          at 8. A core register access in progress when the
                                          reset takes effect in the core ends with ERROR and
                                          is not performed later; one that the core performed
                                          before then may still end with OKAY. The full clear
                                          follows, and host ``ready`` stays low until it ends.
``fabric_rst_n``  16 ``fabric_clk``       The AHB-Lite slave and both bridge halves are
                  cycles                  reset, and the AHB-Lite master must be reset with
                                          them. An access in progress gets no further
                                          response once an ERROR response already begun has
                                          ended, and a core access not yet started is never
                                          performed. Core registers, extents and host
                                          traffic are not affected.
================  ======================  ==================================================

Both clocks must run during a reset. Section 10.8 derives the length. Both
resets together act as ``core_rst_n`` alone, with the AHB-Lite slave also reset.

Scan
----

Scan is full, with synchronous resets only. Flip-flops are swapped to the
kit's SDFH scan flop and stitched by location by the project's own odb script,
because ``scan_replace`` fails on ASAP7. SDFH has only an inverted output, so
the data inverts along a chain. Chains never mix clock domains and never end
on the first stage of a synchronizer. Scan ports are declared in the RTL, so
that the lane's LEF and RTL agree.

The chains are assigned to the scan ports as listed below.

==================  ===============  =========================  ==================
Chains              Domain           Top ports                  Lane ports
==================  ===============  =========================  ==================
4 in each lane      ``core_clk``     ``scan_in[4l+3:4l]``       ``scan_in[3:0]``
4 in the top        ``core_clk``     ``scan_in[19:16]``         \
1 in the top        ``fabric_clk``   ``scan_in[20]``            \
==================  ===============  =========================  ==================

Here ``l`` is the lane number. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.
In ``shift`` mode ``test_mode`` opens every clock gate through its test enable.

Floorplan
=========

Top
---

The top is near-square, about 265 x 285 um. A band about 90 um high runs west
to east through the middle and carries the whole data flow, from the host
ports on the west edge, past the lanes' pins on its two long edges, to the
channel ports on the east edge. Lanes 0 and 1 are placed above the band in R0
and lanes 2 and 3 below it in MX, so that every lane faces the band with its
pin edge. Lanes 0 and 2 form the west column. The channel between the two lanes
of a row is 10 um wide, against a limit of 12 um.

From west to east the band holds the host-side buffering, the extent engine
with its two 256x128 SRAMs at the centre (pins facing the engine), and the
crossbar with the port registers by the east edge. The AHB-Lite slave and the
fabric half of the bridge are placed at the south end of the channel between
lanes 2 and 3. The rest of that channel is kept clear of other logic in global
placement, because every net from it to the band would cross the channel's
mouth, which also carries the clock trunk.

Above a lane the top routes only on M7, which runs north-south, so no
east-west signal crosses a lane. Every wide bus therefore converges inside
the band, away from the grid straps over the lanes.

The top's ports are placed by edge as listed below (N = 0 to 3, P = 0 to 7).

=====  =========================================================================================
Edge   Ports
=====  =========================================================================================
West   ``hostN_req_*``, ``hostN_cpl_*``
East   ``chanP_req_*``, ``chanP_credit``
South  ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``, ``core_clk``, ``core_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[20:0]``, ``scan_out[20:0]``
North  None
=====  =========================================================================================

Lane
----

Each lane is about 122 x 90 um. Its four SRAMs stand in two stacks of two,
against the east and west edges and flush with the core edge. The west stack
is mirrored (MY) so that the pins of both stacks face the logic in the middle,
and room is left beside the pins for the hold buffers that the macros need.

The lane's pins are on its band-facing edge, which is the south edge in the
lane's own coordinates, grouped as listed below.

============  =====================================================================================
Part of edge  Pins
============  =====================================================================================
West half     ``req_*``, ``cpl_*``
Middle        ``core_clk``, ``core_rst_n``, ``hold``, ``idle``, ``epoch``, ``cfg_*``, ``tw_*``,
              ``act_*``, ``ecc_*``, ``bist_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
East half     ``xbar_*``, ``pass_valid``, ``pass_epoch``
============  =====================================================================================

Routing layers
--------------

The routing layers of each level are listed below.

===============  ==========================  ====================  ==================
Level            Signal layers               Supply layers         Supply pins
===============  ==========================  ====================  ==================
``hdec_lane``    M1 to M6                    M1, M2, M5, M6        M6
``quezon_hdec``  M1 to M7, only M7 over      M7, M8, M9 added to   Bumps on M9
                 a lane                      the band's rails
===============  ==========================  ====================  ==================

Power grid
==========

The lanes have M1 and M2 rails and M5 and M6 straps, with their supply pins on
M6. The top adds M7 straps at most 20 um apart over the lanes, and M8 and M9
straps that carry power only. Lanes are placed at x offsets that are a
multiple of the M7 pitch, so every lane sees its M7 landings in the same
places.

Bumps stand on a 50 um grid at (25 + 50i, 25 + 50j) um from the die origin,
with VDD where i + j is even and VSS where it is odd. A bump whose landing
pad would overhang the die is lost, so the die is widened until every pad that
it cuts lies wholly on it. The built die (285.120 x 288.600 um) holds 6 x 6
bump sites, 18 for each rail. Each bump feeds the M9 straps under its 20 um
landing pad, and these feed points are the sources of the top's IR analysis.

The IR limit is divided between the levels, because their drops add (section
10.4). The lane's IR analysis is fed at the points where the top's M7 straps
cross its M6 pins, not over the whole of each pin, so that the drop along M6
between landings is counted. Both levels are analysed at the peak workload,
which is all four lanes accepting every cycle while extent updates stream. A
project script reports each rail's summed drop times 1.25.

Targets and timing budgets
==========================

Setup is analysed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV.
LVT is the primary flavour, with RVT and SLVT used for repair. On the routed
top, cells of the data path with room take the next slower flavour before
the last repair (SLVT with over 100 ps of setup slack, LVT gates and flops
with over 200 ps), since SLVT leaks about ten times as much as LVT and LVT
ten times as much as RVT, and leakage counts against the idle limit. The
targets are listed below.

=====================================================  ====================
Item                                                   Target
=====================================================  ====================
``core_clk`` period                                    909 ps
Setup and hold uncertainty                             27 ps and 8 ps
Core skew across the hierarchy, measured flat          at most 100 ps
SLVT share                                             at most 32% of cells
Idle standard-cell power, clocks running, no traffic   at most 15% of full load
Lane utilization at RTL freeze                         54%
Static IR drop per rail at 1.25 times peak power       at most 3%
Latency without contention                             at most 14 core cycles
Sustained throughput                                   at least 4.4 G/s
=====================================================  ====================

Port delays count from the mean clock arrival at the registers. They are
listed below with the time left inside the block, which is the period less
the delay and the setup uncertainty. The three budgets of the requirements are
held by the sign-off limits. The other three are set in the SDC only.

======================  =========  ==============  =====  ======  ===============
Ports                   Direction  Clock           Delay  Inside  Held by
======================  =========  ==============  =====  ======  ===============
``hostN_*`` inputs      in         ``core_clk``    360    522     sign-off limits
``hostN_*`` outputs     out        ``core_clk``    360    522     SDC
``chanP_req_*``         out        ``core_clk``    450    432     sign-off limits
``chanP_credit``        in         ``core_clk``    450    432     SDC
``ahb_*`` inputs        in         ``fabric_clk``  900    1,073   sign-off limits
``ahb_*`` outputs       out        ``fabric_clk``  900    1,073   SDC
======================  =========  ==============  =====  ======  ===============

Delays are in ps. The channel engines are across the die, so the credit input
gets the same delay as the channel outputs.

Derived sizes and margins
=========================

Lane area
---------

The lane core is sized from the estimate at the utilization target, as listed
below. The cell area is an estimate, and the first synthesis gives the figure
that the outline is then set from.

==========================================  ================
Item                                        Area (um2)
==========================================  ================
Standard cells, about 24,000                3,100 (estimate)
SRAMs, 4 x 16.72 x 42.0 um                  2,809
Total                                       5,909
Core at 54%                                 10,940
Outline 122 x 90 um                         10,980 (53.8%)
==========================================  ================

The height is two 42 um SRAMs stacked (84 um) with 3 um of halo above and
below, and the width follows from the area.

The built lane is 130.176 x 91.8 um, with a core of 127.98 x 89.64 um
(11,472 um2). The synthesis of the frozen RTL is larger than the estimate, so
the width grew, and it stays a multiple of the grid that fixes the top's lane
step. The height takes the two SRAM stacks (84.48 um with their gap) and 5.16
um of logic rows below them, so that the scan-swapped lane fills 53.9% of the
core (3,345 um2 of cells, 35 um2 of taps and 2,809 um2 of SRAM).

Band height
-----------

The band holds the two 256x128 SRAMs upright. Their height of 84 um with 3 um
of halo above and below gives a band of 90 um.

Die size
--------

The die is built up from the lanes, the channel and the band as listed below.

=========  ===============================  =========  ===========
Direction  Make-up (um)                     Sum (um)   Die (um)
=========  ===============================  =========  ===========
Width      122 + 10 + 122                   254        about 265
Height     90 + 90 + 90 (lane, band, lane)  270        about 285
=========  ===============================  =========  ===========

The remaining 11 um of width and 15 um of height hold the core margin, pin
access and the gaps between the lanes and the band. The die is about
75,500 um2.

IR split
--------

Static drop is proportional to current, so 3% at 1.25 times peak power is
3% / 1.25 = 2.4% at the peak workload's own power. It is divided as listed
below (in mV at the 0.7 V typical supply).

==========================================  =====  ======
Level                                       Drop   mV
==========================================  =====  ======
Lane, from the M7 landings to the cells     0.6%   4.2
Top, from the bumps to the M7 landings      1.8%   12.6
Sum at peak workload power                  2.4%   16.8
Sum at 1.25 times that power                3.0%   21.0
==========================================  =====  ======

The top takes the larger share because it carries the current of the whole
block from bumps on a 50 um grid, while a lane is fed every 20 um or less.

Latency
-------

The request-to-channel latency is made up as listed below.

=====================================  ======  =======
Part                                   Edges   Cycles
=====================================  ======  =======
Lane, stages I to Q                    0 to 8  8
Crossbar, X1 and X2                    9, 10   2
Channel engine samples the request     11      1
Total                                          11
Limit                                          14
Reserve for repeater stages                    3
=====================================  ======  =======

The three reserved cycles are for repeater stages that routing may need across
the band. A flop in front of the SRAMs would have cost one of them.

Macro power
-----------

The Liberty of both fakeram macros gives 1.345 pJ on each clock edge, rising
and falling, and 129 uW of leakage. The figures counted for IR follow as
listed below. They rest on the typical-only model and are estimates.

==========================================  ===============  ===============
Figure                                      256x64           256x128
==========================================  ===============  ===============
2 x 1.345 pJ x 1.1 GHz                      2.96 mW          2.96 mW
Leakage                                     0.13 mW          0.13 mW
Liberty power at full rate                  3.09 mW          3.09 mW
Figure of the requirements                  2.5 mW           4.5 mW
Added for IR                                none             1.41 mW
Counted for IR, each                        3.09 mW          4.50 mW
Counted for IR, all instances               49.4 mW (16)     9.0 mW (2)
==========================================  ===============  ===============

The 256x64 already exceeds its figure and gets nothing added. Adding the full
figures of the requirements on top of the Liberty would count the macros
twice.

Throughput
----------

Four lanes at one request per cycle and 1.1 GHz give 4.4 G requests/s. At 64 B
each this is 281.6 GB/s. Four DDR5-8800 channels of 8 B at 8,800 MT/s carry
281.6 GB/s as well, so the block matches them. Each table write costs one
request slot in every lane, so an ADD or RELEASE of n blocks costs n cycles of
acceptance, while the overlap scan of an ADD costs none.

Reset length
------------

The slowest chain that a reset must clear runs through the register bridge.
The reset passes the two-flop synchronizer of the other domain, which resets
that domain's request or acknowledge flop, and the two flops of the receiving
synchronizer, which have no reset, must then be flushed by running clocks.
Allowing one late resolution in each synchronizer, that is 5 ``core_clk`` and
4 ``fabric_clk`` cycles, about 12.5 ns. The minimum length of 16
``fabric_clk`` cycles (32 ns) leaves a margin of more than two times.

The bridge uses a four-phase handshake (request and acknowledge both return to
zero) rather than toggles. With toggles, a core reset that cleared the
acknowledge flop while the fabric half waited for it to return to zero made
an access that the core never performed look complete, so it answered OKAY.

Verification
============

The top-level testbench is self-checking against the reference model and
tests each lane where it stands (``dut.u_lane0`` to ``dut.u_lane3``). Its runs
are listed below.

================  ====================================================================================
Run               Content
================  ====================================================================================
``workload``      Sustained traffic. ``requests_per_ns`` is measured over at least 2,000 cycles
                  without table writes and with no two lanes meeting on a port, and phases with
                  uniform random ports and with aligned streams follow. ``peak_start_ns`` marks the
                  start of the peak phase, with extent updates streaming, which gives the activity
                  for power.
``latency``       ``latency_cycles``, the largest latency seen without contention
``idle``          A single request after 100 idle cycles reaches its port at edge 11. The root
                  gate enable, which no port shows, is held by an assertion in the lane RTL
``decode``        Interleave settings, the 16-way aliasing case, position and range rejects
``extent``        ADD, RELEASE and QUERY, an extent owned by several hosts through a region
                  host mask, and ``chan3_credit`` and ``host0_cpl_ready`` withheld for 1,000
                  cycles across a release and a re-add of the same ID for another owner. The old
                  owner's held request is rejected, and requests that passed before the release
                  leave ahead of the new owner's.
``ecc``           Injected single and double errors, counters and interrupts
``backpressure``  Withheld credits per port, credit counts, completion ready withheld, order per
                  lane and port, and round-robin at a port shared by all lanes
``reset_core``    ``core_rst_n`` alone at the minimum length, idle, in mid-traffic and at every cycle
                  offset of a bridge read and write. The old owner is rejected after reset and ID
                  reuse, credits restart, the registers read after the reset hold their reset
                  values, a RELEASE finishes after a reset that dropped requests held for credit,
                  and an access in the first cycle after reset is checked.
``reset_fabric``  ``fabric_rst_n`` alone at every cycle offset of a bridge read and write, and an
                  access in the first cycle after reset
``reset_both``    Both resets together and overlapping, every OKAY access performed once and none
                  without an AHB transfer
``bist``          BIST with and without traffic, commands refused, the clear that follows
``commit``        Field masks of the registers, then configuration written during traffic takes
                  effect only at the commit
``bist_fault``    One stuck bit in the memory that ``+fault_memory`` names (lane 2 bank 1 by default),
                  whose bit must be the only one set in ``BIST_FAIL``. It is run by ``make bist-final``
                  beside ``bist`` on the final netlists of both levels, and is not a sign-off run.
================  ====================================================================================

The decode proof (``make formal``) checks that one decoder maps HPA one to one
onto (port, channel address) for every setting of ways and granularity. The
protocol models are run by ``make model`` (section 4.7).

Each level is signed off with ``signoff`` against its limits. The targets that
``signoff`` does not measure are checked by the project's own scripts, which
cover lane utilization, the idle power ratio, flat skew and flat timing across
the hierarchy, the SLVT share, the summed IR drop, a scan shift through every
chain and a four-state reset simulation in Icarus.
