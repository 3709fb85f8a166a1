#!/usr/bin/env python3
import argparse
import csv
import os
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Design, NetlistError, base_name  # noqa: E402

CLOCKS = ("clk", "ring_clk", "tck")
# Held in every pattern, after the test protocol of the integration note (Test section)
HELD = {"test_mode": 1, "scan_en": 0, "trst_n": 0, "tms": 0, "tdi": 0, "rst_n": 1, "ring_rst_n": 1, "bist_en": 0}
SHIFT_DEFAULTS = dict(HELD, scan_en=1)


def port_bits(module):
    bits = []
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        if msb is None:
            bits.append((port, direction))
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                bits.append((f"{port}[{bit}]", direction))
    return bits


# SCAN CHAINS
def read_order(path):
    order = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            order.setdefault(int(row["chain"]), []).append(row["instance"])
    return order


def chains(design, order_path, part_order_path):
    """[(scan_in, scan_out, [(cell, invert)], invert_out)] with the inversions traced through the netlist."""
    drivers = {}
    loads = {}
    cells = {}
    instance_pins = {}
    for flat, cell, pins, prefix in design.cells():
        cells[flat] = cell
        instance_pins[flat] = pins
        directions = design.cell_pins(cell) or {}
        for pin, bits in pins.items():
            for bit in bits:
                net = bit if bit.startswith("1'b") else prefix + bit
                if directions.get(pin) == "output":
                    drivers[net] = (flat, pin)
                else:
                    loads.setdefault(net, []).append((flat, pin))
    # Partition ports seen from the top: each port bit of a copy joins the top net to the copy's net
    aliases = {}
    if design.top is not None:
        for cell, name, pins in design.top.instances:
            if cell != "pfd_part":
                continue
            for pin, bits in pins.items():
                inner = design.part.port_bits(pin)
                for outer, bit in zip(bits, inner):
                    if design.part.ports[pin][0] == "input":
                        aliases[f"{name}/{bit}"] = outer
                    else:
                        aliases[outer] = f"{name}/{bit}"
    for target, source in design.part.assigns:
        for prefix in [c + "/" for c in design.copies] or [""]:
            aliases[prefix + target] = prefix + source

    def trace(net, stop):
        """Inversions from the driver stop (a cell or a port name) to net."""
        invert = 0
        for _ in range(1000):
            if net == stop:
                return invert
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                raise NetlistError(f"scan path to {net} has no driver")
            instance, pin = drivers[net]
            base = base_name(cells[instance]) or ""
            if instance == stop:
                return invert ^ (pin == "QN")
            prefix = instance.rsplit("/", 1)[0] + "/" if design.top is not None and instance.startswith("u_part") else ""
            pins = instance_pins[instance]
            if base.startswith(("BUF", "HB")):
                net = prefix + pins["A"][0]
            elif base.startswith(("INV", "CKINV")):
                invert ^= 1
                net = prefix + pins["A"][0]
            elif base.startswith("DLL"):
                net = prefix + pins["D"][0]
            else:
                raise NetlistError(f"scan path through {instance} ({cells[instance]})")
        raise NetlistError(f"scan path to {net} does not end")

    order = read_order(order_path)
    part_order = read_order(part_order_path) if part_order_path else {}
    pin_nets = {flat: {pin: (prefix + bits[0]) for pin, bits in pins.items() if bits}
                for flat, cell, pins, prefix in design.cells()}
    result = []
    for chain in sorted(order):
        flops = []
        for instance in order[chain]:
            entry = re.fullmatch(r"(u_part\d+)/scan_in\[(\d+)\]", instance)
            if entry:
                flops += [f"{entry.group(1)}/{name}" for name in part_order[int(entry.group(2))]]
            elif not (base_name(cells.get(instance, "")) or "").startswith("DLL"):
                flops.append(instance)
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        marked = []
        previous = scan_in
        for flop in flops:
            marked.append((flop, trace(pin_nets[flop]["SI"], previous)))
            previous = flop
        result.append((scan_in, scan_out, marked, trace(scan_out, previous)))
    return result


# STIL TEXT
def header(design, kind, title, chain_list, has_ring):
    bits = port_bits(design.root)
    inputs = [name for name, direction in bits if direction == "input"]
    outputs = [name for name, direction in bits if direction == "output"]
    pi = [name for name in inputs if name not in CLOCKS and not name.startswith("scan_in[")]
    po = [name for name in outputs if not name.startswith("scan_out[")]
    lines = ["STIL 1.0;", f'Header {{ Title "{title}"; }}', "Signals {"]
    lines += [f'  "{name}" {"In" if direction == "input" else "Out"};' for name, direction in bits]
    lines += ["}", "SignalGroups {"]
    lines.append("  \"_pi\" = '" + " + ".join(f'"{name}"' for name in pi) + "';")
    lines.append("  \"_po\" = '" + " + ".join(f'"{name}"' for name in po) + "';")
    lines.append("  \"_si\" = '" + " + ".join(f'"{c[0]}"' for c in chain_list) + "';")
    lines.append("  \"_so\" = '" + " + ".join(f'"{c[1]}"' for c in chain_list) + "';")
    lines += ["}", "ScanStructures {"]
    for number, (scan_in, scan_out, cells, invert_out) in enumerate(chain_list):
        names = " ".join(("! " if invert else "") + f'"{cell}"' for cell, invert in cells)
        lines.append(f'  ScanChain "c{number}" {{ ScanLength {len(cells)}; ScanIn "{scan_in}"; ScanOut "{scan_out}";')
        lines.append(f"    ScanCells {names}{' !' if invert_out else ''}; }}")
    clocks = [name for name in CLOCKS if name in inputs]
    lines += ["}", "Timing {"]
    for table, period, strobe, pulses in (("shift", "5ns", "2ns", {"clk": ("0ns", "2.5ns", "5ns"), "ring_clk": ("0ns", "2.5ns", "5ns")}),
                                          ("settle", "5ns", "4.5ns", {}),
                                          ("launch_clk", "941ps", "0ns", {"clk": ("0ns", "235ps", "706ps")}),
                                          ("launch_ring", "4ns", "0ns", {"ring_clk": ("0ns", "1ns", "3ns")})):
        lines.append(f'  WaveformTable "{table}" {{ Period \'{period}\'; Waveforms {{')
        lines.append(f"    \"_pi\" {{ 01 {{ '0ns' D/U; }} }} \"_si\" {{ 01 {{ '0ns' D/U; }} }}")
        for clock in clocks:
            if clock in pulses:
                down, up, fall = pulses[clock]
                lines.append(f"    \"{clock}\" {{ 0 {{ '0ns' D; }} P {{ '{down}' D; '{up}' U; '{fall}' D; }} }}")
            else:
                lines.append(f"    \"{clock}\" {{ 0 {{ '0ns' D; }} }}")
        lines.append(f"    \"_po\" {{ LHX {{ '0ns' X; '{strobe}' L/H/X; }} }} \"_so\" {{ LHX {{ '0ns' X; '{strobe}' L/H/X; }} }}")
        lines.append("  } }")
    lines += ["}", f'PatternBurst "burst" {{ PatList {{ "{title.split()[-1]}"; }} }}',
              'PatternExec { PatternBurst "burst"; }', "Procedures {"]
    defaults = "".join(str(SHIFT_DEFAULTS.get(name, 0)) for name in pi)
    clock_zero = " ".join(f'"{clock}"=0;' for clock in clocks)
    shift_clocks = " ".join(f'"{clock}"={"P" if clock != "tck" else "0"};' for clock in clocks)
    lines.append(f'  "load_unload" {{ W "shift"; V {{ "_pi"={defaults}; "_po"=\\r{len(po)} X; {clock_zero} }}')
    lines.append(f'    Shift {{ V {{ "_si"=#; "_so"=#; {shift_clocks} }} }} }}')
    scan_en = pi.index("scan_en")
    for domain in ("clk", "ring"):
        clock = "clk" if domain == "clk" else "ring_clk"
        if clock not in clocks:
            continue
        quiet = f'"_po"=\\r{len(po)} X;'
        pulse = f'V {{ "{clock}"=P; {quiet} }}'
        lines.append(f'  "capture_{domain}" {{ W "settle"; V {{ "_pi"=#; "_po"=#; {clock_zero} }} '
                     f'W "launch_{domain}"; {pulse} W "settle"; V {{ "{clock}"=0; "scan_en"=1; {quiet} }} }}')
        lines.append(f'  "launch_capture_{domain}" {{ W "settle"; V {{ "_pi"=#; "_po"=\\r{len(po)} X; {clock_zero} }} '
                     f'W "launch_{domain}"; {pulse} {pulse} W "settle"; V {{ "{clock}"=0; "scan_en"=1; {quiet} }} }}')
    lines.append("}")
    return lines, pi, po, scan_en


def main():
    parser = argparse.ArgumentParser(description="Write random scan patterns for development, expected values "
                                                 "taken from recorded simulations.")
    parser.add_argument("--part", required=True)
    parser.add_argument("--top")
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the level")
    parser.add_argument("--part-chains", help="partition scan_chains.tsv, for the top")
    parser.add_argument("--set", required=True, help="stuck_clk, stuck_ring, trans_clk or trans_ring")
    parser.add_argument("--patterns", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--record", action="append", default=[], help="bench --record output; two give X where they differ")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = Design(args.part, args.top, os.path.join(os.path.dirname(os.path.abspath(args.out)), "liberty.json"))
        chain_list = chains(design, args.chains, args.part_chains)
    except NetlistError as error:
        print(f"FAIL netlist: {error}")
        return 1
    kind, domain = args.set.split("_")
    title = f"{design.root.name} {args.set}"
    lines, pi, po, scan_en = header(design, kind, title, chain_list, "ring_clk" in [n for n, _ in port_bits(design.root)])

    recorded = []
    for path in args.record:
        values = {}
        with open(path) as handle:
            for line in handle:
                pattern, strobe, value = line.split()
                values[(int(pattern), strobe)] = value
        recorded.append(values)

    def expected(pattern, strobe):
        seen = {values.get((pattern, strobe)) for values in recorded}
        if len(seen) != 1 or None in seen:
            return "X"
        return "H" if seen.pop() == "1" else "L"

    generator = random.Random(args.seed)
    procedure = ("capture_" if kind == "stuck" else "launch_capture_") + domain
    lines.append(f'Pattern "{args.set}" {{')
    for pattern in range(args.patterns + 1):
        data = []
        for scan_in, scan_out, cells, _ in chain_list:
            if pattern < args.patterns:
                data.append(f'"{scan_in}"={"".join(generator.choice("01") for _ in cells)};')
            if pattern > 0:
                unload = "".join(expected(pattern - 1, cells[len(cells) - 1 - k][0]) for k in range(len(cells)))
                data.append(f'"{scan_out}"={unload};')
        label = f'"pattern {pattern}"' if pattern < args.patterns else '"end"'
        lines.append(f'  {label}: Call "load_unload" {{ ' + " ".join(data) + " }")
        if pattern == args.patterns:
            break
        values = [str(HELD[name]) if name in HELD else generator.choice("01") for name in pi]
        values[scan_en] = "0"
        outputs = "".join(expected(pattern, name) for name in po) if kind == "stuck" else "X" * len(po)
        lines.append(f'    Call "{procedure}" {{ "_pi"={"".join(values)}; "_po"={outputs}; }}')
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {args.out}: {args.patterns} patterns, {len(chain_list)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
