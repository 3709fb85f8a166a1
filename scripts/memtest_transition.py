#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from faultsim import NetlistError, Simulator, StilError, StilPatterns, load_design, simulate_stil  # noqa: E402
from gatesim import read_ports  # noqa: E402
from memtest_credit import COPIES, flag_bit, flop_output, role_of, wrappers_of  # noqa: E402

PARSER = argparse.ArgumentParser(description="Credit the memory test with the transition faults between each "
                                             "macro's read data and its wrapper's fail flag, and with the stuck-at "
                                             "and transition faults between the engines and the macros' write "
                                             "data, replaying the clk cycles of a gate-level simulation of "
                                             "memtest.stil.")
PARSER.add_argument("--part", required=True, help="the partition's netlist")
PARSER.add_argument("--top", required=True, help="the top's netlist")
PARSER.add_argument("--stil", required=True, help="memtest.stil")
PARSER.add_argument("--macro-model", action="append", default=[])
PARSER.add_argument("--out", required=True, help="folder for memtest_transition.tsv, memtest_write.tsv and their "
                                                 "summaries")
PARSER.add_argument("--simulate", required=True, help="folder for the traced simulation")
PARSER.add_argument("--reuse-trace", action="store_true", help="keep a trace in --simulate written for the same probes")
PARSER.add_argument("--workers", type=int, default=2)
PARSER.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation and for the replays")
ARGS = None

MODELS = ("str", "stf")
LEVELS = {"0": 0, "1": 1}
failures = 0


def report(ok, name, detail):
    global failures
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def finish():
    print(f"memory-test transition credit: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# PROBES
class Probes:
    """Verilog references below the testbench's dut, by (copy, net), in trace column order."""

    def __init__(self):
        self.references, self.columns = [], {}

    def add(self, copy, design, net, macro_bits):
        key = (copy, net)
        if key in self.columns:
            return self.columns[key]
        prefix = f"{copy}." if copy else ""
        name = design.net_names[net]
        driver = design.drivers.get(net)
        if driver is not None:
            cell, pin = driver
            reference = f"{prefix}{escaped(cell.name)}.{pin}"
        elif net in macro_bits:
            instance, bit = macro_bits[net]
            reference = f"{prefix}{escaped(instance)}.rd_out[{bit}]"
        elif design.port_net(name) == net and not name.startswith("1'b"):
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            reference = f"{prefix}{match.group(1)}[{match.group(2)}]" if match else f"{prefix}{name}"
        else:
            raise NetlistError(f"{copy or 'top'}: no driver to probe for net {name}")
        self.columns[key] = len(self.references)
        self.references.append(reference)
        return self.columns[key]


def delay_faults(wrapper):
    """Slow-to-rise and slow-to-fall on every pin between rd_out and the flag. The flag's clock pin is left
    out, because a one-cycle delay has no meaning on the pin that defines the cycle."""
    faults = []
    for cell in wrapper.between:
        for pin in cell.model.inputs + cell.model.outputs:
            if pin not in cell.pins or (cell is wrapper.flag and cell.pins[pin] == wrapper.clock):
                continue
            faults += [(cell.name, pin, model) for model in MODELS]
    return faults


# WRITE SIDE
def engine_nets(design, prefixes):
    """Nets reached from the memory-test engines' registers through combinational cells."""
    stack = [net for cell in design.cells if cell.model.kind != "comb" and cell.name.rsplit("/", 1)[0] in prefixes
             for pin, net in cell.pins.items() if pin in cell.model.outputs]
    reached = set(stack)
    while stack:
        for cell, pin in design.loads.get(stack.pop(), []):
            if cell.model.kind != "comb":
                continue
            for output in cell.model.outputs:
                net = cell.pins.get(output)
                if net is not None and net not in reached:
                    reached.add(net)
                    stack.append(net)
    return reached


def write_only(design, nets):
    """The nets of nets whose every load leads, through combinational cells, only to the macros' write data or to
    the observe registers that copy it."""
    # Block pins and output ports are no cell loads, so every one of them but wd_in is marked here.
    blocked = {net for cell_type, _, pins in design.blocks for pin, bits in pins.items()
               if not (cell_type.startswith("fakeram") and pin == "wd_in") for net in bits}
    blocked |= {design.port_net(bit) for bit in design.module.port_bits("output")}
    verdict = {}

    def check(net):
        if net in verdict:
            return verdict[net]
        verdict[net] = False
        good = net not in blocked
        for cell, pin in design.loads.get(net, []):
            if cell.model.kind == "comb":
                outputs = [cell.pins[name] for name in cell.model.outputs if name in cell.pins]
                good = good and bool(outputs) and all(check(output) for output in outputs)
            else:
                good = good and re.search(r"/observe_reg\[\d+\]$", cell.name) is not None
        verdict[net] = good
        return good

    return {net for net in nets if check(net)}


class WriteSide:
    """The cells between a memory-test engine and one macro's write data, with the macro's ports."""

    def __init__(self, design, wrapper, pins, engine, exclusive):
        self.wrapper = wrapper
        self.data, self.read = pins["wd_in"], pins["rd_out"]
        self.address, self.enable, self.write = pins["addr_in"], pins["ce_in"][0], pins["we_in"][0]
        if len(self.data) != len(self.read):
            raise NetlistError(f"{wrapper.name}: {len(self.data)} write bits for {len(self.read)} read bits")
        cone, stack = set(), list(self.data)
        while stack:
            net = stack.pop()
            driver = design.drivers.get(net)
            if net in cone or driver is None or driver[0].model.kind != "comb":
                continue
            cone.add(net)
            stack += [driver[0].pins[pin] for pin in driver[0].model.inputs if pin in driver[0].pins]
        chosen = {design.drivers[net][0].name for net in cone & engine & exclusive}
        self.cells = [design.by_name[name] for name in sorted(chosen)]
        if not self.cells:
            raise NetlistError(f"{wrapper.name}: no cell between the engine and wd_in")
        data = set(self.data)
        self.roles = {cell.name: "multiplexer" if any(cell.pins.get(pin) in data for pin in cell.model.outputs)
                      else "write path" for cell in self.cells}
        self.pins = [(cell.name, pin) for cell in self.cells for pin in cell.model.inputs + cell.model.outputs
                     if pin in cell.pins and (pin in cell.model.outputs or cell.pins[pin] in engine)]
        self.simulated = list({cell.name: cell for cell in wrapper.simulated + self.cells}.values())
        driven = {net for cell in self.simulated for pin, net in cell.pins.items() if pin in cell.model.outputs}
        read = set(self.read)
        self.sources = sorted({net for cell in self.simulated for pin, net in cell.pins.items()
                               if pin in cell.model.inputs and net not in driven and net not in read
                               and net != wrapper.clock} | (data - driven))


def write_faults(side):
    return [(name, pin, value) for name, pin in side.pins for value in (0, 1)], \
           [(name, pin, model) for name, pin in side.pins for model in MODELS]


# REPLAY
JOBS = {}
TRACE = []
OBSERVED = []                   # the cycle whose flags reach MBIST_STATUS


def replay(key):
    """Apply the recorded cycles of one wrapper with every delay fault in its own lane. The fault-free lane
    must follow the recorded flag and every recorded net between rd_out and the flag."""
    design, wrapper, sources, flag_column, watched = JOBS[key]
    faults = delay_faults(wrapper)
    simulator = Simulator(design, wrapper.simulated, [], delays=faults)
    simulator.reset_state()
    output = wrapper.flag.pins[wrapper.output_pin]
    clear_level = flop_output(wrapper.flag, wrapper.output_pin, 0)
    slots = {entry[2]: pin for pin, entry in simulator.delayed.items() if entry[2] is not None}
    rose, fell = set(), set()
    constants = simulator.constants
    differences, first_difference, applied = 0, None, 0
    last, stable = None, False
    seen = None
    for cycle, line in enumerate(TRACE):
        values = "".join(line[column] for _, column in sources)
        recorded_flag = LEVELS.get(line[flag_column])
        if values == last and stable:
            if recorded_flag != simulator.value(output) and recorded_flag is not None:
                differences += 1
                first_difference = first_difference or f"cycle {cycle} flag"
            if cycle == OBSERVED[0]:
                seen = [simulator.value(output, lane) for lane in range(len(faults) + 1)]
            continue
        applied += 1
        for (net, _), level in zip(sources, values):
            simulator.set(net, LEVELS.get(level))
        simulator.set(wrapper.clock, 0)
        simulator.step()
        if cycle == OBSERVED[0]:
            seen = [simulator.value(output, lane) for lane in range(len(faults) + 1)]

        # fault-free lane against the netlist simulation
        for net, column in watched + [(output, flag_column)]:
            level = LEVELS.get(line[column])
            if level is not None and simulator.value(net) != level:
                differences += 1
                if first_difference is None:
                    first_difference = f"cycle {cycle} {design.net_names[net]} {simulator.value(net)} for {level}"

        for slot, pin in slots.items():
            last1, last0, now1, now0 = constants[slot + 2: slot + 6]
            if last0 & now1 & 1:
                rose.add(pin)
            if last1 & now0 & 1:
                fell.add(pin)
        moved = simulator.next_cycle()
        state = (simulator.S1[wrapper.flag.index], simulator.S0[wrapper.flag.index])
        simulator.set(wrapper.clock, 1)
        simulator.step()
        stable = not moved and state == (simulator.S1[wrapper.flag.index], simulator.S0[wrapper.flag.index])
        last = values

    good = seen[0]
    results = []
    for lane, (name, pin, model) in enumerate(faults, start=1):
        level = seen[lane]
        if level == 1 - clear_level:
            outcome = "credited"
        elif level is None:
            outcome = "flag unknown"
        elif (name, pin) not in (rose if model == "str" else fell):
            outcome = "pin never " + ("rises" if model == "str" else "falls")
        else:
            outcome = "flag stays clear"
        results.append((name, pin, model, outcome))
    return key, good == clear_level, good, differences, first_difference, applied, results


WRITE_JOBS = {}
LEVELS_OF_WRAPPERS = []


def level_of(line, column):
    """Level of a probe column, or of a tied net given as (None, level)."""
    return column[1] if isinstance(column, tuple) else LEVELS.get(line[column])


def write_replay(key):
    """Replay one wrapper with the macro modelled as a memory in every lane. The macro reads before it writes and
    its rd_out holds while ce_in is low, as in the behavioural models. Address, ce_in and we_in are the recorded
    fault-free levels, and wd_in comes from each lane's own simulation of the write cells."""
    design, side, sources, columns, flag_column, watched = WRITE_JOBS[key]
    wrapper = side.wrapper
    stuck, delayed = write_faults(side)
    simulator = Simulator(design, side.simulated, stuck, delays=delayed)
    simulator.reset_state()
    output = wrapper.flag.pins[wrapper.output_pin]
    clear_level = flop_output(wrapper.flag, wrapper.output_pin, 0)
    slots = {entry[2]: pin for pin, entry in simulator.delayed.items() if entry[2] is not None}
    rose, fell = set(), set()
    constants = simulator.constants
    width = len(side.read)
    memory = {}
    read_one, read_zero = [0] * width, [0] * width
    differences, first_difference, reads, writes = 0, None, 0, 0
    seen = None
    for cycle, line in enumerate(TRACE):
        for net, column in sources:
            simulator.set(net, LEVELS.get(line[column]))
        for position, net in enumerate(side.read):
            simulator.set_lanes(net, read_one[position], read_zero[position])
        simulator.set(wrapper.clock, 0)
        simulator.step()
        if cycle == OBSERVED[0]:
            seen = [simulator.value(output, lane) for lane in range(simulator.lanes)]

        # fault-free lane against the netlist simulation
        for net, column in watched + [(output, flag_column)]:
            level = level_of(line, column)
            if simulator.value(net) != level:
                differences += 1
                if first_difference is None:
                    first_difference = f"cycle {cycle} {design.net_names[net]} {simulator.value(net)} for {level}"

        # macro edge, read before write
        enable, write = level_of(line, columns["ce"]), level_of(line, columns["we"])
        address = [level_of(line, column) for column in columns["address"]]
        address = None if None in address else int("".join(map(str, address)), 2)
        if enable == 1:
            reads += 1
            word = memory.get(address) if address is not None else None
            read_one = [bit[0] for bit in word] if word else [0] * width
            read_zero = [bit[1] for bit in word] if word else [0] * width
            if write == 1 and address is not None:
                writes += 1
                memory[address] = [(simulator.one[net], simulator.zero[net]) for net in side.data]

        for slot, pin in slots.items():
            last1, last0, now1, now0 = constants[slot + 2: slot + 6]
            if last0 & now1 & 1:
                rose.add(pin)
            if last1 & now0 & 1:
                fell.add(pin)
        simulator.next_cycle()
        simulator.set(wrapper.clock, 1)
        simulator.step()

    good = seen[0]
    results = []
    for lane, (name, pin, model) in enumerate([(name, pin, f"sa{value}") for name, pin, value in stuck] + delayed,
                                              start=1):
        level = seen[lane]
        if level == 1 - clear_level:
            outcome = "credited"
        elif level is None:
            outcome = "flag unknown"
        elif model in MODELS and (name, pin) not in (rose if model == "str" else fell):
            outcome = "pin never " + ("rises" if model == "str" else "falls")
        else:
            outcome = "flag stays clear"
        results.append((name, pin, model, outcome))
    return key, good == clear_level, good, differences, first_difference, reads, writes, results


def main():
    global ARGS
    ARGS = PARSER.parse_args()
    started = time.time()

    # INPUTS
    for path in [ARGS.part, ARGS.top, ARGS.stil] + ARGS.macro_model:
        if not os.path.isfile(path):
            report(False, "input", f"{path} is missing")
    if failures:
        finish()
    os.makedirs(ARGS.out, exist_ok=True)
    os.makedirs(ARGS.simulate, exist_ok=True)

    # WRAPPERS AND PROBES
    probes = Probes()
    levels = []
    for level, path in (("pfd_part", ARGS.part), ("pfd_top", ARGS.top)):
        try:
            design = load_design(path, level)
            wrappers = wrappers_of(design)
        except (NetlistError, OSError) as error:
            report(False, level, str(error))
            finish()
        top_design = design
        expected = 9 if level == "pfd_part" else 3
        report(len(wrappers) == expected, f"{level} wrappers", f"{len(wrappers)} found, {expected} wanted")
        macro_bits = {}
        for cell_type, name, pins in design.blocks:
            if cell_type.startswith("fakeram"):
                bits = pins.get("rd_out", [])
                macro_bits.update({net: (name, len(bits) - 1 - position) for position, net in enumerate(bits)})
        copies = COPIES if level == "pfd_part" else [None]
        engines = {wrapper.roles[net][1][0].name.rsplit("/", 1)[0] for wrapper in wrappers for net in wrapper.roles
                   if wrapper.roles[net][0] == "expect"}
        engine = engine_nets(design, engines)
        exclusive = write_only(design, engine)
        macros = {name[: -len("/u_macro")]: pins for cell_type, name, pins in design.blocks
                  if cell_type.startswith("fakeram")}
        for wrapper in wrappers:
            if flag_bit(wrapper.name) is None:
                report(False, "wrapper", f"{wrapper.name} has no flag in MBIST_STATUS")
                continue
            output = wrapper.flag.pins[wrapper.output_pin]
            inside = sorted({net for cell in wrapper.between for pin, net in cell.pins.items()
                             if pin in cell.model.outputs and net != output})
            for copy in copies:
                try:
                    # A source tied to a constant needs no probe, the simulator holds it already
                    sources = [(net, probes.add(copy, design, net, macro_bits)) for net in sorted(wrapper.sources)
                               if not design.net_names[net].startswith("1'b")]
                    watched = [(net, probes.add(copy, design, net, macro_bits)) for net in inside]
                    flag_column = probes.add(copy, design, output, macro_bits)
                except NetlistError as error:
                    report(False, wrapper.name, str(error))
                    continue
                JOBS[(level, wrapper.name, copy)] = (design, wrapper, sources, flag_column, watched)
            try:
                side = WriteSide(design, wrapper, macros[wrapper.name], engine, exclusive)
            except NetlistError as error:
                report(False, f"{wrapper.name} write side", str(error))
                continue
            for copy in copies:

                def column(net):
                    name = design.net_names[net]
                    if name.startswith("1'b"):
                        return (None, LEVELS.get(name[-1]))
                    return probes.add(copy, design, net, macro_bits)

                try:
                    sources = [(net, column(net)) for net in side.sources
                               if not design.net_names[net].startswith("1'b")]
                    columns = {"ce": column(side.enable), "we": column(side.write),
                               "address": [column(net) for net in side.address]}
                    watched = [(net, column(net)) for net in side.read + side.data]
                    flag_column = column(wrapper.flag.pins[wrapper.output_pin])
                except NetlistError as error:
                    report(False, f"{wrapper.name} write side", str(error))
                    continue
                WRITE_JOBS[(level, wrapper.name, copy)] = (design, side, sources, columns, flag_column, watched)
            levels.append((level, wrapper))
    LEVELS_OF_WRAPPERS.extend(levels)
    if failures:
        finish()

    # STATUS CAPTURE
    # The status controller sets status_done one cycle after it stores the flags, which the partitions pass
    # through their own bist_fail register. Flags are therefore judged three cycles before status_done rises.
    done_cell = top_design.by_name.get("u_bist_ctrl/status_done_reg")
    if not done_cell:
        report(False, "status", "no flop u_bist_ctrl/status_done_reg in the top")
        finish()
    done_pin = next(pin for pin in done_cell.model.outputs if pin in done_cell.pins)
    done_column = probes.add(None, top_design, done_cell.pins[done_pin], {})
    done_level = flop_output(done_cell, done_pin, 1)
    listing = "".join(f"{index}\t{reference}\n" for index, reference in enumerate(probes.references))
    probe_path = os.path.join(ARGS.simulate, "probes.tsv")
    trace_path = os.path.join(ARGS.simulate, "trace.txt")
    print(f"{len(probes.references)} probes for {len(JOBS)} wrappers, {time.time() - started:.0f} s")

    # TRACED SIMULATION
    try:
        patterns = StilPatterns(ARGS.stil)
    except StilError as error:
        report(False, "patterns", f"{ARGS.stil} does not read: {error}")
        finish()
    reuse = ARGS.reuse_trace and os.path.isfile(trace_path) and os.path.isfile(probe_path) \
        and open(probe_path).read() == listing
    if reuse:
        print(f"trace of {ARGS.simulate} reused, its probes match")
    else:
        for path in (trace_path, probe_path):
            if os.path.exists(path):
                os.remove(path)
        ports = read_ports([ARGS.top, ARGS.part], "pfd_top")
        if ports is None:
            report(False, "netlist", f"no module pfd_top in {ARGS.top}")
            finish()
        step = time.time()
        try:
            vectors, strobed, mismatches, problem = simulate_stil(
                patterns, ports, [ARGS.top, ARGS.part] + ARGS.macro_model, ARGS.simulate, ARGS.timeout,
                probes.references)
        except StilError as error:
            vectors, strobed, mismatches, problem = None, None, [], str(error)
        print(f"traced simulation: {time.time() - step:.0f} s")
        if problem:
            report(False, "simulation", problem)
            finish()
        report(vectors == len(patterns.vectors), "vectors", f"{vectors} of {len(patterns.vectors)} applied")
        report(not mismatches, "tdo", f"{len(mismatches)} mismatches" + "".join(f"; {line}" for line in mismatches[:5]))
        with open(probe_path, "w") as handle:
            handle.write(listing)
    if not os.path.isfile(trace_path):
        report(False, "trace", f"{trace_path} was not written")
        finish()
    with open(trace_path) as handle:
        TRACE.extend(line.rstrip("\n") for line in handle)
    width = len(probes.references)
    bad = [number for number, line in enumerate(TRACE, 1) if len(line) != width or line.strip("01xz")]
    # A status read that fails is reported above, and the replay still runs, so that it names the wrapper
    if len(TRACE) != len(patterns.vectors) or bad:
        report(False, "trace", f"{len(TRACE)} cycles of {width} levels for {len(patterns.vectors)} vectors"
                               + (f", line {bad[0]} unparsed" if bad else ""))
        finish()
    report(True, "trace", f"{len(TRACE)} cycles of {width} levels")

    # OBSERVED CYCLE
    done = [LEVELS.get(line[done_column]) for line in TRACE]
    rises = [cycle for cycle in range(1, len(done)) if done[cycle] == done_level and done[cycle - 1] != done_level]
    last_check = max((cycle for design, wrapper, sources, _, _ in JOBS.values() for net, column in sources
                      if wrapper.roles[net][0] == "check" for cycle, line in enumerate(TRACE)
                      if LEVELS.get(line[column]) == flop_output(*wrapper.roles[net][1], 1)), default=None)
    if len(rises) != 1 or last_check is None or rises[0] - 3 <= last_check:
        report(False, "status", f"status_done rises at cycles {rises[:5]}, last compare at cycle {last_check}, "
                                f"wanted one rise after the last compare")
        finish()
    OBSERVED.append(rises[0] - 3)
    cleared = [f"{wrapper.name} ({key[2] or 'top'})" for key, (design, wrapper, sources, _, _) in JOBS.items()
               for net, column in sources if wrapper.roles[net][0] == "clear"
               if any(LEVELS.get(line[column]) != flop_output(*wrapper.roles[net][1], 0)
                      for line in TRACE[OBSERVED[0]: rises[0] + 1])]
    report(not cleared, "observed cycle", f"flags judged at cycle {OBSERVED[0]}, status_done rises at {rises[0]}, "
                                          f"last compare at {last_check}, {len(cleared)} flags cleared in between"
                                          + (f" (first {cleared[0]})" if cleared else ""))

    # REPLAY
    # Copies whose recorded cycles are the same give the same replay, so only the first is simulated.
    groups = {}
    for key, (design, wrapper, sources, flag_column, watched) in JOBS.items():
        columns = [column for _, column in sources + watched] + [flag_column]
        signature = (key[0], key[1], "\n".join("".join(line[column] for column in columns) for line in TRACE))
        groups.setdefault(signature, []).append(key)
    step = time.time()
    outcomes = {}
    with multiprocessing.get_context("fork").Pool(max(1, ARGS.workers)) as pool:
        pending = pool.map_async(replay, [keys[0] for keys in groups.values()])
        try:
            answers = pending.get(ARGS.timeout)
        except multiprocessing.TimeoutError:
            report(False, "replay", f"no result within {ARGS.timeout} s")
            finish()
    for answer in answers:
        outcomes[answer[0]] = answer
    print(f"replay of {len(groups)} recorded wrappers for {len(JOBS)} wrapper copies: {time.time() - step:.0f} s")

    # CREDIT
    rows, summary, roles, reasons, left = [], [], {}, {}, []
    considered = credited = 0
    memory_side = [0, 0]
    for level, wrapper in sorted(levels, key=lambda item: flag_bit(item[1].name)):
        copies = COPIES if level == "pfd_part" else [None]
        keys = [keys for keys in groups.values() if keys[0][:2] == (level, wrapper.name)]
        for members in keys:
            _, clean, good, differences, first_difference, applied, results = outcomes[members[0]]
            names = ", ".join(copy or "top" for _, _, copy in members)
            report(clean, f"{wrapper.name} clean ({names})", f"flag output {good} at the observed cycle")
            report(differences == 0, f"{wrapper.name} replay ({names})",
                   f"{differences} differences from the netlist simulation over {applied} replayed cycles"
                   + (f", first {first_difference}" if first_difference else ""))
            if not clean or differences:
                continue
            hits = 0
            for name, pin, model, outcome in results:
                cell = wrapper.design.by_name[name]
                role = role_of(wrapper, cell, pin)
                count = len(members)
                tally = roles.setdefault(role, [0, 0])
                tally[0] += count
                considered += count
                if role == "memory side":
                    memory_side[0] += count
                if outcome == "credited":
                    hits += 1
                    tally[1] += count
                    credited += count
                    memory_side[1] += count if role == "memory side" else 0
                    rows += [f"{copy + '/' if copy else ''}{name}/{pin}\t{model}\tDM\tmemtest\t0"
                             for _, _, copy in members]
                else:
                    entry = reasons.setdefault((outcome, role, model), [0, f"{name}/{pin}"])
                    entry[0] += count
                    left += [f"{copy + '/' if copy else ''}{name}/{pin}\t{model}\t{role}\t{outcome}"
                             for _, _, copy in members]
            summary.append(f"{level}\t{wrapper.name}\t{2 + flag_bit(wrapper.name)}\t{names}\t{len(wrapper.between)}\t"
                           f"{len(results)}\t{hits}\t{len(results) - hits}\t{applied}")
        if sum(len(members) for members in keys) != len(copies):
            report(False, wrapper.name, f"{sum(len(members) for members in keys)} copies replayed, {len(copies)} wanted")

    # RESULTS
    with open(os.path.join(ARGS.out, "memtest_transition.tsv"), "w") as handle:
        handle.write("pin\tmodel\tclass\tset\tpattern\n")
        handle.write("".join(row + "\n" for row in rows))
    lines = [f"Transition faults considered: {considered} (slow to rise and slow to fall on every pin of the cells "
             f"between rd_out and the fail flag, the flag's clock pin left out, every copy counted). "
             f"Credited DM: {credited}. Not credited: {considered - credited}.",
             f"Recorded cycles: {len(TRACE)} of {os.path.abspath(ARGS.stil)}, {width} nets probed. Flags judged "
             f"at cycle {OBSERVED[0]}.",
             "The credit holds for a fault-free engine, macro and status path (flag to tdo), for a one-cycle delay at "
             "each change of the faulty pin, and for the recorded cycles of this one simulation of the netlist.", "",
             "level\twrapper\tstatus bit\tcopies\tcells\tfaults per copy\tcredited\tnot credited\treplayed cycles"]
    lines += summary
    lines += ["", "pin role\tfaults\tcredited"]
    lines += [f"{role}\t{total}\t{hits}" for role, (total, hits) in sorted(roles.items(), key=lambda item: -item[1][0])]
    lines += ["", "not credited\tpin role\tmodel\tfaults\texample"]
    for (why, role, model), (count, example) in sorted(reasons.items(), key=lambda item: -item[1][0]):
        lines.append(f"{why}\t{role}\t{model}\t{count}\t{example}")
    with open(os.path.join(ARGS.out, "memtest_transition_left.tsv"), "w") as handle:
        handle.write("pin\tmodel\trole\treason\n")
        handle.write("".join(row + "\n" for row in left))
    with open(os.path.join(ARGS.out, "memtest_transition.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"NOTE memory side: {memory_side[1]} of {memory_side[0]} transition faults on pins fed by rd_out credited")
    report(credited > 0, "credit", f"{credited} faults written to {os.path.join(ARGS.out, 'memtest_transition.tsv')}, "
                                   f"{time.time() - started:.0f} s")
    write_credit(started)
    finish()


def write_credit(started):
    """Stuck-at and transition faults between the engines and the macros' write data, credited by the replay
    with the macros modelled."""
    groups = {}
    for key, (design, side, sources, columns, flag_column, watched) in WRITE_JOBS.items():
        used = [column for _, column in sources + watched] + [flag_column, columns["ce"], columns["we"]] \
            + columns["address"]
        used = [column for column in used if not isinstance(column, tuple)]
        signature = (key[0], key[1], "\n".join("".join(line[column] for column in used) for line in TRACE))
        groups.setdefault(signature, []).append(key)
    step = time.time()
    with multiprocessing.get_context("fork").Pool(max(1, ARGS.workers)) as pool:
        pending = pool.map_async(write_replay, [keys[0] for keys in groups.values()])
        try:
            answers = {answer[0]: answer for answer in pending.get(ARGS.timeout)}
        except multiprocessing.TimeoutError:
            report(False, "write replay", f"no result within {ARGS.timeout} s")
            return
        except (NetlistError, IndexError, KeyError, TypeError) as error:
            report(False, "write replay", f"stopped: {error!r}")
            return
    wanted = sum(len(COPIES) if level == "pfd_part" else 1 for level, _ in LEVELS_OF_WRAPPERS)
    report(len(WRITE_JOBS) == wanted, "write sides", f"{len(WRITE_JOBS)} wrapper copies replayed, {wanted} wanted")
    print(f"write-side replay of {len(groups)} recorded wrappers for {len(WRITE_JOBS)} wrapper copies: "
          f"{time.time() - step:.0f} s")

    # CREDIT BY PIN
    # A pin shared by several wrappers' write paths is credited when any of them sets its flag.
    verdicts, summary, reasons = {}, [], {}
    for members in sorted(groups.values(), key=lambda keys: (flag_bit(keys[0][1]), keys[0][2] or "")):
        _, clean, good, differences, first_difference, reads, writes, results = answers[members[0]]
        design, side = WRITE_JOBS[members[0]][:2]
        name = side.wrapper.name
        copies = ", ".join(copy or "top" for _, _, copy in members)
        report(clean, f"{name} write clean ({copies})", f"flag output {good} at the observed cycle")
        report(differences == 0, f"{name} write replay ({copies})",
               f"{differences} differences from the netlist simulation (rd_out, wd_in, flag) over {len(TRACE)} "
               f"cycles, {reads} macro cycles, {writes} writes" + (f", first {first_difference}" if first_difference
                                                                     else ""))
        hits = 0
        for cell, pin, model, outcome in results:
            if not clean or differences:
                outcome = "wrapper refused"
            hits += outcome == "credited"
            for _, _, copy in members:
                row = (f"{copy + '/' if copy else ''}{cell}/{pin}", model)
                entry = verdicts.setdefault(row, [None, side.roles[cell], outcome])
                if outcome == "credited":
                    entry[0], entry[2] = True, outcome
        summary.append(f"{name}\t{2 + flag_bit(name)}\t{copies}\t{len(side.cells)}\t"
                       f"{sum(role == 'multiplexer' for role in side.roles.values())}\t{len(side.pins)}\t"
                       f"{len(results)}\t{hits}")
    rows = [f"{pin}\t{model}\tDM\tmemtest\t0" for (pin, model), (hit, _, _) in verdicts.items() if hit]
    left = [f"{pin}\t{model}\t{role}\t{outcome}" for (pin, model), (hit, role, outcome) in verdicts.items()
            if not hit]
    tally = {}
    for (pin, model), (hit, role, outcome) in verdicts.items():
        counts = tally.setdefault((role, "stuck-at" if model in ("sa0", "sa1") else "transition"), [0, 0])
        counts[0] += 1
        counts[1] += bool(hit)
        if not hit:
            entry = reasons.setdefault((outcome, role, model), [0, pin])
            entry[0] += 1

    # RESULTS
    with open(os.path.join(ARGS.out, "memtest_write.tsv"), "w") as handle:
        handle.write("pin\tmodel\tclass\tset\tpattern\n")
        handle.write("".join(row + "\n" for row in rows))
    with open(os.path.join(ARGS.out, "memtest_write_left.tsv"), "w") as handle:
        handle.write("pin\tmodel\trole\treason\n")
        handle.write("".join(row + "\n" for row in left))
    lines = [f"Faults considered: {len(verdicts)} (sa0, sa1, slow to rise and slow to fall on every pin between a "
             f"memory-test engine and a macro's wd_in, every copy counted). Credited DM: {len(rows)}. "
             f"Not credited: {len(left)}.",
             "The credit holds for the behavioural macro models (read before write, rd_out held while ce_in is low), "
             "for the recorded fault-free address, ce_in and we_in of each macro, for a fault-free engine and "
             "status path, and for the recorded cycles of this one simulation of the netlist.", "",
             "wrapper\tstatus bit\tcopies\tcells\tmultiplexers\tpins\tfaults per copy\tcredited"] + summary
    lines += ["", "cell role\tmodel\tfaults\tcredited"]
    lines += [f"{role}\t{model}\t{total}\t{hits}" for (role, model), (total, hits) in sorted(tally.items())]
    lines += ["", "not credited\tcell role\tmodel\tfaults\texample"]
    for (why, role, model), (count, example) in sorted(reasons.items(), key=lambda item: -item[1][0]):
        lines.append(f"{why}\t{role}\t{model}\t{count}\t{example}")
    with open(os.path.join(ARGS.out, "memtest_write.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    report(bool(rows), "write credit", f"{len(rows)} faults written to {os.path.join(ARGS.out, 'memtest_write.tsv')}, "
                                       f"{time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
