#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from faultsim import (NetlistError, Simulator, StilError, StilPatterns, fault_list, lane_bits,  # noqa: E402
                      load_design, scan_path)

PARSER = argparse.ArgumentParser(description="Fault-simulate the TAP test set on the TAP of the top netlist.")
PARSER.add_argument("--netlist", required=True, help="the top's netlist")
PARSER.add_argument("--patterns", required=True, help="tap.stil")
PARSER.add_argument("--out", required=True, help="folder for tap_credit.tsv and the summary")
PARSER.add_argument("--plant", action="append", default=[],
                    help="CELL/PIN=V: tie that pin in a copy of the design; its clean run must then differ from "
                         "the patterns where the fault simulation says")
ARGS = PARSER.parse_args()

TAP_PORTS = ("tck", "tms", "tdi", "trst_n", "test_mode")
CLK_PORTS = ("clk", "ring_clk", "rst_n", "scan_en", "test_mode")

# Capture-DR reloads the data register, Capture-IR the instruction shift register and the first tck edge in
# Test-Logic-Reset the instruction, before any of them can be shifted out after trst_n. The done
# synchronizer follows the status again within two tck cycles, sooner than the instruction load that a
# status read needs after trst_n.
OVERWRITTEN = r"u_tap/(dr_reg|ir_reg|ir_shift_reg|u_done_sync/)"
failures = 0


def report(ok, name, detail):
    global failures
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def finish():
    print(f"tap faults: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def clock_pins(cell):
    term = cell.model.clocked_on or cell.model.enable or ""
    return [pin for pin in cell.model.inputs if re.search(rf"\b{pin}\b", term)]


def tap_cells(design):
    """Flops clocked from tck, the cells that feed them or tdo on paths from the TAP ports, and the tie
    cells on their pins."""
    tck = design.port_net("tck")
    nets, stack, flops = {tck}, [tck], set()
    while stack:
        for cell, pin in design.loads.get(stack.pop(), []):
            if cell.model.kind == "comb":
                for output in cell.model.outputs:
                    net = cell.pins.get(output)
                    if net is not None and net not in nets:
                        nets.add(net)
                        stack.append(net)
            elif cell.model.kind == "ff" and pin in clock_pins(cell):
                flops.add(cell.name)
            else:
                raise NetlistError(f"tck reaches {cell.name} ({cell.type}) at {pin}")

    cone, stack, seen = set(), [design.port_net("tdo")], set()
    for name in flops:
        cell = design.by_name[name]
        stack += [cell.pins[pin] for pin in cell.model.inputs if pin in cell.pins]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None or driver[0].name in flops:
            continue
        cell = driver[0]
        if cell.model.kind != "comb":
            continue
        cone.add(cell.name)
        stack += [cell.pins[pin] for pin in cell.model.inputs if pin in cell.pins]

    reach, seen = set(), set()
    stack = [design.port_net(name) for name in TAP_PORTS if design.port_net(name) is not None]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in design.loads.get(net, []):
            if cell.name in reach or (cell.model.kind != "comb" and cell.name not in flops):
                continue
            reach.add(cell.name)
            stack += [cell.pins[output] for output in cell.model.outputs if output in cell.pins]
    members = (cone & reach) | flops
    members |= tie_cells(design, members)
    return members, flops


def input_cone(design, names, skip=()):
    """Combinational cells behind the input pins of cells names, up to sequential cells and ports."""
    cone, stack, seen = set(), [], set()
    for name in names:
        cell = design.by_name[name]
        stack += [cell.pins[pin] for pin in cell.model.inputs if pin in cell.pins and pin not in skip]
    while stack:
        net = stack.pop()
        driver = design.drivers.get(net)
        if net in seen or driver is None or driver[0].model.kind != "comb":
            continue
        seen.add(net)
        cone.add(driver[0].name)
        stack += [driver[0].pins[pin] for pin in driver[0].model.inputs if pin in driver[0].pins]
    return cone


def status_cells(design, members):
    """The clk-side registers whose outputs enter the TAP, the cells between them and the TAP, and the
    cells of their input cones that the clock, reset, scan enable and test_mode ports reach. Functional
    next-state logic stays outside and is unknown. Returns those cells, the registers, and the scan paths
    that load the registers with their clock and scan enable trees, simulated without faults."""
    port_nets = {design.port_net(name) for name in TAP_PORTS + CLK_PORTS}
    entering = set()
    for name in members:
        cell = design.by_name[name]
        for pin in cell.model.inputs:
            net = cell.pins.get(pin)
            driver = design.drivers.get(net)
            if net not in port_nets and driver is not None and driver[0].name not in members:
                entering.add(net)

    between, registers, stack, seen = set(), set(), list(entering), set()
    while stack:
        net = stack.pop()
        driver = design.drivers.get(net)
        if net in seen or driver is None:
            continue
        seen.add(net)
        cell = driver[0]
        if cell.type.startswith(("TIEHI", "TIELO")):
            continue
        if cell.model.kind == "comb":
            between.add(cell.name)
            stack += [cell.pins[pin] for pin in cell.model.inputs if pin in cell.pins]
        elif cell.model.kind == "ff":
            registers.add(cell.name)
        else:
            raise NetlistError(f"the TAP status comes through {cell.name} ({cell.type})")

    reach, seen = set(), set()
    stack = [design.port_net(name) for name in CLK_PORTS if design.port_net(name) is not None]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in design.loads.get(net, []):
            if cell.model.kind == "comb" and cell.name not in reach:
                reach.add(cell.name)
                stack += [cell.pins[output] for output in cell.model.outputs if output in cell.pins]
    faulted = between | registers | (input_cone(design, registers) & reach)

    chain = set()
    for name in registers:
        if "SI" in design.by_name[name].pins:
            chain |= set(scan_path(design, name)[2])
    stages = {name for name in chain if design.by_name[name].model.kind != "comb"}
    support = chain | (input_cone(design, stages, skip=("D",)) & reach)
    return faulted, registers, support - faulted - members


def tie_cells(design, names):
    ties = set()
    for name in names:
        cell = design.by_name[name]
        for pin in cell.model.inputs:
            driver = design.drivers.get(cell.pins.get(pin))
            if driver is not None and driver[0].type.startswith(("TIEHI", "TIELO")):
                ties.add(driver[0].name)
    return ties


def run(design, cells, faults, patterns, history=None):
    """Apply the vectors, strobe tdo. Returns (mismatches, detected mask, possible mask, first detection)."""
    simulator = Simulator(design, cells, faults)
    simulator.reset_state()
    nets = {}
    for signal, direction in patterns.signals.items():
        net = design.port_net(signal)
        if net is None:
            continue
        if direction == "In" and net not in simulator.driven:
            nets[signal] = net
    tdo = design.port_net("tdo")
    applied = {}
    mismatches, detected, possible, first = [], 0, 0, {}
    fault_lanes = simulator.all & ~1
    watch = sorted({cell.pins[pin] for cell in cells for pin in cell.pins}) if history is not None else []
    for number, (table, values) in enumerate(patterns.vectors):
        events = patterns.events(table, values)
        times = sorted({time for time, _, _ in events})
        for moment in times:
            for when, signal, event in events:
                if when != moment or event not in "LHX" or signal != "tdo" or event == "X":
                    continue
                want = 1 if event == "H" else 0
                good = simulator.value(tdo)
                if good != want:
                    mismatches.append((number, want, good))
                    continue
                differ = (simulator.zero[tdo] if want else simulator.one[tdo]) & fault_lanes
                unknown = ~(simulator.one[tdo] | simulator.zero[tdo]) & fault_lanes
                fresh = differ & ~detected
                for lane in lane_bits(fresh):
                    first[lane] = number
                detected |= differ
                possible |= unknown
            changed = False
            for when, signal, event in events:
                if when != moment or event not in "DUN" or signal not in nets:
                    continue
                value = {"D": 0, "U": 1, "N": None}[event]
                if applied.get(signal, "unset") != value:
                    applied[signal] = value
                    simulator.set(nets[signal], value)
                    changed = True
            if changed:
                simulator.step()
                for net in watch:
                    good = simulator.value(net)
                    history.setdefault(net, set()).add(good)
    return mismatches, detected, possible & ~detected, first


# INPUTS
for path in (ARGS.netlist, ARGS.patterns):
    if not os.path.isfile(path):
        report(False, "input", f"{path} is missing")
if failures:
    finish()
started = time.time()
try:
    design = load_design(ARGS.netlist, "pfd_top")
    patterns = StilPatterns(ARGS.patterns)
except (NetlistError, StilError, OSError) as error:
    report(False, "input", str(error))
    finish()
for name in TAP_PORTS + ("tdo",):
    if design.port_net(name) is None:
        report(False, "netlist", f"pfd_top has no port {name}")
if "tdo" not in patterns.signals or not patterns.vectors:
    report(False, "patterns", f"no tdo or no vectors in {ARGS.patterns}")
if failures:
    finish()
print(f"read {ARGS.netlist} and {len(patterns.vectors)} vectors in {time.time() - started:.1f} s")

# TAP NETLIST
try:
    tck_side, flops = tap_cells(design)
    clk_side, registers, support = status_cells(design, tck_side)
except NetlistError as error:
    report(False, "tap netlist", str(error))
    finish()
clk_side = (clk_side | tie_cells(design, clk_side)) - tck_side
support = (support | tie_cells(design, support)) - tck_side - clk_side
faults = fault_list([design.by_name[name] for name in sorted(tck_side | clk_side)])
cells = [design.by_name[name] for name in sorted(tck_side | clk_side | support)]
test_mode_loads = [cell.name for cell in cells for pin, net in cell.pins.items()
                   if net == design.port_net("test_mode") and pin in cell.model.inputs]
clk_faults = sum(1 for name, _, _ in faults if name in clk_side)
print(f"tap netlist: {len(tck_side) + len(clk_side)} cells ({len(flops)} flops on tck; {len(clk_side)} cells on the "
      f"clk side with {len(registers)} status registers), {len(faults)} stuck-at faults ({clk_faults} on the clk "
      f"side); {len(support)} more cells of scan paths and clock trees simulated without faults")
report(len(flops) > 0, "tck flops", f"{len(flops)} flops clocked from tck")
report(len(registers) > 0, "status registers", f"{len(registers)} clk-side registers feed the TAP")

# FAULT SIMULATION
started = time.time()
history = {}
try:
    mismatches, detected, possible, first = run(design, cells, faults, patterns, history)
except NetlistError as error:
    report(False, "simulation", str(error))
    finish()
strobes = sum(1 for table, values in patterns.vectors if values.get("tdo") in ("L", "H"))
report(not mismatches, "clean run", f"{strobes - len(mismatches)} of {strobes} tdo strobes as expected"
       + "".join(f"; vector {number} wants {want}, reads {'X' if good is None else good}"
                 for number, want, good in mismatches[:5]))
print(f"fault simulation: {time.time() - started:.1f} s")
if mismatches:
    finish()

# PLANTED FAULTS
# The pin is moved to a constant net in the design itself, so the clean run of the altered design checks the
# lane forcing with no forcing involved.
for planted in ARGS.plant:
    match = re.fullmatch(r"(.+)/(\w+)=([01])", planted)
    cell = design.by_name.get(match.group(1)) if match else None
    if cell is None or match.group(2) not in cell.pins:
        report(False, "planted fault", f"{planted} names no pin of the design")
        continue
    pin, value = match.group(2), int(match.group(3))
    lane = faults.index((cell.name, pin, value)) + 1 if (cell.name, pin, value) in faults else None
    constant = design.net_index[f"1'b{value}"]
    moved = [(cell, pin)]
    if pin in cell.model.outputs:
        moved = design.loads.get(cell.pins[pin], []) + [(cell, pin)]
    saved = [(load, load_pin, load.pins[load_pin]) for load, load_pin in moved]
    for load, load_pin in moved:
        load.pins[load_pin] = design.net(f"planted_open_{value}") if load is cell and pin in cell.model.outputs \
            else constant
    try:
        altered = run(design, cells, [], patterns)[0]
    finally:
        for load, load_pin, net in saved:
            load.pins[load_pin] = net
    seen = next((number for number, want, good in altered if good is not None), None)
    wanted = first.get(lane)
    report(seen is not None and seen == wanted, f"planted fault {planted}",
           f"the altered design first differs at vector {seen}, the fault simulation detects it at vector {wanted}")

# CREDIT
os.makedirs(ARGS.out, exist_ok=True)
tied = set()
for lane, (name, pin, value) in enumerate(faults, start=1):
    cell = design.by_name[name]
    driver = design.drivers.get(cell.pins[pin])
    if driver is not None and driver[0].type.startswith(("TIEHI", "TIELO")):
        tie_value = 1 if driver[0].type.startswith("TIEHI") else 0
        if value == tie_value:
            tied.add(lane)
detected_lanes = set(lane_bits(detected))
possible_lanes = set(lane_bits(possible))
with open(os.path.join(ARGS.out, "tap_credit.tsv"), "w") as handle:
    handle.write("pin\tmodel\tclass\tset\tpattern\n")
    for lane, (name, pin, value) in enumerate(faults, start=1):
        if lane in detected_lanes:
            handle.write(f"{name}/{pin}\tsa{value}\tDT\ttap\t0\n")

# UNDETECTED
port_nets = {design.port_net(name) for name in TAP_PORTS}
status_path, stack = set(), [net for name in clk_side for pin, net in design.by_name[name].pins.items()
                             if pin in design.by_name[name].model.outputs]
while stack:
    for cell, pin in design.loads.get(stack.pop(), []):
        if cell.name in tck_side and cell.name not in status_path:
            status_path.add(cell.name)
            if cell.model.kind == "comb" or cell.name.startswith("u_tap/u_done_sync/"):
                stack += [cell.pins[output] for output in cell.model.outputs if output in cell.pins]
reasons = {}
with open(os.path.join(ARGS.out, "tap_undetected.tsv"), "w") as handle:
    handle.write("pin\tmodel\tside\treason\n")
    for lane, (name, pin, value) in enumerate(faults, start=1):
        if lane in detected_lanes:
            continue
        cell = design.by_name[name]
        seen = history.get(cell.pins[pin], set())
        side = "clk" if name in clk_side else "tck"
        if lane in tied:
            reason = "tied to the stuck value"
        elif lane in possible_lanes:
            reason = "possibly detected, tdo unknown in the faulty circuit"
        elif 1 - value not in seen:
            reason = f"never at {1 - value}" + (" (unknown)" if None in seen else "")
        elif pin in ("RESETN", "SETN") and cell.model.kind == "ff" and re.match(OVERWRITTEN, name):
            reason = "reset value always reloaded before it can reach tdo"
        elif pin in ("RESETN", "SETN") and cell.model.kind == "ff":
            reason = "reset excited, state replaced before it reaches tdo"
        elif name in clk_side:
            reason = "excited, held off by rst_n 0 or scan_en 1"
        elif name in status_path:
            reason = "status path, excited, not seen at tdo"
        else:
            reason = "excited, not seen at tdo"
        unit = "/".join(name.split("/")[:-1]) or "glue"
        reasons.setdefault((side, reason, unit), []).append(f"{name}/{pin}")
        handle.write(f"{name}/{pin}\tsa{value}\t{side}\t{reason}\n")

sides = []
for side, names in (("tck", tck_side), ("clk", clk_side)):
    total = sum(1 for name, _, _ in faults if name in names)
    found = sum(1 for lane in detected_lanes if faults[lane - 1][0] in names)
    sides.append(f"{side}\t{len(names)}\t{total}\t{found}\t{100.0 * found / max(total, 1):.1f}%")
lines = [f"TAP netlist of {ARGS.netlist}: {len(tck_side) + len(clk_side)} cells, {len(flops)} of them flops on tck and "
         f"{len(registers)} status registers on clk, {len(faults)} stuck-at faults.",
         f"Detected by the TAP set ({len(patterns.vectors)} vectors, {strobes} tdo strobes): {len(detected_lanes)} "
         f"({100.0 * len(detected_lanes) / len(faults):.1f}%).",
         f"Not detected: {len(faults) - len(detected_lanes)}, of them {len(tied)} tied and {len(possible_lanes)} "
         f"possibly detected.",
         "test_mode enters the TAP at " + (", ".join(test_mode_loads) if test_mode_loads else "no cell") + ".",
         "", "side\tcells\tfaults\tdetected\tcoverage"] + sides + ["", "side\treason\tunit\tfaults\texample"]
for (side, reason, unit), pins in sorted(reasons.items(), key=lambda item: (item[0][0] != "tck", -len(item[1]))):
    lines.append(f"{side}\t{reason}\t{unit}\t{len(pins)}\t{pins[0]}")
with open(os.path.join(ARGS.out, "tap_summary.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:4] + lines[5:8]))
report(len(detected_lanes) > 0, "credit", f"{len(detected_lanes)} faults written to "
       f"{os.path.join(ARGS.out, 'tap_credit.tsv')}")
finish()
