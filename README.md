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

**Status: the lane is signed off, the block is not.** The lane (`hdec_lane`,
130.176 x 91.8 um, 53.9% utilization at RTL freeze) is routed, finished and
streamed to GDS with its hand-off views, and its whole sign-off run, made at
commit `0afdd12`, ends in SIGNOFF PASS (27 checks passed, figures in
`runs/signoff.csv`). The top (`quezon_hdec`, 285.120 x 288.600 um) is routed
on the lane's final views with no router marker, finished and streamed to
GDS with the four lanes merged. Its whole sign-off run, made at commit
`1c538dd` on the eleventh top build (runs/quezon_hdec-upper-channel.rst)
with the slack row in `signoff/pending`, ends in SIGNOFF OPEN (27 passed;
open: drc, slack). An earlier whole run of the same build, started before
that row was added, ended in SIGNOFF FAIL on the same items. Clocks, IR drop, electrical, power, LVS, gatesim,
levels and the rest pass; setup misses by 8.0 ps at one endpoint against the
lane's timing views (flat timing across the hierarchy passes that path at
+6.9 ps), and one DRC rule stays open as a `tool:` row (section 2). The
figures below come from those runs and from the project's own scripts on
the same build, run as the `make checks` targets one at a time. RTL freeze is declared at commit `78085fa`
(runs/rtl-freeze.rst); two RTL changes followed it, for the top's idle
power, and are listed there with the report lines that called for them: the
crossbar's queue and port state flops, and unit clock gates over the
configuration registers and the crossbar queues.

## Targets and results

The targets of the specification are listed below with the latest measured
figure and the run that gave it.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup | 909 ps at SS with 5% OCV | lane +29.1 ps; top -8.0 ps at one endpoint (u_xbar/u_queue_gate/u_icg/ENA); flat across the hierarchy +6.9 ps (the same path) | lane and top whole runs, `make checks` flat timing | missed by 8.0 ps at the top (lane views) |
| Hold | 8 ps uncertainty, SS and FF | lane +6.1 ps; top +0.8 ps; flat +0.8 ps at FF | lane and top whole runs, `make checks` flat timing | met |
| Throughput | 4.4 G requests/s | 4.4004 requests/ns | bench run `workload` | met |
| Latency without contention | 14 cycles | 11 cycles | bench run `latency` | met |
| Lane utilization at RTL freeze | 54% | 53.9% (3,345.1 um2 of cells, 34.5 of taps, 2,809.0 of SRAM over 11,472.1 um2) | runs/rtl-freeze.rst, `make checks` utilization | met |
| Static IR drop per rail at 1.25 x peak | 3% (lane 0.6%, top 1.8% at peak) | summed VDD 2.520%, VSS 2.280% at 1.25 x peak; lane 0.473% and 0.451%, top 1.544% and 1.373% at peak | lane and top whole runs, `make checks` IR sum | met |
| Idle standard-cell power | 15% of full load | whole block 9.4%, lane 8.0%, top's own logic 13.8% (1.060 of 7.669 mW) | `make checks` idle power | met |
| Core skew across the hierarchy | 100 ps | 96.9 ps at SS over 25,835 register and SRAM clock pins | `make checks` skew | met |
| SLVT share of cells | 32% | 13.4% of the whole block (lane 17.6%, top 1.1%) | `make checks` SLVT | met |
| Setup / hold uncertainty | 27 ps / 8 ps | in every SDC | `signoff run --early` at both levels | met |
| Port budgets | host in 360 ps, AHB in 900 ps, channel out 450 ps | in every SDC, with 450 ps on credit inputs and output delays on host and AHB outputs | `signoff run --early` at both levels | met |
| Cells | about 111,000 and 18 SRAMs | 114,375 at synthesis: lane 22,069 (four copies), top's own 26,099; 18 SRAMs | top whole run, runs/rtl-freeze.rst | top exceeds its 15,000 estimate |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | top 99.7% lines, 99.4% branches, mutants 30 of 30 and 18 of 20; lane 100% and 100%, 30 of 30 and 19 of 20 | `make ci-function-top`, `make ci-function-lane` | met |

Top IR maps at peak power (VDD, VSS), drawn by `make ir-maps`:

![Top VDD drop](runs/img/quezon_hdec-ir-VDD.png)

## What is closed and what is open

Closed: the specification, interface specification and design review
record in `doc/`; the full RTL with `REMAP_REGIONS` at 24, frozen; the
self-checking bench (twelve runs, all passing on the RTL and on both levels'
synthesized and final netlists); coverage and mutants at both levels, in
CI; the two protocol models (`make model`) and the decode proof
(`make formal`); the lane from RTL to GDS and hand-off views, whose whole
sign-off run ends in SIGNOFF PASS, with its IR run fed where the top's M7
straps cross its supply pins (the top's power stage stops when they do not); the top from synthesis to GDS, with
structure, crossings, equivalence, the RTL comparison, gatesim, placement,
macros, grid, routing, LVS, parasitics, corners, power, IR drop, hold,
clocks (TT clock slew 37.6 ps against 60 ps), electrical, port budgets and
levels passing in its whole run (runs/quezon_hdec-upper-channel.rst); the
lane utilization at freeze (53.9%); flat timing and core skew across the
hierarchy, the summed IR drop, the SLVT share, the idle power of every
level, scan shift through all 21 chains of the final netlists and the
four-state reset check.

The idle power of the top's own logic reads 13.8% against 15% on the
eleventh build (14.99% on the tenth). It rests on power runs whose activity
comes from a simulation without cell delays, which leaves glitch power out,
so it is an estimate; the record of the tenth build lists where the idle
power goes.

Open, each listed with its figure in `signoff/pending`:

- Top DRC: M4.W.3 markers, all in the lanes' SRAM footprints, at the lanes'
  own M4 via pads on the SRAM supply bars. This row is a `tool:` row: the
  top's DRC does not draw the metal of the kit SRAMs inside the lane's GDS,
  which the lane's own run draws; the lane's whole run, whose DRC saw such
  pads on their bars with no marker, stands in.
- Top setup: -8.0 ps at SS in `func` at one of 17,061 endpoints, the
  crossbar queue gate's enable (`u_xbar/u_queue_gate/u_icg/ENA`), reached
  from `u_lane2/xbar_valid` through three buffers and five OR gates that are
  all SLVT already, so no flavour swap is left. Flat timing across the
  hierarchy reads that path at +6.9 ps; the miss is against the lane's
  timing view. The gate's clock buffer in RVT reads +3.2 ps there on the
  flow's constraints but leaves a queue register's hold at +0.2 ps, and was
  not made (runs/quezon_hdec-upper-channel.rst).

Known weaknesses of the flow:

- Global placement fills any free channel between the lanes with the band's
  logic. On the tenth build the upper channel held the drivers of 85 of the
  122 nets that feed all four lanes, and global route's first pass left
  19,682 of its 22,889 overflow in the one row of GCells at the upper lanes'
  pin edge; two builds on a shorter lane then sent nets round the lanes.
  Soft blockages now keep both channels free (first pass 3,634 on the
  eleventh build), but nothing checks that a channel stays empty.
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
  has since routed clean twice. The third attempt has not been seen to pass.
- The slew buffers of the hold fix stage take over all loads of a net whose
  slew the ECO session reads over the limit; only one net (eleventh build)
  has been through it.
- The flat timing and skew scripts copy the same parasitics files, so they
  must not run at the same time (one failed on a missing file when they
  did); `make checks` runs them one after the other.

Two control mutants of the top's function checks survive (18 of 20 caught),
and both are equivalent, so no test can kill them:

- `hdec_core_regs.sv`, the uncorrectable ECC count's event condition stuck
  at 1. With no event the sum equals the count, so the count reloads its own
  value.
- `hdec_lane_config.sv`, the reset of lane 2's region 9 tags skipped. The
  tags are read only while the region is valid, every reset clears the valid
  bit, and only a commit sets it again, which writes the tags two words later
  while the lanes are held and empty. The `reset_core` run shows the reset
  tag range of every region at the ports and fails on a lost reset of the
  top's own copy of the tags, but not on this mutant.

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

Not timed by any sign-off mode: the switching of `scan_en` and `test_mode`.
Both sign-off modes hold them constant by case analysis, so the flow SDCs
give their paths ten core cycles (9.09 ns, under the 10 ns shift period) and
no hold check, which matches a tester that changes them only between shift
and capture with the clocks at the shift period. The scan outputs are timed
in both modes, at the core period with their port budget in `func` and at
the shift period in `shift`.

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
| `make signoff` | Both levels from RTL to GDS, the whole sign-off runs and the project's own scripts (hours) |

`build/` holds every generated file and is not committed.
