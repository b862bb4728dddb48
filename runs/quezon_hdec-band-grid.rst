=============================
quezon_hdec band grid
=============================

.. sectnum::

Run
===

The third build of the top, from the floorplan on, with the flow of commit
``5f3c90f`` on the synthesized netlist and lane views of the second build
(quezon_hdec route record). Stages ran on 4 threads, detailed route on 12.
It answers the misses of the second build's whole run: IR drop, the V6 and
M5 width markers, one register clock pin's slew, four data pins' slew and
one scan output's setup.

Changes
=======

================================  ==============================================  =============================================
Miss of the second build          Cause read                                      Change
================================  ==============================================  =============================================
IR VDD 2.263%, VSS 3.045%         The band's M1 and M2 rails were tapped only     M5 straps (0.216 um) every 5.4 um per net and
against 1.8%                      under M7 straps, up to 20 um apart per net,     M6 straps (0.288 um) every 10.8 um over the
                                  through single-cut M2 to M7 stacks; the map     top's own cells, as in the lane; the M5 straps
                                  showed the drop along rows                      run over the master list SRAMs onto their M4
                                                                                  bars
21,581 V6.S.1-2-3                 The M2 to M7 stacks' V6 arrays were drawn at    The stacks are gone; M6 to M7 vias keep the
                                  66 nm, the connect having no ``-cut_pitch``     0.078 um cut pitch of the lane connection
2 M5.W.3 at the core clock pin    0.096 um is twice the M5 minimum width          0.144 um pin
Lane pins next to new M5 straps   Every lane has an M5 pin every few tracks on    M5 obstructions 1.35 um deep along each pin
                                  its band edge                                   edge while pdngen runs; rows end 1.62 um from
                                                                                  a lane's top and bottom; the core stands
                                                                                  2.16 um inside the die, clear of the edge pins
TT clock slew 109.8 ps            A register on a trunk net; the leaf balance     A clock-tree step gives such a register a leaf
                                  then put a delay buffer before the whole        buffer of its own
                                  subtree
Slew 388 ps at four pins          Detailed routes ran longer than global route    Global-route repair with 20% slew and load
                                  estimated                                       margin
Scan output setup -1.4 ps         Flow extraction read +5.6 ps                    Setup repaired with 8 ps margin
================================  ==============================================  =============================================

pdngen was run on the second build's floorplan first, to read where the
straps end: with the obstructions, the band's M5 straps stop 1.67 um and
1.94 um from a lane's pin edge, each past the outermost rail of its own net,
and ``check_power_grid`` found both nets in one piece.

Flow results
============

===========================  ================================================
Stage                        Result
===========================  ================================================
Floorplan                    die 282.556 x 297.240 um, core inset 2.16 um
Clock tree                   one trunk-net register found; leaf balance in
                             four rounds; top registers 494.0 to 560.2 ps
Clock repair                 setup -22.6 ps, hold +1.4 ps, 2,141 hold buffers
                             (4,171 on the second build)
Global route                 no overflow; 727 buffers on 532 nets from the
                             margin repair; setup +5.2 ps, hold +9.8 ps
Detailed route               0 markers after iteration 4, 1 h 52 min on 12
                             threads (3 h 10 min on 8 for the second build)
Route fix                    nothing to do
ECO                          routed setup +10.6 ps, hold -3.4 ps; 2 flavour
                             swaps, hold +2.4 ps
===========================  ================================================

The ECO again printed a wrong setup figure of its own after its swaps
(-1703.9 ps); sign-off times the applied swaps afresh.

A quick sign-off run of slack, clocks, electrical, IR and routing
(``--only``, out folder ``quezon_hdec.pre``) was made before the whole run,
so that the pending list that the whole run reads states its misses.


Whole run
=========

``signoff run signoff/quezon_hdec.toml -j 8 --record`` ended in SIGNOFF
OPEN with 26 checks passed and three open.

==============  =========================================================
Check           Result
==============  =========================================================
slack           met in both modes at every corner: setup +18.5 ps (an
                output at SS), +25.3 ps inside; hold +2.4 ps at FF
electrical      no pin over a limit (worst slew 310.6 ps at SS)
ir              VDD 1.630% passes; VSS 1.858% against 1.8% (open)
clocks          TT slew 113.65 ps against 60 ps on 7 of 7,831 register
                clock pins (open); port skew and tree pass
drc             212 M4.W.3 (open, ``tool:`` row); no V6 or M5 marker
routing, lvs,   passed
gatesim
power           95.19 mW at peak (83.63 mW in macros)
==============  =========================================================

The two registers left on a trunk net were read in the clock-tree log::

    [WARNING STA-0363] pin 'u_core_regs/bist_done_in\\[2\\]$_SDFF_PN0_/CLK' not found.
    [WARNING STA-0363] pin 'u_core_regs/bist_fail_in\\[11\\]$_SDFF_PN0_/CLK' not found.
    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    registers on trunk nets: 1 leaf buffers added

The step named the pins by the database's escaped names, which the timer
does not find. It now passes the timer's pins and fails if a register stays
on its trunk net (commit ``d186af8``); run on this build's clock-tree
database, it lifts both. The other five pins over 60 ps, read at TT on the
sign-off SPEF, are ``u_core_regs/select_word[0,1,5,7,8]`` at 69.5 to 85.8 ps,
on the gated leaf net ``clknet_2_3__leaf_u_core_regs/_11220_``, which the
leaf balance put behind one BUFx6f delay buffer (``clkdelay_2467824``): the
delay buffer is too weak for that leaf. The flow does not yet size it.

The IR map shows no more streaks along rows. The VSS drop rises in a broad
slope towards the east end of the band, where the worst instance lies at
(277.1, 140.4). A VSS M7 strap runs at x = 263.7 um and another at
278.5 um, so the slope is not a gap in the M7 straps over the band; the
feed from the bumps through M9 and M8 and the M6 straps there have not yet
been read.

All 212 M4.W.3 markers lie in the lanes' SRAM footprints, at the lane's own
M4 pads (0.216 by 0.096 um) of its M4 to M5 vias on the SRAM supply bars.
The lane's own DRC draws the SRAM metal under them: one of its sampled
windows held 58 such pads on a drawn bar, with no marker. The top's DRC
does not draw the metal of SRAMs inside the lane's GDS, so the pads stand
alone there.
