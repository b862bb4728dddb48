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
whole sign-off run, made again on the current RTL, ends in SIGNOFF PASS (27
checks passed, figures in `runs/signoff.csv`). The top (`quezon_hdec`) is
routed on the lane's final views with no router marker, finished and
streamed to GDS with the four lanes merged. Its whole sign-off run ends in
SIGNOFF OPEN: slack, clocks, IR drop, electrical, power, LVS, gatesim and
the rest pass, and one DRC rule stays open as a `tool:` row (section 2). The
top's figures below come from its eighth build, made with the RTL of the
fifth and the flow of commit `1a9cdf7`, judged by a whole run at that commit
(runs/quezon_hdec-input-margin.rst), and from the project's own scripts on
that build. RTL freeze is declared at commit `78085fa` (runs/rtl-freeze.rst);
one RTL change followed it, to the crossbar's queue and port state flops,
for the top's idle power, and is listed there with the report line that
called for it. A seventh top build, with unit clock gates over the
configuration registers and the crossbar queues, failed sign-off and was
taken out again (runs/quezon_hdec-unit-gates.rst).

## Targets and results

The targets of the specification are listed below with the latest measured
figure and the run that gave it.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup | 909 ps at SS with 5% OCV | lane +23.0 ps; top +3.8 ps; flat across the hierarchy -19.3 ps at host3_req_valid into lane 3's root clock gate | lane and top whole runs, `make checks` flat timing | met at sign-off, flat open |
| Hold | 8 ps uncertainty, SS and FF | lane +6.1 ps; top +2.1 ps; flat +2.1 ps at FF | lane and top whole runs, `make checks` flat timing | met |
| Throughput | 4.4 G requests/s | 4.4004 requests/ns | bench run `workload` | met |
| Latency without contention | 14 cycles | 11 cycles | bench run `latency` | met |
| Lane utilization at RTL freeze | 54% | 51.5% (54.7% finished) | runs/rtl-freeze.rst | missed by 2.5 points |
| Static IR drop per rail at 1.25 x peak | 3% (lane 0.6%, top 1.8% at peak) | summed VDD 2.447%, VSS 2.427% at 1.25 x peak; lane 0.465% and 0.446%, top 1.493% and 1.496% at peak | lane and top whole runs, `make checks` IR sum | met |
| Idle standard-cell power | 15% of full load | whole block 11.1%, lane 7.7%, top's own logic 20.9% (1.801 of 8.639 mW) | `make checks` idle power | whole block and lane met, top's own logic missed |
| Core skew across the hierarchy | 100 ps | 77.6 ps at SS over 25,835 register and SRAM clock pins | `make checks` skew | met |
| SLVT share of cells | 32% | 18.6% of the whole block (lane 17.6%, top 21.4%) | `make checks` SLVT | met |
| Setup / hold uncertainty | 27 ps / 8 ps | in every SDC | `signoff run --early` at both levels | met |
| Port budgets | host in 360 ps, AHB in 900 ps, channel out 450 ps | in every SDC, with 450 ps on credit inputs and output delays on host and AHB outputs | `signoff run --early` at both levels | met |
| Cells | about 111,000 and 18 SRAMs | 115,014 at synthesis: lane 22,069 (four copies), top's own 26,738; 18 SRAMs | top synthesis log, runs/rtl-freeze.rst | top exceeds its 15,000 estimate |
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
sign-off run ends in SIGNOFF PASS; the top from synthesis to GDS, with
structure, crossings, equivalence, the RTL comparison, gatesim, placement,
macros, grid, routing, LVS, parasitics, corners, power, IR drop, slack,
clocks (TT clock slew 46.3 ps against 60 ps), electrical, port budgets and
levels passing in its whole run (runs/quezon_hdec-input-margin.rst); core
skew across the hierarchy, the summed IR drop, the SLVT share, the idle
power of the whole block, scan shift through all 21 chains of the final
netlists and the four-state reset check.

Open, each listed with its figure in `signoff/pending`:

- Top DRC: M4.W.3 markers, all in the lanes' SRAM footprints, at the lanes'
  own M4 via pads on the SRAM supply bars. This row is a `tool:` row: the
  top's DRC does not draw the metal of the kit SRAMs inside the lane's GDS,
  which the lane's own run draws; the lane's whole run, whose DRC saw such
  pads on their bars with no marker, stands in.
- Idle power of the top's own logic: 20.9% of its peak (the whole block's
  11.1% and the lane's 7.7% pass). Unit gates over the configuration
  registers and crossbar queues, tried on the seventh build, gave 18.6%: the
  free registers, no longer delayed by the tree builder, took 0.39 mW of
  leaf delays in idle. A ninth build with those gates and the builder's
  gate and register trees each delayed by a chain at its top took the leaf
  delays out and read 14.3% in power runs on its final database
  (runs/quezon_hdec-split-trees.rst), but it misses setup at lane 2's scan
  inputs, which its global route sent round the lane, and hold by 1.8 ps,
  so it was not signed off and its changes are not on main.
- Flat timing across the hierarchy (the project's script, both levels' final
  netlists and SPEF): func/SS setup -19.3 ps at one endpoint, the enable of
  lane 3's root clock gate from host3_req_valid. Flat timing asks 67.3 ps of
  setup at that lane pin, where the lane's slow view asks 37.8 ps, and the
  sign-off run meets it by +10.4 ps; flat hold meets.
- The lane utilization at freeze (51.5% against 54%).

Known weakness of the flow: the hold fix stage routes its new buffers
incrementally, and on the ninth build that route stopped on DRT-1231 (a
neighbouring scan enable pin without an access point), also with the wires
of every net within 2 um taken up and the buffer padded. The eighth build's
hold fix routed clean.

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
