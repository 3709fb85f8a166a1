#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import MACRO, PARTITION, Design, NetlistError, base_name  # noqa: E402

SEQUENTIAL = ("SDFH", "DFFASRHQN", "DLL", "ICG")
STUCK_VALUE = {"sa0": 0, "sa1": 1, "str": 0, "stf": 1}


# LIBERTY EXPRESSIONS
def parse_function(text):
    """Liberty function as a nested tuple: ("var", pin), ("const", v), ("not", x), ("and"|"or"|"xor", [x, ...])."""
    items = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()]", text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def expression():
        terms = [xor_term()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_term())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def xor_term():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def product():
        factors = [factor()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = expression()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text}")
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = expression()
    if position[0] != len(items):
        raise NetlistError(f"function {text} not fully parsed")
    return tree


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {' '.join(smt(item, names) for item in tree[1])})"


# FLAT GRAPH
class Graph:
    """Flat chip: every net bit with its driver and loads, partition ports joined to the top nets."""

    def __init__(self, design):
        self.design = design
        self.functions = {}
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        def union(a, b):
            a, b = find(a), find(b)
            if a != b:
                parent[a] = b

        # Partition ports and the partition's own assign join nets
        if design.top is not None:
            for cell, name, pins in design.top.instances:
                if cell != PARTITION:
                    continue
                for pin, bits in pins.items():
                    for outer, inner in zip(bits, design.part.port_bits(pin)):
                        union(f"{name}/{inner}", outer)
        for prefix, module in design.levels():
            for target, source in module.assigns:
                union(prefix + target, prefix + source)
        self.find = find

        self.cells = {}      # flat: (cell, {pin: net}, {pin: direction}, kind)
        self.driver = {}     # net: (flat, pin)
        self.loads = {}      # net: [(flat, pin)]
        for flat, cell, pins, prefix in design.cells():
            if MACRO.match(cell):
                directions = {}
                nets = {}
                for pin, bits in pins.items():
                    for number, bit in enumerate(bits):
                        key = f"{pin}[{number}]"
                        nets[key] = find(bit if bit.startswith("1'b") else prefix + bit)
                        directions[key] = "output" if pin.endswith("_out") else "input"
                kind = "macro"
            else:
                directions = design.cell_pins(cell)
                nets = {pin: find(bits[0] if bits[0].startswith("1'b") else prefix + bits[0])
                        for pin, bits in pins.items() if bits}
                base = base_name(cell)
                kind = "sequential" if base.startswith(SEQUENTIAL) else "logic"
                if kind == "logic" and base not in self.functions:
                    entry = design.liberty[base]
                    self.functions[base] = {pin: parse_function(entry["functions"][pin])
                                            for pin, direction in entry["pins"].items() if direction == "output"}
            self.cells[flat] = (cell, nets, directions, kind)
            for pin, net in nets.items():
                if directions[pin] == "output":
                    self.driver[net] = (flat, pin)
                else:
                    self.loads.setdefault(net, []).append((flat, pin))

        root = design.root
        self.inputs = set()
        self.outputs = set()
        for port in root.port_order:
            direction = root.ports[port][0]
            for bit in root.port_bits(port):
                (self.inputs if direction == "input" else self.outputs).add(find(bit))


# PROOF
def write_problem(graph, pin_name, model):
    """SMT-LIB2 text whose unsatisfiability shows the fault undetectable, or a reason it cannot be built."""
    instance, _, pin = pin_name.rpartition("/")
    if instance not in graph.cells:
        return None, f"{instance} is no cell of the netlist"
    cell, nets, directions, kind = graph.cells[instance]
    if pin not in nets:
        return None, f"{pin_name} has no connection"
    value = STUCK_VALUE[model]
    constant = "true" if value else "false"
    good = {}
    lines = ["(set-logic QF_UF)"]
    declared = set()

    def good_net(net):
        """Name of the good value of net, defined with its whole fan-in down to free values."""
        if net in good:
            return good[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in good:
                stack.pop()
                continue
            name = f"g{len(declared)}"
            if current in ("1'b0", "1'b1"):
                good[current] = "true" if current == "1'b1" else "false"
                stack.pop()
                continue
            driver = graph.driver.get(current)
            if driver is None or graph.cells[driver[0]][3] != "logic":
                lines.append(f"(declare-const {name} Bool)")
                declared.add(name)
                good[current] = name
                stack.pop()
                continue
            flat, out_pin = driver
            dcell, dnets, ddirections, _ = graph.cells[flat]
            pending = [dnets[p] for p, d in ddirections.items() if d == "input" and p in dnets and dnets[p] not in good]
            if pending:
                stack.extend(pending)
                continue
            names = {p: good[dnets[p]] for p, d in ddirections.items() if d == "input" and p in dnets}
            tree = graph.functions[base_name(dcell)][out_pin]
            lines.append(f"(define-fun {name} () Bool {smt(tree, names)})")
            declared.add(name)
            good[current] = name
            stack.pop()
        return good[net]

    # Faulty values: the forward cone from the fault, through logic cells only
    faulty = {}
    differences = []
    count = [0]

    def faulty_name():
        count[0] += 1
        return f"f{count[0]}"

    start = []
    if directions[pin] == "output":
        faulty[nets[pin]] = constant
        start.append(nets[pin])
    elif kind != "logic":
        # An observed input pin: the fault shows whenever the good value differs
        differences.append(f"(not (= {good_net(nets[pin])} {constant}))")
    else:
        base = base_name(cell)
        names = {p: (constant if p == pin else good_net(nets[p])) for p, d in directions.items()
                 if d == "input" and p in nets}
        for out_pin, tree in graph.functions[base].items():
            if out_pin in nets:
                name = faulty_name()
                lines.append(f"(define-fun {name} () Bool {smt(tree, names)})")
                faulty[nets[out_pin]] = name
                start.append(nets[out_pin])

    # Topological order of the cone, so that every faulty input exists before its gate
    cone_cells = []
    seen = set()
    order_stack = [(net, False) for net in start]
    visited_nets = set()
    post = []
    while order_stack:
        net, done = order_stack.pop()
        if done:
            post.append(net)
            continue
        if net in visited_nets:
            continue
        visited_nets.add(net)
        order_stack.append((net, True))
        for flat, load_pin in graph.loads.get(net, []):
            lcell, lnets, ldirections, lkind = graph.cells[flat]
            if lkind != "logic":
                continue
            for out_pin, direction in ldirections.items():
                if direction == "output" and out_pin in lnets and lnets[out_pin] not in visited_nets:
                    order_stack.append((lnets[out_pin], False))
    rank = {net: position for position, net in enumerate(reversed(post))}
    for net in sorted(rank, key=rank.get):
        for flat, _ in graph.loads.get(net, []):
            if flat not in seen and graph.cells[flat][3] == "logic":
                seen.add(flat)
                cone_cells.append(flat)
    cone_cells.sort(key=lambda flat: max((rank.get(n, -1) for p, n in graph.cells[flat][1].items()
                                          if graph.cells[flat][2][p] == "output"), default=-1))
    for flat in cone_cells:
        lcell, lnets, ldirections, _ = graph.cells[flat]
        if flat == instance:
            continue
        names = {}
        for p, d in ldirections.items():
            if d == "input" and p in lnets:
                net = lnets[p]
                names[p] = faulty[net] if net in faulty else good_net(net)
        for out_pin, tree in graph.functions[base_name(lcell)].items():
            if out_pin in lnets and lnets[out_pin] not in faulty:
                name = faulty_name()
                lines.append(f"(define-fun {name} () Bool {smt(tree, names)})")
                faulty[lnets[out_pin]] = name

    # Observation: sequential and macro inputs, primary outputs
    for net, name in faulty.items():
        observed = net in graph.outputs or any(graph.cells[flat][3] != "logic" for flat, _ in graph.loads.get(net, []))
        if observed:
            differences.append(f"(not (= {good_net(net)} {name}))")
    if not differences:
        lines.append("(assert false)")
    else:
        lines.append(f"(assert (or {' '.join(differences)}))")
    lines.append("(check-sat)")
    return "\n".join(lines) + "\n", None


def prove(graph, pin_name, model, folder, timeout):
    """('proven' | 'sat' | 'unknown' | 'error', detail, seconds)."""
    start = time.time()
    if shutil.which("z3") is None:
        return "error", "z3 is not on PATH", 0.0
    try:
        text, problem = write_problem(graph, pin_name, model)
    except (KeyError, ValueError, NetlistError) as error:
        return "error", f"no problem written: {error!r}", time.time() - start
    if text is None:
        return "error", problem, time.time() - start
    path = os.path.join(folder, re.sub(r"[^\w.-]", "_", f"{pin_name}_{model}") + ".smt2")
    with open(path, "w") as handle:
        handle.write(text)
    try:
        run = subprocess.run(["z3", f"-T:{timeout}", path], capture_output=True, text=True, timeout=timeout + 30)
    except subprocess.TimeoutExpired:
        return "unknown", "z3 time-out", time.time() - start
    answer = run.stdout.strip().splitlines()[:1]
    answer = answer[0] if answer else run.stderr.strip()[:80]
    if answer == "unsat":
        return "proven", f"unsat, {text.count(chr(10))} lines", time.time() - start
    if answer == "sat":
        return "sat", "detectable with inputs and state free", time.time() - start
    return "unknown", answer, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Prove stuck-at or transition faults undetectable with z3.")
    parser.add_argument("--part", required=True)
    parser.add_argument("--top")
    parser.add_argument("--fault", nargs=2, action="append", required=True, metavar=("PIN", "MODEL"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    try:
        graph = Graph(Design(args.part, args.top, os.path.join(args.out, "liberty.json")))
    except NetlistError as error:
        print(f"FAIL netlist: {error}")
        return 1
    failed = 0
    for pin_name, model in args.fault:
        if model not in STUCK_VALUE:
            print(f"FAIL {pin_name} {model}: unknown model")
            failed += 1
            continue
        result, detail, seconds = prove(graph, pin_name, model, args.out, args.timeout)
        failed += result != "proven"
        print(f"{'PASS' if result == 'proven' else 'FAIL'} {pin_name} {model}: {result}, {detail}, {seconds:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
