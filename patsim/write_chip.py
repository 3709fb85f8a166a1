#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import MACRO, PARTITION, Design, NetlistError, base_name  # noqa: E402

MODELS = ("sa0", "sa1", "str", "stf")
SITE_MODES = ("window", "delay")
CONTROL_PORTS = ("patsim_fault", "patsim_window", "patsim_track", "patsim_load", "patsim_read")


def read_sites(path):
    """Fault sites as [(index, flat pin, model, mode)], index from 1. The mode column is optional."""
    sites = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] == "index":
                continue
            mode = fields[3] if len(fields) == 4 else "window"
            if len(fields) not in (3, 4) or fields[2] not in MODELS or not fields[0].isdigit() or int(fields[0]) < 1 \
                    or mode not in SITE_MODES or (mode == "delay" and fields[2] not in ("str", "stf")):
                raise NetlistError(f"{path}:{number}: expected 'index pin model [mode]', found {line.strip()}")
            sites.append((int(fields[0]), fields[1], fields[2], mode))
    return sites


# CELL MODELS
def liberty_to_verilog(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if text.strip() in ("0", "1"):
        return f"1'b{text.strip()}"
    return text


SEQUENTIAL_MODELS = {
    "SDFH": """module {name} (output QN, input D, input SE, input SI, input CLK,
    input [31:0] ID, input PL, input PR);
  import patsim_dpi::*;
  reg state;
  int loaded;
  assign QN = ~state;
  always @(posedge CLK or posedge PL)
    if (PL) begin
      loaded = patsim_deposit(ID);
      if (loaded < 2) state <= loaded[0];
    end else
      state <= SE ? SI : D;
  always @(posedge PR) patsim_observe(ID, state);
endmodule
""",
    # Set wins over reset, as the Liberty clear_preset_var gives IQN low with both asserted. PL also
    # applies a held reset, because a reset asserted from time zero has no edge.
    "DFFASRHQN": """module {name} (output QN, input D, input RESETN, input SETN, input CLK,
    input [31:0] ID, input PL, input PR);
  import patsim_dpi::*;
  reg state;
  assign QN = ~SETN ? 1'b0 : ~RESETN ? 1'b1 : ~state;
  always @(posedge CLK or negedge RESETN or negedge SETN or posedge PL)
    if (~SETN) state <= 1'b1;
    else if (~RESETN) state <= 1'b0;
    else if (!PL) state <= D;
  always @(posedge PR) patsim_observe(ID, state);
endmodule
""",
    "DLL": """module {name} (output Q, input D, input CLK);
  reg state;
  assign Q = state;
  always_latch if (!CLK) state = D;
endmodule
""",
    "ICG": """module {name} (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
""",
}

DPI_PACKAGE = """package patsim_dpi;
  import "DPI-C" function int patsim_deposit(input int id);
  import "DPI-C" function void patsim_observe(input int id, input bit state);
endpackage
"""


def cell_model(design, cell):
    base = base_name(cell)
    for prefix, text in SEQUENTIAL_MODELS.items():
        if base.startswith(prefix):
            return text.format(name=cell)
    entry = design.liberty[base]
    outputs = [pin for pin, direction in entry["pins"].items() if direction == "output"]
    inputs = [pin for pin, direction in entry["pins"].items() if direction == "input"]
    if not outputs or any(pin not in entry["functions"] for pin in outputs):
        raise NetlistError(f"cell {cell} has no function for every output")
    ports = ", ".join([f"output {pin}" for pin in outputs] + [f"input {pin}" for pin in inputs])
    body = "".join(f"  assign {pin} = {liberty_to_verilog(entry['functions'][pin])};\n" for pin in outputs)
    return f"module {cell} ({ports});\n{body}endmodule\n"


# MODULE WRITER
class ModuleWriter:
    def __init__(self, design, module, name, prefix, sites, numbers):
        self.design = design
        self.module = module
        self.name = name
        self.prefix = prefix
        self.sites = sites              # {(instance, pin): [(index, model)]}
        self.numbers = numbers          # flop number by flat name, unique over the chip
        self.nets = {}
        self.lines = []
        self.port_bits = set()
        for port in module.ports:
            self.port_bits.update(module.port_bits(port))

    def net(self, bit):
        if bit in self.port_bits or bit.startswith("1'b"):
            return bit
        if bit not in self.nets:
            self.nets[bit] = f"n{len(self.nets)}"
        return self.nets[bit]

    def fault_chain(self, source, faults, label):
        """Wires that take source through each planted fault of one pin, the last one returned."""
        current = source
        for index, model, mode in faults:
            wire = f"f{index}"
            self.lines.append(f"  wire {wire};  // {label} {model}{' delay' if mode == 'delay' else ''}")
            if model in ("sa0", "sa1"):
                self.lines.append(f"  assign {wire} = patsim_fault == 32'd{index} ? 1'b{model[2]} : {current};")
            elif mode == "delay":
                # One clk cycle late at every change. The testbench raises patsim_track before each clk rise,
                # which samples the pin, and lowers it after the edge, which makes that sample the held value.
                sample, held = f"d{index}", f"h{index}"
                operator = "&" if model == "str" else "|"
                self.lines.append(f"  reg {sample}, {held};")
                self.lines.append(f"  always @(posedge patsim_track) {sample} <= {current};")
                self.lines.append(f"  always @(negedge patsim_track) {held} <= {sample};")
                self.lines.append(f"  assign {wire} = patsim_fault == 32'd{index} ? {current} {operator} {held} : "
                                  f"{current};")
            else:
                # The pin keeps what it has seen in the window in a register that the testbench updates after
                # every evaluation. A latch in the pin path would delay a clock pin by one evaluation, and the
                # flop behind it would then sample the values that other flops launched at the same edge.
                seen = f"h{index}"
                operator = "&" if model == "str" else "|"
                self.lines.append(f"  reg {seen};")
                self.lines.append(f"  always @(posedge patsim_track) {seen} <= patsim_window ? "
                                  f"{seen} {operator} {current} : {current};")
                self.lines.append(f"  assign {wire} = patsim_fault == 32'd{index} && patsim_window ? "
                                  f"{current} {operator} {seen} : {current};")
            current = wire
        return current

    def write(self):
        module = self.module
        out = []
        ports = list(module.port_order) + list(CONTROL_PORTS)
        out.append(f"module {self.name} ({', '.join(ports)});")
        for port in module.port_order:
            direction, msb, lsb = module.ports[port]
            width = f" [{msb}:{lsb}]" if msb is not None else ""
            out.append(f"  {direction}{width} {port};")
        out.append("  input [31:0] patsim_fault;")
        out.append("  input patsim_window, patsim_track, patsim_load, patsim_read;")
        body = []
        count = 0
        for cell, name, pins in module.instances:
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            count += 1
            flat = self.prefix + name
            connections = []
            if cell == PARTITION:
                copy = self.design.copies.index(name)
                for pin, bits in pins.items():
                    connections.append(f".{pin}({{{', '.join(self.net(bit) for bit in bits)}}})")
                connections += [f".{port}({port})" for port in CONTROL_PORTS]
                body.append(f"  {PARTITION}_{copy} {name} ({', '.join(connections)});")
                continue
            if MACRO.match(cell):
                for pin, bits in pins.items():
                    connections.append(f".{pin}({{{', '.join(self.net(bit) for bit in bits)}}})")
                body.append(f"  {cell} c{count} ({', '.join(connections)});  // {flat}")
                continue
            directions = self.design.cell_pins(cell)
            for pin, bits in pins.items():
                if pin not in directions:
                    raise NetlistError(f"{flat} connects pin {pin}, which {cell} does not have")
                if len(bits) != 1:
                    if not bits:
                        continue
                    raise NetlistError(f"{flat}/{pin} has {len(bits)} bits")
                net = self.net(bits[0])
                faults = self.sites.pop((name, pin), None)
                if faults:
                    label = f"{flat}/{pin}"
                    if directions[pin] == "input":
                        net = self.fault_chain(net, faults, label)
                    else:
                        stem = f"s{faults[0][0]}"
                        self.lines.append(f"  wire {stem};")
                        last = self.fault_chain(stem, faults, label)
                        self.lines.append(f"  assign {net} = {last};")
                        net = stem
                connections.append(f".{pin}({net})")
            base = base_name(cell)
            if base.startswith(("SDFH", "DFFASRHQN")):
                connections.append(f".ID(32'd{self.numbers[flat]})")
                connections.append(".PL(patsim_load)")
                connections.append(".PR(patsim_read)")
            body.append(f"  {cell} c{count} ({', '.join(connections)});  // {flat}")
        for target, source in module.assigns:
            body.append(f"  assign {self.net(target)} = {self.net(source)};")
        out += [f"  wire {net};" for net in self.nets.values()]
        out += self.lines
        out += body
        out.append("endmodule\n")
        return "\n".join(out)


# PORT TABLE
def port_table(module):
    """C++ table of the top ports, one row a bit, for the testbench."""
    rows = []
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        width = 1 if msb is None else abs(msb - lsb) + 1
        low = 0 if msb is None else min(msb, lsb)
        storage = f"model->{port}.data()" if width > 64 else f"&model->{port}"
        for bit in range(width):
            name = port if msb is None else f"{port}[{low + bit}]"
            rows.append(f'    {{"{name}", {int(direction == "input")}, (void*){storage}, {width}, {bit}}},')
    return ("static std::vector<PortBit> port_table(Vchip* model) {\n  return {\n" + "\n".join(rows)
            + "\n  };\n}\n")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Write the chip netlist with one module per partition copy.")
    parser.add_argument("--part", required=True, help="partition netlist")
    parser.add_argument("--top", help="top netlist (absent: the partition alone)")
    parser.add_argument("--sites", help="fault sites to instrument: index, flat pin, model per line")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        design = Design(args.part, args.top, os.path.join(args.out, "liberty.json"))
        sites = read_sites(args.sites) if args.sites else []
    except NetlistError as error:
        print(f"FAIL netlist: {error}")
        return 1

    # Sequential cell numbers
    numbers = {}
    kinds = {}
    for flat, cell, _, _ in design.cells():
        base = base_name(cell) or ""
        if base.startswith(("SDFH", "DFFASRHQN")):
            numbers[flat] = len(numbers)
            kinds[flat] = "scan" if base.startswith("SDFH") else "nonscan"

    # Fault sites by level
    by_level = {}
    flat_names = {flat: cell for flat, cell, _, _ in design.cells()}
    for index, pin_name, model, mode in sites:
        instance, _, pin = pin_name.rpartition("/")
        cell = flat_names.get(instance)
        if cell is None or MACRO.match(cell) or pin not in (design.cell_pins(cell) or {}):
            print(f"FAIL sites: {pin_name} is no standard-cell pin of the netlist")
            return 1
        prefix = ""
        local = instance
        match = re.match(r"(u_part\d+)/(.*)", instance)
        if design.top is not None and match and match.group(1) in design.copies:
            prefix, local = match.group(1) + "/", match.group(2)
        by_level.setdefault(prefix, {}).setdefault((local, pin), []).append((index, model, mode))

    # Netlist
    text = [DPI_PACKAGE]
    try:
        if design.top is None:
            writer = ModuleWriter(design, design.part, PARTITION, "", by_level.get("", {}), numbers)
            text.append(writer.write())
        else:
            writer = ModuleWriter(design, design.top, design.top.name, "", by_level.get("", {}), numbers)
            text.append(writer.write())
            for number, copy in enumerate(design.copies):
                part = ModuleWriter(design, design.part, f"{PARTITION}_{number}", copy + "/",
                                    by_level.get(copy + "/", {}), numbers)
                text.append(part.write())
        used = sorted({cell for _, cell, _, _ in design.cells() if not MACRO.match(cell)})
        models = [cell_model(design, cell) for cell in used]
    except NetlistError as error:
        print(f"FAIL netlist: {error}")
        return 1
    leftover = [f"{prefix}{instance}/{pin}" for prefix, level in by_level.items() for (instance, pin) in level]
    if leftover:
        print(f"FAIL sites: {len(leftover)} sites have no connection in the netlist (first {leftover[0]})")
        return 1

    with open(os.path.join(args.out, "chip.v"), "w") as handle:
        handle.write("\n".join(text))
    with open(os.path.join(args.out, "cells.v"), "w") as handle:
        handle.write("\n".join(models))
    with open(os.path.join(args.out, "ports.h"), "w") as handle:
        handle.write(port_table(design.root))
    with open(os.path.join(args.out, "sequential.tsv"), "w") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["id", "instance", "kind"])
        for flat, number in numbers.items():
            writer.writerow([number, flat, kinds[flat]])
    with open(os.path.join(args.out, "sites.tsv"), "w") as handle:
        handle.write("index\tpin\tmodel\tmode\n")
        for index, pin_name, model, mode in sites:
            handle.write(f"{index}\t{pin_name}\t{model}\t{mode}\n")
    print(f"chip netlist {design.root.name}: {len(design.cells())} cells, {len(numbers)} flops, "
          f"{len(sites)} fault sites, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
