=============
Clean rebuild
=============

.. sectnum::

This record holds four rebuilds of both levels from RTL to GDS in fresh
clones of the repository, each with an empty build folder. The first was
cut off when its machine was replaced during its top sign-off run, and its
build folder was lost with the machine; what it showed is quoted here from
the logs read while it ran. The second, at ``6411323``, left four misses at
the top. The third, at ``d06e9dd``, is the one whose figures the README,
``runs/signoff.csv`` and ``doc/integration.rst`` give. The fourth, at
``c405b86`` on a new machine, has the same stage inputs as the third and
shows what repeats and what does not.

First rebuild
=============

Run
---

The clone was made at commit ``2340e96`` and ran ``make lane-final`` from
20:51 to 23:03. It was brought forward (``git merge --ff-only``) to
``d29d7ec`` for the top's stages up to detailed placement (23:04 to 23:13),
and three more times while the top's clock tree stage ran (``61a0f0c``,
``8eb0fd7``, ``ead7a7b``), each time to a commit that changed only
``flow/quezon_hdec/clock_tree.tcl``: the first tree fed the configuration
registers' unit gate 44.5 ps early and global route read hold -69.6 ps at FF;
the second stopped on EST-0104 at ``insert_buffer``; the third fed two queue
gates late (the *quezon_hdec queue gates* record, section Unit gate feeds).
From ``ead7a7b``, ``make -j 2 signoff SIGNOFF_RECORD=--record`` ran the
clock tree stage and every stage after it once:

==========================  ===============  ==============================================
Stage                       Wall time        Result
==========================  ===============  ==============================================
Lane, RTL to views          20:51 to 23:03   detailed route 100.5 min, 0 violations
Top clock tree              23:53 to 00:11   configuration gate at 180.4 ps for 187.1
Top clock repair            00:11 to 00:15   flow SDC setup -43.8 ps, hold +6.3 ps, 1,908 hold buffers
Top global route            00:15 to 00:38   448,669 um first route; setup -108.8 ps, hold -45.7 ps
Top detailed route          00:38 to 00:54   0 violations
Top route fix and ECO       00:54 to 00:57   85 hold endpoints, 229 hold buffers listed
Top hold fix                00:57 to 01:20   attempt 0 stopped on DRT-1231, attempt 1 routed clean
Top finish and GDS          01:20 to 01:24
==========================  ===============  ==============================================

Verdicts
--------

The lane's whole run ended in SIGNOFF PASS (28 passed: setup +29.1 ps,
hold +6.1 ps, IR drop 0.4726%, 18.645 mW, die area 11,950.16 um2 against
its goal of 11,951 um2), and its ``--release`` run in SIGNOFF PASS
(29 passed). The top's whole run, started at 01:24, had failed two checks
when the machine was replaced, before drc, mutants and the record had
reported:

- crossings: the raw and synchronized reset entries held in ``func`` only,
  and ``test_mode``, newly timed on the core clock, reached the fabric
  clock's gate test pins; 8 crossings unlisted in ``shift``. Commit
  ``9be86ec`` adds the entries, and crossings then passed on the same build
  (11 of 11).
- slack: setup -84.3 ps at SS in ``func`` at 12 of 17,064 endpoints, from
  ``u_core_regs/select_word[0]`` to ``u_core_regs/first_region[9]/D`` and
  its neighbours. Each of those data pins carried five hold buffers of the
  ECO stage (about 146 ps at SS), which had taken their setup slack of over
  25 ps as room for any number of buffers. The hold misses behind them came
  from the clock: the read path's first stage registers
  (``u_core_regs/first_*``) were clocked about 108 ps after the
  configuration registers that feed them (``region_tag_base`` at 236.9 ps,
  ``first_region`` at 345.0 ps), so the short paths from the configuration
  registers missed hold at FF.

Size, structure, design, placement, bench, equivalence, grid, parasitics,
electrical, corners, coverage, LVS, routing, macros, power, IR drop,
gatesim, exceptions, constraints, clocks, SDC and RTL had passed; worst
hold at FF was +2.8 ps. The project's own scripts, the IR maps and the
hand-off views had not run.

Changes from it
---------------

- ``flow/quezon_hdec/eco.tcl`` (commit ``bbb07f5``): hold buffers go on the
  pin of the hold path nearest its endpoint whose worst setup slack at SS
  takes all of them (30 ps a buffer at SS and 10 ps to spare), so that where
  the short path leaves the long one the buffers delay the short path alone;
  a miss that no pin can take is listed and left to the sign-off run.
  Commit ``6411323`` takes up to 24 missing paths of each endpoint, each on
  its own pin, since a first stage register misses hold from many
  configuration registers through one AND-OR tree.

A step that fed a late gate on the gates' tree earlier was tried on a trial
top and taken out: at its clock tree stage no gate's latest leaf lay more
than 12 ps after the target. On that trial the hold check at SS put a
configuration register and a first stage register 108 ps apart, from clock
pins 56 ps apart before the early and late derates.

Second rebuild
==============

Run
---

The clone was made at commit ``9be86ec`` and ran ``make lane-final`` from
02:26 to 03:44. It was brought forward to ``6411323`` (the two ECO commits
above, which touch no stage input of the lane) and ran
``make -j 2 signoff SIGNOFF_RECORD=--record`` from 03:44. Every top stage
ran once, from that commit, beside the lane's whole run. Wall times, from
the stage outputs' times:

======================  =========  =======================  =========
Lane stage              Minutes    Top stage                Minutes
======================  =========  =======================  =========
Synthesis               1.3        Synthesis                1.6
Floorplan               0.3        Floorplan                1.2
Power grid              0.7        Power grid               0.4
Scan swap               0.7        Scan swap                0.2
Global placement        2.2        Global placement         3.0
Scan stitch             0.5        Scan stitch              0.3
Detailed placement      1.3        Detailed placement       0.7
Clock tree              5.7        Clock tree               14.0
Global route            5.0        Clock repair             2.9
Detailed route          55.4       Global route             22.0
ECO                     1.1        Detailed route           12.0
Finish                  1.4        Route fix                0.6
GDS                     0.2        ECO                      2.7
Views                   2.3        Hold fix                 11.5
\                       \          Finish and GDS           4.9
Total, RTL to views     78         Total, RTL to GDS        78
======================  =========  =======================  =========

The lane is the same, figure for figure, as the first rebuild's (detailed
route took 55 minutes here against 100 there, with less beside it on the
machine). The top's stages to clock repair gave the first rebuild's figures
exactly (unit gates at 180.4, 279.3, 247.6 and 242.5 ps; 1,908 hold buffers;
setup -43.8 ps and hold +6.3 ps after clock repair), but its global route
did not: the first route came to 448,666 um against 448,669, and the final
route took the 19.5 um net from the clock gate ``u_core_regs/_16871_``
(ICGx1) to its tree's first buffer up 42 um and back. Its slew at SS came to
254.6 ps, and the stage ended at setup -105.3 ps and hold -100.0 ps on the
flow's constraints, the hold miss on scan hops between configuration
registers behind that gate::

    u_core_regs/_16871_/GCLK (ICGx1_ASAP7_75t_L)   fanout 1, 19.96 fF, slew 254.56 ps, 113.85 ps
    ...
    -100.04   slack (VIOLATED)   u_core_regs/decoder_size[3][14] to decoder_size[5][19]/SI, SS

Detailed route left no violation. The ECO stage read the routed top at
setup -53.9 ps and hold -109.6 ps, and listed 287 hold buffers on 137 pins
with no hold path left over; the hold fix routed them at its first attempt
with no marker.

Verdicts
--------

The lane's whole run ended in SIGNOFF PASS with the first rebuild's figures
(27 passed, 7 not applicable; setup +29.1 ps at SS, hold +6.1 ps at FF, IR drop 0.4726%,
18.645 mW, die area 11,950.16 um2 against its goal of 11,951 um2). Its
``--release`` run, made after the whole runs in the same clone, ended::

    SIGNOFF PASS hdec_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone holds no copy of the locked limits, so ``lock`` was not
applicable there. The top's whole run ended::

    SIGNOFF FAIL quezon_hdec (not signed off): 26 passed; failed: slack; open: drc

=======================  ==============================================================
Item                     Result
=======================  ==============================================================
setup/func/SS            -12.5 ps, ``scan_in[0]`` to ``u_lane0/scan_in[0]``; 1 of 17,064
                         endpoints
Next setup endpoints     +2.8 ps (``u_core_regs/_16939_`` enable), +9.8 ps
                         (``u_core_regs/first_region[2]``), +16.7 and +17.5 ps
Hold                     +3.7 ps at FF, +9.2 ps at SS (func and shift)
setup/shift/SS           +7,710.5 ps
drc                      312 M4.W.3 markers, all in the lanes' SRAM footprints
                         (``scripts/signoff_drc_footprint.py``), open as the
                         ``tool:`` row
Clock slew at TT         55.1 ps (limit 60 ps)
IR drop                  1.543% at peak
Power                    91.43 mW at peak
Die area                 82,285.6 um2 against the goal of 82,286 um2
=======================  ==============================================================

The miss is a scan input: in ``func`` the scan inputs carry the host's
360 ps budget, and lane 0's ``scan_in[0]`` pin lies at the far end of a
222 ps route of four SLVT buffers from its port on the south edge, against
the lane view's 60.9 ps setup time at that pin, all of whose buffers are
SLVT already.


Own scripts
-----------

``make checks`` ran after the top's whole run, in the same clone:

==================  ======  ================================================================
Check               Result  Figure
==================  ======  ================================================================
utilization         PASS    53.9% (54% +- 1)
slvt                PASS    13.5% of the whole block (lane 17.6%, top 1.1%)
ir_sum              PASS    VDD 2.520%, VSS 2.282% at 1.25 times peak
idle_power          PASS    lane 8.0%, top's own logic 14.96%, whole block 9.7%
reset_x             PASS    20 control outputs known for 600 core cycles after reset
scan_shift          PASS    every chain of both final netlists
flat_timing         FAIL    func/SS setup -15.3 ps; func/FF hold -28.7 ps; func/TT hold
                            -10.1 ps (the shift mode reads the same hold misses)
skew                FAIL    248.5 ps at SS over 25,835 pins (limit 100 ps)
==================  ======  ================================================================

The flat timing hold misses run from lane 3's ``xbar_dpa`` and ``xbar_tag``
registers into the crossbar queues of lane 3::

    -28.7   slack (VIOLATED)   u_lane3/u_check/xbar_dpa[23] to u_xbar/g_lane[3].g_port[4].u_queue/slot[0][38]/D, FF
      12.2  114.7 ^ u_lane3/clkbuf_0_core_clk/Y          (launch, inside the lane)
      77.1  220.3 ^ clkunit_3/Y                           (capture, the queue gate's feed)

Two causes add up. The lane's views hold one delay per arc, written with the
lane's late derate, and the top reads them for hold as well: from
``core_clk`` to ``xbar_dpa[23]`` the fast view gives 233.3 ps where flat
timing, with the early derate on the same cells, reads 208.8 ps, so the
sign-off run, which times the lanes by their views, reads hold at +3.7 ps.
And global route took the net from ``clkunit_0`` to the lane 3 queue gate's
feed a long way round (77.1 ps at FF for that buffer). The skew miss has
its latest pin behind ``u_core_regs/_16871_``, the clock gate whose net
global route took round, at 684.7 ps; the lanes' pins span 436.2 to
506.0 ps.

Against the eleventh build
--------------------------

==========================  ===============  ===============  ==========================================
Figure                      Eleventh build   Clean rebuild    Cause of the difference
==========================  ===============  ===============  ==========================================
Top setup, func, SS         -8.0 ps          -12.5 ps         queue gates split; the miss moved to a
                                                              scan input
Top hold, FF                +0.8 ps          +3.7 ps          ECO hold buffers per path
Skew across the hierarchy   96.9 ps          248.5 ps         the gate net that global route detoured
Flat hold, FF               +0.8 ps          -28.7 ps         lane 3 queue gate feed detoured; lane view
Top synthesis cells         26,099           26,029           per-lane queue gates
Top power at peak           91.25 mW         91.43 mW
Top IR drop at peak, VDD    1.544%           1.543%
==========================  ===============  ===============  ==========================================

Not done in this record: a whole rebuild of the three flow commits that
followed it (``f91b24f``, ``f86f58f``, ``ccc1be6``).

Trial of the flow commits after it
==================================

The clean rebuild's stages up to clock repair were copied, unchanged, into
a second build folder, and ``make top-gds`` at commit ``f86f58f`` ran global
route and every stage after it there, on the same lane. This is an
incremental build, not a clean one. Its global route gave the same first
route, and the new clock net step read::

    global_route: clock net u_core_regs/_09439_ from u_core_regs/_16871_ (ICGx1_ASAP7_75t_L) reaches 261.0 ps of slew at SS at clkbuf_0_u_core_regs/_09439_/A, takes a buffer
    global_route: clock net clknet_2_0_0_core_clk_regs from clkbuf_2_0_0_core_clk_regs (BUFx16f_ASAP7_75t_L) reaches 158.2 ps of slew at SS at clkbuf_4_1_0_core_clk_regs/A, left
    global_route: clock net clknet_unit_0 from clkunit_0 (BUFx12f_ASAP7_75t_L) reaches 212.8 ps of slew at SS at clkunit_3/A, left

The stage ended at hold -43.5 ps on the flow's constraints, against
-100.0 ps in the clean rebuild. The ECO listed 245 hold buffers on 122 pins,
the hold fix routed them at its first attempt, and the setup fix stage made
81 swaps with its worst hold on the flow's constraints kept at +3.9 ps. The
sign-off command ran only its slack, clocks and electrical checks on it
(``--only``, so SIGNOFF PARTIAL), beside two of the project's scripts:

========================  ==================  ==================
Figure                    Clean rebuild       Trial
========================  ==================  ==================
Setup, func, SS           -12.5 ps            -10.9 ps (the same scan input)
Hold, FF                  +3.7 ps             +3.9 ps
Clock slew, TT            55.1 ps             54.5 ps
Skew at SS (own script)   248.5 ps            127.0 ps (105.1 at TT, 94.5 at FF)
Flat hold, FF             -28.7 ps            -27.5 ps
Flat setup, SS            -15.3 ps            -15.3 ps
========================  ==================  ==================

The buffer behind ``u_core_regs/_16871_`` took the skew from 248.5 to
127.0 ps. The latest pin that remains, ``u_core_regs/decoder_size[0][11]``
at 563.6 ps, is a configuration register, clocked through ``clkunit_0``,
whose net the step listed and left since its driver is a strong clock
buffer already; the same net feeds the lane 3 queue gate, and the flat hold
misses into lane 3's queues stand as in the clean rebuild.


Third rebuild
=============

Run
---

The clone was made at commit ``e264f19`` and ran ``make lane-final`` from
07:46 to 08:54. It was brought forward to ``d06e9dd`` (the changes of the
*quezon_hdec clock on the routes* record, which touch no stage input of the
lane, and the pending rows) and ran ``make -j 2 signoff
SIGNOFF_RECORD=--record`` from 09:49. Every top stage ran once, from that
commit, beside the lane's whole run:

======================  =========  =======================  =========
Lane stage              Minutes    Top stage                Minutes
======================  =========  =======================  =========
Synthesis               1.3        Synthesis and views      1.3
Floorplan               0.3        Floorplan                1.3
Power grid              0.7        Power grid               0.4
Scan swap               0.7        Scan swap                0.3
Global placement        2.2        Global placement         3.2
Scan stitch             0.5        Scan stitch              0.3
Detailed placement      1.2        Detailed placement       0.7
Clock tree              5.6        Clock tree               13.0
Global route            4.6        Clock repair             3.0
Detailed route          47.2       Global route             19.9
ECO                     1.0        Detailed route           14.3
Finish                  1.4        Route fix                0.7
GDS and views           1.0        ECO                      2.3
\                       \          Hold fix                 15.2
\                       \          Setup fix                1.7
\                       \          Finish and GDS           4.9
Total, RTL to views     67.5       Total, RTL to GDS        82
======================  =========  =======================  =========

The top's whole run took 43 minutes (DRC 42), and ``make checks`` ran after
it. The clock tree stage gave the figures of the feed reach build (the
*quezon_hdec clock on the routes* record) exactly, but global route did not
(at four threads it does not repeat): it found one clock net over its limit,
``clknet_2_0_0_core_clk_regs`` at 320.0 ps of slew at SS, whose ten far loads
took nine buffers; the configuration gate's late leaves came 1.1 ps ahead of
the other registers', so it kept its delay buffer, and 8 delay buffers of 6
late chains went. Lanes 0 and 2 took one delay buffer at their clock pins,
lanes 1 and 3 none (their registers lay 6.5 ps ahead of the top's mean, under
half a buffer). The stage ended at setup -92.2 ps and hold -28.1 ps on the
flow's constraints. The ECO listed 8 hold buffers on 6 pins, the hold fix
routed them at its second attempt, and the setup fix stage made 87 swaps.

Verdicts
--------

The lane's whole run ended in SIGNOFF PASS with the figures of the second
rebuild (27 passed, 7 not applicable; setup +29.1 ps, hold +6.1 ps, IR drop
0.473%, 18.645 mW, die area 11,950.16 um2). The top's whole run ended::

    SIGNOFF OPEN quezon_hdec (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

=======================  ==============================================================
Item                     Result
=======================  ==============================================================
Setup                    +27.8 ps at SS in ``func``; +169.6 at TT, +232.4 at FF
Hold                     +2.9 ps at FF, +10.7 ps at TT, +18.2 ps at SS (func and shift)
setup/shift/SS           +7,769.6 ps
drc                      320 M4.W.3 markers, all in the lanes' SRAM footprints,
                         open as the ``tool:`` row
Clock slew at TT         37.2 ps (limit 60 ps)
IR drop                  1.544% at peak
Power                    91.61 mW at peak
Die area                 82,285.6 um2 against the goal of 82,286 um2
=======================  ==============================================================

Own scripts
-----------

==================  ======  ================================================================
Check               Result  Figure
==================  ======  ================================================================
utilization         PASS    53.9% (54% +- 1)
slvt                PASS    13.6% of the whole block (lane 17.6%, top 1.1%)
ir_sum              PASS    VDD 2.520%, VSS 2.283% at 1.25 times peak
idle_power          FAIL    top's own logic 17.3% (1.393 of 8.032 mW); lane 8.0%, whole
                            block 10.3%
reset_x             PASS    20 control outputs known for 600 core cycles after reset
scan_shift          PASS    every chain of both final netlists
flat_timing         PASS    setup +5.7 ps at SS in ``func``, hold +2.9 ps at FF
skew                PASS    99.6 ps at SS, 73.3 at TT, 57.6 at FF (limit 100 ps)
drc_footprint       PASS    all 320 markers inside the 16 lane SRAM footprints
==================  ======  ================================================================

The skew came to 99.6 ps, 0.4 ps inside the limit. The top's registers span
454.1 to 521.0 ps at SS, lanes 1 and 3 from 462.2 to 528.9 ps, and lanes 0
and 2, with their delay buffer, from 485.1 to 553.8 ps (the latest pin,
``u_lane2/u_config/dec_base[35]``). The lane step of global route judged the
lanes against the top on the route's parasitics, which read the top's deep
trees later against the lanes than extraction does, so lanes 0 and 2 came
out late; less their buffer's 18 to 19 ps, the spread would have been
about 81 ps (an estimate from these figures, not a run).

The idle miss is new. More clock buffers run in idle than on the second
rebuild, where the top's own share was 14.96% (1.175 of 7.853 mW). The
unit gate feeds, now taken within 50 um, came 20 to 48 ps late, which
raised the clock tree's balance target from 453.3 to 467.4 ps at SS, and
its leaf rounds delayed 179 free leaves, against 131. In the idle run the
186 leaf delay buffers take 0.262 mW, the nine far-load buffers of global
route 0.092 mW and the two lane delay buffers 0.014 mW.

Against the incremental builds
------------------------------

======================  ==================  ==================  ==============================
Figure                  Route-clock build   Third rebuild       Cause of the difference
======================  ==================  ==================  ==============================
Setup, func, SS         +28.3 ps            +27.8 ps
Hold, FF                +5.4 ps             +2.9 ps
Skew at SS              85.7 ps             99.6 ps             global route repaired another
                                                                clock net, and lanes 1 and 3
                                                                took no delay buffer
Flat setup, func, SS    -4.9 ps             +5.7 ps             another route of the host
                                                                input into lane 1
======================  ==================  ==================  ==============================

Not run on this rebuild: the top's ``--release`` run, since the top is not
signed off; the project's own scripts on the route-clock build beyond skew
and flat timing.

Fourth rebuild
==============

Run
---

The clone was made at commit ``14c7b92`` on a new machine and started
``make -j 2 signoff SIGNOFF_RECORD=--record`` at 19:49. Lane synthesis
failed in its first minute: the make call gave the flow's
``do-yosys-canonicalize`` and ``do-yosys`` as two goals of one call, the
job server ran them side by side, and ``do-yosys`` read a canonical RTLIL
file that did not exist yet. Commit ``c405b86`` runs them as two calls (no
stage input changes), and the clone, brought forward to it, ran the same
command from 19:53 to 00:32. It exited with status 1, since ``make checks``
fails on idle power (below); every other target of it ended. The stage inputs of both levels are those of
``d06e9dd``. The console log of the make held only 2 lines while the top's
clock repair ran: ``flow/scripts/run_stage.sh`` sent a stage without a log
of its own to ``/dev/stdout``, which truncates the file that the caller's
output goes to. Commit ``ce9875f`` lets such a stage write to the caller's
output as it is; the stage logs and reports in the build folder were
complete either way.

======================  =========  =======================  =========
Lane stage              Minutes    Top stage                Minutes
======================  =========  =======================  =========
Synthesis               1.9        Synthesis and views      3.0
Floorplan to detailed   6.7        Floorplan to detailed    4.6
placement                          placement
Clock tree              7.6        Clock tree               16.6
Global route            6.5        Clock repair             3.7
Detailed route          86.1       Global route             23.2
ECO, finish and GDS     2.2        Detailed route           17.9
Views                   2.0        Route fix and ECO        2.8
\                       \          Hold fix                 9.4
\                       \          Setup fix                1.6
\                       \          Finish and GDS           4.4
Total, RTL to views     112.9      Total, RTL to GDS        87
======================  =========  =======================  =========

The minutes are read from the times of the stage logs. The lane's detailed
route took 86.1 minutes against 47.2 on the third rebuild's machine, with
the same thread count. The top's whole run took 56 minutes (DRC 56), and
``make checks``, the IR maps and the hand-off views ran after it.

What repeated and what did not:

- The lane netlist is byte-identical to the second and third rebuilds'
  (SHA-256 ``019e60c9...``), and the lane's whole run gave the same figures.
- The top's clock tree stage repeated: balance target 467.4 ps at SS.
- Global route did not repeat (four threads). It found two clock nets over
  the limit, ``clknet_1_0_0_core_clk`` at 124.7 ps (12 far loads) and
  ``clknet_2_0_0_core_clk_regs`` at 163.2 ps (2 far loads), and put 10
  buffers on them, against one net and nine buffers on the third rebuild.
  The configuration gate kept its delay buffer (its late leaves came 15.9 ps
  behind the other registers' 534.2 ps and took ``clkunitdelay_0``), the
  queue gates were ahead and were left, and 3 delay buffers of 3 late
  chains came out. All four lanes came 5.7 to 9.0 ps ahead of the top's
  mean, under half a buffer, so no lane took a delay buffer (lanes 0 and 2
  took one each on the third rebuild).
- The ECO listed 5 hold buffers on 5 pins, and the hold fix routed them at
  its first attempt. The setup fix made 160 swaps.

Verdicts
--------

The lane's whole run ended in SIGNOFF PASS (setup +29.1 ps, hold +6.1 ps,
IR drop 0.473%, 18.645 mW, die area 11,950.16 um2). The top's whole run
ended::

    SIGNOFF OPEN quezon_hdec (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

=======================  ==============================================================
Item                     Result
=======================  ==============================================================
Setup                    +25.7 ps at SS in ``func``; +156.7 at TT, +228.9 at FF
Hold                     +4.3 ps at FF, +14.3 ps at TT, +23.1 ps at SS (func and shift)
setup/shift/SS           +7,656.9 ps
drc                      420 M4.W.3 markers, all in the lanes' SRAM footprints,
                         open as the ``tool:`` row (signoff 1.6d, run again)
Clock slew at TT         39.7 ps (limit 60 ps)
IR drop                  1.544% at peak
Power                    91.61 mW at peak
Die area                 82,285.6 um2 against the goal of 82,286 um2
=======================  ==============================================================

The DRC ran on 169 of the die's 841 windows, as before, and its notes say
that another seed draws others, so the count of 420 against 320 follows the
windows drawn for this layout. The footprint check places every one of the
420 markers inside one of the 16 lane SRAM footprints.

Own scripts
-----------

==================  ======  ================================================================
Check               Result  Figure
==================  ======  ================================================================
utilization         PASS    53.9% (54% +- 1)
slvt                PASS    13.5% of the whole block (lane 17.6%, top 0.9%)
ir_sum              PASS    VDD 2.521%, VSS 2.283% at 1.25 times peak
idle_power          FAIL    top's own logic 17.3% (1.389 of 8.034 mW); lane 8.0%, whole
                            block 10.3%
reset_x             PASS    20 control outputs known for 600 core cycles after reset
scan_shift          PASS    every chain of both final netlists
flat_timing         PASS    setup +30.4 ps at SS in ``func``, hold +4.3 ps at FF
skew                PASS    74.1 ps at SS, 54.4 at TT, 46.0 at FF (limit 100 ps)
drc_footprint       PASS    all 420 markers inside the 16 lane SRAM footprints
==================  ======  ================================================================

With no lane delay buffer, the skew at SS is 74.1 ps: the top's registers
span 463.4 to 516.0 ps and the lanes 468.2 to 537.5 ps (the latest pin
again ``u_lane2/u_config/dec_base[35]``). This is close to the estimate of
about 81 ps that the third rebuild gave for its lanes without that buffer.
The idle miss repeats at 17.3%, as the clock tree stage that causes it
repeated.

Against the third rebuild
-------------------------

======================  ==================  ==================
Figure                  Third rebuild       Fourth rebuild
======================  ==================  ==================
Setup, func, SS         +27.8 ps            +25.7 ps
Hold, FF                +2.9 ps             +4.3 ps
Flat setup, func, SS    +5.7 ps             +30.4 ps
Skew at SS              99.6 ps             74.1 ps
Clock slew at TT        37.2 ps             39.7 ps
Idle, top's own         17.3%               17.3%
DRC M4.W.3 markers      320                 420
======================  ==================  ==================

Every difference between the two comes from global route, the first stage
that did not repeat. The README and ``runs/signoff.csv`` keep the third
rebuild's figures; ``make -j 2 signoff`` in the clone renewed its own copy
of ``runs/signoff.csv``, which was not committed.

Not run on this rebuild: the top's ``--release`` run, since the top is not
signed off; ``make bist-final``.
