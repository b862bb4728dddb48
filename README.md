# Quezon-HDEC

Quezon-HDEC is the host-to-device address decoder of a CXL Type-3 memory
expander, implemented from RTL to layout in ASAP7 at 1.1 GHz (909 ps). Four
identical lanes each accept one host request per cycle, decode its host
physical address through eight HDM decoders, look the block up in a
1,024-entry dynamic-capacity table held in four SRAMs, remap the tag and
check ownership, permission and poison. Accepted requests pass through a
credited 4x8 crossbar to eight channel-engine ports. The top also holds an
AHB-Lite register block on its own 500 MHz clock and the extent update
engine with the master extent list in two SRAMs. The lane (`hdec_lane`) is
hardened once and placed four times under the top (`quezon_hdec`).

![Routed top with its four lanes](runs/img/quezon_hdec-routed.png)

**Status: the lane is signed off, the block is not.** Both levels were
rebuilt from RTL to GDS in a fresh clone with an empty build folder, by
`make -j 2 signoff` at commit `d06e9dd` (runs/clean-rebuild.rst, third
rebuild; the lane's stages ran first at `e264f19`, whose lane inputs are
the same); the figures below come from that build unless a row says
otherwise. The lane (`hdec_lane`, 130.176 x 91.8 um) ends its whole
sign-off run in SIGNOFF PASS (27 checks passed, 7 not applicable). The top
(`quezon_hdec`, 285.120 x 288.600 um, with the four lanes merged into its
GDS) ends in SIGNOFF OPEN: 27 checks pass, setup and hold among them in
both modes at SS, TT and FF, and DRC stays open on its `tool:` row. The
project's own scripts pass, flat timing and a skew of 99.6 ps among them,
except one: the idle power of the top's own logic is 17.3% of its peak,
against 15%, after the clock repairs of that build (open item 2 below).
Later commits change only documents, the reasons in `signoff/pending` and
the way synthesis calls the flow's make, which no stage reads. A fourth
rebuild at `c405b86` on a new machine gave the same verdicts: the lane
PASS with a byte-identical netlist, and the top OPEN on the same DRC row
(420 markers, all inside the lane SRAM footprints) with idle power again
at 17.3%. Its global route came out differently, so it read setup
+25.7 ps, hold +4.3 ps and a skew of 74.1 ps (runs/clean-rebuild.rst,
fourth rebuild).
RTL freeze is declared at commit `78085fa` (runs/rtl-freeze.rst); three RTL
changes followed it, each listed there with the report lines that called
for it.

## Targets and results

The targets of the specification are listed below with the measured figure
and the run that gave it. "Clean rebuild" is the third rebuild of
runs/clean-rebuild.rst, at commit `d06e9dd`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup | 909 ps at SS with 5% OCV | lane +29.1 ps; top +27.8 ps; flat across the hierarchy +5.7 ps | whole runs and `make checks` of the clean rebuild | met |
| Hold | 8 ps uncertainty, SS and FF | lane +6.1 ps; top +2.9 ps at FF (lane views read early at 0.95 / 1.05); flat +2.9 ps at FF | whole runs and `make checks` of the clean rebuild | met |
| Throughput | 4.4 G requests/s | 4.4004 requests/ns | bench run `workload` | met |
| Latency without contention | 14 cycles | 11 cycles | bench run `latency` | met |
| Lane utilization at RTL freeze | 54% | 53.9% | `make checks` utilization, clean rebuild | met |
| Die area | lane 11,951 um2, top 82,286 um2 | 11,950.16 and 82,285.63 um2 | whole runs of the clean rebuild (goals) | met |
| Static IR drop per rail at 1.25 x peak | 3% (lane 0.6%, top 1.8% at peak) | summed VDD 2.520%, VSS 2.283% at 1.25 x peak; lane 0.473% and 0.451%, top 1.544% and 1.375% at peak | whole runs and `make checks` IR sum of the clean rebuild | met |
| Idle standard-cell power | 15% of full load | whole block 10.3%, lane 8.0%, top's own logic 17.3% (1.393 of 8.032 mW) | `make checks` idle power, clean rebuild | missed at the top |
| Core skew across the hierarchy | 100 ps | 99.6 ps at SS, 73.3 at TT, 57.6 at FF over 25,835 register and SRAM clock pins (top 454.1 to 521.0 ps, lanes 462.2 to 553.8 ps at SS) | `make checks` skew, clean rebuild | met, by 0.4 ps |
| Clock slew | 60 ps at TT | 37.2 ps at the top, 36.1 ps in the lane | whole runs of the clean rebuild | met |
| SLVT share of cells | 32% | 13.6% of the whole block (lane 17.6%, top 1.1%) | `make checks` SLVT, clean rebuild | met |
| Setup / hold uncertainty | 27 ps / 8 ps | in every SDC | `signoff run --early` at both levels | met |
| Port budgets | host in 360 ps, AHB in 900 ps, channel out 450 ps | in every SDC, with 450 ps on credit inputs and output delays on host and AHB outputs | `signoff run --early` at both levels | met |
| Cells | about 111,000 and 18 SRAMs | 114,305 at synthesis: lane 22,069 (four copies), top's own 26,029; 18 SRAMs | whole runs of the clean rebuild | top exceeds its 15,000 estimate |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | top 99.7% lines, 99.4% branches, mutants 100% and 90% of control mutants; lane 100% and 100%, 100% and 95% | whole runs of the clean rebuild | met |

The IR maps are drawn by `make ir-maps` from the node voltages of the clean
rebuild's whole runs, which solve the static drop at the peak workload's
power. Static drop is linear in the load currents, so each node's drop is
scaled by 1.25; the summed map adds, under each lane, the lane's own drop to
the top's at that point. The top's VDD map and the summed VDD map are shown;
the VSS maps and the lane's maps are in `runs/img`.

![Top VDD drop](runs/img/quezon_hdec-ir-VDD.png)
![Summed VDD drop](runs/img/quezon_hdec-ir-sum-VDD.png)

## What is closed and what is open

Closed: the specification, interface specification and design review
record in `doc/`; the full RTL with `REMAP_REGIONS` at 24; the
self-checking bench (every run passing on the RTL and on
both levels' synthesized and final netlists); coverage and mutants at both
levels, in CI; the two protocol models (`make model`) and the decode proof
(`make formal`); the lane from RTL to GDS and hand-off views, signed off;
the top from synthesis to GDS with setup and hold in both modes at SS,
TT and FF, structure, crossings (shift mode included), equivalence, the RTL
comparison, gatesim, placement, macros, grid, routing, LVS, parasitics,
corners, power, IR drop, clocks, electrical, port budgets, goals and levels
passing in its whole run; the switching of `scan_en` and `test_mode`, timed
in the `shift` mode of both levels; the channel guard of the top's global
placement, which stops the stage when a channel between the lanes holds
cells that the flow does not put there (seen to stop with the blockages
left out, `make top-guard-case`: 1,119 cells in the upper channel and 830
in the lower); the per-lane crossbar queue gates
(runs/quezon_hdec-queue-gates.rst); the clock repairs on the routes and
the early reading of the lane views for hold
(runs/quezon_hdec-route-clock.rst); memory BIST on the clean rebuild's
final netlists of both levels, over all 18 SRAMs, with its armed faults
caught (`make bist-final`, runs/bist-final.rst); flat timing across
the hierarchy, the core skew, the SLVT share, the summed IR drop, scan shift
through the chains of the final netlists and the four-state reset check.

The idle power figures rest on power runs whose activity comes from a
simulation without cell delays, which leaves glitch power out, so they are
estimates.

Open, each listed with its figure in `signoff/pending`:

1. Top DRC: 320 M4.W.3 markers (420 on the fourth rebuild), all inside
   the lanes' SRAM footprints (`scripts/signoff_drc_footprint.py`, part of
   `make checks`). This row is
   a `tool:` row: the top's DRC does not draw the metal of the kit SRAMs
   inside the lane's GDS, which the lane's own run draws, so the top is not
   SIGNOFF PASS while it stands. The lane's whole run on the same lane GDS
   passes DRC.
2. Idle power of the top's own logic, 17.3% of peak (1.393 of 8.032 mW)
   against 15%; the second clean rebuild read 14.96%. The clock repairs of
   the third keep more clock buffers running in idle. The unit gate feeds,
   now taken within 50 um, came 20 to 48 ps late, which raised the clock
   tree's balance target from 453.3 to 467.4 ps at SS, so its leaf rounds
   delayed 179 free leaves against 131; in the idle run the 186 leaf delay
   buffers take 0.262 mW, the nine far-load buffers that global route added
   on the free tree 0.092 mW, and the two lane delay buffers 0.014 mW.

The skew passes by 0.4 ps only. Global route at four threads does not
repeat, and its lane step put a delay buffer at lanes 0 and 2 and none at
lanes 1 and 3, which left lanes 0 and 2 the latest pins; without that
buffer the spread would have been about 81 ps (an estimate from the same
figures, runs/clean-rebuild.rst). The fourth rebuild's global route put a
delay buffer at no lane, and its skew came to 74.1 ps.

Release 1.0 was not made, since the top is not signed off. The lane's
`signoff run --release` on the second clean rebuild, whose lane netlist
the third repeats byte for byte, ended in `SIGNOFF PASS hdec_lane: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults` (the clone holds no copy of the
locked limits to compare, so `lock` is not applicable there); the top's
release run was not made.

Known weaknesses of the flow:

- The lane's timing views are written at an ideal input transition, with
  scalar setup arcs, and the top drives some lane pins far slower: on the
  route-clock build, `req_hpa[49]` of lane 1 was driven at 153.1 ps at SS,
  and the lane's input hold buffer took 54.5 ps more than the view counts.
  The sign-off run, which times the lanes by their views, read that path
  at +80.0 ps where flat timing read -4.9 ps. Flat timing passes on the
  clean rebuild (+5.7 ps), which routed it otherwise. A transition limit on
  the lane pins in the flow's copies of the views was tried and stopped at
  the channel guard (runs/quezon_hdec-route-clock.rst).
- The lane views still read hold 9.8 ps better than flat timing on lane 3's
  outputs after their early derate, on the second clean rebuild's database;
  that remainder was not taken apart.
- The channel guard of the top's global placement lets pass the cells up to
  three steps from the AHB end on its paths to the band, and that rule can
  leave out band cells wired to the AHB end: with the channels open
  (`make top-guard-case`) it left out 804 cells, against 406 in the normal
  run of the eleventh build's scan-swapped database (commit `813a318`).
- Global route at four threads does not repeat exactly: from the same
  clock-repaired database, byte for byte, the two second-rebuild routes
  came to 448,669 and 448,666 um, and the third rebuild and the feed reach
  build, from the same clock tree figures, repaired different clock nets.
  The clock steps that follow it judge on the route's parasitics, so their
  results vary with it.
- The ECO session's timing goes wrong after it swaps a clock gate's flavour:
  on the tenth build it read setup -1065.3 ps where a fresh session on the
  same database reads -15.4 ps (flow SDC), and its later passes made two
  more swaps toward a faster flavour; on the eleventh build it read
  -556.6 ps after its first pass, and ended at -17.0 ps where a fresh
  session reads -8.0 ps. The unit gates' swaps are therefore listed after
  the passes, and the sign-off run times every swap.
- The leakage recovery found no endpoint under its 10 ps floor after its
  swaps, so it gave no flavour back; it was not seen to give one back on any
  build.
- The hold fix stage routes its new buffers incrementally. On the eleventh
  build every first attempt stopped on DRT-1231 at the scan enable pin of
  `u_core_regs/region_host_mask[10][14]`, 16 um from any new buffer, and so
  did the second and third (buffers by their drivers, then halfway) until
  the next attempt also freed that pin's neighbourhood; the second attempt
  has since routed clean three times. The third attempt has not been seen
  to pass.
- The slew buffers of the hold fix stage take over all loads of a net whose
  slew the ECO session reads over the limit; only one net (eleventh build)
  has been through it.
- The flat timing and skew scripts copy the same parasitics files, so they
  must not run at the same time (one failed on a missing file when they
  did); `make checks` runs them one after the other in one group, beside
  the other checks.
- The setup fix stage swaps cells toward faster, leakier flavours (87 swaps
  on the clean rebuild).

Two control mutants of the top's function checks survive (18 of 20
caught, on the RTL of the per-lane queue gates), and both are equivalent,
so no test can kill them:

- `hdec_core_regs.sv`, the uncorrectable ECC count's event condition stuck
  at 1. With no event the sum equals the count, so the count reloads its own
  value.
- `hdec_lane_config.sv`, the reset of lane 2's region 9 tags skipped. The
  tags are read only while the region is valid, every reset clears the valid
  bit, and only a commit sets it again, which writes the tags two words later
  while the lanes are held and empty. The `reset_core` run shows the reset
  tag range of every region at the ports and fails on a lost reset of the
  top's own copy of the tags, but not on this mutant.

A third, the reset of lane 0's region 8 valid bit skipped in
`hdec_lane_config.sv`, survived in the second clean rebuild's run and was
proved equivalent by the command in the third. After a reset every
decoder's size is 0, so every request completes with the decode status,
which the check puts ahead of the region status, until a commit streams
every decoder and region word from the top's copies while the lanes are
held and empty.

The lane's own function checks leave one control mutant alive (19 of 20),
and it is equivalent in the whole block as well: in `hdec_lane_config.sv` the
reset of decoder 2's DPA base is skipped. The DPA base enters the decode
only for a request that hits decoder 2, which needs a nonzero size, and the
core reset clears the lane's size. A lane's decoder fields are written only
by a commit, which streams all four words of every decoder from the top's
copies, so the DPA base is written two words after the size while the lanes
are held and empty. Register reads return the top's copy. The `reset_core`
run sets a DPA base on decoder 2, resets, writes only its base and size, and
checks the request's device address. It fails on a lost reset of the top's
copy of the DPA base, but not on this mutant. The lane's check seeks its
proof at the lane's own ports, where the configuration inputs are free, so
it keeps the mutant as a survivor.

The switching of `scan_en` and `test_mode` is timed in the `shift` mode of
both levels, as inputs on the core clock at the 10 ns shift period with the
test ports' input delay, so every scan enable and clock gate test pin is
checked for setup and hold; the `func` mode holds both at 0. The flow's SDCs
give their paths ten core cycles (9.09 ns, under the shift period) and
repair their hold. The scan outputs are timed in both modes, at the core
period with their port budget in `func` and at the shift period in `shift`.

## Using the repository

Required tools: `signoff` (the sign-off command), OpenROAD-flow-scripts with
the ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3, ImageMagick (`convert`) and
`jq`. `rumur` and SymbiYosys
with Z3 are needed for `make model` and `make formal` only.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: function checks of both levels, the lane flow through global placement with its floorplan check, and the early sign-off runs |
| `make bench` | The twelve bench runs under Verilator |
| `make lane`, `make top` | Each level through its latest flow stage |
| `make model`, `make formal` | The protocol models and the decode proof |
| `make bist-final` | The bench's `bist` and `bist_fault` runs on both levels' final netlists (Verilator, kit cell models) |
| `make -j 2 signoff` | Both levels from RTL to GDS, the whole sign-off runs (the lane's beside the top's flow), the project's own scripts, the IR maps and the hand-off views (hours); `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make checks` | The project's own sign-off scripts on the final databases and whole runs: utilization, idle power, flat timing, skew, SLVT share, summed IR drop, scan shift, the reset check and the DRC marker footprints; `make checks-cases` and `make checks-cases-final` (flat timing and skew, on final views) show each of them failing on a bad input |
| `make handoff` | The hand-off views of both levels, building what is missing first; `make handoff-views` writes them from final databases that exist |
| `make top-guard-case` | The top's global placement without its channel blockages, which must stop at the channel guard |

`build/` holds every generated file and is not committed.

## Hand-off views

The files below are what chip integration receives for each level, in
`build/handoff/hdec_lane/` and `build/handoff/quezon_hdec/` with `LEVEL`
standing for the level's name.

| File | What it is for | Command |
|---|---|---|
| `LEVEL.gds` | Layout for chip assembly. The top's holds the four lanes merged, and the SRAMs are empty cells because the kit's fakeram views have no GDS | `make handoff` |
| `LEVEL.lef` | Abstract for placement and routing in the level above | `make handoff` |
| `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | Timing models at SS, TT and FF, each written in its own session. The lane's come from its flow constraints, the top's from its functional mode with the lanes timed by their own models | `make handoff` |
| `LEVEL.v` | Final netlist without fill, tap and decap cells. The top instantiates `hdec_lane` as `u_lane0` to `u_lane3` | `make handoff` |
| `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef` | Parasitics of the final routing. The kit has one set of extraction rules, so the three corners share one model | `make handoff` |
| `LEVEL.func.sdc`, `LEVEL.shift.sdc` | Sign-off constraints of the functional and scan shift modes, each one file with its sourced project files inlined | `make handoff` |
| Every file above | The same hand-off written from final databases that already exist, with no flow stage run | `make handoff-views` |

