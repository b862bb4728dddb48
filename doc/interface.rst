=====================================
Quezon-HDEC interface specification
=====================================

.. sectnum::

Quezon-HDEC decodes host physical addresses of CXL.mem requests into device
physical addresses and sends each accepted request to one of eight
channel-engine ports. This document gives what is seen at the ports and
registers of ``quezon_hdec``, with enough detail to build a reference model
and a self-checking testbench. Internal structure is in the block
specification.

Clocks and resets
=================

The block has two clocks, which are asynchronous to each other.

==============  ==========  ======================================================
Clock           Period      Logic
==============  ==========  ======================================================
``core_clk``    909 ps      Lanes, crossbar, core registers, extent engine
``fabric_clk``  2.0 ns      AHB-Lite slave and the fabric half of the bridge
==============  ==========  ======================================================

Either clock may run slower than its listed period, provided that
``core_clk`` is never slower than ``fabric_clk``.

Both resets are active low and synchronous to the logic that they reset. Each
is synchronized inside the block, so either may be asserted and released at
any time relative to either clock, provided that both clocks run.

Minimum length
--------------

Each reset must be held low for at least 16 ``fabric_clk`` cycles (32 ns,
35 ``core_clk`` cycles at the listed periods) with both clocks running. This
covers the two-flop synchronizer of each reset in both domains, the bridge
handshake in flight and the crossbar and lane pipelines.

``core_rst_n`` alone
--------------------

- All ``core_clk`` logic returns to its reset state: lanes, crossbar queues,
  credit counters, configuration and command registers, extent engine.
- The reset takes effect within four ``core_clk`` cycles of ``core_rst_n``
  falling, because it is synchronized first. From then on
  ``hostN_req_ready``, ``hostN_cpl_valid`` and ``chanP_req_valid`` are low,
  and ``hostN_req_ready`` stays low until the table clear that follows the
  reset has finished (see Clear after reset and after BIST), about 260 cycles
  after the reset is released.
- Requests accepted before the reset that have not yet left on a channel port
  or a completion port are dropped. This is the only case in which an
  accepted request has no outcome.
- Every channel credit counter restarts at the reset value of
  ``CHAN_CREDITS`` (8). The channel engines share ``core_rst_n``.
- The bridge is reset as a pair. An AHB access to a core register that is in
  progress when the reset takes effect in the core completes with ERROR and
  is not performed after the reset. An access that the core performed before
  then may still complete with OKAY. Accesses to core registers complete
  with ERROR until ``STATUS.CORE_READY`` is 1. The fabric-local registers
  ``ID`` and ``STATUS`` answer OKAY throughout.
- ``ahb_irq`` falls within six ``fabric_clk`` cycles of the reset.

``fabric_rst_n`` alone
----------------------

- The AHB-Lite slave returns to its reset state. From the third
  ``fabric_clk`` edge after ``fabric_rst_n`` falls, ``ahb_hreadyout`` is high
  and ``ahb_hresp`` OKAY, once an ERROR response already begun has ended. An
  access in progress gets no further response. The AHB-Lite master must be
  reset by ``fabric_rst_n`` as well.
- The reset is synchronized, so it ends two ``fabric_clk`` edges after
  ``fabric_rst_n`` rises. A transfer addressed in those two cycles after the
  rise gets ERROR, ``ID`` and ``STATUS`` included.
- The core half of the bridge is held in reset while the fabric reset is
  asserted. A core register access that the core had not started is never
  performed; one that it had performed stays performed.
- Core registers, extents, lanes and host traffic are not affected.

Both resets together behave as ``core_rst_n`` alone, with the AHB slave also
reset.

Test ports
==========

Scan chains never mix clock domains. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``, as listed below. In functional use ``scan_en`` and
``test_mode`` are held at 0. In shift mode both are 1 and both clocks run at
10 ns.

=============  ==========================================
Chains         Logic
=============  ==========================================
4l to 4l+3     Lane ``l`` (l = 0 to 3), ``core_clk``
16 to 19       Top logic on ``core_clk``
20             Top logic on ``fabric_clk``
=============  ==========================================

Host request ports
==================

Each of the four host ports ``hostN`` feeds lane ``N`` and accepts one request
per cycle on a valid/ready handshake. A request transfers on a rising edge of
``core_clk`` at which ``hostN_req_valid`` and ``hostN_req_ready`` are both 1.
Valid may not depend on ready. ``hostN_req_ready`` does not depend
combinationally on any input.

The request fields are listed below.

======================  =====  =========================================================
Signal                  Width  Meaning
======================  =====  =========================================================
``hostN_req_hpa``       52     Host physical address. Bits 5:0 are ignored (64 B line)
``hostN_req_tag``       12     Host tag, returned on a completion and remapped for channels
``hostN_req_opcode``    3      Opcode. Odd values are writes, even values are reads
``hostN_req_host_id``   4      Requesting host
``hostN_req_poison``    1      Data poison, forwarded to the channel
======================  =====  =========================================================

Every accepted request produces exactly one outcome: either one transfer on a
channel port, or one completion on ``hostN_cpl``. Nothing else is ever
produced, and no request is duplicated or lost, except that a core reset drops
the requests still inside the block.

Address decode
==============

Decoder hit
-----------

The lane compares ``hpa[51:28]`` against eight HDM decoders. Decoder ``d`` hits
when its ``SIZE`` is not zero, its ``IW`` and ``IG`` codes are legal, and

    ``BASE <= hpa[51:28] < BASE + SIZE``

evaluated without overflow (25-bit sum). When several decoders hit, the
lowest-numbered one is used. When none hits, the request is rejected with
status DECODE.

Way and offset
--------------

With the hitting decoder, ``offset = hpa - (BASE << 28)``. Let the
granularity be ``2^(8+IG)`` bytes, ``q = offset >> (8+IG)`` and
``low = offset[7+IG:0]``. The interleave ways ``W`` come from ``IW``:

====  ===  ====  ===  ====  ===  ===  ====
IW    0    1     2    3     4    8    9    10
====  ===  ====  ===  ====  ===  ===  ====
W     1    2     4    8     16   3    6    12
====  ===  ====  ===  ====  ===  ===  ====

Other ``IW`` codes and ``IG`` above 6 are illegal, and such a decoder never
hits.

- For ``W = 2^k``: ``way = q mod 2^k`` and ``dq = q >> k``.
- For ``W = 3 * 2^k`` (k = 0, 1, 2): ``way = 2^k * ((q >> k) mod 3) + (q mod 2^k)``
  and ``dq = (q >> k) / 3``.

If ``way`` differs from the decoder's ``POSITION`` the request belongs to
another device and is rejected with status DECODE. Otherwise the device
physical address is

    ``dpa = ((dq << (8+IG)) | low) + (DPA_BASE << 28)``

computed on 53 bits.

Block and range
---------------

The block shift is ``s = 20 + min(BLOCK_SIZE, 13)`` (1 MB to 8 GB blocks). The
table index is ``dpa >> s``. An index of 1,024 or more rejects the request
with status RANGE.

Channel port and channel address
--------------------------------

The channel interleave bit is ``g = 6 + CHAN_GRAN`` (64 B to 8 KB). The port is
``dpa[g+2:g]``. Those three bits are removed to form the channel address

    ``ca = {dpa[52:g+3], dpa[g-1:0]}``

and ``chanP_req_dpa`` carries ``ca[39:6]``. With every decoder setting, one
decoder maps distinct lines of its range to distinct (port, channel address)
pairs, as long as the index is in range.

Table entry and checks
======================

Entry layout
------------

The block table of each lane has 1,024 entries of 64 bits, one per block.
The layout is given below.

==========  ================  ===========================================
Bits        Field             Meaning
==========  ================  ===========================================
7:0         ``extent_id``     Extent that owns the block
23:8        ``owner_mask``    Bit h set: host h may read
39:24       ``write_mask``    Bit h set: host h may write
40          ``poison``        Every access to the block is poisoned
45:41       ``remap_index``   Remap region that requests must match
46          ``valid``         Entry written by an extent add
55:47       reserved          Zero
63:56       check bits        SEC-DED, see below
==========  ================  ===========================================

Data bit ``i`` (0 to 55) is covered by the check bits set in the ``i``-th
8-bit value of weight three, counted upwards from ``0x07``. Check bit ``j``
is the XOR of the data bits whose column has bit ``j`` set. A syndrome of
weight one is a check-bit error, a syndrome equal to a data column is that
data bit in error, and both are corrected. Every other non-zero syndrome is
uncorrectable.

Checks
------

The checks are applied in the order below, and the first that fails gives
the completion status. A request that passes all of them goes to a channel.

=====  ===============  ================================================================
Code   Name             Rejected when
=====  ===============  ================================================================
1      DECODE           No decoder hits, or the way differs from ``POSITION``
2      RANGE            Table index 1,024 or more
7      ECC              The entry has an uncorrectable error
3      INACTIVE         ``valid`` is 0, or extent ``extent_id`` is not active
4      OWNER            ``owner_mask[host_id]`` is 0
5      PERMISSION       A write and ``write_mask[host_id]`` is 0
6      REGION           The lowest matching remap region is absent or not ``remap_index``
=====  ===============  ================================================================

Remap region ``r`` matches a request when it is valid, its ``HOST_MASK`` has
the request's host bit set, and ``TAG_LOW <= tag <= TAG_HIGH``. The channel tag
is ``(TAG_BASE + tag - TAG_LOW) mod 4096`` of the lowest matching region. A
``remap_index`` at or above the number of regions never matches.

The channel request carries ``poison = hostN_req_poison | entry.poison``.

Channel ports
=============

Port ``P`` (0 to 7) serves channel ``P/2``, subchannel ``P mod 2``. A request
is sent by holding ``chanP_req_valid`` high for one cycle with its fields; the
engine samples it on the next rising edge. There is no ready. Each port keeps
a credit counter, loaded with ``CHAN_CREDITS`` at reset and at each write of
that register. A send takes one credit, and every cycle in which
``chanP_credit`` is high returns one. The port sends only while it holds a
credit. A port whose counter is 0 does not send in the cycle in which a
credit returns. Outside a commit or BIST run, a port without credit holds
back only the lanes that have requests for it.

=======================  =====  ==============================================
Signal                   Width  Meaning
=======================  =====  ==============================================
``chanP_req_dpa``        34     Channel address bits 39:6
``chanP_req_tag``        12     Remapped channel tag
``chanP_req_opcode``     3      Host opcode
``chanP_req_host_id``    4      Requesting host
``chanP_req_poison``     1      Request or entry poison
``chanP_req_lane``       2      Lane that decoded the request
=======================  =====  ==============================================

Requests from one lane to one port leave in the order in which the lane
accepted them. Over a long stream, one lane's sends to one port average at most one every two
cycles, in bursts of up to two in consecutive cycles. This is the rate of one
subchannel (64 B at 35.2 GB/s). A lane therefore sustains a request per cycle
when its traffic spreads over two or more ports. The exact cycles are free and
are not checked, apart from the latency below. Between lanes at one port the order is free. Each port serves
the lanes round-robin, so no lane waits more than three sends of others.

Completion ports
================

A rejected request returns on ``hostN_cpl`` of its own lane, with its tag and
host ID and the status code of the checks. ``hostN_cpl_valid`` stays high with
stable fields until ``hostN_cpl_ready`` is 1 on a rising edge. Completions
leave in the order in which the lane accepted the requests. Withholding
``hostN_cpl_ready`` eventually stops request acceptance in that lane only. A
pending commit or BIST run holds every lane until all lanes have drained, so
withheld completion ready or channel credit then holds every lane.

Throughput and latency
======================

Each lane accepts a request in every cycle except while it is held (reset,
clear, BIST, configuration commit) and for one cycle per table write. With
each lane's traffic spread evenly over two ports that no other lane uses, and
credits returned in time, the block sustains four requests per cycle,
4.4 G/s.

Latency is counted from the rising edge that samples the host handshake
(edge 0) to the rising edge at which the channel engine samples
``chanP_req_valid``. Without contention it is 11 cycles, against a limit of
14. A rejected request's completion is valid from the cycle after edge 8.

Registers
=========

Access
------

The slave accepts only 32-bit aligned transfers (``ahb_hsize`` = 2,
``ahb_haddr[1:0]`` = 0). Bursts are taken as sequences of single transfers.
``ahb_hprot`` is ignored. Every other transfer, an unmapped address, and the
cases in this section that say ERROR get the two-cycle AHB-Lite ERROR response
and change nothing. A write is performed only if the response is OKAY.

``ID`` and ``STATUS`` are fabric-local and answer with no wait state. Every
other register lives in the ``core_clk`` domain and is reached through the
bridge, which inserts wait states, typically 6 to 10 ``fabric_clk`` cycles.

Register map
------------

Offsets are from the block's base. Access types are RO read-only, RW
read-write, W1C write 1 to clear, WO write-only (reads as 0).

============  ================  ======  ========  ==============================================
Offset        Name              Type    Reset     Fields
============  ================  ======  ========  ==============================================
0x000         ID                RO      48444543  Block identifier
0x004         STATUS            RO      0         [0] CORE_READY: core out of reset and cleared, 1 through BIST and the clear after it
0x008         CTRL              WO      0         [0] BIST_START, [1] COMMIT
0x00C         CORE_STATUS       RO      0x1       [0] CLEARING, [1] BIST_BUSY, [2] BIST_DONE, [3] COMMIT_BUSY
0x010         BIST_FAIL         RO      0         [15:0] lane l bank b at 4l+b, [17:16] master list memories
0x014         IRQ_STATUS        W1C     0         [0] CMD_DONE, [1] BIST_DONE, [2] COMMIT_DONE, [3] ECC_CORRECTED, [4] ECC_UNCORRECTABLE
0x018         IRQ_ENABLE        RW      0         Same bits as IRQ_STATUS
0x01C         CHAN_CREDITS      RW      8         [5:0] credits per channel port
0x020         CHAN_GRAN         RW*     0         [2:0] channel interleave, g = 6 + value
0x024         BLOCK_SIZE        RW*     0         [3:0] block shift, s = 20 + min(value, 13)
0x028         ECC_INJECT        RW      0         [5:0] bit A, [13:8] bit B, [16] enable A, [17] enable B
0x02C         ECC_COUNT         RW      0         [15:0] corrected, [31:16] uncorrectable; any write clears
0x030         CMD               WO      0         [1:0] op (1 ADD, 2 RELEASE, 3 QUERY), [15:8] extent ID
0x034         CMD_STATUS        RO      0         [0] BUSY, [1] DONE, [6:4] result, [15:8] extent ID
0x038         EXT_START         RW      0         [9:0] first block
0x03C         EXT_COUNT         RW      0         [10:0] number of blocks
0x040         EXT_OWNER         RW      0         [15:0] owner host mask
0x044         EXT_WRITE         RW      0         [15:0] write host mask
0x048         EXT_ATTR          RW      0         [0] poison, [12:8] remap index
0x050-0x05C   EXT_TAG0-3        RW      0         Extent tag, bits 31:0 at EXT_TAG0
0x060         QUERY_DESC0       RO      0         [9:0] first block, [26:16] count
0x064         QUERY_DESC1       RO      0         [15:0] owner mask, [31:16] write mask
0x068         QUERY_DESC2       RO      0         [0] poison, [12:8] remap index
0x070-0x07C   QUERY_TAG0-3      RO      0         Tag of the queried extent
0x100+0x20d   DEC_BASE(d)       RW*     0         [23:0] HPA[51:28] of the range base
0x104+0x20d   DEC_SIZE(d)       RW*     0         [23:0] size in 256 MB units, 0 disables
0x108+0x20d   DEC_CTRL(d)       RW*     0         [3:0] IW, [6:4] IG, [11:8] POSITION
0x10C+0x20d   DEC_DPA_BASE(d)   RW*     0         [14:0] DPA[42:28] of the range base
0x200+0x10r   REG_CTRL(r)       RW*     0         [0] valid
0x204+0x10r   REG_HOST_MASK(r)  RW*     0         [15:0] hosts that may match
0x208+0x10r   REG_TAGS(r)       RW*     0         [11:0] TAG_LOW, [27:16] TAG_HIGH
0x20C+0x10r   REG_TAG_BASE(r)   RW*     0         [11:0] channel tag base
============  ================  ======  ========  ==============================================

Fields not listed read as 0 and ignore writes. ``d`` runs from 0 to 7 and
``r`` from 0 to ``REMAP_REGIONS`` - 1 (24 in this build); region offsets at or
above ``REMAP_REGIONS`` are unmapped.

Configuration registers and commit
----------------------------------

Registers marked RW* are configuration registers. A write changes only the
register as read back. The lanes keep using the values of the last commit.
Writing 1 to ``CTRL.COMMIT`` holds request acceptance in all lanes, waits
until every request already accepted has passed its checks, copies every
configuration register into all lanes, and then releases the lanes, all in
the same cycle. ``CORE_STATUS.COMMIT_BUSY`` is 1 until then, and
``IRQ_STATUS.COMMIT_DONE`` is set at the end. A request therefore uses the
settings of one commit throughout. After reset the lanes hold the reset values
(every decoder disabled and every region invalid).

``CHAN_CREDITS`` loads every port's credit counter when it is written.
Software writes it only with no channel request outstanding and none that
can be sent meanwhile, that is with host traffic stopped or with every
counter at 0.

Extent commands
---------------

Software writes the ``EXT_*`` registers and then ``CMD``. ``CMD_STATUS.BUSY``
is 1 while the command runs, and at the end ``DONE`` is set with the result
and ``IRQ_STATUS.CMD_DONE`` is set. A write to ``CMD`` with op 0 does nothing.

=======  ============  =====================================================
Result   Name          Meaning
=======  ============  =====================================================
0        OK            Done; for ADD, ``CMD_STATUS[15:8]`` is the new ID
1        OVERLAP       ADD: a block is already in an allocated extent
2        FULL          ADD: all 256 extent IDs are allocated
3        BAD_ID        RELEASE or QUERY of an ID that is not allocated
4        BAD_RANGE     ADD: count is 0, or first block + count exceeds 1,024
=======  ============  =====================================================

ADD allocates the lowest free extent ID, writes the extent's entry (with
``valid`` set and the ``EXT_*`` fields) into every block of the range in all
four lanes, and then makes the extent active in all lanes in the same cycle.
Until that cycle every request to the range is rejected as INACTIVE, or as
ECC where the entry has an uncorrectable error, and from that cycle on every
request to it is checked against the new entries. No request ever sees part
of an extent.

RELEASE makes the extent inactive in all lanes in one cycle, clears its
entries, waits until every request that passed its checks before that cycle
has been sent on its channel port, and only then frees the ID and its blocks
for a later ADD. From the inactivation cycle on, requests to the extent are
rejected as INACTIVE, or as ECC where the entry has an uncorrectable error,
and every channel transfer of a request that passed before it precedes every
channel transfer of a request checked against a later owner of the same
blocks.

QUERY copies the descriptor and tag of an allocated extent into the
``QUERY_*`` registers.

When several results apply to an ADD, BAD_RANGE is reported before OVERLAP
and OVERLAP before FULL. A failed ADD reports extent ID 0. For RELEASE and
QUERY, ``CMD_STATUS[15:8]`` is the commanded ID. A failed QUERY leaves the
``QUERY_*`` registers unchanged. A write to ``CTRL`` with both bits set
starts BIST only.

Each table write holds request acceptance in all lanes for one cycle. An ADD or
RELEASE of ``n`` blocks costs ``n`` request slots in every lane. An ADD also
scans the extent list, which takes 256 cycles without stalling traffic.

Busy rules
----------

While a command, a commit, a BIST run or the clear after reset or BIST is in
progress, a write to ``CMD`` or ``CTRL`` with a non-zero field completes with
ERROR. During a commit, writes to configuration registers complete with
ERROR. Reads are allowed except during a core reset and the clear after it.

Clear after reset and after BIST
--------------------------------

After every core reset, and after every BIST run, the block writes a cleared
entry (all zero data, correct check bits) into all 1,024 entries of every lane,
marks all 256 extents free in the extent list, and clears every lane's active
vector. ``CORE_STATUS.CLEARING`` is 1 and ``hostN_req_ready`` is 0 until this
ends, about 260 cycles.

Memory BIST
-----------

Writing 1 to ``CTRL.BIST_START`` holds request acceptance in all lanes, waits
until accepted requests have passed their checks and every request that passed
has left its channel port, and runs March C- over all 18 memories at once. A
request held for channel credit therefore delays the start of BIST.
``CORE_STATUS.BIST_BUSY`` is 1 from the write until ``BIST_DONE`` is set. At
the end, ``BIST_FAIL`` holds one bit per memory (1 for a failure),
``BIST_DONE`` and ``IRQ_STATUS.BIST_DONE`` are set, and the clear after BIST
follows. Every extent is gone afterwards. A run takes about 2,600 cycles.

ECC injection and counters
--------------------------

While ``ECC_INJECT`` enable A (or B) is set, every table entry written by an
ADD command has bit A (or bit B) of its 64-bit word inverted. With one bit
inverted, requests to such a block pass as if the entry were intact and each
read counts one corrected error. With two, each read is rejected with status
ECC and counts one uncorrectable error. With bit A equal to bit B and both
enabled, the two inversions cancel. ``ECC_COUNT`` sums the events of all
four lanes and saturates at 0xFFFF. ``IRQ_STATUS`` bits 3 and 4 are set by
the events.

Interrupt
---------

``ahb_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set, seen
in the ``fabric_clk`` domain a few cycles later. ``IRQ_STATUS`` bits stay set
until software clears them. ``CMD_STATUS.DONE`` clears when the next command
starts, and ``CORE_STATUS.BIST_DONE`` when the next BIST run starts.

Contention and ordering
=======================

Where two actions meet on one resource, the outcome is given in the table
below.

===========================================================  ===============================================================
Case                                                         Outcome
===========================================================  ===============================================================
Two or more lanes send to one port in one cycle              Round-robin over the lanes; order between lanes is free
Request and table write in one cycle                         The write takes the cycle, acceptance in every lane waits one
Request and extent activation                                Requests checked from the activation cycle see the whole extent
Request and extent release                                   Checked before: sent, and ahead of the next owner's requests
Register write and traffic                                   Configuration takes effect at COMMIT, between requests
Completions of one lane                                      In acceptance order, one per cycle while ready is 1
Completions of different lanes                               Independent ports, no ordering
Credit return and send in one cycle on a port                Both counted, the counter changes by zero
ECC event in several lanes in one cycle                      All counted
IRQ_STATUS W1C and an event on the same bit in one cycle     The bit stays set
ECC_COUNT write and an ECC event in one cycle                The count is cleared and the event is not counted
CHAN_CREDITS write and a send or credit return in one cycle  The send leaves, and the counter takes the written value
Extent command while another runs                            ERROR response, the running command is unaffected
AHB access during core reset or the clear after it           ERROR for core registers, OKAY for ID and STATUS
===========================================================  ===============================================================
