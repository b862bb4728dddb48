===============================
Quezon-HDEC design review
===============================

.. sectnum::

Method
======

The architecture of Quezon-HDEC was reviewed against the requirements before
design work began. Concrete cases were worked through it step by step, covering
area and pins against the floorplan, timing budgets across boundaries and
corners, the clock and power plans and the design's own hazards, and only a
fault that a failing case showed was recorded. Each fault was fixed in the
architecture, and the *Quezon-HDEC block specification* describes the result.
A second review of the architecture with these fixes found four more cases. A
later change of the architecture is reviewed the same way and added here.

Severity is High for a case that corrupts data, breaks the isolation between
hosts or stops the block, Medium for one that misses a requirement or target
without corrupting data, and Low for one that leaves a behaviour or check
undefined. Bench runs are named by their plusargs test name. ``make formal``
runs the decode proof and ``make model`` the protocol models.

A row is closed when every run that covers it passes. "RTL" marks a row whose
bench runs pass on the RTL while its gate-level runs have not been made, and
"early" a row held by the early sign-off run, whose whole timing runs are not
yet made, and "placed" one whose timing part rests on placed timing only.
"lane" marks a row whose layout runs are done for the lane and still open for
the top. The state given is that of the runs recorded in the runs folder.

First review
============

The findings of the first review are listed below. Rows 12 and 13 are the two
smaller points.

===  ============================================  ========  ========================================  ========================  ======
No.  Failing case                                  Severity  Fix taken                                 Covered by                Status
===  ============================================  ========  ========================================  ========================  ======
1    An idle lane receives one request. Its root   High      Enable built from skid valid, the         ``idle``, ``bist``        closed
     clock gate took the enable only from the                occupancy counter, pending updates and
     input skid and capture flops, so the request            configuration, BIST busy and the
     stopped in stage D once the skid emptied.               synchronized reset, all on the
     The end of every burst, a queue waiting for             free-running branch. Top data registers
     credit and a BIST run without traffic                   are gated by the incoming valid.
     stopped the same way, and top registers
     gated by their own valid never reloaded.

2    A lane idles with its root gate closed while  High      The synchronized reset is part of the     ``reset_core``            closed
     ``core_rst_n`` is pulsed. A synchronous                 enable of every clock gate, root and
     reset needs a clock edge, so the lane kept              fine.
     its decoders, active bits and stage valids,
     the lanes disagreed, and the old owner's
     request still passed after the reset.

3    Extent 0 is added, the core is reset, and     High      Full clear of all 1,024 entries of every  ``reset_core``, on RTL    RTL
     the next ADD reuses ID 0. The table SRAMs               lane (four banks at once, 256 cycles)     and in the gate-level
     kept their contents, so blocks of the old               and of the master list after every core   runs from random memory
     extent came alive for their old owner. At               reset. Host ready stays low and commands  contents
     power-up a random word decodes cleanly with             are refused until it ends.
     a probability of 65/256.

4    Each half of the register bridge was reset    High      Bridge reset as a pair, with each reset   ``reset_core``,           closed
     by its own domain only. A core reset alone              synchronized into the other domain. An    ``reset_fabric``,
     replayed a write that had already been                  access in progress ends with ERROR, and   ``reset_both``
     answered with ERROR, and a fabric reset                 the minimum reset length covers the
     alone made the core perform an access that              round trip.
     no master had started.

5    Credit and completion ready are withheld. A   High      Stall only at A, with the queues past C   ``make model``,           closed
     request that had read its entry waited                  sized for every request in R, E and C. A  ``extent``
     between R and C while its extent was                    release frees the ID and blocks only
     released and the ID re-added (about 270                 after the requests checked before the
     cycles, while a DDR5 refresh withholds                  clear have left the block (epoch drain).
     credit for about 325), and then passed with             The pipeline model includes the
     the stale entry. A write checked before a               back-pressure.
     release could also reach its channel after a
     request of the block's next owner.

6    With 16 ways, offsets 0x000 and 0x800 mapped  High      CXL device decode to a DPA, with the way  ``make formal``,          closed
     to the same port and DPA, because the HDM               checked against the decoder's position.   ``decode``, ``workload``
     way chose the port through a target list.               The port comes from a separate
     With the common 1-way setting every request             interleave on the DPA, whose bits are
     went to one port, at most 1.1 G/s.                      removed from the channel address.

7    One head request per lane blocked the         Medium    A two-entry queue for each lane and       ``workload``              closed
     crossbar. Uniform random traffic reached                port, with round-robin over the lanes at
     about 3.3 requests per cycle (3.6 G/s), and             each port.
     two aligned streams 3 per cycle.

8    The throughput figure was taken over a        Medium    ``requests_per_ns`` is measured without   ``workload``              closed
     window with table writes streaming, so it               table writes, and ``peak_start_ns``
     read below 4.4 G/s by construction.                     marks the peak phase for power.

9    The stage table gives 11 cycles from the      Medium    Latency stated as 11 with three cycles    ``latency``, and setup    lane
     handshake to the engine's sample, not 10, so            reserved. The SRAM's own input register   into the SRAM address
     a four-cycle reserve made 15 against the                is the stage A register.                  pins at SS in the lane's
     limit of 14. A flop in front of the SRAM                                                          timing run
     would add one more.

10   The fakeram Liberty already gives each macro  Medium    1.41 mW added to each 256x128 (4.5 mW in  Per-instance SRAM power   closed
     about 3.09 mW at full rate, so adding the               all) and nothing to the 256x64, which     of the power check, read
     required 2.5 and 4.5 mW on top would count              stays at 3.09 mW.                         before the IR run
     macro power twice.                                                                                (layout phase)

11   A lane fed over the whole of its M6 pins      Medium    M7 straps at most 20 um apart over the    Lane IR run with the      lane
     hides the drop along M6 between the top's M7            lanes, lanes on the M7 pitch, and the     crossing sources against
     landings (about 0.8% with landings 50 um                lane's IR fed at the M7 crossings.        the default feed (layout
     apart), so the summed IR can pass while the                                                       phase)
     flat drop fails.

12   After a core reset the credit counters had    Low       The channel engines share                 ``reset_core``            closed
     no defined relation to the free slots of the            ``core_rst_n``, and the credit counters
     channel engines, because it was not stated              restart at ``CHAN_CREDITS``.
     whether the engines are reset with the
     block.

13   A flow SDC that held ``test_mode`` at 1 left  Low       The flow's SDC leaves ``scan_en`` and     Early sign-off run,       early
     every register behind a clock gate untimed,             ``test_mode`` free, and the sign-off      timing runs in both
     because the timer passes no rising edge                 modes set them by case analysis.          modes
     through the kit's clock gate with its test
     pin at 1. Those paths were neither timed nor
     repaired.
===  ============================================  ========  ========================================  ========================  ======

Second review
=============

The cases of the second review are listed below.

===  ============================================  ========  ========================================  ========================  ======
No.  Failing case                                  Severity  Fix taken                                 Covered by                Status
===  ============================================  ========  ========================================  ========================  ======
1    BIST runs while extent 0 is active. It wiped  High      BIST holds and drains the lanes and       ``bist``                  closed
     the extent list but left bit 0 of every                 refuses commands. The full clear follows
     active vector set, so the next ADD, which               it, including the active vector of every
     reuses ID 0, exposed each block as soon as              lane.
     its entry was written, before the extent was
     complete. Requests in flight during BIST
     also read test patterns as entries.

2    Hosts 2 and 5 share an extent (owner mask     Medium    Regions hold a 16-bit host mask, and a    ``extent``                closed
     bits 2 and 5) whose entries name remap                  request matches when its host's bit is
     region 4. Region 4 held the single host ID              set.
     2, so every request of host 5 to the extent
     was rejected with REGION.

3    A request stalled at A under back-pressure    High      Shadow registers, and a COMMIT that       ``commit``                closed
     had matched decoder 1 in stage D. A register            holds every lane at I, drains D to C,
     write then changed decoder 1 in the lanes,              streams the configuration into all lanes
     and the request combined the old match with             and releases them in one cycle.
     the new DPA base, reaching a channel address
     that neither setting maps.

4    The credit inputs and the host and AHB        Medium    450 ps input delay on ``chanP_credit``,   Early sign-off run,       early
     outputs had no external delay in the SDC, so            and output delays of 360 ps on host       timing runs
     their paths were unconstrained. A long path             outputs and 900 ps on AHB outputs, in
     from ``chanP_credit`` to its counter, whose             the SDC. The sign-off limits list only
     engine is across the die, or from a register            the three original budgets, so the added
     to a host or AHB output, would not have been            delays are held by the project's SDC and
     seen.                                                   its early check, which fails on a port
                                                             left without a delay.
===  ============================================  ========  ========================================  ========================  ======



Crossbar queue gates per lane
=============================

After RTL freeze the one gate over all 32 crossbar queues was split into one
gate for each lane (``u_xbar/g_lane[N].u_queue_gate``), enabled by lane N's
valid, an entry in one of lane N's eight queues or the synchronized reset.
The change was read against the clock-gating and reset sections of the block
specification and the crossbar section of the interface specification, and
the cases below were worked through it.

===  ============================================  ========  ========================================  ========================  ======
No.  Failing case                                  Severity  Fix taken                                 Covered by                Status
===  ============================================  ========  ========================================  ========================  ======
1    The next top build runs its ECO stage. The    Medium    Each name is built with ``format`` from   ECO stage of the first    closed
     unit gate list writes the new names in                  a braced pattern, so that the             top build of the change,
     double quotes, so Tcl drops the backslashes             backslashes before the brackets are       whose log lists the four
     and ``findInst`` is asked for                           kept (commit ``ace2be8``). The clock      queue gates' swaps
     ``u_xbar/g_lane[0].u_queue_gate/u_icg``.                tree stage finds the unit gates by
     The database keeps generate brackets                    query and the timer accepts the
     escaped (earlier swap lists name                        database name, so it needs no change.
     ``u_xbar/g_lane\[3\].g_port\[6\].u_queue``
     cells), and ``findInst`` on a top database
     returns NULL for such a name without the
     backslashes. The stage stops on "eco: no
     unit gate" before any swap is listed.

2    No failing case in the RTL. Worked through    None      None needed.                              Every bench run, scan     open
     on lane 2: a push into an idle queue, a                                                           shift through every
     push and a pop in one cycle, a pop granted                                                        chain and the four-state
     by an ungated arbiter (it needs the queue's                                                       reset check on the next
     not-empty flag, which is in that lane's                                                           top build's netlist
     enable), credit returns, a reset in
     mid-traffic and the cycle after it,
     ``test_mode`` high, BIST and idle (all four
     gates close), and the epoch counts, which
     stay on the ungated clock. A lockstep
     simulation of the crossbar before and after
     the change (random traffic under lane
     credits, resets, credit loads and
     ``test_mode``) gave identical outputs over
     400,000 cycles and 100,565 sends, and
     differed at once with the lane's valid or
     its queue entries taken out of the enable.
     It is not kept in the repository.
===  ============================================  ========  ========================================  ========================  ======

The enable path from a lane's valid now meets an OR of 18 inputs (the lane's
valid, the reset and its own 16 slot valid bits) in place of 69, and each
gate has a quarter of the queues behind it, so its feed should clock it less
early. Its slack is a figure of the next top build, as is the idle power with
three more gates and feed buffers on the free-running tree, which have
0.090 mW of margin on the eleventh build (1.060 of 7.669 mW against the
specification's 15%).
