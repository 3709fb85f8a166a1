import glob
import gzip
import os
import re

# NETLIST
TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|"""
                   r"""([A-Za-z_][\w$]*)|([()\[\]{}:;,.=#])""", re.S)

CONSTANT_NETS = ("1'b0", "1'b1")


class NetlistError(Exception):
    pass


def tokens(text):
    position, end = 0, len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"cannot read line {line}: {text[position:position + 60]!r}")
        position = match.end()
        escaped, constant, number, word, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped[1:])
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        elif word is not None:
            yield ("id", word)
        elif symbol is not None:
            yield ("sym", symbol)


def constant_bits(text):
    """Bits of a sized constant, most significant first."""
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            bits += "x" * per_digit if digit in "xz?" else bin(int(digit, 16))[2:].zfill(per_digit)
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return ["1'bx" if bit == "x" else f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}          # name: (direction, msb, lsb) or (direction, None, None)
        self.widths = {}         # vector name: (msb, lsb)
        self.instances = []      # (cell, instance, {pin: [bit nets]})
        self.assigns = []        # (left bits, right bits)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        found = []
        for name in self.port_order:
            if direction is None or self.ports[name][0] == direction:
                found += self.bits(name)
        return found


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None or (value is not None and token[1] != value):
            raise NetlistError(f"expected {value!r}, found {token[1]!r} at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value != "module":
                raise NetlistError(f"expected module, found {value!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "id" and value not in ("input", "output", "inout", "wire"):
                    module.port_order.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module, value)
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.append((left, right))
            elif kind == "id":
                self.instance(module, value)
            else:
                raise NetlistError(f"unexpected {value!r} in module {module.name}")

    def declaration(self, module, direction):
        msb = lsb = None
        if self.peek()[1] == "wire":
            self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
        while True:
            name = self.take()[1]
            if msb is not None:
                module.widths[name] = (msb, lsb)
            if direction != "wire":
                module.ports[name] = (direction, msb, lsb)
                if name not in module.port_order:
                    module.port_order.append(name)
            if self.take()[1] == ";":
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)
            if depth == 0:
                return

    def expression(self, module):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            return constant_bits(value)
        if kind == "num":
            return constant_bits(f"32'd{value}")
        if kind != "id":
            raise NetlistError(f"unexpected {value!r} in an expression of {module.name}")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return module.bits(value)


def read_modules(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return Parser(text).modules()


# LIBERTY
class CellModel:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}      # output pin: expression text
        self.kind = "comb"       # comb, ff, latch, gate (integrated clock gate)
        self.state = None        # (variable, complement)
        self.clocked_on = self.next_state = self.clear = self.preset = None
        self.both = "X"          # state when clear and preset are both active
        self.enable = self.data_in = None


def liberty_files(suffixes):
    """TT views of the kit's standard cells for the threshold flavours in suffixes (R, L, SL)."""
    folder = os.path.join(os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""),
                                                                           "platforms/asap7"), "lib/NLDM")
    flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    found = []
    for suffix in sorted(suffixes):
        for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            matches = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{family}_{flavour[suffix]}_TT_*.lib*")))
            if not matches:
                raise NetlistError(f"no {family} {flavour[suffix]} TT Liberty under {folder}")
            found.append(matches[0])
    return found


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths, wanted=None):
    models = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack, cell, pin, pin_attributes = [], None, None, {}
        with opener(path, "rt") as handle:
            for line in handle:
                group = GROUP.match(line)
                if group:
                    kind, argument = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = CellModel(argument) if wanted is None or argument in wanted else None
                        if cell is not None:
                            models[argument] = cell
                    elif cell is not None and kind == "pin" and len(stack) == 3:
                        pin, pin_attributes = argument, {}
                    elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                        cell.kind = kind
                        cell.state = tuple(part.strip() for part in argument.split(","))
                    elif cell is not None and kind == "statetable" and len(stack) == 3:
                        cell.kind = "gate"
                        cell.state = (argument.split(",")[-1].strip().strip('"'),)
                    if line.count("}") and line.rstrip().endswith("}"):
                        stack.pop()
                    continue
                if cell is not None and len(stack) == 3:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if stack[-1] == "pin":
                            pin_attributes[key] = value
                        elif stack[-1] in ("ff", "latch"):
                            if key == "clocked_on":
                                cell.clocked_on = value
                            elif key == "next_state":
                                cell.next_state = value
                            elif key == "clear":
                                cell.clear = value
                            elif key == "preset":
                                cell.preset = value
                            elif key == "clear_preset_var1":
                                cell.both = value
                            elif key == "enable":
                                cell.enable = value
                            elif key == "data_in":
                                cell.data_in = value
                for _ in range(line.count("}")):
                    if not stack:
                        break
                    if stack[-1] == "pin" and len(stack) == 3 and cell is not None:
                        direction = pin_attributes.get("direction")
                        if direction == "input":
                            cell.inputs.append(pin)
                            if "clock_gate_clock_pin" in pin_attributes:
                                cell.enable = pin
                            if "clock_gate_enable_pin" in pin_attributes or "clock_gate_test_pin" in pin_attributes:
                                cell.data_in = (cell.data_in or []) + [pin]
                        elif direction == "output":
                            cell.outputs.append(pin)
                            function = pin_attributes.get("function") or pin_attributes.get("state_function")
                            if function is not None:
                                cell.functions[pin] = function
                    stack.pop()
                if not stack:
                    cell = None
    return models


# BOOLEAN EXPRESSIONS
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def parse_function(text):
    """Liberty function as a tree: ("var", name), ("const", 0/1), ("not", a), ("and"/"or"/"xor", [a, b, ...])."""
    items = []
    for name, constant, symbol in EXPRESSION_TOKEN.findall(text):
        if name:
            items.append(("var", name))
        elif constant:
            items.append(("const", int(constant)))
        elif symbol.strip():
            items.append(("sym", symbol))
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else ("end", None)

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in (("sym", "+"), ("sym", "|")):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def conjunction():
        terms = [exclusive()]
        while peek() in (("sym", "*"), ("sym", "&")) or peek()[0] in ("var", "const") or peek() in (("sym", "("),
                                                                                                     ("sym", "!")):
            if peek()[0] == "sym" and peek()[1] in "*&":
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [unary()]
        while peek() == ("sym", "^"):
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def unary():
        if peek() == ("sym", "!"):
            take()
            return ("not", unary())
        kind, value = take()
        if kind == "sym" and value == "(":
            node = disjunction()
            if take() != ("sym", ")"):
                raise NetlistError(f"unbalanced function {text!r}")
        elif kind in ("var", "const"):
            node = (kind, value)
        else:
            raise NetlistError(f"cannot read function {text!r}")
        while peek() == ("sym", "'"):
            take()
            node = ("not", node)
        return node

    tree = disjunction()
    if peek()[0] != "end":
        raise NetlistError(f"cannot read function {text!r}")
    return tree


class CodeWriter:
    """Straight-line Python over (one, zero) pairs of integers, one bit a lane."""

    def __init__(self):
        self.lines = []
        self.count = 0

    def temp(self):
        self.count += 1
        return f"t{self.count}"

    def emit(self, tree, inputs):
        """inputs: {name: (one, zero)}. Returns the (one, zero) names of the tree."""
        kind = tree[0]
        if kind == "var":
            if tree[1] not in inputs:
                raise NetlistError(f"function uses unknown pin {tree[1]}")
            return inputs[tree[1]]
        if kind == "const":
            return ("ALL", "0") if tree[1] else ("0", "ALL")
        if kind == "not":
            one, zero = self.emit(tree[1], inputs)
            return zero, one
        parts = [self.emit(item, inputs) for item in tree[1]]
        one, zero = self.temp(), self.temp()
        if kind == "and":
            self.lines.append(f"{one} = {' & '.join(p[0] for p in parts)}; {zero} = {' | '.join(p[1] for p in parts)}")
        elif kind == "or":
            self.lines.append(f"{one} = {' | '.join(p[0] for p in parts)}; {zero} = {' & '.join(p[1] for p in parts)}")
        else:
            a_one, a_zero = parts[0]
            for b_one, b_zero in parts[1:]:
                next_one, next_zero = self.temp(), self.temp()
                self.lines.append(f"{next_one} = ({a_one} & {b_zero}) | ({a_zero} & {b_one}); "
                                  f"{next_zero} = ({a_one} & {b_one}) | ({a_zero} & {b_zero})")
                a_one, a_zero = next_one, next_zero
            self.lines.append(f"{one} = {a_one}; {zero} = {a_zero}")
        return one, zero


# FLAT DESIGN
class Cell:
    __slots__ = ("name", "type", "model", "pins", "index")

    def __init__(self, name, cell_type, model, pins, index):
        self.name, self.type, self.model, self.pins, self.index = name, cell_type, model, pins, index


PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BLOCK = re.compile(r"^(fakeram\w*|pfd_part)$")          # macros and the partition, kept as black boxes


class Design:
    """One module as cells on numbered nets. Instances of other modules or macros are kept as blocks."""

    def __init__(self, module, models):
        self.module = module
        self.net_index = {}
        self.net_names = []
        parent = {}

        def find(name):
            root = name
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(name, name) != root:
                parent[name], name = root, parent[name]
            return root

        port_bits = set(module.port_bits())

        def rank(name):
            return 0 if name.startswith("1'b") else 1 if name in port_bits else 2

        for left, right in module.assigns:
            for a, b in zip(left, right):
                a, b = find(a), find(b)
                if a != b:
                    if rank(b) < rank(a):
                        parent[a] = b
                    else:
                        parent[b] = a
        self.alias = find
        for constant in CONSTANT_NETS + ("1'bx",):
            self.net(constant)
        self.cells, self.blocks = [], []
        unknown = set()
        for cell_type, name, pins in module.instances:
            if PHYSICAL.match(cell_type):
                continue
            model = models.get(cell_type)
            if model is None:
                if not BLOCK.match(cell_type):
                    unknown.add(cell_type)
                self.blocks.append((cell_type, name, {pin: [self.net(find(bit)) for bit in bits]
                                                      for pin, bits in pins.items()}))
                continue
            connected = {}
            for pin, bits in pins.items():
                if len(bits) > 1 or pin not in model.inputs + model.outputs:
                    raise NetlistError(f"{name} ({cell_type}) has no single-bit pin {pin}")
                if bits:
                    connected[pin] = self.net(find(bits[0]))
            if model.kind != "comb" or model.outputs:
                self.cells.append(Cell(name, cell_type, model, connected, len(self.cells)))
        if unknown:
            raise NetlistError(f"unknown cells: {', '.join(sorted(unknown))}")
        self.drivers = {}
        self.loads = {}
        for cell in self.cells:
            for pin, net in cell.pins.items():
                if pin in cell.model.outputs:
                    self.drivers[net] = (cell, pin)
                else:
                    self.loads.setdefault(net, []).append((cell, pin))
        self.by_name = {cell.name: cell for cell in self.cells}

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return index

    def port_net(self, bit):
        return self.net_index.get(self.alias(bit))


def load_design(path, top, extra_cells=()):
    """The module top of a netlist, with the kit's TT Liberty of every flavour it uses."""
    modules = read_modules(path)
    if top not in modules:
        raise NetlistError(f"no module {top} in {path}")
    module = modules[top]
    types = {cell for cell, _, _ in module.instances} | set(extra_cells)
    suffixes = {match.group(1) for match in (re.search(r"_ASAP7_75t_(R|L|SL)$", t) for t in types) if match}
    models = read_liberty(liberty_files(suffixes), types)
    return Design(module, models)


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(item, values) for item in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) & 1


def inverts(cell, pin):
    """Whether output pin of a buffer, inverter, scan flop or latch gives the inverse of the data it passes
    (for a scan flop, the value taken from SI)."""
    model = cell.model
    function = model.functions.get(pin, "").strip()
    if model.kind in ("ff", "latch") and model.state:
        data = "SI" if model.kind == "ff" else (model.data_in or "")
        text = model.next_state if model.kind == "ff" else model.data_in
        values = {name: 0 for name in model.inputs}
        values["SE"] = 1
        stored = []
        for value in (0, 1):
            values[data] = value
            stored.append(evaluate(parse_function(text), values))
        if data in model.inputs and stored[0] != stored[1]:
            if function == model.state[0]:
                return stored[0] == 1
            if len(model.state) > 1 and function == model.state[1]:
                return stored[0] == 0
    elif model.kind == "comb" and len(model.inputs) == 1:
        tree = parse_function(function)
        low, high = (evaluate(tree, {model.inputs[0]: value}) for value in (0, 1))
        if low != high:
            return low == 1
    raise NetlistError(f"{cell.name} ({cell.type}) is neither a buffer, an inverter nor a scan stage")


def scan_path(design, name):
    """The scan path from a scan_in port to the SI pin of flop name: (port, stages, cells), where stages
    lists the flops before it and then the flop itself, nearest the port first, each as (flop, parity of its
    stored state against the port), and cells every cell on the path. Lockup latches pass data in the same
    cycle and are no stage."""
    ports = {design.port_net(bit): bit for bit in design.module.port_bits("input") if bit.startswith("scan_in[")}
    cell = design.by_name.get(name)
    if cell is None or "SI" not in cell.pins:
        raise NetlistError(f"{name} is no scan flop of the netlist")
    trail, cells, segments = [cell], [cell.name], []
    net, odd, steps = cell.pins["SI"], False, 0
    while net not in ports:
        driver = design.drivers.get(net)
        if driver is None:
            raise NetlistError(f"the scan path of {name} ends at net {design.net_names[net]}")
        source, pin = driver
        cells.append(source.name)
        odd ^= inverts(source, pin)
        steps += 1
        if steps > 100000:
            raise NetlistError(f"the scan path of {name} loops")
        if source.model.kind == "ff":
            if "SI" not in source.pins:
                raise NetlistError(f"the scan path of {name} passes {source.name} without SI")
            segments.append(odd)
            trail.append(source)
            net, odd = source.pins["SI"], False
        elif source.model.kind == "latch":
            if source.model.data_in not in source.pins:
                raise NetlistError(f"cannot follow the scan path of {name} through {source.name}")
            net = source.pins[source.model.data_in]
        elif source.model.kind == "comb":
            net = source.pins[source.model.inputs[0]]
        else:
            raise NetlistError(f"the scan path of {name} passes {source.name} ({source.type})")
    segments.append(odd)

    # segments[k] is the inversion between trail[k + 1] (the port for the last) and trail[k]
    stages, parity = [], False
    for index in range(len(trail) - 1, -1, -1):
        parity ^= segments[index]
        stages.append((trail[index].name, int(parity)))
    return ports[net], stages, cells


# SIMULATION
class Simulator:
    """Three-valued, bit-parallel simulation of a set of cells. Lane 0 is the fault-free circuit, lane k the
    circuit with fault k. Nets not driven by the set are sources, set from outside; every other source is X."""

    def __init__(self, design, cells, faults, lanes=None, delays=()):
        self.design = design
        self.cells = sorted(cells, key=lambda cell: cell.index)
        self.faults = list(faults)                 # (cell name, pin, value)
        self.delays = list(delays)                 # (cell name, pin, "str" or "stf"), lanes after the faults
        self.lanes = lanes or len(self.faults) + len(self.delays) + 1
        self.all = (1 << self.lanes) - 1
        count = len(design.net_names)
        self.one = [0] * count
        self.zero = [0] * count
        self.one[design.net_index["1'b1"]] = self.all
        self.zero[design.net_index["1'b0"]] = self.all
        members = {cell.name for cell in self.cells}
        self.driven = set()
        for cell in self.cells:
            for pin, net in cell.pins.items():
                if pin in cell.model.outputs:
                    self.driven.add(net)
        forced = {}
        for lane, (name, pin, value) in enumerate(self.faults, start=1):
            if name not in members:
                raise NetlistError(f"fault on {name}/{pin} outside the simulated cells")
            entry = forced.setdefault((name, pin), [0, 0])
            entry[value] |= 1 << lane
        self.forced = forced
        delayed = {}
        for lane, (name, pin, model) in enumerate(self.delays, start=len(self.faults) + 1):
            if name not in members:
                raise NetlistError(f"fault on {name}/{pin} outside the simulated cells")
            if model not in ("str", "stf"):
                raise NetlistError(f"delay fault model {model} on {name}/{pin}")
            entry = delayed.setdefault((name, pin), [0, 0, None])
            entry[model == "stf"] |= 1 << lane
        self.delayed = delayed
        self.delay_slots = []
        self.sequential = [cell for cell in self.cells if cell.model.kind in ("ff", "latch", "gate")]
        self.compile()

    def delay_value(self, writer, cell, pin, one, zero, constants):
        """A delayed pin shows the AND (slow to rise) or OR (slow to fall) of its value in this cycle and in
        the last one. Six constants per pin hold the two lane masks, the last cycle's value and the value seen
        in this one."""
        entry = self.delayed.get((cell.name, pin))
        if entry is None:
            return one, zero
        rise, fall, slot = entry
        if slot is None:
            slot = entry[2] = len(constants)
            constants += [rise, fall, 0, 0, 0, 0]
            self.delay_slots.append(slot)
        mr, mf = f"K[{slot}]", f"K[{slot + 1}]"
        p1, p0 = f"K[{slot + 2}]", f"K[{slot + 3}]"
        a, b = writer.temp(), writer.temp()
        writer.lines.append(f"K[{slot + 4}] = {one}; K[{slot + 5}] = {zero}")
        writer.lines.append(f"{a} = ({one} & ~({mr} & ~{p1})) | ({mf} & {p1}); "
                            f"{b} = ({zero} & ~({mf} & ~{p0})) | ({mr} & {p0})")
        return a, b

    def pin_value(self, writer, cell, pin, constants):
        net = cell.pins.get(pin)
        if net is None:
            return ("0", "0")
        one, zero = f"O[{net}]", f"Z[{net}]"
        if self.delayed:
            one, zero = self.delay_value(writer, cell, pin, one, zero, constants)
        mask = self.forced.get((cell.name, pin))
        if mask is None:
            return one, zero
        stuck0, stuck1 = mask
        constants.append(stuck0)
        m0 = f"K[{len(constants) - 1}]"
        constants.append(stuck1)
        m1 = f"K[{len(constants) - 1}]"
        a, b = writer.temp(), writer.temp()
        writer.lines.append(f"{a} = ({one} & ~{m0}) | {m1}; {b} = ({zero} & ~{m1}) | {m0}")
        return a, b

    def store(self, writer, cell, pin, value, constants):
        net = cell.pins.get(pin)
        if net is None:
            return
        one, zero = value
        if self.delayed and (cell.name, pin) in self.delayed:
            a, b = writer.temp(), writer.temp()
            writer.lines.append(f"{a} = {one}; {b} = {zero}")
            one, zero = self.delay_value(writer, cell, pin, a, b, constants)
        mask = self.forced.get((cell.name, pin))
        if mask is not None:
            stuck0, stuck1 = mask
            constants.append(stuck0)
            m0 = f"K[{len(constants) - 1}]"
            constants.append(stuck1)
            m1 = f"K[{len(constants) - 1}]"
            one, zero = f"(({one}) & ~{m0}) | {m1}", f"(({zero}) & ~{m1}) | {m0}"
        writer.lines.append(f"O[{net}] = {one}; Z[{net}] = {zero}")

    def order(self):
        """Cells in evaluation order: sequential cells first (their outputs come from state), then the
        combinational cells with every input settled."""
        combinational = [cell for cell in self.cells if cell.model.kind == "comb"]
        driver = {}
        for cell in combinational:
            for pin in cell.model.outputs:
                if pin in cell.pins:
                    driver[cell.pins[pin]] = cell
        done, order, active = set(), [], set()
        for start in combinational:
            if start.name in done:
                continue
            stack = [(start, False)]
            while stack:
                cell, expanded = stack.pop()
                if expanded:
                    active.discard(cell.name)
                    if cell.name not in done:
                        done.add(cell.name)
                        order.append(cell)
                    continue
                if cell.name in done:
                    continue
                if cell.name in active:
                    raise NetlistError(f"combinational loop through {cell.name}")
                active.add(cell.name)
                stack.append((cell, True))
                for pin in cell.model.inputs:
                    source = driver.get(cell.pins.get(pin))
                    if source is not None and source.name not in done:
                        if source.name in active:
                            raise NetlistError(f"combinational loop through {source.name}")
                        stack.append((source, False))
        return order

    def compile(self):
        writer = CodeWriter()
        constants = []
        # gates, latches and flops drive their outputs from state
        for cell in self.sequential:
            state = {cell.model.state[0]: (f"S1[{cell.index}]", f"S0[{cell.index}]")}
            if len(cell.model.state) > 1:
                state[cell.model.state[1]] = (f"S0[{cell.index}]", f"S1[{cell.index}]")
            inputs = dict(state)
            for pin in cell.model.inputs:
                inputs[pin] = self.pin_value(writer, cell, pin, constants)
            for pin in cell.model.outputs:
                if pin not in cell.pins:
                    continue
                if cell.model.kind == "gate":
                    clock = inputs[cell.model.enable]
                    one, zero = writer.temp(), writer.temp()
                    writer.lines.append(f"{one} = {clock[0]} & S1[{cell.index}]; "
                                        f"{zero} = {clock[1]} | S0[{cell.index}]")
                    self.store(writer, cell, pin, (one, zero), constants)
                else:
                    function = parse_function(cell.model.functions[pin])
                    self.store(writer, cell, pin, writer.emit(function, inputs), constants)
        for cell in self.order():
            inputs = {pin: self.pin_value(writer, cell, pin, constants) for pin in cell.model.inputs}
            for pin in cell.model.outputs:
                if pin in cell.pins:
                    if pin not in cell.model.functions:
                        raise NetlistError(f"{cell.type} has no function for {pin}")
                    self.store(writer, cell, pin, writer.emit(parse_function(cell.model.functions[pin]), inputs),
                               constants)
        source = "def settle(O, Z, S1, S0, K, ALL):\n" + "".join(f"    {line}\n" for line in writer.lines or ["pass"])
        namespace = {}
        exec(compile(source, "<settle>", "exec"), namespace)
        self.settle_code = namespace["settle"]
        self.constants = constants
        # next state, clock and asynchronous terms of every sequential cell
        self.updates = []
        for cell in self.sequential:
            writer = CodeWriter()
            inputs = {}
            for pin in cell.model.inputs:
                inputs[pin] = self.pin_value(writer, cell, pin, constants)
            state = {cell.model.state[0]: ("S1", "S0")} if cell.model.state else {}
            if cell.model.state and len(cell.model.state) > 1:
                state[cell.model.state[1]] = ("S0", "S1")
            inputs.update(state)
            names = {}
            if cell.model.kind == "ff":
                names["clock"] = writer.emit(parse_function(cell.model.clocked_on), inputs)
                names["next"] = writer.emit(parse_function(cell.model.next_state), inputs)
                for key in ("clear", "preset"):
                    text = getattr(cell.model, key)
                    names[key] = writer.emit(parse_function(text), inputs) if text else ("0", "ALL")
            elif cell.model.kind == "latch":
                names["clock"] = writer.emit(parse_function(cell.model.enable), inputs)
                names["next"] = writer.emit(parse_function(cell.model.data_in), inputs)
                names["clear"] = names["preset"] = ("0", "ALL")
            else:
                clock = inputs[cell.model.enable]
                names["clock"] = (clock[1], clock[0])
                names["next"] = writer.emit(("or", [("var", pin) for pin in cell.model.data_in]), inputs)
                names["clear"] = names["preset"] = ("0", "ALL")
            result = ", ".join(f"{names[key][0]}, {names[key][1]}" for key in ("clock", "next", "clear", "preset"))
            body = "".join(f"    {line}\n" for line in writer.lines)
            source = f"def update(O, Z, S1, S0, K, ALL):\n{body}    return ({result})\n"
            namespace = {}
            exec(compile(source, f"<{cell.name}>", "exec"), namespace)
            self.updates.append((cell, namespace["update"]))

    def reset_state(self):
        self.S1 = [0] * len(self.design.cells)
        self.S0 = [0] * len(self.design.cells)
        self.last_clock = {}
        self.data_one = {}
        self.data_zero = {}

    def next_cycle(self):
        """Close a clock cycle for the delay faults: the value each delayed pin saw in this cycle becomes its
        last value. Call it after the settle with the clock low and before the edge. Returns whether any
        last value changed."""
        K = self.constants
        changed = False
        for slot in self.delay_slots:
            if K[slot + 2] != K[slot + 4] or K[slot + 3] != K[slot + 5]:
                K[slot + 2], K[slot + 3] = K[slot + 4], K[slot + 5]
                changed = True
        return changed

    def set(self, net, value):
        """value 0, 1 or None (X) on a source net, in every lane."""
        if net in self.driven:
            raise NetlistError(f"{self.design.net_names[net]} is driven inside the simulated cells")
        self.one[net] = self.all if value == 1 else 0
        self.zero[net] = self.all if value == 0 else 0

    def set_lanes(self, net, one, zero):
        """Lane masks of known 1 and known 0 on a source net."""
        if net in self.driven:
            raise NetlistError(f"{self.design.net_names[net]} is driven inside the simulated cells")
        self.one[net], self.zero[net] = one & self.all, zero & self.all

    def step(self, passes=12):
        """Settle the circuit after a change of sources: flops take the next state they saw before the
        change when their clock term rises, latches and gates follow while enabled, and the asynchronous
        terms override both."""
        every = self.all
        S1, S0, O, Z, K = self.S1, self.S0, self.one, self.zero, self.constants
        for _ in range(passes):
            self.settle_code(O, Z, S1, S0, K, every)
            changed = False
            for cell, update in self.updates:
                index = cell.index
                s1, s0 = S1[index], S0[index]
                clock1, clock0, next1, next0, clear1, clear0, preset1, preset0 = update(O, Z, s1, s0, K, every)
                kind = cell.model.kind
                if kind == "ff":
                    old1, old0 = self.last_clock.get(index, (0, 0))
                    held1, held0 = self.data_one.get(index, next1), self.data_zero.get(index, next0)
                    sure = old0 & clock1
                    maybe = ~old1 & ~clock0 & every & ~sure
                    n1 = (s1 & ~sure & ~maybe) | (held1 & sure) | (s1 & held1 & maybe)
                    n0 = (s0 & ~sure & ~maybe) | (held0 & sure) | (s0 & held0 & maybe)
                    self.last_clock[index] = (clock1, clock0)
                    self.data_one[index], self.data_zero[index] = next1, next0
                else:
                    sure, maybe = clock1, ~clock1 & ~clock0 & every
                    n1 = (s1 & ~sure & ~maybe) | (next1 & sure) | (s1 & next1 & maybe)
                    n0 = (s0 & ~sure & ~maybe) | (next0 & sure) | (s0 & next0 & maybe)
                if kind == "ff":
                    both_value = {"L": 0, "H": 1}.get(cell.model.both)
                    only_clear = clear1 & preset0
                    only_preset = preset1 & clear0
                    both = clear1 & preset1
                    quiet = clear0 & preset0
                    unsure = every & ~(only_clear | only_preset | both | quiet)
                    b1 = both if both_value == 1 else 0
                    b0 = both if both_value == 0 else 0
                    # with a term unknown, the state stays known only where neither term could force the other value
                    u1 = n1 & unsure & clear0
                    u0 = n0 & unsure & preset0
                    n1 = (n1 & quiet) | only_preset | b1 | u1
                    n0 = (n0 & quiet) | only_clear | b0 | u0
                if n1 != s1 or n0 != s0:
                    S1[index], S0[index] = n1, n0
                    changed = True
            if not changed:
                return
        raise NetlistError("the circuit does not settle")

    def value(self, net, lane=0):
        if (self.one[net] >> lane) & 1:
            return 1
        if (self.zero[net] >> lane) & 1:
            return 0
        return None


def fault_list(cells):
    """Stuck-at faults on every signal pin of every cell, as (cell, pin, value)."""
    faults = []
    for cell in cells:
        for pin in cell.model.inputs + cell.model.outputs:
            if pin in cell.pins:
                faults += [(cell.name, pin, 0), (cell.name, pin, 1)]
    return faults


def lane_bits(mask):
    lane = 0
    while mask:
        if mask & 1:
            yield lane
        mask >>= 1
        lane += 1


# STIL
STIL_TOKEN = re.compile(r"""\s+|//[^\n]*|Ann\s*\{\*.*?\*\}|("[^"]*")|('[^']*')|([\w.\[\]#%\\]+)|"""
                        r"""([{}();=:/+@-])""", re.S)


class StilError(Exception):
    pass


def stil_tokens(text):
    found, position = [], 0
    while position < len(text):
        match = STIL_TOKEN.match(text, position)
        if match is None:
            raise StilError(f"cannot read STIL at {text[position:position + 40]!r}")
        position = match.end()
        quoted, timed, word, symbol = match.groups()
        if quoted is not None:
            found.append(("name", quoted[1:-1]))
        elif timed is not None:
            found.append(("expr", timed[1:-1]))
        elif word is not None:
            found.append(("word", word))
        elif symbol is not None:
            found.append(("sym", symbol))
    return found


def stil_blocks(items, position=0):
    """Statements as (head tokens, body or None) until the closing brace."""
    statements, head = [], []
    while position < len(items):
        kind, value = items[position]
        position += 1
        if (kind, value) == ("sym", "{"):
            body, position = stil_blocks(items, position)
            statements.append((head, body))
            head = []
        elif (kind, value) == ("sym", "}"):
            if head:
                raise StilError(f"statement without ';' before '}}': {head}")
            return statements, position
        elif (kind, value) == ("sym", ";"):
            statements.append((head, None))
            head = []
        else:
            head.append((kind, value))
    if head:
        raise StilError(f"statement without ';' at the end: {head}")
    return statements, position


def stil_time(text):
    match = re.fullmatch(r"\s*([\d.]+)\s*(ns|ps)\s*", text)
    if match is None:
        raise StilError(f"time {text!r} is not in ns or ps")
    return float(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)


class StilPatterns:
    """The subset of STIL written by the test-set scripts: signals, groups, waveform tables and a pattern of
    W, V and Loop statements. Every vector becomes (table, {signal: character})."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        statements, _ = stil_blocks(stil_tokens(text))
        self.signals, self.groups, self.tables, self.vectors = {}, {}, {}, []
        self.pattern = None
        for head, body in statements:
            keyword = head[0][1] if head else ""
            if keyword in ("STIL", "Header", "PatternBurst", "PatternExec", "ScanStructures", "Procedures"):
                continue
            if keyword == "Signals":
                for signal_head, _ in body:
                    self.signals[signal_head[0][1]] = signal_head[1][1]
            elif keyword == "SignalGroups":
                for group_head, _ in body:
                    members = "".join(value for _, value in group_head[2:])
                    self.groups[group_head[0][1]] = [name.strip().strip('"') for name in members.split("+")]
            elif keyword == "Timing":
                for table_head, table_body in body:
                    self.table(table_head[1][1], table_body)
            elif keyword == "Pattern":
                self.pattern = head[1][1]
                self.run(body, {}, [None])
            else:
                raise StilError(f"unknown STIL block {keyword!r}")

    def members(self, name):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise StilError(f"unknown signal or group {name!r}")

    def table(self, name, body):
        table = {"period": None, "waves": {}}
        for head, inner in body:
            if head[0][1] == "Period":
                table["period"] = stil_time(head[1][1])
            elif head[0][1] == "Waveforms":
                for signal_head, characters in inner:
                    for signal in self.members(signal_head[0][1]):
                        for char_head, events in characters:
                            letters = char_head[0][1]
                            for offset, letter in enumerate(letters):
                                timeline = []
                                for event_head, _ in events:
                                    choices = [value for kind, value in event_head[1:] if value != "/"]
                                    event = choices[offset] if len(choices) == len(letters) else choices[0]
                                    timeline.append((stil_time(event_head[0][1]), event))
                                table["waves"].setdefault(signal, {})[letter] = timeline
            else:
                raise StilError(f"unknown statement {head[0][1]!r} in table {name}")
        if table["period"] is None:
            raise StilError(f"table {name} has no period")
        self.tables[name] = table

    def run(self, body, state, table):
        for head, inner in body:
            words = [value for _, value in head]
            if words and len(words) >= 2 and words[1] == ":":
                words = words[2:]
            if not words:
                raise StilError("empty statement in the pattern")
            if words[0] == "W":
                if words[1] not in self.tables:
                    raise StilError(f"unknown table {words[1]}")
                table[0] = words[1]
            elif words[0] == "V":
                if table[0] is None:
                    raise StilError("vector before any W statement")
                for assignment, _ in inner or []:
                    if len(assignment) != 3 or assignment[1][1] != "=":
                        raise StilError(f"cannot read assignment {assignment}")
                    names = self.members(assignment[0][1])
                    values = re.sub(r"\s", "", assignment[2][1])
                    if len(values) != len(names):
                        raise StilError(f"{assignment[0][1]} takes {len(names)} characters, given {len(values)}")
                    for name, value in zip(names, values):
                        state[name] = value
                self.vectors.append((table[0], dict(state)))
            elif words[0] == "Loop":
                for _ in range(int(words[1])):
                    self.run(inner, state, table)
            else:
                raise StilError(f"unknown pattern statement {words[0]!r}")

    def events(self, table, values):
        """(time, signal, event) of one vector, in time order."""
        found = []
        waves = self.tables[table]["waves"]
        for signal, letter in values.items():
            timeline = waves.get(signal, {}).get(letter)
            if timeline is None:
                raise StilError(f"table {table} has no waveform {letter!r} for {signal}")
            for time, event in timeline:
                found.append((time, signal, event))
        return sorted(found, key=lambda item: item[0])


def stil_header(title, ports):
    """Signals and groups of a pattern file. ports: [(name, direction, width)] in port order."""
    bits = []
    for name, direction, width in ports:
        for index in range(width):
            bits.append((f"{name}[{index}]" if width > 1 else name, direction))
    clocks = ("clk", "ring_clk", "tck")
    inputs = [name for name, direction in bits if direction == "input" and name not in clocks
              and not name.startswith("scan_in[")]
    outputs = [name for name, direction in bits if direction == "output" and not name.startswith("scan_out[")]
    lines = ["STIL 1.0;", f'Header {{ Title "{title}"; }}', "Signals {"]
    lines += [f'  "{name}" {"In" if direction == "input" else "Out"};' for name, direction in bits]
    lines += ["}", "SignalGroups {"]
    lines.append("  \"_pi\" = '" + " + ".join(f'"{name}"' for name in inputs) + "';")
    lines.append("  \"_po\" = '" + " + ".join(f'"{name}"' for name in outputs) + "';")
    lines.append("}")
    return lines, bits, inputs, outputs


def stil_bench(patterns, ports, top, path, probes=None, trace=None):
    """A Verilog testbench that applies the vectors of a STIL file to top and compares every strobe. Input
    waveforms must be levels at 0 (D/U) or one pulse (P), outputs one strobe each. With probes (Verilog
    references below dut), each vector writes one line of their levels to trace, 1 ps before clk rises."""
    inputs = [name for name, direction in patterns.signals.items() if direction == "In"]
    outputs = [name for name, direction in patterns.signals.items() if direction == "Out"]
    tables = sorted({table for table, _ in patterns.vectors})
    if len(tables) != 1:
        raise StilError(f"the testbench takes one waveform table, the pattern uses {len(tables)}")
    table = patterns.tables[tables[0]]
    period = table["period"]
    pulses, strobes = {}, {}
    for signal in inputs:
        for letter, timeline in table["waves"].get(signal, {}).items():
            events = [event for _, event in timeline]
            if letter == "P":
                if events != ["D", "U", "D"] or timeline[0][0] != 0:
                    raise StilError(f"pulse of {signal} is not D, U, D from 0")
                pulses[signal] = (timeline[1][0], timeline[2][0])
            elif len(timeline) != 1 or timeline[0][0] != 0 or events[0] not in "DU":
                raise StilError(f"waveform {letter} of {signal} is not a level from 0")
    for signal in outputs:
        for letter, timeline in table["waves"].get(signal, {}).items():
            times = {time for time, event in timeline if event in "LH"}
            if len(times) > 1:
                raise StilError(f"{signal} has more than one strobe")
            if times:
                strobes[signal] = times.pop()
    varying = [signal for signal in inputs
               if len({values.get(signal) for _, values in patterns.vectors}) > 1 or signal in pulses]
    watched = [signal for signal in outputs
               if any(values.get(signal) in ("L", "H") for _, values in patterns.vectors)]
    code = {"0": "00", "1": "01", "P": "10"}
    folder = os.path.dirname(os.path.abspath(path))
    with open(os.path.join(folder, "drive.mem"), "w") as handle:
        for _, values in patterns.vectors:
            handle.write("".join(code[values[signal]] for signal in varying) + "\n")
    with open(os.path.join(folder, "expect.mem"), "w") as handle:
        for _, values in patterns.vectors:
            handle.write("".join({"L": "00", "H": "01"}.get(values.get(signal, "X"), "10")
                                 for signal in watched) + "\n")

    def reference(signal):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", signal)
        return f"{match.group(1)}[{match.group(2)}]" if match else signal

    first = patterns.vectors[0][1]
    declarations, connections = [], []
    for name, (direction, width) in ports.items():
        bus = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {'reg' if direction == 'input' else 'wire'} {bus}{name};")
        connections.append(f".{name}({name})")
    lines = ["`timescale 1ps/1fs", "module stil_tb;"] + declarations
    count, drive_bits, expect_bits = len(patterns.vectors), 2 * len(varying), 2 * len(watched)
    lines += [f"  reg [{max(drive_bits, 2) - 1}:0] stimulus [0:{count - 1}];",
              f"  reg [{max(expect_bits, 2) - 1}:0] response [0:{count - 1}];",
              "  integer vector;", "  integer errors;", "  integer strobed;",
              f"  {top} dut ({', '.join(connections)});", "", "  initial begin",
              f'    $readmemb("{folder}/drive.mem", stimulus);', f'    $readmemb("{folder}/expect.mem", response);',
              "    errors = 0;", "    strobed = 0;"]
    for signal in inputs:
        if signal not in varying:
            lines.append(f"    {reference(signal)} = 1'b{1 if first.get(signal) == '1' else 0};")
    lines.append(f"    for (vector = 0; vector < {count}; vector = vector + 1) begin")
    for index, signal in enumerate(varying):
        bit = drive_bits - 1 - 2 * index
        lines.append(f"      {reference(signal)} = stimulus[vector][{bit - 1}];")
    lines.append("      fork")
    for index, signal in enumerate(varying):
        if signal in pulses:
            bit = drive_bits - 1 - 2 * index
            rise, fall = pulses[signal]
            lines.append(f"        if (stimulus[vector][{bit}]) begin #{rise:g} {reference(signal)} = 1'b1; "
                         f"#{fall - rise:g} {reference(signal)} = 1'b0; end")
    for index, signal in enumerate(watched):
        bit = expect_bits - 1 - 2 * index
        lines.append(f"        if (!response[vector][{bit}]) begin #{strobes[signal]:g} strobed = strobed + 1; "
                     f"if ({reference(signal)} !== response[vector][{bit - 1}]) begin errors = errors + 1; "
                     f'$display("MISMATCH vector %0d {signal} reads %b, wanted %b", vector, {reference(signal)}, '
                     f"response[vector][{bit - 1}]); end end")
    lines += [f"        #{period:g};", "      join", "    end",
              '    $display("VECTORS %0d STROBES %0d MISMATCHES %0d", vector, strobed, errors);']
    if probes:
        if "clk" not in pulses:
            raise StilError("a trace needs a pulse on clk")
        lines.insert(2, "  integer trace_file;")
        lines += ["    $fclose(trace_file);", "    $finish;", "  end", "", "  // PROBE TRACE", "  initial begin",
                  f'    trace_file = $fopen("{os.path.abspath(trace)}", "w");',
                  f"    #{pulses['clk'][0] - 1:g};", "    forever begin"]
        for start in range(0, len(probes), 64):
            group = probes[start:start + 64]
            references = ", ".join(f"dut.{probe}" for probe in group)
            lines.append(f'      $fwrite(trace_file, "{"%b" * len(group)}", {references});')
        lines += ['      $fwrite(trace_file, "\\n");', f"      #{period:g};", "    end", "  end", "endmodule"]
    else:
        lines += ["    $finish;", "  end", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return "stil_tb"


def simulate_stil(patterns, ports, netlists, out, timeout, probes=None):
    """Apply a STIL file to pfd_top with Icarus. Returns (vectors applied, strobes made, mismatch lines, problem).
    With probes, their levels go to out/trace.txt, one line a vector."""
    from gatesim import simulate
    os.makedirs(out, exist_ok=True)
    bench = os.path.join(out, "stil_tb.v")
    top = stil_bench(patterns, ports, "pfd_top", bench, probes, os.path.join(out, "trace.txt"))
    log, problem = simulate(bench, top, netlists, out, timeout)
    if problem:
        return None, None, [], problem
    with open(log) as handle:
        text = handle.read()
    match = re.search(r"^VECTORS (\d+) STROBES (\d+) MISMATCHES (\d+)", text, re.M)
    if match is None:
        return None, None, [], f"did not finish, see {log}"
    return int(match.group(1)), int(match.group(2)), re.findall(r"^MISMATCH (.*)$", text, re.M), None
