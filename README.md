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

**Status: the lane is signed off, the block is not.** The lane (`hdec_lane`)
is routed, finished and streamed to GDS with its hand-off views, and its
whole sign-off run, made again at commit `e2dea91` with its IR run fed under
the top's M7 straps, ends in SIGNOFF PASS (28 checks passed, figures in
`runs/signoff.csv`). The top (`quezon_hdec`) is
routed on the lane's final views with no router marker, finished and
streamed to GDS with the four lanes merged. Its whole sign-off run ends in
SIGNOFF OPEN: slack, clocks, IR drop, electrical, power, LVS, gatesim, levels
and the rest pass, and one DRC rule stays open as a `tool:` row (section 2).
The top's figures below come from its tenth build, made with the flow of
commit `fb233cb` (runs/quezon_hdec-leakage.rst) and judged by a whole run
made again at commit `e2dea91` after the lane's (runs/hdec_lane-ir-feed.rst),
and from the project's own scripts on that build: the IR sum was run again on
the two new reports, and the other scripts, which read only the netlists,
parasitics and power runs, are from the build's own record. The only flow
change since `fb233cb` that the build did not run through is the power
stage's check of the lane's IR feed points, which passes on the tenth
build's straps when run by hand. RTL freeze is declared at commit `78085fa` (runs/rtl-freeze.rst);
two RTL changes followed it, for the top's idle power, and are listed there
with the report lines that called for them: the crossbar's queue and port
state flops, and unit clock gates over the configuration registers and the
crossbar queues.

## Targets and results

The targets of the specification are listed below with the latest measured
figure and the run that gave it.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup | 909 ps at SS with 5% OCV | lane +23.0 ps; top +4.5 ps; flat across the hierarchy +1.8 ps | lane and top whole runs, `make checks` flat timing | met |
| Hold | 8 ps uncertainty, SS and FF | lane +6.1 ps; top +5.8 ps; flat +5.8 ps at FF | lane and top whole runs, `make checks` flat timing | met |
| Throughput | 4.4 G requests/s | 4.4004 requests/ns | bench run `workload` | met |
| Latency without contention | 14 cycles | 11 cycles | bench run `latency` | met |
| Lane utilization at RTL freeze | 54% | 51.5% (54.7% finished); 53.9% on a 91.8 um lane that was not kept | runs/rtl-freeze.rst, runs/hdec_lane-outline.rst | missed by 2.5 points |
| Static IR drop per rail at 1.25 x peak | 3% (lane 0.6%, top 1.8% at peak) | summed VDD 2.442%, VSS 2.222% at 1.25 x peak; lane 0.467% and 0.446%, top 1.487% and 1.332% at peak | lane and top whole runs at `e2dea91`, `make checks` IR sum | met |
| Idle standard-cell power | 15% of full load | whole block 9.4%, lane 7.7%, top's own logic 14.99% (1.126 of 7.512 mW), 0.01 points inside the limit | `make checks` idle power | met |
| Core skew across the hierarchy | 100 ps | 97.8 ps at SS over 25,835 register and SRAM clock pins | `make checks` skew | met |
| SLVT share of cells | 32% | 13.5% of the whole block (lane 17.6%, top 0.9%) | `make checks` SLVT | met |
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
macros, grid, routing, LVS, parasitics, corners, power, IR drop, slack,
clocks (TT clock slew 45.1 ps against 60 ps), electrical, port budgets and
levels passing in its whole run (runs/quezon_hdec-leakage.rst); flat timing
and core skew across the hierarchy, the summed IR drop, the SLVT share, the
idle power of every level, scan shift through all 21 chains of the final
netlists and the four-state reset check.

The idle power of the top's own logic passes by 0.01 points (14.99% against
15%). It rests on power runs whose activity comes from a simulation without
cell delays, which leaves glitch power out, so it is an estimate with no
margin; the record of the tenth build lists where the idle power goes.

Open, each listed with its figure in `signoff/pending`:

- Top DRC: M4.W.3 markers, all in the lanes' SRAM footprints, at the lanes'
  own M4 via pads on the SRAM supply bars. This row is a `tool:` row: the
  top's DRC does not draw the metal of the kit SRAMs inside the lane's GDS,
  which the lane's own run draws; the lane's whole run, whose DRC saw such
  pads on their bars with no marker, stands in.
- The lane utilization at freeze (51.5% against 54%). A lane 91.8 um high
  reads 53.9% and its own whole run passes, but two top builds on it failed
  at global route (setup -379.8 and -541.7 ps against -74.5 ps on the tenth
  build), so the outline was not changed (runs/hdec_lane-outline.rst).

Known weaknesses of the flow:

- The band is congested on M4 before global route's overflow iterations:
  their first pass leaves an overflow of about 23,000 (22,889 on the tenth
  build, 90% of it in the band, most of it horizontal on M4). The tenth
  build came through its iterations with no net sent out of the band; two
  builds on a shorter lane did not, and their iterations took host and lane
  scan nets round the lanes through the die's margins (a 675 um net into
  lane 3). The lane outline waits on a fix for this.
- The ECO session's timing goes wrong after it swaps a clock gate's flavour:
  on the tenth build it read setup -1065.3 ps where a fresh session on the
  same database reads -15.4 ps (flow SDC), and its later passes made two
  more swaps toward a faster flavour. The unit gates' swaps are therefore
  listed after the passes, and the sign-off run times every swap.
- The leakage recovery found no endpoint under its 10 ps floor after its
  swaps, so it gave no flavour back; it was not seen to give one back on any
  build.
- The hold fix stage routes its new buffers incrementally. On the ninth
  build that route stopped on DRT-1231 (a neighbouring scan enable pin
  without an access point); the stage now tries other buffer places after
  that error, and the tenth build's first attempt routed clean, so the
  other attempts have not been seen to run.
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
| `make signoff` | Both levels from RTL to GDS, the whole sign-off runs and the project's own scripts (hours) |

`build/` holds every generated file and is not committed.
