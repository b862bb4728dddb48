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

==============================  ======================  ======================
Figure                          ``hdec_lane``           ``quezon_hdec``
==============================  ======================  ======================
Cells at synthesis              22,069                  32,148 (own logic)
Flip-flops                      4,533                   7,879
SRAMs                           4 ``fakeram_256x64``    2 ``fakeram_256x128``
Outline (um)                    130.176 x 96.12         282.556 x 297.240
Core area (um2)                 12,025                  83,286
Lane utilization at freeze      51.5%                   not applicable
==============================  ======================  ======================

The utilization check reads::

    cells                3345.1
    taps                   36.6
    SRAMs (4)            2809.0
    core                12025.0
    utilization           51.5%
    FAIL utilization: 51.5% is outside 54% +- 1

Open
====

The lane outline was sized for 54% on an earlier netlist, and the frozen RTL
fills 51.5% of it, which misses the 54% target by 2.5 points. A smaller
outline would move every lane pin and the top's lane grid, and was not made.
The block holds 22,069 x 4 + 32,148 = 120,424 cells at synthesis against the
estimate of about 111,000.
