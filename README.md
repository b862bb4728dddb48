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

![Lane after placement](runs/img/hdec_lane-placed.png)

**Status: not signed off.** Both levels are placed at 909 ps; the clock
trees, routing, GDS and the whole sign-off runs are still open. The figures
below come from commit `FIGURES_COMMIT`.

## Targets and results

The targets of the specification are listed below with the latest measured
figure and the run that gave it.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 909 ps | lane WNS +69 ps, top +103 ps, placed, ideal clocks, SS | runs/hdec_lane-first-placement.rst, runs/quezon_hdec-first-placement.rst | open until routed |
| Throughput | 4.4 G requests/s | 4.4004 requests/ns | bench run `workload` (signoff bench) | met |
| Latency without contention | 14 cycles | 11 cycles | bench run `latency` | met |
| Lane utilization at RTL freeze | 54% | 54.6% placed (16 regions); outline reset for 24 regions | runs/hdec_lane-first-placement.rst | open |
| Static IR drop per rail at 1.25 x peak | 3% (lane 0.6%, top 1.8%) | not measured | | open |
| Idle standard-cell power | 15% of full load | not measured | | open |
| Core skew across the hierarchy | 100 ps | not measured | | open |
| SLVT share of cells | 32% | lane 18.4% placed | runs/hdec_lane-first-placement.rst | open until final |
| Setup / hold uncertainty | 27 ps / 8 ps | in every SDC | `signoff run --early` | met |
| Port budgets | host in 360 ps, AHB in 900 ps, channel out 450 ps | in every SDC | `signoff run --early` | met |
| Cells | about 111,000 and 18 SRAMs | lane 22,073 at synthesis (x4), top's own 30,395 | runs/hdec_lane-first-synthesis.rst | estimate exceeded by the top |

## What is closed and what is open

Closed: the specification, interface specification and design review
record in `doc/`; the full RTL; the self-checking bench (twelve runs, all
passing); line and branch coverage above 90%; the decode proof and the
protocol models; both levels placed at 909 ps with scan.

Open: mutant detection below the 85% bar; clock trees, routing, GDS,
hand-off views and the whole sign-off runs of both levels; the project's own
scripts for the targets that `signoff` does not measure. Every open item is
listed with its figure in `signoff/pending`.

## Using the repository

Required tools: `signoff` (the sign-off command), OpenROAD-flow-scripts with
the ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and `jq`. `rumur` and SymbiYosys
with Z3 are needed for `make model` and `make formal` only.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: function checks of both levels, the lane flow through global placement with its floorplan check, and the early sign-off runs |
| `make bench` | The twelve bench runs under Verilator |
| `make lane`, `make top` | Each level through its latest flow stage |
| `make model`, `make formal` | The protocol models and the decode proof |

`build/` holds every generated file and is not committed.
