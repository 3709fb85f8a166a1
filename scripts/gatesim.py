import glob
import os
import re
import shutil
import subprocess


def read_ports(paths, top):
    """Ports of module top as {name: (direction, width)}, from the first netlist that defines it."""
    header = re.compile(rf"^\s*module\s+{re.escape(top)}\s*[(#;]")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    for path in paths:
        ports, inside = {}, False
        with open(path) as handle:
            for line in handle:
                if not inside:
                    inside = header.match(line) is not None
                    continue
                if re.match(r"^\s*endmodule", line):
                    break
                match = declaration.match(line)
                if match is None:
                    continue
                direction, high, low, names = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                for name in names.split(","):
                    ports[name.strip().lstrip("\\")] = (direction, width)
        if inside:
            return ports
    return None


def instance_cells(path):
    """{instance: cell} for the cell instances of a flat netlist."""
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def platform_dir():
    return os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")


# The kit ships behavioural models for RVT only. The other Vt flavours have the same function, so each
# RVT module is repeated under their names, with the UDPs declared once.
# Every delay in the kit's models is zero, so a flop on a deeper branch of a clock tree samples what a
# flop on a shallower branch launched at the same edge, and a chain loses a cycle. The models' clock-to-
# output paths are given 20 ps here, and the simulation honours them (-gspecify).
CLOCK_TO_OUTPUT_NS = "0.02"


def cell_models(out):
    """One file with the kit's RVT models, clock-to-output delays set, and their LVT and SLVT copies."""
    stdcell = os.path.join(platform_dir(), "verilog/stdcell")
    kit = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_TT_*.v"))) + [os.path.join(stdcell, "empty.v")]
    if len(kit) < 6 or not all(os.path.isfile(path) for path in kit):
        return None
    text = ""
    for path in kit:
        with open(path) as handle:
            text += handle.read() + "\n"
    text, timed = re.subn(r"^(\s*\((?:posedge|negedge) CLK => .*\)\s*=\s*)0\s*;", rf"\g<1>{CLOCK_TO_OUTPUT_NS};",
                          text, flags=re.M)
    if timed == 0:
        return None
    primitive = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b", flags=re.S | re.M)
    primitives = "\n".join(match.group(0) for match in primitive.finditer(text))
    cells = primitive.sub("", text)
    models = os.path.join(out, "cells.v")
    with open(models, "w") as handle:
        handle.write(primitives + "\n" + cells)
        for vt in ("L", "SL"):
            handle.write(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{vt}", cells))
    return [models]


def simulate(bench, top, files, out, timeout, plusargs=()):
    """Compile with Icarus and run. Returns (log path, problem or None)."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return None, f"{tool} is not on PATH"
    models = cell_models(out)
    if models is None:
        return None, f"no cell models under {platform_dir()}"
    image = os.path.join(out, f"{top}.vvp")
    compile_log = os.path.join(out, "compile.log")
    sim_log = os.path.join(out, "simulation.log")
    try:
        with open(compile_log, "w") as log:
            built = subprocess.run(["iverilog", "-g2012", "-gspecify", "-o", image, "-s", top, bench, *files, *models],
                                   stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        if built.returncode != 0:
            return compile_log, f"iverilog failed, see {compile_log}"
        with open(sim_log, "w") as log:
            subprocess.run(["vvp", "-n", image, *plusargs], stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return sim_log, f"no result within {timeout} s"
    return sim_log, None


def tie_inputs(ports, driven, held):
    """Named connections: inputs in driven take that signal, other inputs a constant from held (default 0)."""
    connections = []
    for name, (direction, width) in ports.items():
        if direction != "input":
            continue
        if name in driven:
            connections.append(f".{name}({driven[name]})")
        else:
            connections.append(f".{name}({width}'d{held.get(name, 0)})")
    return connections
