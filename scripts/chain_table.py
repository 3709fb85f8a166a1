#!/usr/bin/env -S openroad -python -no_init -exit
import argparse
import os
import re
import sys
import textwrap

import odb

PARSER = argparse.ArgumentParser(description="Write the scan chain table of the integration notes.")
PARSER.add_argument("--top", required=True, help="final top database")
PARSER.add_argument("--part", required=True, help="final partition database")
PARSER.add_argument("--out", required=True, help="reStructuredText fragment to write")
PARSER.add_argument("--top-chains", type=int, default=40)
PARSER.add_argument("--part-chains", type=int, default=10)
ARGS = PARSER.parse_args()

PARTITION = "pfd_part"


def fail(message):
    print(f"chain_table: {message}")
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    return db.getChip().getBlock()


def clean(name):
    return name.replace("\\", "")


def is_scan_flop(master):
    return master.findMTerm("SI") is not None and master.findMTerm("SE") is not None


def is_lockup(master):
    return master.getName().startswith("DLL")


def is_repeater(master):
    return re.match(r"(BUF|INV|HB)", master.getName()) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


# CLOCKS
# A latch's clock is the port that its CLK pin comes from, through buffers, inverters and clock gates.
def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(200):
        if net is None:
            break
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        driver = drivers[0].getInst()
        name = driver.getMaster().getName()
        pin = "A" if is_repeater(driver.getMaster()) else "CLK" if name.startswith("ICG") else None
        if pin is None:
            break
        net = driver.findITerm(pin).getNet()
    fail(f"the clock of {clean(inst.getName())} reaches no port")


# TRACING
# The scan loads of a net, through any repeaters that timing repair put on the way. Functional loads
# and ports other than scan outputs are passed over.
def scan_loads(net):
    found, frontier, seen = [], [net], {net.getId()}
    while frontier:
        current = frontier.pop()
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(master) and pin == "SI":
                found.append(("flop", inst))
            elif is_lockup(master) and pin == "D":
                found.append(("latch", inst))
            elif master.getName() == PARTITION and pin.startswith("scan_in"):
                found.append(("part", iterm))
            elif is_repeater(master):
                following = output_net(inst)
                if following is not None and following.getId() not in seen:
                    seen.add(following.getId())
                    frontier.append(following)
    return found


def trace(block, port):
    """Elements from a scan input port to the scan output port that ends the chain."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"{port} is missing or unconnected")
    elements, net = [], bterm.getNet()
    while True:
        loads = scan_loads(net)
        if len(loads) != 1:
            where = elements[-1][1] if elements else port
            fail(f"{len(loads)} scan loads follow {where} on the chain from {port}")
        kind, item = loads[0]
        if kind == "port":
            return elements, item.getName()
        if kind == "part":
            inst = item.getInst()
            index = int(re.sub(r"\D", "", item.getMTerm().getName()))
            elements.append(("part", clean(inst.getName()), index))
            net = inst.findITerm(f"scan_out[{index}]").getNet()
            if net is None:
                fail(f"{clean(inst.getName())}/scan_out[{index}] is unconnected")
            continue
        elements.append((kind, clean(item.getName()), clock_of(item) if kind == "latch" else None))
        net = output_net(item)
        if net is None:
            fail(f"{clean(item.getName())} drives nothing on the chain from {port}")


# PINS
# The x of a scan port in um, with its edge and layer.
def pin_place(block, port):
    bterm = block.findBTerm(port)
    box = bterm.getBBox()
    die = block.getDieArea()
    pin = bterm.getBPins()[0].getBoxes()[0]
    edges = {"south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
             "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax()}
    edge = min(edges, key=edges.get)
    return box.xCenter() / block.getDbUnitsPerMicron(), edge, pin.getTechLayer().getName()


# PARTITION CHAINS
part = load(ARGS.part)
part_lengths = {}
for chain in range(ARGS.part_chains):
    elements, end = trace(part, f"scan_in[{chain}]")
    if end != f"scan_out[{chain}]" or any(kind != "flop" for kind, *_ in elements):
        fail(f"partition chain {chain} ends at {end} or holds more than flops")
    part_lengths[chain] = len(elements)

# TOP CHAINS
# Each chain is a top segment, which ends in a latch on each clock that it passes, and one partition chain.
top = load(ARGS.top)
rows = []
for chain in range(ARGS.top_chains):
    elements, end = trace(top, f"scan_in[{chain}]")
    if end != f"scan_out[{chain}]":
        fail(f"top chain {chain} ends at {end}")
    if [kind for kind, *_ in elements][-1:] != ["part"] or sum(kind == "part" for kind, *_ in elements) != 1:
        fail(f"top chain {chain} does not end in exactly one partition chain")
    segments, flops = [], 0
    for kind, name, *rest in elements[:-1]:
        if kind == "flop":
            flops += 1
        else:
            segments.append((flops, rest[0], name))
            flops = 0
    if flops or not segments:
        fail(f"top chain {chain} has flops without a lockup latch in front of the partition")
    _, copy, index = elements[-1]
    pins = [pin_place(top, port) for port in (f"scan_in[{chain}]", f"scan_out[{chain}]")]
    top_flops = sum(count for count, _, _ in segments)
    rows.append({
        "chain": chain,
        "in": pins[0],
        "out": pins[1],
        "segments": segments,
        "top": top_flops,
        "part": f"{copy} chain {index}",
        "part_flops": part_lengths[index],
        "total": top_flops + part_lengths[index],
    })

# TABLE
def source(path):
    return "/".join(os.path.normpath(os.path.abspath(path)).split(os.sep)[-3:])


places = {(edge, layer) for row in rows for _, edge, layer in (row["in"], row["out"])}
one_place = len(places) == 1


def place(pin):
    x, edge, layer = pin
    return f"{x:.3f}" if one_place else f"{x:.3f} ({edge}, {layer})"


table = [["Chain", "scan_in x (um)", "scan_out x (um)", "Top flops", "Lockup latches", "Partition chain",
          "Partition flops", "Total flops"]]
for row in rows:
    counts = " + ".join(f"{count} {clock}" for count, clock, _ in row["segments"])
    table.append([str(row["chain"]), place(row["in"]), place(row["out"]),
                  counts if len(row["segments"]) > 1 else str(row["top"]),
                  ", ".join(f"``{name}``" for _, _, name in row["segments"]),
                  row["part"], str(row["part_flops"]), str(row["total"])])
widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
rule = "  ".join("=" * width for width in widths)

totals = [row["total"] for row in rows]
mean = sum(totals) / len(totals)
latches = sum(len(row["segments"]) for row in rows)
copies = len({row["part"].split()[0] for row in rows})
summary = (
    f"The {len(rows)} chains hold {sum(row['top'] for row in rows):,} top flops, {copies} x "
    f"{sum(part_lengths.values()):,} partition flops and {latches} lockup latches, and are {min(totals)} to "
    f"{max(totals)} flops long (mean {mean:.1f}). Where a top segment passes from ``clk`` to ``ring_clk`` "
    "flops, each part of it ends in a latch on its own clock.")
if one_place:
    edge, layer = places.pop()
    summary += f" Every scan pin is on the {edge} edge on {layer}, at the x given."
lines = [
    f".. Generated by scripts/chain_table.py (make doc-chains) from {source(ARGS.top)} and "
    f"{source(ARGS.part)}. Do not edit.",
    "",
    *textwrap.wrap(summary, 100),
    "",
    rule,
    "  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip(),
    rule,
]
lines += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in table[1:]]
lines.append(rule)
with open(ARGS.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"chain_table: {len(rows)} chains of {min(totals)} to {max(totals)} flops written to {ARGS.out}")
