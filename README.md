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

![Routed lane](runs/img/hdec_lane-routed.png)

**Status: the lane is signed off, the block is not.** The lane (`hdec_lane`)
is routed, finished and streamed to GDS with its hand-off views, and its
whole sign-off run ends in SIGNOFF PASS (27 checks passed, its figures in
`runs/signoff.csv`). The top (`quezon_hdec`) is
placed, has its balanced clock tree and a global route without overflow on
an abstract of the lane, and misses setup there by 56.5 ps; its detailed
route, GDS and whole sign-off run are open. The figures below come from
commit `015588f` and the runs named in the table. RTL freeze is declared at
commit `78085fa` (runs/rtl-freeze.rst).

## Targets and results

The targets of the specification are listed below with the latest measured
figure and the run that gave it.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup | 909 ps at SS with 5% OCV | lane +23.0 ps routed (sign-off); top -56.5 ps at global route on the lane abstract | runs/hdec_lane-route.rst; top global route, build log | lane met, top open |
| Hold | 8 ps uncertainty, FF | lane +6.1 ps routed (sign-off); top +9.8 ps at global route (estimate) | runs/hdec_lane-route.rst | lane met, top open |
| Throughput | 4.4 G requests/s | 4.4004 requests/ns | bench run `workload` | met |
| Latency without contention | 14 cycles | 11 cycles | bench run `latency` | met |
| Lane utilization at RTL freeze | 54% | 51.5% (54.7% finished) | runs/rtl-freeze.rst | missed by 2.5 points |
| Static IR drop per rail at 1.25 x peak | 3% (lane 0.6%, top 1.8%) | lane VDD 0.465%, VSS 0.446% (fed at the top's M7 crossings); top not measured | runs/hdec_lane-route.rst | lane met, top open |
| Idle standard-cell power | 15% of full load | not measured | | open |
| Core skew across the hierarchy | 100 ps | lane alone 56.8 ps; flat not measured | runs/hdec_lane-route.rst | open |
| SLVT share of cells | 32% | lane 17.6% finished; top not final | runs/hdec_lane-route.rst | lane met, top open |
| Setup / hold uncertainty | 27 ps / 8 ps | in every SDC | `signoff run --early` at both levels | met |
| Port budgets | host in 360 ps, AHB in 900 ps, channel out 450 ps | in every SDC, with 450 ps on credit inputs and output delays on host and AHB outputs | `signoff run --early` at both levels | met |
| Cells | about 111,000 and 18 SRAMs | 120,424 at synthesis: lane 22,069 (four copies), top's own 32,148; 18 SRAMs | runs/rtl-freeze.rst | top exceeds its 15,000 estimate |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | top 99.7% lines, 99.4% branches, mutants 30 of 30 and 18 of 20; lane 100% and 100%, 30 of 30 and 19 of 20 | `make ci-function-top`, `make ci-function-lane` | met |

## What is closed and what is open

Closed: the specification, interface specification and design review
record in `doc/`; the full RTL with `REMAP_REGIONS` at 24, frozen; the
self-checking bench (twelve runs, all passing on the RTL and on the lane's
synthesized and final netlists); coverage and mutants at both levels, in
CI; the two protocol models (`make model`) and the decode proof
(`make formal`); the lane from RTL to GDS and hand-off views, whose whole
sign-off run ends in SIGNOFF PASS (runs/hdec_lane-route.rst).

Open: the top's detailed route, GDS and whole sign-off run; the lane
utilization at freeze (51.5% against 54%); the project's own scripts for
the targets that `signoff` does not measure (idle power, flat skew, flat
timing, summed IR, SLVT of the whole block, scan shift through the final
netlists), which run from `make signoff` but need the top's final netlist,
parasitics and report. Every open sign-off item is listed with its figure in
`signoff/pending`.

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
Verilator, Icarus Verilog, KLayout, Python 3 and `jq`. `rumur` and SymbiYosys
with Z3 are needed for `make model` and `make formal` only.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: function checks of both levels, the lane flow through global placement with its floorplan check, and the early sign-off runs |
| `make bench` | The twelve bench runs under Verilator |
| `make lane`, `make top` | Each level through its latest flow stage |
| `make model`, `make formal` | The protocol models and the decode proof |
| `make signoff` | Both levels from RTL to GDS, the whole sign-off runs and the project's own scripts (hours) |

`build/` holds every generated file and is not committed.
