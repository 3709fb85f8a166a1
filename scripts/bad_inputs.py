#!/usr/bin/env python3
import argparse
import csv
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatesim import read_ports  # noqa: E402

PARSER = argparse.ArgumentParser(description="Copies of the design with one known fault, for the checks' self-tests.")
PARSER.add_argument("fault", choices=["slvt", "hold-buffers", "utilization", "broken-chain", "scrambled-chains",
                                      "skipped-flop", "unreset-output", "stuck-macro", "stuck-merge",
                                      "inverted-output", "stuck-read-mux", "stuck-write-mux"])
PARSER.add_argument("source", help="database or netlist to copy")
PARSER.add_argument("output")
PARSER.add_argument("--chains", help="chain order (scan_chains.tsv)")
PARSER.add_argument("--chain", type=int, default=3)
PARSER.add_argument("--position", type=int, default=100)
PARSER.add_argument("--top", default="pfd_top")
PARSER.add_argument("--port", default="evt_valid", help="output port, or one bit of it (res_data[5])")
PARSER.add_argument("--instance", default="u_thr_ram/u_macro")
PARSER.add_argument("--model", default="macros/fakeram7_128x64.sv")
PARSER.add_argument("--bit", type=int, default=5)
PARSER.add_argument("--bank", type=int, default=3)
PARSER.add_argument("--value", type=int, choices=[0, 1], default=0)
ARGS = PARSER.parse_args()


def open_block():
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, ARGS.source)
    return odb, db, db.getChip().getBlock()


def logic_cells(block):
    return [i for i in block.getInsts() if i.getMaster().getType() == "CORE" and not i.getMaster().isBlock()
            and not re.match(r"(TAPCELL|DECAP|FILLER)", i.getMaster().getName())]


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


# DATABASE FAULTS
def slvt():
    """Every third logic cell becomes SLVT, a third of the cells against the limit of a quarter."""
    odb, db, block = open_block()
    swapped = 0
    for index, inst in enumerate(logic_cells(block)):
        name = inst.getMaster().getName()
        if index % 3 or not re.search(r"_ASAP7_75t_(L|R)$", name):
            continue
        master = db.findMaster(re.sub(r"_(L|R)$", "_SL", name))
        if master is not None and inst.swapMaster(master):
            swapped += 1
    odb.write_db(db, ARGS.output)
    print(f"bad input: {swapped} cells swapped to SLVT in {ARGS.output}")


def hold_buffers():
    """Unplaced buffers named as repair names hold buffers, until they are an eighth of the cell area."""
    odb, db, block = open_block()
    dbu = block.getDbUnitsPerMicron()
    total = sum(area(i.getMaster(), dbu) for i in logic_cells(block))
    master = db.findMaster("BUFx2_ASAP7_75t_R")
    added = 0
    while added * area(master, dbu) < 0.125 * (total + added * area(master, dbu)):
        odb.dbInst_create(block, master, f"hold{900000 + added}")
        added += 1
    odb.write_db(db, ARGS.output)
    print(f"bad input: {added} hold buffers added to {ARGS.output}")


def utilization():
    """Cells equal to a tenth of the core are added to the floorplan."""
    odb, db, block = open_block()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    master = db.findMaster("BUFx2_ASAP7_75t_R")
    count = int(0.10 * core.dx() * core.dy() / dbu / dbu / area(master, dbu))
    for index in range(count):
        odb.dbInst_create(block, master, f"extra_cell_{index}")
    odb.write_db(db, ARGS.output)
    print(f"bad input: {count} cells added to {ARGS.output}")


def instances(block):
    return {i.getName().replace("\\", ""): i for i in block.getInsts()}


def broken_chain():
    """The scan input of one flop in the middle of a chain is cut."""
    odb, db, block = open_block()
    order = read_order()
    name = order[ARGS.chain][ARGS.position]
    inst = instances(block).get(name)
    if inst is None:
        sys.exit(f"bad input: {name} is not in {ARGS.source}")
    inst.findITerm("SI").disconnect()
    odb.write_db(db, ARGS.output)
    print(f"bad input: SI of {name} cut in {ARGS.output}")


def scrambled_chains():
    """The flops of every chain are stitched in a random order, so every hop crosses the block."""
    odb, db, block = open_block()
    order = read_order()
    generator = random.Random(1)
    for chain, names in order.items():
        by_name = instances(block)
        insts = [by_name[name] for name in names]
        sources = [i.findITerm("SI").getNet() for i in insts]
        outputs = [i.findITerm("QN").getNet() for i in insts]
        for inst in insts:
            inst.findITerm("SI").disconnect()
        shuffled = list(range(len(insts)))
        generator.shuffle(shuffled)
        source = sources[0]
        for index in shuffled:
            insts[index].findITerm("SI").connect(source)
            source = outputs[index]
        port = block.findBTerm(f"scan_out[{chain}]")
        port.disconnect()
        port.connect(source)
    odb.write_db(db, ARGS.output)
    print(f"bad input: {len(order)} chains scrambled in {ARGS.output}")


def read_order():
    order = {}
    with open(ARGS.chains) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            order.setdefault(int(row["chain"]), []).append(row["instance"])
    return order


# NETLIST FAULTS
def skipped_flop():
    """One flop is left out of its chain: the next flop takes its scan input."""
    with open(ARGS.source) as handle:
        text = handle.read()
    order = read_order()
    skipped, following = order[ARGS.chain][ARGS.position], order[ARGS.chain][ARGS.position + 1]

    def scan_input(name):
        match = re.search(rf"^\s*\w+\s+\\?{re.escape(name)}\s*\((.*?)\);", text, re.M | re.S)
        if match is None:
            sys.exit(f"bad input: {name} is not in {ARGS.source}")
        pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
        return match, pin

    skipped_match, skipped_pin = scan_input(skipped)
    following_match, following_pin = scan_input(following)
    start = following_match.start(1) + following_pin.start(1)
    end = following_match.start(1) + following_pin.end(1)
    text = text[:start] + skipped_pin.group(1) + text[end:]
    with open(ARGS.output, "w") as handle:
        handle.write(text)
    print(f"bad input: {skipped} left out of chain {ARGS.chain} in {ARGS.output}")


def unreset_output():
    """The top is wrapped so that one output comes from a flop that no reset reaches."""
    with open(ARGS.source) as handle:
        text = handle.read()
    ports = read_ports([ARGS.source], ARGS.top)
    if ports is None or ARGS.port not in ports:
        sys.exit(f"bad input: no port {ARGS.port} on {ARGS.top} in {ARGS.source}")
    text, renamed = re.subn(rf"^(\s*module\s+){ARGS.top}\b", rf"\g<1>{ARGS.top}_core", text, flags=re.M)
    if renamed != 1:
        sys.exit(f"bad input: module {ARGS.top} not found once in {ARGS.source}")
    declarations, connections = [], []
    for name, (direction, width) in ports.items():
        bits = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {direction} {bits}{name};")
        connections.append(f".{name}({'unused_' + name if name == ARGS.port else name})")
    wrapper = f"""
module {ARGS.top} ({", ".join(ports)});
{chr(10).join(declarations)}
  wire unused_{ARGS.port};
  wire stuck;

  {ARGS.top}_core core ({", ".join(connections)});
  DFFHQNx1_ASAP7_75t_R unreset_flop (.CLK(clk), .D(stuck), .QN(stuck));
  assign {ARGS.port} = stuck;
endmodule
"""
    with open(ARGS.output, "w") as handle:
        handle.write(wrapper + text)
    print(f"bad input: {ARGS.port} of {ARGS.top} driven by a flop without reset in {ARGS.output}")


def stuck_macro():
    """One SRAM instance gets a model whose bit --bit of every stored word is stuck at 1."""
    with open(ARGS.source) as handle:
        text = handle.read()
    with open(ARGS.model) as handle:
        model = handle.read()
    cell = re.search(r"^\s*module\s+(\w+)", model, re.M).group(1)
    text, renamed = re.subn(rf"^(\s*){cell}(\s+\\?{re.escape(ARGS.instance)}\s)", rf"\g<1>{cell}_stuck\2", text,
                            flags=re.M)
    model = re.sub(rf"^(\s*module\s+){cell}\b", rf"\g<1>{cell}_stuck", model, flags=re.M)
    model, written = re.subn(r"(mem\[addr_in\]\s*<=\s*)([^;]+);", rf"\1(\2) | (64'd1 << {ARGS.bit});", model)
    if renamed != 1 or written != 1:
        sys.exit(f"bad input: found {renamed} instances {ARGS.instance} of {cell} and {written} writes in {ARGS.model}")
    with open(ARGS.output, "w") as handle:
        handle.write(text + "\n" + model)
    print(f"bad input: {ARGS.instance} has bit {ARGS.bit} stuck at 1 in {ARGS.output}")


def stuck_merge():
    """One bit of a thumbnail bank's merged write data is stuck, at the gate whose output reaches both the
    macro's wd_in and the observe register and that takes the old word."""
    with open(ARGS.source) as handle:
        text = handle.read()
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    drivers, cells = {}, {}
    for match in statement.finditer(text):
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", body)}
        cells[name] = (cell, pins, match)
        for pin in ("Y", "QN", "Q", "CON", "SN"):
            if pin in pins:
                drivers[pins[pin]] = name
    bank = f"u_thumb_ram{ARGS.bank}"
    macro = next((name for name in cells if name.endswith(f"{bank}/u_macro")), None)
    observe = next((name for name in cells if name.endswith(f"{bank}/observe_reg[{ARGS.bit}]")), None)
    if macro is None or observe is None:
        sys.exit(f"bad input: no macro or observe_reg[{ARGS.bit}] of {bank} in {ARGS.source}")
    write_data = re.search(r"\.wd_in\(\{(.*?)\}\)", cells[macro][2].group(3), re.S)
    if write_data is None:
        sys.exit(f"bad input: wd_in of {macro} is no concatenation")
    wd_nets = [net.strip() for net in write_data.group(1).split(",")]
    wd_net = wd_nets[len(wd_nets) - 1 - ARGS.bit]

    def cone(net, depth):
        """Nets in the fan-in of net, nearest first, through combinational cells only."""
        found, frontier = [net], [net]
        for _ in range(depth):
            following = []
            for item in frontier:
                cell, pins, _ = cells.get(drivers.get(item), ("", {}, None))
                if not cell or re.match(r"(SDF|DFF|DLL|DHL|ICG)", cell):
                    continue
                following += [source for pin, source in pins.items() if pin != "Y" and source not in found]
            found += following
            frontier = following
        return found

    old_word = cells[observe][1]["QN"]
    observe_cone = cone(cells[observe][1]["D"], 6)
    merge = next((net for net in cone(wd_net, 6) if net in observe_cone and net in drivers
                  and old_word in cone(net, 4) and net != old_word), None)
    if merge is None:
        sys.exit(f"bad input: no common gate in front of wd_in[{ARGS.bit}] and {observe}")
    gate = cells[drivers[merge]][2]
    body = re.sub(rf"\.Y\(\s*{re.escape(merge)}\s*\)", ".Y(stuck_merge_open)", gate.group(0))
    text = text[:gate.start()] + "\n  wire stuck_merge_open;" + body + text[gate.end():]
    tie = f"  assign {merge} = 1'b{ARGS.value};\n"
    text = re.sub(r"^\s*endmodule", lambda end: tie + end.group(0), text, count=1, flags=re.M)
    with open(ARGS.output, "w") as handle:
        handle.write(text)
    print(f"bad input: {merge} ({drivers[merge]}), merged bit {ARGS.bit} of {bank}, stuck at {ARGS.value} in "
          f"{ARGS.output}")


def inverted_output():
    """One output bit is driven inverted, while every load inside the block keeps the true value."""
    with open(ARGS.source) as handle:
        text = handle.read()
    header = re.search(r"^\s*module\s+\w+\s*\(.*?\);", text, re.M | re.S)
    if header is None:
        sys.exit(f"bad input: no module header in {ARGS.source}")
    body = text[header.end():]
    if re.search(rf"^\s*assign\s+{re.escape(ARGS.port)}\s*=", body, re.M):
        sys.exit(f"bad input: {ARGS.port} is driven by an assign in {ARGS.source}")
    body, renamed = re.subn(rf"(?<=[({{,])(\s*){re.escape(ARGS.port)}(?=\s*[,)}}])", r"\1inverted_output_net", body)
    if renamed == 0:
        sys.exit(f"bad input: no pin is connected to {ARGS.port} in {ARGS.source}")
    body = "\n  wire inverted_output_net;" + body
    # an inverter cell rather than an assign, which the netlist readers of the simulations do not take
    body = re.sub(r"^\s*endmodule", lambda end: f"  INVx1_ASAP7_75t_R inverted_output_cell (.A(inverted_output_net), "
                  f".Y({ARGS.port}));\n" + end.group(0), body, count=1, flags=re.M)
    with open(ARGS.output, "w") as handle:
        handle.write(text[:header.end()] + body)
    print(f"bad input: {ARGS.port} driven inverted, {renamed} pins moved to the true net, in {ARGS.output}")


def stuck_read_mux():
    """The memory-side input of the read multiplexer of one bit of --instance's rd_out is tied to --value. The
    multiplexer is the cell that takes that bit and a test_mode net and drives the functional logic; whether it
    also feeds the wrapper's fail flag is printed."""
    with open(ARGS.source) as handle:
        text = handle.read()
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    outputs = ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L")
    cells, loads = {}, {}
    for match in statement.finditer(text):
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: re.sub(r"\s+", "", net) for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", body)}
        cells[name] = (cell, pins, match)
        for pin, net in pins.items():
            if pin not in outputs:
                loads.setdefault(net, []).append((name, pin))
    wrapper = ARGS.instance.rsplit("/", 1)[0]
    macro = cells.get(ARGS.instance)
    read_data = re.search(r"\.rd_out\(\{(.*?)\}\)", macro[2].group(3), re.S) if macro else None
    if read_data is None:
        sys.exit(f"bad input: no macro {ARGS.instance} with a concatenated rd_out in {ARGS.source}")
    read_nets = [re.sub(r"\s+", "", net) for net in read_data.group(1).split(",")]
    read_net = read_nets[len(read_nets) - 1 - ARGS.bit]

    def sequential(cell):
        return re.match(r"(SDF|DFF|DLL|DHL|ICG|fakeram|pfd_)", cell) is not None

    test_nets, stack = {"test_mode"}, ["test_mode"]
    while stack:
        for name, pin in loads.get(stack.pop(), []):
            cell, pins, _ = cells[name]
            if re.match(r"(BUF|INV|HB|CKINV)", cell) and pins.get("Y") not in test_nets:
                test_nets.add(pins["Y"])
                stack.append(pins["Y"])

    def ends(name):
        """Sequential cells reached from a cell's output through combinational cells."""
        found, seen = set(), set()
        stack = [net for pin, net in cells[name][1].items() if pin in outputs]
        while stack:
            net = stack.pop()
            for load, pin in loads.get(net, []):
                if sequential(cells[load][0]):
                    found.add(load)
                elif load not in seen:
                    seen.add(load)
                    stack += [net for pin, net in cells[load][1].items() if pin in outputs]
        return found

    def drives(name, target, depth=3):
        """Whether target is an output net of name or of a combinational cell at most depth levels behind it."""
        nets = [net for pin, net in cells[name][1].items() if pin in outputs]
        for _ in range(depth):
            if target in nets:
                return True
            nets = [out for net in nets for load, _ in loads.get(net, []) if not sequential(cells[load][0])
                    for pin, out in cells[load][1].items() if pin in outputs]
        return target in nets

    # The kept net read_word is the multiplexer output where the wrappers have it.
    flag = f"{wrapper}/bist_fail_reg"
    read_word = f"\\{wrapper}/read_word[{ARGS.bit}]"
    kept = read_word in loads
    candidates = []
    for name, pin in loads.get(read_net, []):
        if any(net in test_nets for other, net in cells[name][1].items() if other != pin and other not in outputs):
            reached = ends(name)
            if reached - {flag}:
                on_word = kept and drives(name, read_word)
                candidates.append((kept and not on_word, flag not in reached, name, pin, flag in reached))
    if kept:
        candidates = [candidate for candidate in candidates if not candidate[0]]
    if not candidates:
        sys.exit(f"bad input: no load of {read_net} takes test_mode and drives the functional logic"
                 + (f" through {read_word}" if kept else "") + f" in {ARGS.source}")
    _, _, name, pin, feeds_flag = sorted(candidates)[0]
    gate = cells[name][2]
    body = re.sub(rf"\.{pin}\(\s*[^()]*\)", f".{pin}(1'b{ARGS.value})", gate.group(0), count=1)
    text = text[:gate.start()] + body + text[gate.end():]
    with open(ARGS.output, "w") as handle:
        handle.write(text)
    print(f"bad input: {name}/{pin}, the read multiplexer of {wrapper} rd_out[{ARGS.bit}]"
          + (f" driving read_word[{ARGS.bit}]" if kept else "") + f", tied to {ARGS.value} in "
          f"{ARGS.output}; it {'also feeds' if feeds_flag else 'does not feed'} {flag}")


def stuck_write_mux():
    """The engine-side input of the write multiplexer of one bit of --instance's wd_in is tied to --value. The
    multiplexer is the first cell behind that bit with an input that a memory-test engine register reaches."""
    from faultsim import NetlistError, load_design
    try:
        design = load_design(ARGS.source, ARGS.top)
    except (NetlistError, OSError) as error:
        sys.exit(f"bad input: {ARGS.source} does not read: {error}")
    macro = next((pins for cell_type, name, pins in design.blocks if name == ARGS.instance), None)
    if macro is None or "wd_in" not in macro or not 0 <= ARGS.bit < len(macro["wd_in"]):
        sys.exit(f"bad input: no macro {ARGS.instance} with wd_in[{ARGS.bit}] in {ARGS.source}")

    # engine cone
    stack = [net for cell in design.cells if re.search(r"/(element_reg\[\d+\]|phase_reg)$", cell.name)
             for pin, net in cell.pins.items() if pin in cell.model.outputs]
    engine = set(stack)
    while stack:
        for cell, _ in design.loads.get(stack.pop(), []):
            for pin in cell.model.outputs if cell.model.kind == "comb" else []:
                net = cell.pins.get(pin)
                if net is not None and net not in engine:
                    engine.add(net)
                    stack.append(net)

    net = macro["wd_in"][len(macro["wd_in"]) - 1 - ARGS.bit]
    for _ in range(8):
        driver = design.drivers.get(net)
        if driver is None or driver[0].model.kind != "comb":
            break
        cell = driver[0]
        inputs = [pin for pin in cell.model.inputs if pin in cell.pins]
        if len(inputs) > 1:
            chosen = [pin for pin in inputs if cell.pins[pin] in engine]
            if len(chosen) != 1:
                sys.exit(f"bad input: {cell.name} has {len(chosen)} inputs from the engine, one wanted")
            break
        net = cell.pins[inputs[0]]
    else:
        sys.exit(f"bad input: no multiplexer within 8 cells of {ARGS.instance} wd_in[{ARGS.bit}]")
    if driver is None or driver[0].model.kind != "comb":
        sys.exit(f"bad input: {ARGS.instance} wd_in[{ARGS.bit}] reaches no multiplexer")
    pin = chosen[0]
    with open(ARGS.source) as handle:
        source = handle.read()
    name = re.escape(cell.name if re.fullmatch(r"[A-Za-z_]\w*", cell.name) else f"\\{cell.name} ")
    gate = re.search(rf"^\s*{cell.type}\s+{name}\s*\(.*?\);", source, re.M | re.S)
    if gate is None:
        sys.exit(f"bad input: no instance {cell.name} in {ARGS.source}")
    body = re.sub(rf"\.{pin}\(\s*[^()]*\)", f".{pin}(1'b{ARGS.value})", gate.group(0), count=1)
    with open(ARGS.output, "w") as handle:
        handle.write(source[:gate.start()] + body + source[gate.end():])
    print(f"bad input: {cell.name}/{pin} ({cell.type}), the engine side of the write multiplexer of {ARGS.instance} "
          f"wd_in[{ARGS.bit}], tied to {ARGS.value} in {ARGS.output}")


{"slvt": slvt, "hold-buffers": hold_buffers, "utilization": utilization, "broken-chain": broken_chain,
 "scrambled-chains": scrambled_chains, "skipped-flop": skipped_flop, "unreset-output": unreset_output, "stuck-macro": stuck_macro,
 "stuck-merge": stuck_merge, "inverted-output": inverted_output, "stuck-read-mux": stuck_read_mux,
 "stuck-write-mux": stuck_write_mux}[ARGS.fault]()
