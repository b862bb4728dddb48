===================================
Memory BIST on the final netlists
===================================

.. sectnum::

Run
===

The specification requires memory BIST over all 18 SRAMs to be shown passing
on the final netlist in simulation. ``make bist-final`` (commit ``f33c936``
and its follow-up) builds the testbench under Verilator 5.046 on the final
netlists of both levels and runs the bench's ``bist`` run and the new
``bist_fault`` run side by side. The netlists are those of the eleventh top
build, whose whole sign-off run was made at commit ``1c538dd``, and of the
lane whose run was made at commit ``0afdd12``, read in place from that
build's sign-off folders.

=========  ===========================================  ================================================================
Level      Netlist                                      SHA-256
=========  ===========================================  ================================================================
Lane       ``signoff/hdec_lane/layout/final.v``         ``019e60c99e02f5da9bf0ae603315c658c22a8478f73fb8f784dd215040b411d8``
Top        ``signoff/quezon_hdec/layout/final.v``       ``cdf9be0860368057660249108be76494eac7d65050a502478923e13e728a6b6d``
=========  ===========================================  ================================================================

The top's netlist holds 33,945 cells and the two 256x128 SRAMs, and links
the lane's netlist (25,042 cells and four 256x64 SRAMs) for each of
``u_lane0`` to ``u_lane3``. The cell models are the kit's, copied for LVT and
SLVT with 50 ps on flop outputs, as in the scan shift check, with the kit's
own clock gate. The SRAMs are the bench's models, which take an armed fault
by the end of their instance path, so the netlist's names
(``u_lane2/\u_table/g_bank[1].u_sram/u_mem``) match the RTL's. The command
was::

    nice -n 10 make bist-final \
      LANE_FINAL_V=/var/cache/quezon/buildH/signoff/hdec_lane/layout/final.v \
      TOP_FINAL_V=/var/cache/quezon/buildH/signoff/quezon_hdec/layout/final.v

Result
======

The results are listed below. Both runs were started together at 21:51 on
one thread each.

==============  =================================  =========================================
Run             Result                             Time
==============  =================================  =========================================
``bist_fault``  BENCH PASS, ``BIST_FAIL`` 00200    474 s (3,291 core cycles, 6.9 cycles/s)
``bist``        did not finish in the time given   over 12 minutes, about 64 minutes expected
                to this run                        at the same rate for its 26,369 cycles
==============  =================================  =========================================

The fault run, with bit 23 of word 77 stuck at 1 in lane 2 bank 1, prints::

    fault: bit 23 of word 77 stuck at 1 in u_lane2.u_table/g_bank[1].u_sram/u_mem, BIST_FAIL bit 9
    BIST 1 done: CORE_STATUS 00000004, BIST_DONE read 2588 and the clear over 2872 core cycles after the start
    BIST 1 fail bits: BIST_FAIL 00200, expected 00200: lane0 bank0-3 0 0 0 0, lane1 bank0-3 0 0 0 0, lane2 bank0-3 0 1 0 0, lane3 bank0-3 0 0 0 0, descriptor 0, tag 0
    bist_fault: 0 requests accepted, 0 sent, 0 completed, 0 dropped by reset, 3291 core cycles
    BENCH PASS
    - Verilator: $finish at 3us; walltime 474.247 s; speed 6.313 ns/s

On the final netlists March C- therefore ran over all 18 SRAMs, reported the
faulty bank's bit, and passed the other 17. The ``bist`` run, which adds BIST
with traffic, BIST behind a held request and the runs with faults in every
memory, had not ended when this record was written, so ``make bist-final``
has not passed and the requirement is not yet shown in full.

Build time
==========

The Verilator front end took about 11 minutes and 5 GB on both attempts.
The first attempt, on the kit models as they are and with the C++ at
``-Os``, wrote 788 MB of C++ in eight compile units, and none of the four
that ran had finished after five minutes, so it was stopped. The target now
leaves out the gates that feed only the kit's timing checks (402 MB of C++)
and compiles at ``-O0``, which took 553 s on four jobs, one unit having been
compiled before.

The same runs on the RTL
========================

On the RTL (``make bench``, 12 of 12 runs passing with the changed bench),
the ``bist`` run prints the lines below. The last two BIST runs carry the
bench's armed faults: a stuck owner bit in lane 0 bank 3, then one fault in
every memory::

    BIST 1 done: CORE_STATUS 00000004, BIST_DONE read 2583 and the clear over 2880 core cycles after the start
    BIST 1 fail bits: BIST_FAIL 00000, expected 00000: lane0 bank0-3 0 0 0 0, lane1 bank0-3 0 0 0 0, lane2 bank0-3 0 0 0 0, lane3 bank0-3 0 0 0 0, descriptor 0, tag 0
    BIST 3 fail bits: BIST_FAIL 00008, expected 00008: lane0 bank0-3 0 0 0 1, lane1 bank0-3 0 0 0 0, lane2 bank0-3 0 0 0 0, lane3 bank0-3 0 0 0 0, descriptor 0, tag 0
    BIST 4 fail bits: BIST_FAIL 3ffff, expected 3ffff: lane0 bank0-3 1 1 1 1, lane1 bank0-3 1 1 1 1, lane2 bank0-3 1 1 1 1, lane3 bank0-3 1 1 1 1, descriptor 1, tag 1
    bist: 5636 requests accepted, 1646 sent, 3990 completed, 0 dropped by reset, 26369 core cycles
    BENCH PASS

``bist_fault`` on the RTL, with its default memory (lane 2 bank 1, bit 9),
prints::

    fault: bit 23 of word 77 stuck at 1 in u_lane2.u_table.g_bank[1].u_sram.u_mem, BIST_FAIL bit 9
    BIST 1 done: CORE_STATUS 00000004, BIST_DONE read 2583 and the clear over 2880 core cycles after the start
    BIST 1 fail bits: BIST_FAIL 00200, expected 00200: lane0 bank0-3 0 0 0 0, lane1 bank0-3 0 0 0 0, lane2 bank0-3 0 1 0 0, lane3 bank0-3 0 0 0 0, descriptor 0, tag 0
    BENCH PASS

The cycle counts run from the OKAY of the ``CTRL`` write to the first
``CORE_STATUS`` read that shows the end, so they are late by up to one
register read through the bridge.

Not checked
===========

The simulation has no cell delays and no SDF, so it shows function only and
says nothing of timing. Verilator is two-state, so unknown values from the
SRAMs or uninitialized flops are not seen. The LVT and SLVT cells are
simulated with the RVT models. The fault run arms a stuck-at fault in one
lane memory only; faults in the top's memories are armed only by the
``bist`` run's last BIST.

Clean rebuild netlists
======================

``make bist-final`` ran again in the clean rebuild's clone (commit
``6411323``, the *Clean rebuild* record), on that build's final netlists.
The lane's netlist is byte for byte the one above; the top's is new:

=========  ================================================================
Level      SHA-256 of ``layout/final.v``
=========  ================================================================
Lane       ``019e60c99e02f5da9bf0ae603315c658c22a8478f73fb8f784dd215040b411d8``
Top        ``8bfd3c99c51d469505b553769f27359264ec5f4531526e4b9b39464501fd0d32``
=========  ================================================================

The Verilator build took from 05:06 to 05:40, beside the top's sign-off
run, and both runs started at 05:40 on one thread each. The fault run
passed in 1,014 s::

    fault: bit 23 of word 77 stuck at 1 in u_lane2.u_table/g_bank[1].u_sram/u_mem, BIST_FAIL bit 9
    BIST 1 done: CORE_STATUS 00000004, BIST_DONE read 2588 and the clear over 2872 core cycles after the start
    BIST 1 fail bits: BIST_FAIL 00200, expected 00200: lane0 bank0-3 0 0 0 0, lane1 bank0-3 0 0 0 0, lane2 bank0-3 0 1 0 0, lane3 bank0-3 0 0 0 0, descriptor 0, tag 0
    BENCH PASS

The ``bist`` run passed in 4,594 s (26,401 core cycles), so
``make bist-final`` passed on the clean rebuild's netlists::

    BIST 1 fail bits: BIST_FAIL 00000, expected 00000: lane0 bank0-3 0 0 0 0, lane1 bank0-3 0 0 0 0, lane2 bank0-3 0 0 0 0, lane3 bank0-3 0 0 0 0, descriptor 0, tag 0
    BIST 3 fail bits: BIST_FAIL 00008, expected 00008: lane0 bank0-3 0 0 0 1, lane1 bank0-3 0 0 0 0, lane2 bank0-3 0 0 0 0, lane3 bank0-3 0 0 0 0, descriptor 0, tag 0
    BIST 4 fail bits: BIST_FAIL 3ffff, expected 3ffff: lane0 bank0-3 1 1 1 1, lane1 bank0-3 1 1 1 1, lane2 bank0-3 1 1 1 1, lane3 bank0-3 1 1 1 1, descriptor 1, tag 1
    bist: 5688 requests accepted, 1645 sent, 4043 completed, 0 dropped by reset, 26401 core cycles
    PASS bist (4593.784 s)
    PASS bist_fault (1013.877 s)

March C- ran over all 18 SRAMs with no fault, with traffic and behind a held
request, then caught the armed faults: one stuck owner bit in lane 0 bank 3,
and one fault in every memory. The limits of section Not checked hold here
too.

Third clean rebuild
===================

``make bist-final`` ran again on the final netlists of the third clean
rebuild (commit ``d06e9dd``, the *Clean rebuild* record). The lane's netlist
is the same file as before; the top's is new:

=========  ================================================================
Level      SHA-256 of ``layout/final.v``
=========  ================================================================
Lane       ``019e60c99e02f5da9bf0ae603315c658c22a8478f73fb8f784dd215040b411d8``
Top        ``a12347a45a3f0163d7ff1abdc76ba5be19633907a446fc78c47a501fd3d235bb``
=========  ================================================================

The Verilator build took from 12:19 to 12:39, and both runs started at
12:39 on one thread each. Both passed::

    BIST 1 fail bits: BIST_FAIL 00000, expected 00000: lane0 bank0-3 0 0 0 0, lane1 bank0-3 0 0 0 0, lane2 bank0-3 0 0 0 0, lane3 bank0-3 0 0 0 0, descriptor 0, tag 0
    BIST 3 fail bits: BIST_FAIL 00008, expected 00008: lane0 bank0-3 0 0 0 1, lane1 bank0-3 0 0 0 0, lane2 bank0-3 0 0 0 0, lane3 bank0-3 0 0 0 0, descriptor 0, tag 0
    BIST 4 fail bits: BIST_FAIL 3ffff, expected 3ffff: lane0 bank0-3 1 1 1 1, lane1 bank0-3 1 1 1 1, lane2 bank0-3 1 1 1 1, lane3 bank0-3 1 1 1 1, descriptor 1, tag 1
    bist: 5688 requests accepted, 1645 sent, 4043 completed, 0 dropped by reset, 26401 core cycles
    BIST 1 fail bits: BIST_FAIL 00200, expected 00200: lane0 bank0-3 0 0 0 0, lane1 bank0-3 0 0 0 0, lane2 bank0-3 0 1 0 0, lane3 bank0-3 0 0 0 0, descriptor 0, tag 0
    PASS bist (3489.955 s)
    PASS bist_fault (444.136 s)

The ``bist`` run read ``BIST_DONE`` 2,583 to 2,601 cycles
after each start; the last fail-bit line above is the ``bist_fault`` run's.

