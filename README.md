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

**Status: not signed off.** Both levels are placed at 909 ps within the
placement goal, and the lane has a clock tree and a global route. Detailed
routing, GDS, hand-off views and the whole sign-off runs of both levels are
still open. The figures below come from commit `0651161` and the runs named
in the table.

## Targets and results

The targets of the specification are listed below with the latest measured
figure and the run that gave it.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup | 909 ps at SS with 5% OCV | lane WNS +83 ps placed, +0.1 ps after clock tree and global route; top +117 ps placed (ideal clocks) | runs/hdec_lane-clock-tree.rst, runs/quezon_hdec-first-placement.rst | open until routed and extracted |
| Hold | 8 ps uncertainty, SS and FF | lane +3.5 ps at global route (estimated parasitics) | runs/hdec_lane-clock-tree.rst | open until extracted |
| Throughput | 4.4 G requests/s | 4.4004 requests/ns | bench run `workload` | met |
| Latency without contention | 14 cycles | 11 cycles | bench run `latency` | met |
| Lane utilization at RTL freeze | 54% | outline 130.176 x 96.12 um set for 54% with 24 regions; final figure not yet measured | flow/hdec_lane/settings.tcl | open |
| Static IR drop per rail at 1.25 x peak | 3% (lane 0.6%, top 1.8%) | not measured | | open |
| Idle standard-cell power | 15% of full load | not measured | | open |
| Core skew across the hierarchy | 100 ps | not measured flat | | open |
| SLVT share of cells | 32% | lane 18.8%, top 24.6%, block 20.5% (placed netlists) | scripts/signoff_slvt.py | open until final netlists |
| Setup / hold uncertainty | 27 ps / 8 ps | in every SDC | `signoff run --early` at both levels | met |
| Port budgets | host in 360 ps, AHB in 900 ps, channel out 450 ps | in every SDC, with 450 ps on credit inputs and output delays on host and AHB outputs | `signoff run --early` at both levels | met |
| Cells | about 111,000 and 18 SRAMs | lane 22,073 at synthesis (four copies), top's own 32,218 | runs/hdec_lane-first-synthesis.rst | top exceeds its 15,000 estimate |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | coverage 99.7% lines, 99.4% branches; mutants 30 of 30 and 18 of 20 at the top, 30 of 30 and 19 of 20 at the lane | `make ci-function-top`, `make ci-function-lane` | met |

## What is closed and what is open

Closed: the specification, interface specification and design review
record in `doc/`; the full RTL with `REMAP_REGIONS` at 24; the self-checking
bench (twelve runs, all passing on the RTL); coverage and mutants at both levels;
the two protocol models (`make model`, both pass); both levels placed at
909 ps with scan chains stitched.

Open: the decode proof's full run; detailed routing, GDS, hand-off views and
the whole sign-off runs of both levels; the project's own scripts for the
targets that `signoff` does not measure, which are written (`make checks`,
described in `doc/checks.rst`) but wait for final netlists, parasitics and
reports. RTL freeze is not declared yet. Every open sign-off item is listed
with its figure in `signoff/pending`.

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
