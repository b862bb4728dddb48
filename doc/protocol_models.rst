=======================================
Quezon-HDEC protocol models and proof
=======================================

.. sectnum::

The extent engine changes the block tables and extent-active vectors of all
four lanes while requests keep flowing, so the update protocol is checked by
two Murphi models before and alongside the RTL. A third check, a formal proof
on the lane's decode, shows that one HDM decoder maps host lines one to one
onto channel ports and channel addresses. This document gives the protocol
as modelled, the decisions that the models forced, the counterexamples that
became bench tests, and the results.

Protocol
========

An ADD writes one table entry per block into every lane through the shared
broadcast, waits a fixed number of cycles, and then sets the extent's bit in
every lane's active vector. A RELEASE clears the active bit and flips the
epoch in the same cycle, scrubs the entries, waits until the crossbar reports
the old epoch drained, and then frees the ID and its blocks. Every request
that passes stage C carries the lane's epoch (``pass_valid``, ``pass_epoch``,
then ``xbar_epoch``), and the crossbar counts per epoch the requests between
stage C and the channel port.

COMMIT and BIST hold every lane, wait until the lanes report ``idle``, and
then stream the configuration or run the memory test. BIST is followed by the
clear, which also follows every core reset: all 1,024 entries of every lane,
the master list, the free-ID map and every active vector are cleared before
host ``ready`` rises.

Each broadcast reaches all four lanes through the same number of registers,
so the lanes see it in the same cycle. The delays below are counted in cycles
at the lane ports.

Models
======

The two models split the protocol by time scale. Both are at the smallest
size at which requests collide, and every idle field is undefined so that
empty slots do not multiply the states.

The contents of each model are listed below.

==================  =====================================================  ==============================================
Model               Contents                                               Sizes
==================  =====================================================  ==============================================
``hdec_messages``   Register bridge, core registers with the busy rules,   2 lanes (symmetric), 2 extents, 2 blocks,
                    extent engine with master list and free-ID map,        broadcast queue of 2, one request between
                    broadcast to the lanes, lane read and check, pass      read and check and one after it per lane,
                    pulses, epoch counters, one port queue per lane,       one pass pulse in flight per lane
                    core reset at any time, power-up contents of the
                    tables, COMMIT, BIST and the clear
``hdec_pipeline``   One lane cycle by cycle: stages I and D, A, R, E, C,   1 extent ID (reused), 2 blocks, 2 ports,
                    output queue, completion queue, pass register, two     output and completion queues of 2, crossbar
                    crossbar queues and port registers, epoch counters,    queue of 1 per port, writes with or without
                    table bank, active vector, epoch register, and the     gaps
                    engine's writes, activation, release, COMMIT and
                    BIST in lane-port time
==================  =====================================================  ==============================================

In the message model every message is applied by a rule of its receiver, and
a message that the receiver's state does not expect is an assertion failure
(a table write, activation or deactivation in a held lane, a clear or
configuration write in a lane in traffic, a hold of a held lane, a release of
a lane that is not held, an access while a response is unread). The fixed
delays of the RTL appear there as the conditions that they guarantee: the
activation waits until no request that read before the last write is still
unchecked, and the engine reads ``idle`` and ``epoch_drained`` only after its
broadcast and every pass pulse of the old epoch have arrived. The pipeline
model then fixes those delays in cycles.

The pipeline model stalls only at A. A table write holds I to A for its
cycle, and R to C never stalls. Credit on each port and completion ``ready``
are free inputs in every cycle, so they can be withheld for any time. The
request's block is chosen as it enters A and its port as it passes C, since
no earlier stage reads them.

Properties
==========

The properties checked in both models are listed below.

==========================================  ====================================================================
Property                                    Check
==========================================  ====================================================================
No request sees part of an extent           At the check, the request passes exactly when an allocated, active
                                            extent covers its block, and it passes only on an entry written
                                            by that extent's current version
A reused ID never exposes a stale entry     Freeing an ID marks its entries and the entries held by requests
                                            in flight as stale, and a stale entry must never pass
Order across a release                      A request to the watched block that passed before a release of its
                                            extent must reach its channel before any request of that block
                                            that passed against a later owner (blocks are symmetric, so
                                            watching one suffices)
Configuration                               No configuration change while a request is in D to A (pipeline),
                                            no request uses parts of two commits (messages)
Epoch counters                              Each count equals the requests of that epoch past C, and no send
                                            is made before its pass is counted
No stall between R and C                    A request in C always finds room in the output or completion queue
No deadlock                                 Messages: every operation can finish and every queue drain
                                            (rumur liveness). Pipeline: from any state, with credit and
                                            ``ready`` given and no new request or command, the lane and engine
                                            reach rest, otherwise the drain stops at a fixed point that the
                                            deadlock check reports
==========================================  ====================================================================

Results
=======

Both models pass with the decisions of section 5. The runs of ``make model``
are listed below (two threads each, ``cc -O2 -mcx16``).

==================  ============  ==============  ========  ==========
Model               States        Rules fired     Time (s)  Result
==================  ============  ==============  ========  ==========
``hdec_messages``   4,117,486     27,464,528      195       No error
``hdec_pipeline``   9,430,508     24,354,036      141       No error
==================  ============  ==============  ========  ==========

The message model spends about half of its time on the liveness proof. Before
the cuts in section 7 the pipeline model passed 170 million states without
finishing.

Decisions
=========

Each decision below was forced by a model. The counterexample that forces it
is given in section 6 under the fault of the same name.

===================================================  =====================  ====================================
Decision                                             Value                  Fault that breaks it
===================================================  =====================  ====================================
Activation after the last table write of an ADD      at least 2 cycles      ``ACTIVATE_DELAY``,
(``act_valid`` after ``tw_valid``)                                          ``ADD_WAITS_CHECKS``
First look at ``epoch_drained`` after the flip       at least 2 cycles      ``DRAIN_SETTLE``,
                                                                            ``RELEASE_WAITS_PASSES``
First look at ``idle`` after ``hold`` rises          at least 1 cycle       ``HOLD_SETTLE``,
                                                                            ``HOLD_WAITS_DELIVERY``
RELEASE frees the ID only when the old epoch is      required               ``RELEASE_WAITS_DRAIN``
drained
RELEASE scrubs the entries before the ID is freed    required               ``RELEASE_SCRUBS``
Clear after every core reset before ``ready``        required               ``CLEAR_AFTER_RESET``
BIST starts only when the lanes are idle and both    required               ``BIST_WAITS_DRAIN``
epochs are drained
A request enters R only with room in the output and  required               ``GATE_ON_COMPLETION``
the completion queue for it and for R, E and C
A held stage I is not part of ``idle``               required               ``IDLE_COVERS_INPUT``
Configuration writes get ERROR during a commit       required               ``CONFIG_BUSY_ERROR``
A pass pulse is counted before its request can be    path to the port at    ``COUNT_BEFORE_SEND``
sent                                                 least one cycle
                                                     longer
===================================================  =====================  ====================================

The three delays rest on the lane structure below. A register added on any
of these paths adds one cycle to its delay.

- A table write and an activation pass through the same registers into the
  lane. The bank samples the write at the end of the cycle in which the lane
  holds A, and stage C reads the active vector register directly.
- ``pass_valid`` is registered once after C, the crossbar counter takes it at
  the next edge, and ``epoch_drained`` is read straight from the counter.
- ``idle`` is registered once from the stage valids.

The least activation delay is 2, not the 3 of the earlier estimate, because
the write's own cycle holds A: the last request that read the old entry is in
R during the write cycle and checks two cycles later. The RTL's
``ACTIVATE_DELAY`` of 4 therefore leaves two cycles of margin. The engine
counts in its own cycles, so it adds to each delay the broadcast registers
between itself and the lanes, and to the drain and idle delays the registers
on the way back. BIST must wait for both epochs, because the clear after BIST
gives every block free while a request passed before BIST can still wait for
credit, and the next owner's request can then overtake it on another port.

Counterexamples and bench tests
===============================

Each protocol choice is undone in turn by ``make model-faults``, and each
run must end with the error named in the table below. Every counterexample is
also a bench test, given with the stimulus that reproduces it at the ports.

========================  ======================================================  ======================================================
Fault                     Counterexample                                          Bench test
========================  ======================================================  ======================================================
``ACTIVATE_DELAY`` = 1    A request to block b reads the cleared entry at the     ADD a two-block extent for host 0 while lanes 0 and 1
                          edge before the write of b, and reaches C in the        send host 0 reads every cycle, lane 0 to the second
``ADD_WAITS_CHECKS``      cycle after the activation, so it is checked with the   block and lane 1 to the first. Requests accepted in
                          bit set against the old entry (INACTIVE while the       the same cycle get the same outcome, and no INACTIVE
                          extent is active)                                       follows a sent request in a lane
``DRAIN_SETTLE`` = 1      The last old-owner request passes C in the flip cycle.  Withhold ``chan0_credit``. Host 0 writes to block b on
                          Its pass pulse is counted one cycle later, the engine   port 0 in each cycle from 12 before to 4 after the
``RELEASE_WAITS_PASSES``  reads the old epoch as drained in between and frees     RELEASE write (one run per offset). ``CMD_STATUS.DONE``
                          the ID. After a new ADD of b, the next owner's          must stay 0 until the held write is sent. Then ADD b
                          request leaves on port 1 while the old one waits for    for host 1, send host 1 to port 1, and return the
                          credit on port 0                                        credit: the host 0 write leaves first
``RELEASE_WAITS_DRAIN``   As above with no drain at all, across two lanes in the  Withhold ``chan3_credit`` and ``host0_cpl_ready`` for
                          message model                                           1,000 cycles across a RELEASE and an ADD of the same
                                                                                  ID, as in the plan review (finding 5)
``HOLD_SETTLE`` = 0       A request enters D in the cycle in which ``hold``       Host 0 sends every cycle while a COMMIT moves decoder 0
                          rises. The registered ``idle`` still shows the cycle    to a new base. Each request is decoded wholly by the
``HOLD_WAITS_DELIVERY``   before, so the configuration (or BIST) changes under    old or wholly by the new settings, and every request
                          it                                                      accepted after ``COMMIT_DONE`` by the new
``RELEASE_SCRUBS`` false  Extent 0 on blocks b and b+1 is released without        ADD blocks b and b+1 for host 0 (ID 0), RELEASE 0, ADD
                          scrubbing. ID 0 is reused for block b alone, and a      block b alone for host 1 (ID 0 again). A host 0 read of
                          request to b+1 passes on the stale entry                b+1 returns INACTIVE
``CLEAR_AFTER_RESET``     The tables come up holding a valid entry with ID 0.     ADD blocks b and b+1 for host 0, reset the core for
false                     After reset the first ADD gets ID 0 for block 0, and a  35 cycles, ADD block b alone for host 1. A host 0 read
                          request to block 1 passes on the old entry              of b+1 returns INACTIVE (review finding 3)
``BIST_WAITS_DRAIN``      A request passes before BIST and waits without credit   Withhold ``chan0_credit``, send host 0 to block b on
false                     on port 0. BIST and the clear run, b is added for the   port 0, start BIST. After ``BIST_DONE`` and the clear,
                          next owner, and its request leaves on port 1 first      ADD b for host 1 and send host 1 to port 1. The host 0
                                                                                  request is sent before any host 1 request to b
``GATE_ON_COMPLETION``    With ``cpl_ready`` low the completion queue fills, and  Hold ``host0_cpl_ready`` low and send 40 requests that
false                     a rejected request reaches C with nowhere to go         miss every decoder. ``host0_req_ready`` falls, and after
                                                                                  ``ready`` returns exactly 40 completions leave in order
``IDLE_COVERS_INPUT``     With I held and counted in ``idle``, a COMMIT waits     Keep ``host0_req_valid`` high through a COMMIT.
true                      for an ``idle`` that never comes (deadlock)             ``COMMIT_DONE`` arrives
``CONFIG_BUSY_ERROR``     A DEC_BASE write between the two halves of the          Write DEC_BASE while ``COMMIT_BUSY`` is 1. The write gets
false                     configuration stream leaves the lanes with two halves   ERROR, and requests after the commit decode with the
                          of different commits                                    values read back before it
``COUNT_BEFORE_SEND``     A request reaches its port before its pass pulse is     Covered by the ``DRAIN_SETTLE`` test with credit given,
false                     counted, and the counter underflows                     and by an assertion that no epoch count goes below zero
========================  ======================================================  ======================================================

Limits of the models
====================

The pipeline model was cut to finish within five minutes. It leaves out the
following, which the message model or the bench covers instead:

- stages W1 and W2, which only delay a request between D and A and hold with
  I to A (the constant ``FRONT`` puts them back);
- a second extent ID, so an ID is only reused, never interleaved with another;
- output and completion queues deeper than 2 and crossbar queues deeper
  than 1 (the RTL has 8 and 2), which change room, not order;
- the other three lanes, whose broadcast arrives in the same cycle;
- the 256-read overlap scan, which only lengthens an ADD.

Neither model has request tags, host IDs, remap regions, ECC or the contents
of the configuration, and the message model has no cycle timing. The BIST run
itself is one step that leaves the table holding valid stale entries. The
deadlock check of the pipeline model follows one drain path (credit and
``ready`` every cycle), which shows that rest can always be reached.

Decode map proof
================

``formal/decode_map.sby`` proves on ``hdec_lane_decode`` that two different
64-byte lines that hit the same decoder, pass the way check and have a block
index in range never give the same port and channel address (plan review
finding 6). One decoder is enabled at a free index. Its base, limit, position
and DPA base, CHAN_GRAN, BLOCK_SIZE and both lines are free, and each legal IW
and IG code is a task of its own.

The pair does not close on z3 as a single problem, and the divide-by-three
residue tree checked whole is a parity-like problem that neither z3 nor pdr
closes. The proof is therefore a chain of lemmas on one copy, read inside the
decode, in which each task assumes only what earlier tasks prove. The tasks
are listed below in the order of the chain.

==================  ==========  ===========  =======================================================
Task                Settings    Engine       Statement
==================  ==========  ===========  =======================================================
``tree2`` to        all         pdr          Each level L of the residue tree slides,
``tree32``,                                  ``sum[j] = d[j] + sum[j+1] - d[j+L]`` modulo 3, given
``window``                                   the level below (``window`` carries level 8 through
                                             the W1 register)
``divide_wW_gG``    3, 6, 12    pdr          ``3 * (quotient >> m) + remainder = dividend >> m``
                    ways                     with ``m`` = IG + k, given level 32
``align_wW_gG``     3, 6, 12    z3, depth 5  The same in the terms of the DPA offset and POSITION
                    ways
``line_wW_gG``      each        z3, depth 5  The line address is rebuilt from the DPA offset by the
                                             interface rules, with the way taken from POSITION
``interleave``      all         z3, depth 5  With the index in range, the DPA is rebuilt from port
                                             and channel address as ``{ca[49:g], port, ca[g-1:0]}``
``offset``          all         z3, depth 5  The DPA is the W2 DPA offset plus ``DPA_BASE << 28``
``map_wW_gG``       each        z3, depth 6  Two different lines never share port and channel
                                             address, given interleave, offset and line
``reach_wW_gG``     each        z3 cover     Two lines of the decoder both reach stage A in range,
                                             so the assumptions are not empty
==================  ==========  ===========  =======================================================

Reset is step 0, and the held inputs reach W2 at step 4 and A at step 5.
Later steps repeat the same values, so the bounded depths are complete. The
pdr tasks hold for any register contents and are proved without a bound.

A copy of the decode that leaves the port bits in the channel address
(``make formal-fault``) fails ``interleave`` at step 4 and the pair without
lemmas at step 5. In that run the lines 0x043000400 and 0xC43000400
(HPA[51:6], decoder 3, CHAN_GRAN 0, BLOCK_SIZE 14) both go to port 0 with
channel address 0x8400400. The results of the full run are given below.

=============  =====  ================  ===============  ======
Task kind      Tasks  Longest task (s)  Solver time (s)  Result
=============  =====  ================  ===============  ======
tree, window   6      59                163              PASS
interleave     1      17                17               PASS
offset         1      16                16               PASS
divide         21     471               4,460            PASS
align          21     87                1,273            PASS
line           56     549               9,202            PASS
map            56     795               7,156            PASS
reach          56     38                856              PASS
=============  =====  ================  ===============  ======

All 218 tasks pass, in 98 minutes with four solvers at once. Every cover task
reached its cover point, so no proof passes on empty assumptions.

Running
=======

The targets are in ``mk/model.mk`` and are not part of CI. Each writes only
under ``build/model`` or ``build/formal`` and fails when any run fails, stops
early or finds nothing to check. rumur comes from the Debian package of that
name.

==================  ===================================================================
Target              Action
==================  ===================================================================
``model``           Generates, compiles and runs both models (about 6 minutes)
``model-faults``    Undoes each decision in turn and requires its error (17 runs)
``formal``          Runs every proof task, at most four solvers at once (about 100 minutes)
``formal-fault``    Runs the interleave and bare pair tasks on the broken decode copy
==================  ===================================================================
