#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from faultsim import StilError, StilPatterns, simulate_stil, stil_header  # noqa: E402
from gatesim import read_ports  # noqa: E402
from tap_patterns import CODES, Tap  # noqa: E402

PARSER = argparse.ArgumentParser(description="Write the memory test of the top as STIL, and simulate it.")
PARSER.add_argument("--netlist", action="append", required=True, help="the top's netlist, then the partition's")
PARSER.add_argument("--out", required=True, help="STIL file to write (memtest.stil)")
PARSER.add_argument("--wait", type=int, default=2600, help="clk cycles between the start and the status read")
PARSER.add_argument("--simulate", help="folder for a simulation of the written file on the netlists")
PARSER.add_argument("--macro-model", action="append", default=[])
PARSER.add_argument("--timeout", type=int, default=3600)
ARGS = PARSER.parse_args()

HALF = 11                    # vectors of 941 ps in each half of tck
RESET_CYCLES = 32
failures = 0


def report(ok, name, detail):
    global failures
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def finish():
    print(f"memory test patterns: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


# TAP SEQUENCE
# The status model holds done at 0 until the wait is over, so the TAP model's status read expects done and
# no fail only if the controller finished within the wait.
tap = Tap(status=[0] * 41)
tap.walk(1, 1, 1, 1, 1, 0)
tap.scan_ir(CODES["MBIST_CTRL"])
tap.scan_dr([0])
tap.scan_dr([1])
start_vectors = len(tap.vectors)
tap.status = [1] + [0] * 40
tap.done_meta = tap.done_seen = 1
tap.scan_ir(CODES["MBIST_STATUS"])
status_vectors = len(tap.vectors) + 3
tap.scan_dr([0] * 41)
tap.walk(1, 1, 1, 1, 1)

# STIL
ports = read_ports(ARGS.netlist, "pfd_top")
if ports is None:
    report(False, "netlist", f"no module pfd_top in {', '.join(ARGS.netlist)}")
    finish()
for name in ("clk", "tck", "tms", "tdi", "tdo", "trst_n", "test_mode", "scan_en", "rst_n"):
    if name not in ports:
        report(False, "netlist", f"pfd_top has no port {name}")
if failures:
    finish()
lines, bits, inputs, outputs = stil_header("pfd_top memtest", [(name, direction, width) for name, (direction, width)
                                                              in ports.items()])
lines += [
    "Timing {",
    '  WaveformTable "memtest" {',
    "    Period '941ps';",
    "    Waveforms {",
    "      \"_pi\" { 01 { '0ns' D/U; } }",
    "      \"clk\" { 0 { '0ns' D; } P { '0ns' D; '235ps' U; '706ps' D; } }",
    "      \"tck\" { 01 { '0ns' D/U; } }",
]
lines += [f"      \"{name}\" {{ 0 {{ '0ns' D; }} }}" for name, direction in bits
          if direction == "input" and name not in inputs and name not in ("clk", "tck")]
lines += ["      \"_po\" { LHX { '0ns' X; '800ps' L/H/X; } }"]
lines += [f"      \"{name}\" {{ X {{ '0ns' X; }} }}" for name, direction in bits
          if direction == "output" and name not in outputs]
lines += ["    }", "  }", "}",
          'PatternBurst "burst" { PatList { "memtest"; } }',
          'PatternExec { PatternBurst "burst"; }',
          'Pattern "memtest" {',
          '  W "memtest";']

# resets, with evt_ready high as in the memory-test bench so that no output stalls
held = {"evt_ready": 1, "tms": 1}
values = "".join(str(held.get(name, 0)) for name in inputs)
fixed = " ".join(f'"{name}"=0;' for name, direction in bits
                 if direction == "input" and name not in inputs and name not in ("clk", "tck"))
unload = " ".join(f'"{name}"=X;' for name, direction in bits if direction == "output" and name not in outputs)
lines.append(f'  "pattern 0": V {{ "_pi"={values}; {fixed} "clk"=P; "tck"=0; "_po"={"X" * len(outputs)}; {unload} }}')
lines.append(f"  Loop {RESET_CYCLES - 1} {{ V {{ }} }}")
lines.append('  V { "trst_n"=1; "rst_n"=1; "ring_rst_n"=1; }')
lines.append(f"  Loop {RESET_CYCLES - 1} {{ V {{ }} }}")

# one tck cycle is 22 clk cycles, tms and tdi change with the falling edge and tdo is read just before the rise
strobe = {None: "X", 0: "L", 1: "H"}
for index, vector in enumerate(tap.vectors):
    if index == start_vectors:
        lines.append(f"  Loop {ARGS.wait} {{ V {{ }} }}")
    lines.append(f'  V {{ "tck"=0; "tms"={vector["tms"]}; "tdi"={vector["tdi"]}; }}')
    lines.append(f"  Loop {HALF - 2} {{ V {{ }} }}")
    lines.append(f'  V {{ "tdo"={strobe[vector["tdo"]]}; }}')
    lines.append('  V { "tck"=1; "tdo"=X; }')
    lines.append(f"  Loop {HALF - 1} {{ V {{ }} }}")
lines.append('  V { "tck"=0; }')
lines.append("}")
os.makedirs(os.path.dirname(os.path.abspath(ARGS.out)), exist_ok=True)
with open(ARGS.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
try:
    patterns = StilPatterns(ARGS.out)
except StilError as error:
    report(False, "patterns", f"{ARGS.out} does not read back: {error}")
    finish()
strobes = sum(values.get("tdo") in ("L", "H") for _, values in patterns.vectors)
print(f"memory test: {len(patterns.vectors)} vectors of 941 ps ({len(patterns.vectors) * 0.941 / 1000:.2f} us), "
      f"{len(tap.vectors)} tck cycles, {strobes} tdo strobes, written to {ARGS.out}")
if not ARGS.simulate:
    finish()

# SIMULATION
for path in ARGS.netlist + ARGS.macro_model:
    if not os.path.isfile(path):
        report(False, "input", f"{path} is missing")
if failures:
    finish()
started = time.time()
try:
    vectors, strobed, mismatches, problem = simulate_stil(patterns, ports, ARGS.netlist + ARGS.macro_model,
                                                          ARGS.simulate, ARGS.timeout)
except StilError as error:
    vectors, strobed, mismatches, problem = None, None, [], str(error)
print(f"simulation: {time.time() - started:.0f} s")
if problem:
    report(False, "simulation", problem)
    finish()
report(vectors == len(patterns.vectors), "vectors", f"{vectors} of {len(patterns.vectors)} applied")
report(strobed == strobes, "strobes", f"{strobed} of {strobes} tdo strobes made")
report(not mismatches, "tdo", f"{len(mismatches)} mismatches" + "".join(f"; {line}" for line in mismatches[:5]))

# MBIST_STATUS bits of the mismatches
# Every tck cycle of the TAP sequence has one strobe, so the n-th strobe belongs to the n-th TAP vector.
strobed_vectors = [number for number, (_, values) in enumerate(patterns.vectors) if values.get("tdo") in ("L", "H")]
strobe_order = {number: order for order, number in enumerate(strobed_vectors)}
for line in mismatches:
    match = re.match(r"vector (\d+) ", line)
    bit = strobe_order.get(int(match.group(1)), -1) - status_vectors if match else None
    if bit is None or not 0 <= bit < 41:
        report(False, "status", f"mismatch outside the MBIST_STATUS read: {line}")
    else:
        name = {0: "done", 1: "any fail"}.get(bit, f"fail of macro {bit - 2}")
        report(False, "status", f"bit {bit} ({name}) reads {line.split('reads ')[-1]}")
finish()
