=================================
hdec_lane first synthesis
=================================

.. sectnum::

Run
===

The lane was synthesized with ``make lane-synth`` at the slow corner (WC),
with LVT, RVT and SLVT cells, no adder map, Yosys's ABC pass off and clock
gates inferred on ``ICGx1_ASAP7_75t_L`` for groups of four flops or more.
Each unit keeps its own module, so the synthesis report gives its size.
The lane RTL was still changing while this was done, and it was synthesized
twice. The first netlist set the outline, and the second is the one that was
placed (see the record hdec_lane-first-placement).

Yosys's summary of the first netlist reads::

    23940 5.75E+03 hdec_lane
       1    0.262 hdec_clock_gate$hdec_lane.u_root_gate
     478   47.283 hdec_lane_bist$hdec_lane.u_bist
   10841 1.26E+03 hdec_lane_config$hdec_lane.u_config
    4513  590.373 hdec_lane_decode$hdec_lane.u_decode

Results
=======

The cells, flops and cell area of each unit in the two netlists are listed
below. Areas leave out the four SRAMs, and clock gates count as cells.

=============  ===============  ===============  =================
Unit           Cells (1st/2nd)  Flops (1st/2nd)  Area um2 (1st/2nd)
=============  ===============  ===============  =================
u_config       10,841 / 11,514  1,719 / 1,903    1,264 / 1,366
u_decode       4,513 / 4,778    496 / 496        590 / 619
u_check        2,655 / 2,660    717 / 717        385 / 384
u_table        1,944 / 2,331    315 / 315        261 / 311
u_remap        2,039 / 2,067    33 / 33          218 / 225
u_bist         478 / 478        23 / 23          47 / 47
lane top       1,466 / 1,465    571 / 571        230 / 230
Total          23,936 / 25,293  3,874 / 4,058    2,995 / 3,181
=============  ===============  ===============  =================

The totals match the 24,000 cells planned per lane with ``REMAP_REGIONS`` at
16. The table's four SRAM wrappers are counted with ``u_table``, and the lane
top includes its root clock gate.

The configuration unit holds 45% of the lane's cells and none of its 41
clock gates. Its registers are written as ``if (!rst_n) ... else if (selected)``,
so the reset has priority over the write enable, and Yosys keeps an enable
multiplexer in front of each of the 1,903 flops in place of a gate. An
enable that includes the reset, as the block specification asks for gated
registers, would let these flops be gated.

Outline
=======

The outline follows from the first netlist. Its 2,995 um2 of cells, 282 um2
more once the 3,874 flops are scan flops, about 35 um2 of taps and 2,809 um2
of SRAM fill 54% of a core of 11,340 um2. The height of 90.72 um holds a
stack of two SRAMs with 1.08 um margins, so the die is 130.176 x 90.72 um
and the core 127.98 x 88.56 um. The width is a multiple of the M7 pitch.
This is 8 um wider than the block specification's estimate of 122 um, so the
top grows by about 16 um.

Open
====

The second netlist fills 55.8% of this core before placement. Placement
brought it back to 54.3% (see the record hdec_lane-first-placement). No
outline was derived from the second netlist, since the RTL had not settled.
