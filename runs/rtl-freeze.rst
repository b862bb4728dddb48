==========
RTL freeze
==========

.. sectnum::

Freeze
======

The RTL is frozen at commit ``78085fa``, the last change to ``rtl/``, in
which BIST waits for both epochs to drain. Every later change to ``rtl/``
must name in its commit message the report line, review finding or failing
test that calls for it.

Figures at freeze
=================

The figures of each level at freeze are listed below. Cell counts are from
synthesis of the frozen RTL with ``REMAP_REGIONS`` at 24, and utilization is
measured by ``make -f mk/checks.mk checks-utilization`` on the lane's
scan-swapped database (standard cells, taps and SRAMs over the lane core).
The outlines are those that the frozen RTL called for and that the final
builds have (section 3).

==============================  ======================  ======================
Figure                          ``hdec_lane``           ``quezon_hdec``
==============================  ======================  ======================
Cells at synthesis              22,069                  32,148 (own logic)
Flip-flops                      4,533                   7,879
SRAMs                           4 ``fakeram_256x64``    2 ``fakeram_256x128``
Outline (um)                    130.176 x 91.8          285.120 x 288.600
Core area (um2)                 11,472                  79,758
Lane utilization at freeze      53.9%                   not applicable
==============================  ======================  ======================

The utilization check on that lane reads::

    cells                3345.1
    taps                   34.5
    SRAMs (4)            2809.0
    core                11472.1
    utilization           53.9%
    PASS utilization: 53.9% (54% +- 1)

The block holds 22,069 x 4 + 32,148 = 120,424 cells at synthesis against the
estimate of about 111,000.

Outline
=======

At freeze the lane was 130.176 x 96.12 um (core 12,025 um2), sized for 54%
on an earlier netlist, and the frozen RTL filled 51.5% of it::

    cells                3345.1
    taps                   36.6
    SRAMs (4)            2809.0
    core                12025.0
    utilization           51.5%
    FAIL utilization: 51.5% is outside 54% +- 1

A lane 91.8 um high, with the same width and pins, reads 53.9% and its whole
sign-off run passes, but the first two top builds on it failed at global
route (hdec_lane outline record). The cause was top logic in the channel
between the upper lanes; with that channel closed to global placement the
eleventh top build routed on the 91.8 um lane (quezon_hdec upper channel
record), and the lane outline changed to 130.176 x 91.8 um, the top's die
to 285.120 x 288.600 um.

Changes after freeze
====================

One RTL change was made after freeze, in commit ``a387a70``, together with a
change to the top's synthesis. The idle power script on the third top build
called for both::

    level                    peak mW   idle mW   idle %
    quezon_hdec (own)         11.559     6.024     52.1
    FAIL idle_power: idle over 15% of peak: quezon_hdec (own) 52.1%, whole (4 lanes) 21.8%

The top's idle power was its clock tree (3.21 mW) and its register clock pins
(2.21 mW): about 1,800 of its 7,831 flops were clocked in idle. Of these,
1,461 had an enable but a synchronous reset that overrides it, which leaves
the flop on a free clock, and the crossbar queues' pointers and valid bits and
the ports' valid and credit return had an enable of one or two flops each, too
few for a clock gate.

The changes are listed below.

========================  ====================================================
File                      Change
========================  ====================================================
``hdec_xbar_queue.sv``    Pointers and valid bits change in one block under
                          the enable push or pop, so the four flops share a gate
``hdec_xbar_port.sv``     The port valid and the credit return change under
                          the enable send or valid, so the five flops share a
                          gate
Top synthesis             Flops whose synchronous reset overrides their enable
                          get the reset joined to the enable before clock gates
                          are inferred (``CLOCK_GATE_RESET_ENABLE``)
========================  ====================================================

The behaviour at the ports and registers is unchanged, and the function checks
(``make ci-function-top``: design, bench, coverage and mutants) were run again
on the changed RTL. The top's own logic came to 26,738 cells at synthesis
with 281 clock gates, against 30,735 cells and 188 gates before, and 174
flops stay on a free clock.

The top's die grew in the same commit from 282.556 x 297.240 um to
285.120 x 297.240 um (core 82,185 um2), so that the pads of the east bump
column lie on it. The lane outline did not change.

A second change, for the same miss, was made in commit ``45366d8`` and taken
out again after the build made with it failed sign-off (quezon_hdec unit
gates record): unit clock gates over the configuration registers
(``hdec_core_regs.sv``, enabled by the registered access valid or the
synchronized reset) and over the 32 crossbar queues (``hdec_xbar.sv``,
enabled by any lane's valid, any queue's entry or the synchronized reset),
with ``test_mode`` as their test enable. The idle power script on the sixth
top build had called for it::

    level                    peak mW   idle mW   idle %
    quezon_hdec (own)          8.910     1.802     20.2

The same change was made again, unaltered, in the commit that brought the
tenth top build (quezon_hdec leakage record), with a clock tree step that
delays the builder's gate tree and register tree apart. The idle power of the
eighth top build, made with the RTL of commit ``a387a70``, called for it::

    level                    peak mW   idle mW   idle %
    quezon_hdec (own)          8.639     1.801     20.9

The function checks (``make ci-function-top``: design, bench, coverage and
mutants) were run on the changed RTL: bench 16 of 16, lines 99.7% and
branches 99.4%, mutants 30 of 30 and 18 of 20 (the two equivalent survivors
of the README).

A third change, to the crossbar's clock gating, was made in commit
``3320742``. The whole sign-off run of the eleventh top build (commit
``1c538dd``) called for it::

    setup/func/SS: -0.008038 ns (at least 0), u_lane2/xbar_valid to
      u_xbar/u_queue_gate/u_icg/ENA; 1 of 17061 endpoints miss, by 0.008038 ns in all

The one gate over all 32 crossbar queues (``hdec_xbar.sv``), enabled by the
OR of every lane's valid, every queue's entry and the synchronized reset,
became one gate for each lane's eight queues (``u_xbar/g_lane[N].u_queue_gate``),
enabled by that lane's valid, its own queues' entries and the synchronized
reset, with ``test_mode`` as the test enable. The behaviour at the ports and
registers is unchanged. The change was reviewed against the requirements and
the specification before the layout run (the design review record, section
Crossbar queue gates per lane), and the function checks (``make
ci-function-top``) were run on it: bench 16 of 16, lines 99.7% and branches
99.4%, mutants 30 of 30 and 17 of 20. The third control survivor is
equivalent as well, and the README lists it with the other two.
