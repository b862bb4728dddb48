#!/usr/bin/env python3
# =============================================================================
# signoff_scan_shift.py : shift simulation through every scan chain
# =============================================================================

import os
import random
import re
import subprocess
import sys
from pathlib import Path

PERIOD_NS = 10
EXTRA = 8
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
CHAIN = re.compile(r"^chain (\d+) (?:clock )?(\w+) (?:length )?(\d+) (?:inverting )?(yes|no|inverted|true)$")


def fail(text):
    print(f"FAIL scan_shift: {text}")
    sys.exit(1)


def need(path, what):
    if not Path(path).is_file():
        fail(f"no {what} ({path})")
    return Path(path)


# -----------------------------------------------------------------------------
# Chain files
# -----------------------------------------------------------------------------
def chains(path):
    found = {}
    for line in need(path, "chain file").read_text().splitlines():
        match = CHAIN.match(line)
        if match:
            found[int(match[1])] = (int(match[3]), match[4] in ("yes", "inverted"))
    if not found:
        fail(f"{path} lists no chain")
    return found


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# The kit models only the RVT cells, so each module is copied for LVT and
# SLVT. Flop and latch outputs get 50 ps of delay, because with zero-delay
# clock buffers a flop would otherwise see its neighbour's new value on the
# same edge.
def cell_models(work):
    target = work / "asap7_cells.v"
    text = "".join(need(KIT / "stdcell" / name, "kit cell model").read_text() for name in CELL_FILES)
    text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.05 (\1, \2);", text)
    copies = [text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") for flavour in ("R", "L", "SL")]
    target.write_text("\n".join(copies))
    return target


# Icarus cannot parse the specify blocks of the fakeram models, so a run-time
# copy leaves them out. Shifting never uses the SRAMs.
def sram_models(work):
    target = work / "fakeram.v"
    text = ""
    for name in ("fakeram_256x64.v", "fakeram_256x128.v"):
        text += re.sub(r"\n\s*specify.*?endspecify", "", need(KIT / name, "fakeram model").read_text(), flags=re.S)
    target.write_text(text)
    return target


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
def inputs_of(netlist, module):
    text = netlist.read_text()
    body = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        fail(f"{netlist} has no module {module}")
    return re.findall(r"^\s*input\s+(\[\d+:\d+\]\s+)?(\\?\S+?)\s*;", body[1], re.M)


def testbench(work, netlist, module, width, cycles):
    driven = {"core_clk": "clock", "fabric_clk": "clock", "scan_en": "1'b1", "test_mode": "1'b1",
              "core_rst_n": "1'b1", "fabric_rst_n": "1'b1", "scan_in": "scan_in"}
    connections = []
    for _, name in inputs_of(netlist, module):
        value = driven.get(name, "'0")
        connections.append(f"    .{name}({value})")
    names = [line.split("(")[0].strip(" .") for line in connections]
    for needed in ("scan_en", "test_mode", "scan_in"):
        if needed not in names:
            fail(f"{module} has no input {needed}")
    connections.append("    .scan_out(scan_out)")
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {module} dut (
{(','+chr(10)).join(connections)}
  );

  always #{PERIOD_NS / 2} clock = ~clock;

  // Drive each bit with the clock low, read scan_out before the next edge
  initial begin
    $readmemb("{work / 'pattern.txt'}", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      @(posedge clock);
      #{PERIOD_NS * 0.3};
      $display("OUT %b", scan_out);
      @(negedge clock);
    end
    $finish;
  end
endmodule
"""
    target = work / "scan_shift_tb.v"
    target.write_text(text)
    return target


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
args = sys.argv[1:]
if len(args) not in (3, 5):
    fail("usage: signoff_scan_shift.py WORK LANE_NETLIST LANE_CHAINS [TOP_NETLIST TOP_CHAINS]")
work = Path(args[0])
work.mkdir(parents=True, exist_ok=True)
lane_netlist = need(args[1], "lane netlist")
lane_chains = chains(args[2])
netlists = [lane_netlist]

if len(args) == 3:
    module, width, expected = "hdec_lane", 4, lane_chains
else:
    top_netlist = need(args[3], "top netlist")
    netlists.append(top_netlist)
    # Lane l's chain b is the top's chain 4l + b
    module, width = "quezon_hdec", 21
    expected = {4 * lane + bit: lane_chains[bit] for lane in range(4) for bit in lane_chains}
    expected.update(chains(args[4]))

missing = [bit for bit in range(width) if bit not in expected]
if missing:
    fail(f"no chain is listed for scan bits {missing}")

# Patterns: each chain's own seeded bits, then fill
longest = max(length for length, _ in expected.values())
cycles = 2 * longest + EXTRA
streams = {}
for bit, (length, _) in expected.items():
    generator = random.Random(bit)
    bits = [generator.randint(0, 1) for _ in range(length + EXTRA)]
    streams[bit] = bits + [0] * (cycles - len(bits))
with open(work / "pattern.txt", "w") as stream:
    for cycle in range(cycles):
        stream.write("".join(str(streams[bit][cycle]) for bit in reversed(range(width))) + "\n")

bench = testbench(work, netlists[-1], module, width, cycles)
program = work / "scan_shift.vvp"
build = subprocess.run(["iverilog", "-g2012", "-o", str(program), "-s", "scan_shift_tb", str(bench),
                        str(cell_models(work)), str(sram_models(work)), *map(str, netlists)],
                       capture_output=True, text=True)
(work / "build.log").write_text(build.stdout + build.stderr)
if build.returncode or not program.is_file():
    fail(f"iverilog could not build the simulation; see {work / 'build.log'}")

run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True)
(work / "run.log").write_text(run.stdout + run.stderr)
rows = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("OUT ")]
if run.returncode or len(rows) != cycles:
    fail(f"the simulation stopped after {len(rows)} of {cycles} cycles; see {work / 'run.log'}")

# -----------------------------------------------------------------------------
# Compare
# -----------------------------------------------------------------------------
# A bit entered before edge k leaves at scan_out after edge k + L - 1.
print(f"{'chain':>5} {'length':>7} {'inverts':>8} {'bits':>6} {'wrong':>6}  first wrong cycle")
broken = []
for bit in sorted(expected):
    length, inverts = expected[bit]
    column = [row[width - 1 - bit] for row in rows]
    wrong = []
    for index in range(length + EXTRA):
        seen = column[index + length - 1]
        want = str(streams[bit][index] ^ inverts)
        if seen != want:
            wrong.append(index + length - 1)
    print(f"{bit:>5} {length:>7} {'yes' if inverts else 'no':>8} {length + EXTRA:>6} {len(wrong):>6}  {wrong[0] if wrong else '-'}")
    if wrong:
        broken.append(str(bit))

if broken:
    fail(f"chain{'s' if len(broken) > 1 else ''} {', '.join(broken)} did not shift the pattern through")
print(f"PASS scan_shift: {len(expected)} chains of {module} shift their patterns through")
