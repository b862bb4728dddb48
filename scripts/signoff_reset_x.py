#!/usr/bin/env python3
# =============================================================================
# signoff_reset_x.py : four-state check of control outputs after reset
# =============================================================================

import json
import os
import re
import subprocess
import sys
from pathlib import Path

CORE_NS = 0.909
FABRIC_NS = 2.0
RESET_FABRIC_CYCLES = 16
CHECK_CORE_CYCLES = 600
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
CONTROL = re.compile(r"(_valid|_ready|^ahb_hreadyout|^ahb_hresp|^ahb_irq|^scan_out)$")
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", re.M)

# Inputs that do not rest at 0
RESTING = {"core_clk": "core_clk", "fabric_clk": "fabric_clk", "core_rst_n": "core_rst_n",
           "fabric_rst_n": "fabric_rst_n", "ahb_hready": "1'b1"}


def fail(text):
    print(f"FAIL reset_x: {text}")
    sys.exit(1)


def need(path, what):
    if not Path(path).is_file():
        fail(f"no {what} ({path})")
    return Path(path)


if len(sys.argv) < 2:
    fail("usage: signoff_reset_x.py WORK [RTL_FILE=REPLACEMENT ...]")
work = Path(sys.argv[1])
work.mkdir(parents=True, exist_ok=True)
design = json.loads(need("design.json", "design.json").read_text())
top = design["top"]
sources = [need(path, "RTL file") for path in design["files"]]

# RTL_FILE=REPLACEMENT swaps one source, for the failing case
for replacement in sys.argv[2:]:
    original, _, new = replacement.partition("=")
    if Path(original) not in sources:
        fail(f"{original} is not an RTL file of design.json")
    sources[sources.index(Path(original))] = need(new, "replacement")
    print(f"note: {original} replaced by {new}")

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------
# The kit's fakeram models OR each write into the old word, which keeps a
# cleared X entry at X, and Icarus reads none of their specify blocks. The
# run-time copy writes plainly and has no specify block.
models = ""
for name in ("fakeram_256x64.v", "fakeram_256x128.v"):
    text = need(KIT / name, "fakeram model").read_text()
    text = re.sub(r"<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;", "<= wd_in;", text)
    text = re.sub(r"\n\s*specify.*?endspecify", "", text, flags=re.S)
    if "| (mem[addr_in])" in text or "specify" in text:
        fail(f"the run-time fixes did not apply to {name}")
    models += text
models += """
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""
(work / "models.v").write_text(models)

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
top_text = next(path for path in sources if re.search(rf"^module {top}\b", path.read_text(), re.M)).read_text()
ports = PORT.findall(top_text)
controls = [name for direction, _, name in ports if direction == "output" and CONTROL.search(name)]
if not controls:
    fail(f"found no control output among the ports of {top}")

lines = ["`timescale 1ns/1ps", "module reset_x_tb;",
         "  reg core_clk = 1'b0;", "  reg fabric_clk = 1'b0;",
         "  reg core_rst_n = 1'b0;", "  reg fabric_rst_n = 1'b0;",
         "  reg checking = 1'b0;", "  integer unknown = 0;"]
connections = []
for direction, width, name in ports:
    if direction == "input" and name not in RESTING:
        value = "1'b1" if name.endswith("_cpl_ready") else "'0"
        lines.append(f"  wire {width or ''} {name} = {value};")
    elif direction == "output":
        lines.append(f"  wire {width or ''} {name};")
    connections.append(f"    .{name}({RESTING.get(name, name)})")
lines += [f"  {top} dut (", ",\n".join(connections), "  );", ""]
lines += [f"  always #{CORE_NS / 2} core_clk = ~core_clk;",
          f"  always #{FABRIC_NS / 2} fabric_clk = ~fabric_clk;", ""]

# Every control output, at each falling edge of either clock
check = "\n".join(f'    if ($isunknown({name})) begin unknown = unknown + 1; '
                  f'if (unknown <= 20) $display("UNKNOWN %0.3f ns {name} %b", $realtime, {name}); end'
                  for name in controls)
lines += ["  task look;", "  begin", check, "  end", "  endtask", "",
          "  always @(negedge core_clk) if (checking) look;",
          "  always @(negedge fabric_clk) if (checking) look;", ""]

# When the first host port becomes ready, as a sign that the clear ran
ready = next((name for name in controls if name.endswith("_req_ready")), None)
if ready:
    lines += ["  realtime released = 0;",
              f"  always @(posedge {ready}) if (checking)",
              f'    $display("note: {ready} rose %0.1f ns after the release", $realtime - released);', ""]

# Resets released between edges, after the minimum length
release_ns = RESET_FABRIC_CYCLES * FABRIC_NS + 0.3
lines += ["  initial begin",
          f"    #{release_ns};",
          "    core_rst_n = 1'b1;",
          "    fabric_rst_n = 1'b1;",
          "    checking = 1'b1;",
          "    released = $realtime;",
          f"    #{CHECK_CORE_CYCLES * CORE_NS};",
          '    $display("CHECKED %0d outputs, %0d unknown samples", ' + str(len(controls)) + ", unknown);",
          "    $finish;",
          "  end",
          "endmodule"]
(work / "reset_x_tb.sv").write_text("\n".join(lines) + "\n")

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------
# Icarus cannot read concurrent assertions. They are listed and then left out
# with -gsupported-assertions, which changes nothing else.
def build(*flags):
    program = work / "reset_x.vvp"
    program.unlink(missing_ok=True)
    result = subprocess.run(["iverilog", "-g2012", *flags, "-o", str(program), "-s", "reset_x_tb",
                             str(work / "models.v"), *map(str, sources), str(work / "reset_x_tb.sv")],
                            capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    return program, (result.stdout + result.stderr).splitlines(), result.returncode == 0 and program.is_file()


program, messages, built = build()
skipped = [line.split(" Try ")[0] for line in messages if "sorry: concurrent_assertion_item" in line]
for line in skipped:
    print(f"note: Icarus cannot read {line}")
if not built and skipped:
    program, messages, built = build("-gsupported-assertions")
if not built:
    errors = [line for line in messages if ": error:" in line] or messages or [f"see {work / 'build.log'}"]
    fail(f"Icarus could not build the RTL ({errors[0]})")

run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True)
(work / "run.log").write_text(run.stdout + run.stderr)
for line in run.stdout.splitlines():
    if line.startswith(("UNKNOWN", "note:")):
        print(line)
summary = re.search(r"^CHECKED (\d+) outputs, (\d+) unknown samples", run.stdout, re.M)
if run.returncode or not summary:
    fail(f"the simulation did not finish; see {work / 'run.log'}")
if int(summary[2]):
    fail(f"{summary[2]} unknown samples of control outputs after reset")
print(f"PASS reset_x: {summary[1]} control outputs known for {CHECK_CORE_CYCLES} core_clk cycles after reset")
