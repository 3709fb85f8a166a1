import glob
import gzip
import json
import os
import re

PARTITION = "pfd_part"
SEQUENTIAL = ("SDFH", "DFFASRHQN", "DLL", "ICG")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
MACRO = re.compile(r"fakeram\d*_\d+x\d+$")


class NetlistError(Exception):
    pass


# LIBERTY
def platform_dir():
    return os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")


def _lib_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty(cache=None):
    """{base cell name: {"pins": {pin: direction}, "functions": {pin: expression}}} from the RVT TT libraries."""
    if cache and os.path.isfile(cache):
        with open(cache) as handle:
            return json.load(handle)
    libs = sorted(glob.glob(os.path.join(platform_dir(), "lib/NLDM/asap7sc7p5t_*_RVT_TT_*.lib*")))
    libs = [path for path in libs if "DFFHQN" not in path]
    if len(libs) < 5:
        raise NetlistError(f"no ASAP7 RVT TT Liberty files under {platform_dir()}/lib/NLDM")
    cells = {}
    cell_head = re.compile(r"^\s*cell\s*\(\s*\"?(\w+?)_ASAP7_75t_R\"?\s*\)", re.M)
    for path in libs:
        text = _lib_text(path)
        heads = list(cell_head.finditer(text))
        for number, head in enumerate(heads):
            body = text[head.end():heads[number + 1].start() if number + 1 < len(heads) else len(text)]
            pins, functions = {}, {}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
                chunk = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                if direction is None or direction.group(1) == "internal":
                    continue
                pins[pin.group(1)] = direction.group(1)
                function = re.match(r"\s*direction\s*:\s*\w+\s*;\s*function\s*:\s*\"([^\"]*)\"", chunk)
                if function is None:
                    function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", chunk.split("}")[0], re.M)
                if function:
                    functions[pin.group(1)] = function.group(1)
            cells[head.group(1)] = {"pins": pins, "functions": functions}
    if cache:
        with open(cache, "w") as handle:
            json.dump(cells, handle)
    return cells


def base_name(cell):
    match = re.fullmatch(r"(\w+?)_ASAP7_75t_(R|L|SL)", cell)
    return match.group(1) if match else None


def is_physical(cell):
    return cell.startswith(PHYSICAL)


# VERILOG
TOKEN = re.compile(r"\s*(?:(//[^\n]*)|(/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(.))",
                   re.S)


def tokens(text):
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if match is None:
            break
        position = match.end()
        if match.group(1) or match.group(2):
            continue
        if match.group(3):
            yield match.group(3)[1:]
        elif match.group(4):
            yield match.group(4)
        elif match.group(5):
            yield "'" + match.group(5)
        elif match.group(6):
            yield match.group(6)
        elif match.group(7) and not match.group(7).isspace():
            yield match.group(7)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}          # name: (direction, msb, lsb) or (direction, None, None)
        self.buses = {}          # wire name: (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bit, ...]})
        self.assigns = []        # (target bit, source bit)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def _bits(module, stream, token):
    """Bits of one connection expression, most significant first."""
    if token == "{":
        bits = []
        while True:
            token = next(stream)
            if token == "}":
                return bits, next(stream)
            if token == ",":
                continue
            more, token = _bits(module, stream, token)
            bits += more
            if token == "}":
                return bits, next(stream)
    if token.startswith("'"):
        match = re.fullmatch(r"'(\d+)'([bB])([01_]+)", token)
        if match is None:
            raise NetlistError(f"unsupported constant {token[1:]}")
        digits = match.group(3).replace("_", "").zfill(int(match.group(1)))
        return [f"1'b{digit}" for digit in digits[-int(match.group(1)):]], next(stream)
    name = token
    token = next(stream)
    if token == "[":
        high = int(next(stream))
        token = next(stream)
        if token == ":":
            low = int(next(stream))
            next(stream)
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], next(stream)
        return [f"{name}[{high}]"], next(stream)
    if name in module.ports and module.ports[name][1] is not None:
        return module.port_bits(name), token
    if name in module.buses:
        msb, lsb = module.buses[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], token
    return [name], token


def read_verilog(path):
    """{module name: Module} for a structural netlist."""
    if not os.path.isfile(path):
        raise NetlistError(f"{path} is missing")
    with open(path) as handle:
        stream = tokens(handle.read())
    modules = {}
    try:
        for token in stream:
            if token != "module":
                raise NetlistError(f"{path}: expected module, found {token}")
            module = Module(next(stream))
            token = next(stream)
            if token == "(":
                while token != ")":
                    token = next(stream)
                    if token not in (",", ")"):
                        module.port_order.append(token)
                token = next(stream)
            if token != ";":
                raise NetlistError(f"{path}: module {module.name} header")
            token = next(stream)
            while token != "endmodule":
                if token in ("input", "output", "inout", "wire"):
                    kind = token
                    token = next(stream)
                    msb = lsb = None
                    if token == "[":
                        msb = int(next(stream))
                        next(stream)
                        lsb = int(next(stream))
                        next(stream)
                        token = next(stream)
                    while token != ";":
                        if token != ",":
                            if kind == "wire":
                                if msb is not None:
                                    module.buses[token] = (msb, lsb)
                            else:
                                module.ports[token] = (kind, msb, lsb)
                        token = next(stream)
                    token = next(stream)
                elif token == "assign":
                    target, token = _bits(module, stream, next(stream))
                    if token != "=":
                        raise NetlistError(f"{path}: assign without =")
                    source, token = _bits(module, stream, next(stream))
                    if len(target) != len(source):
                        raise NetlistError(f"{path}: assign of unequal widths")
                    module.assigns += list(zip(target, source))
                    token = next(stream)
                else:
                    cell = token
                    name = next(stream)
                    if name == "#":
                        raise NetlistError(f"{path}: parameterised instance of {cell}")
                    if next(stream) != "(":
                        raise NetlistError(f"{path}: instance {name} of {cell}")
                    pins = {}
                    token = next(stream)
                    while token != ")":
                        if token == ",":
                            token = next(stream)
                            continue
                        if token != ".":
                            raise NetlistError(f"{path}: positional connection in {name}")
                        pin = next(stream)
                        if next(stream) != "(":
                            raise NetlistError(f"{path}: pin {pin} of {name}")
                        token = next(stream)
                        if token == ")":
                            pins[pin] = []
                        else:
                            pins[pin], token = _bits(module, stream, token)
                            if token != ")":
                                raise NetlistError(f"{path}: pin {pin} of {name} is not closed")
                        token = next(stream)
                    if next(stream) != ";":
                        raise NetlistError(f"{path}: instance {name} is not closed")
                    module.instances.append((cell, name, pins))
                    token = next(stream)
            modules[module.name] = module
    except StopIteration:
        raise NetlistError(f"{path}: unexpected end of file")
    return modules


# DESIGN
class Design:
    """The partition alone, or the top with its partition copies, as seen by the tools in this folder."""

    def __init__(self, part_path, top_path=None, liberty_cache=None):
        self.liberty = read_liberty(liberty_cache)
        part_modules = read_verilog(part_path)
        if PARTITION not in part_modules:
            raise NetlistError(f"{part_path} holds no module {PARTITION}")
        self.part = part_modules[PARTITION]
        self.top = None
        self.copies = []
        if top_path:
            top_modules = read_verilog(top_path)
            names = [name for name in top_modules if name != PARTITION]
            if len(names) != 1:
                raise NetlistError(f"{top_path} holds modules {names}, expected one top")
            self.top = top_modules[names[0]]
            self.copies = sorted(name for cell, name, _ in self.top.instances if cell == PARTITION)
        self.root = self.top or self.part
        for module in (self.part, self.top):
            if module is None:
                continue
            for cell, name, pins in module.instances:
                if cell == PARTITION or MACRO.match(cell) or is_physical(cell):
                    continue
                if self.cell_pins(cell) is None:
                    raise NetlistError(f"unknown cell {cell} ({name} in {module.name})")

    def cell_pins(self, cell):
        base = base_name(cell)
        if base is None or base not in self.liberty:
            return None
        return self.liberty[base]["pins"]

    def levels(self):
        """(prefix, module) for the top glue and every partition copy."""
        if self.top is None:
            return [("", self.part)]
        return [("", self.top)] + [(copy + "/", self.part) for copy in self.copies]

    def cells(self):
        """Flat standard-cell and macro instances: (flat name, cell, {pin: [flat net bits]}, prefix)."""
        result = []
        for prefix, module in self.levels():
            for cell, name, pins in module.instances:
                if cell == PARTITION or is_physical(cell):
                    continue
                result.append((prefix + name, cell, pins, prefix))
        return result
