===============================
quezon_hdec register names
===============================

.. sectnum::

Run
===

Before the top's detailed route had ended, ``signoff run --only
crossings,structure,rtl,sdc,constrained,exceptions`` was run on the top's
globally routed database (a copy of ``signoff/quezon_hdec.toml`` whose
``odb`` named ``5_1_global_route.odb``). The timing checks could not run
there, since extraction found no routed net. Crossings and structure passed.
The RTL comparison failed::

    FAIL  rtl          4 of 6 items passed, 566 s
        fail registers: 811 of 7197 registers' next states differ from the RTL: u_core_regs.acc_rdata[0], ...
        fail macros: 300 of 1178 macro inputs differ from the RTL: u_lane3/xbar_credit[0], ...
        note: 621 registers of the RTL have no partner: u_core_regs.region_tag_base[23][10], ...
        note: 480 registers of the final netlist have no partner: u_core_regs.decoder_base[0][24], ...

Cause
=====

The unmatched registers were all register arrays and one round-robin
pointer. Generic synthesis turned each array into a memory and widened it
where its ports allowed, so that eight 12-bit entries of ``region_tag_base``
became one 96-bit word named after the first entry
(``region_tag_base[0][95]``). The comparison reads the RTL with every memory
mapped word by word and no widening, so those names had no partner, and
every register whose next state reads them (the register read data, the
table write data, the crossbar credits) was compared against free inputs.
FSM recoding did the same to ``last_lane`` in each crossbar port, which
became one-hot registers with generated names.

Fix
===

The top's canonicalization step now maps every array to word registers
(``proc -norom``, ``memory_collect``, ``memory_map``) before generic
synthesis, and synthesis runs with ``-nofsm``. Only the top's own scripts
changed, so the signed-off lane is untouched. The top was then built again
from synthesis.

The following table compares the two netlists at synthesis and at global
route (slow corner, estimated parasitics).

=====================  ===============  ===============
Figure                 Before           After
=====================  ===============  ===============
Cells at synthesis     32,148           30,735
Flops                  7,879            7,831
Crossbar cells         15,684           13,860
Hold buffers (tree)    4,967            4,171
Setup at global route  +0.1 ps          +3.2 ps
Hold at global route   +9.1 ps          +10.1 ps
RTL comparison         4 of 6 items     6 of 6 items
=====================  ===============  ===============

The comparison after the fix ran on the scan-swapped database of the new
netlist (``signoff run --only rtl,structure,crossings``)::

    PASS  rtl          6 of 6 items passed, 202 s
        note: compared only with scan_en = 0, test_mode = 0

Structure failed on that database only because its chains were not yet
stitched (every scan input undriven), which the later stages do.
