#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from faultsim import NetlistError, Simulator, fault_list, lane_bits, load_design, parse_function  # noqa: E402

PARSER = argparse.ArgumentParser(description="Credit the memory test with the stuck-at faults between each macro's "
                                             "read data and its wrapper's fail flag.")
PARSER.add_argument("--part", required=True, help="the partition's netlist")
PARSER.add_argument("--top", required=True, help="the top's netlist")
PARSER.add_argument("--out", required=True, help="folder for memtest_credit.tsv and the summary")
PARSER.add_argument("--repeat", type=int, default=3, help="times each March C- element's read-write pair is applied")
ARGS = None

COPIES = [f"u_part{index}" for index in range(4)]
ENGINE = {"mem_check_reg": "check", "mem_expect_reg": "expect", "mem_clear_reg": "clear"}
failures = 0


def report(ok, name, detail):
    global failures
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def finish():
    print(f"memory-test credit: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values.get(tree[1], 0)
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    parts = [evaluate(item, values) for item in tree[1]]
    if kind == "and":
        return int(all(parts))
    if kind == "or":
        return int(any(parts))
    return sum(parts) % 2


def flop_output(cell, pin, stored):
    """Level on an output pin of a flop that captured stored through D with scan disabled."""
    model = cell.model
    state = evaluate(parse_function(model.next_state), {"D": stored})
    values = {model.state[0]: state}
    if len(model.state) > 1:
        values[model.state[1]] = 1 - state
    return evaluate(parse_function(model.functions[pin]), values)


def flag_bit(wrapper):
    """Fail flag index in MBIST_STATUS order, from the wrapper's name."""
    bank = re.search(r"u_thumb_ram(\d)$", wrapper)
    if bank:
        return int(bank.group(1))
    if wrapper.endswith("u_region_ram"):
        return 8
    return {"u_thr_ram": 36, "u_state_ram": 37, "u_log_ram": 38}.get(wrapper)


def march_cycles(repeat):
    """(clear, check, expect, read data) as the wrapper sees them at each clk edge of March C-. The compare
    comes the cycle after its read, and the write after a read passes its value to expect."""
    cycles = [(1, 0, 0, None)] * 2 + [(0, 0, 0, None)] * repeat
    for zero_first in (True, False, True, False):
        value = 0 if zero_first else 1
        cycles += [(0, 1, value, value), (0, 0, 1 - value, value)] * repeat
    cycles += [(0, 1, 0, 0)] * repeat + [(0, 0, 0, 0)] * repeat
    return cycles


class Wrapper:
    def __init__(self, design, name, read_nets):
        self.design, self.name, self.read_nets = design, name, read_nets
        self.flag = design.by_name.get(f"{name}/bist_fail_reg")
        if self.flag is None or self.flag.model.kind != "ff":
            raise NetlistError(f"no fail flag flop {name}/bist_fail_reg")
        clock_pins = [pin for pin in self.flag.model.inputs if re.search(rf"\b{pin}\b", self.flag.model.clocked_on)]
        self.clock = self.flag.pins[clock_pins[0]]
        self.output_pin = next(pin for pin in self.flag.model.outputs if pin in self.flag.pins)

        # read side: combinational cells reached from the macro's read data
        reached, stack = set(), list(read_nets)
        seen = set(stack)
        while stack:
            for cell, pin in design.loads.get(stack.pop(), []):
                if cell.model.kind != "comb" or cell.name in reached:
                    continue
                reached.add(cell.name)
                for output in cell.model.outputs:
                    net = cell.pins.get(output)
                    if net is not None and net not in seen:
                        seen.add(net)
                        stack.append(net)

        # flag side: combinational cells that feed the flag, and the nets where that cone starts
        feeding, sources, stack = set(), set(), [net for pin, net in self.flag.pins.items()
                                                 if pin in self.flag.model.inputs and net != self.clock]
        seen = set(stack)
        while stack:
            net = stack.pop()
            driver = design.drivers.get(net)
            if driver is None or driver[0].model.kind != "comb":
                if driver is None or driver[0] is not self.flag:
                    sources.add(net)
                continue
            cell = driver[0]
            feeding.add(cell.name)
            for pin in cell.model.inputs:
                source = cell.pins.get(pin)
                if source is not None and source not in seen:
                    seen.add(source)
                    stack.append(source)
        self.between = [design.by_name[name] for name in sorted(reached & feeding)] + [self.flag]
        self.simulated = [design.by_name[name] for name in feeding] + [self.flag]
        self.sources = sources
        self.roles = {}
        for net in sources:
            driver = design.drivers.get(net)
            name = design.net_names[net]
            if net in read_nets:
                self.roles[net] = ("read", None)
            elif name in ("test_mode", "scan_en"):
                self.roles[net] = ("constant", 0)
            elif name.startswith("1'b"):
                self.roles[net] = ("constant", int(name[-1]) if name[-1] in "01" else None)
            elif driver is not None and driver[0].name.rsplit("/", 1)[-1] in ENGINE:
                self.roles[net] = (ENGINE[driver[0].name.rsplit("/", 1)[-1]], driver)
            else:
                self.roles[net] = ("unknown", driver[0].name if driver else name)
        missing = {"check", "expect", "clear"} - {role for role, _ in self.roles.values()}
        if missing:
            raise NetlistError(f"{name}: no {', '.join(sorted(missing))} from a memory-test engine reaches the flag")

    def run(self, faults, read_lanes=None, lanes=None):
        """Apply March C- and return the simulator at the end. read_lanes: {lane: bit} reads that bit inverted
        in the first read of the third element, in that lane."""
        simulator = Simulator(self.design, self.simulated, faults, lanes)
        simulator.reset_state()
        every = simulator.all
        for number, (clear, check, expect, data) in enumerate(march_cycles(ARGS.repeat)):
            levels = {"clear": clear, "check": check, "expect": expect}
            for net, (role, detail) in self.roles.items():
                if role == "read":
                    continue
                if role == "constant":
                    simulator.set(net, detail)
                elif role == "unknown":
                    simulator.set(net, None)
                else:
                    cell, pin = detail
                    simulator.set(net, flop_output(cell, pin, levels[role]))
            flip = {}
            if read_lanes and number == 2 + ARGS.repeat + 2 * ARGS.repeat:
                for lane, bit in read_lanes.items():
                    flip[bit] = flip.get(bit, 0) | (1 << lane)
            for bit, net in enumerate(reversed(self.read_nets)):
                if data is None:
                    simulator.set_lanes(net, 0, 0)
                else:
                    inverted = flip.get(bit, 0)
                    one = every & ~inverted if data else inverted
                    simulator.set_lanes(net, one, every & ~one)
            simulator.set(self.clock, 0)
            simulator.step()
            simulator.set(self.clock, 1)
            simulator.step()
        return simulator


def wrappers_of(design):
    found = []
    for cell_type, name, pins in design.blocks:
        if cell_type.startswith("fakeram") and name.endswith("/u_macro"):
            found.append(Wrapper(design, name[: -len("/u_macro")], pins["rd_out"]))
    return found


def role_of(wrapper, cell, pin):
    net = cell.pins[pin]
    if cell is wrapper.flag:
        return "flag flop"
    if pin in cell.model.outputs:
        return "internal"
    role = wrapper.roles.get(net, (None,))[0]
    if role is None:
        driver = wrapper.design.drivers.get(net)
        return "internal" if driver is not None and driver[0].model.kind == "comb" else "feedback"
    return {"read": "memory side", "unknown": "observe side"}.get(role, role)


def main():
    global ARGS
    ARGS = PARSER.parse_args()

    # INPUTS
    for path in (ARGS.part, ARGS.top):
        if not os.path.isfile(path):
            report(False, "input", f"{path} is missing")
    if failures:
        finish()
    os.makedirs(ARGS.out, exist_ok=True)
    rows, summary, reasons, gap = [], [], {}, []
    considered = credited = 0
    for level, path in (("pfd_part", ARGS.part), ("pfd_top", ARGS.top)):
        started = time.time()
        try:
            design = load_design(path, level)
            wrappers = wrappers_of(design)
        except (NetlistError, OSError) as error:
            report(False, level, str(error))
            finish()
        expected = 9 if level == "pfd_part" else 3
        report(len(wrappers) == expected, f"{level} wrappers", f"{len(wrappers)} found, {expected} wanted")
        copies = COPIES if level == "pfd_part" else [None]
        test_nets, stack = {design.port_net("test_mode")}, [design.port_net("test_mode")]
        while stack:
            for cell, pin in design.loads.get(stack.pop(), []):
                output = cell.pins.get(cell.model.outputs[0]) if cell.model.outputs else None
                if cell.model.kind == "comb" and len(cell.model.inputs) == 1 and output not in test_nets:
                    test_nets.add(output)
                    stack.append(output)
        for wrapper in sorted(wrappers, key=lambda item: flag_bit(item.name) if flag_bit(item.name) is not None else 99):
            bit = flag_bit(wrapper.name)
            if bit is None:
                report(False, "wrapper", f"{wrapper.name} has no flag in MBIST_STATUS")
                continue
            unknown = sorted({re.sub(r"\[\d+\]$", "", str(detail)) for role, detail in wrapper.roles.values()
                              if role == "unknown"})
            observe_count = sum(1 for role, detail in wrapper.roles.values()
                                if role == "unknown" and re.search(r"/observe_reg\[\d+\]$", str(detail)))

            # fault-free flag, and the flag with each read bit wrong once
            width = len(wrapper.read_nets)
            simulator = wrapper.run([], {lane: lane - 1 for lane in range(1, width + 1)}, width + 1)
            output = wrapper.flag.pins[wrapper.output_pin]
            good = simulator.value(output)
            clear_level = flop_output(wrapper.flag, wrapper.output_pin, 0)
            caught = sum(1 for lane in range(1, width + 1) if simulator.value(output, lane) == 1 - clear_level)
            state = "clear" if good == clear_level else f"set (output {good})" if good is not None else "unknown"
            report(good == clear_level, f"{wrapper.name} clean", f"flag {state} after March C-")
            report(caught == width, f"{wrapper.name} read bits", f"{caught} of {width} wrong bits set the flag")

            # faults between the read data and the flag
            faults = fault_list(wrapper.between)
            simulator = wrapper.run(faults)
            if simulator.value(output) != clear_level:
                report(False, f"{wrapper.name} faults", "the fault-free lane sets the flag")
                continue
            wrong = simulator.zero[output] if clear_level else simulator.one[output]
            unsure = ~(simulator.one[output] | simulator.zero[output]) & simulator.all
            hits = set(lane_bits(wrong & ~1))
            undecided = set(lane_bits(unsure & ~1))
            on_read = [cell for cell in wrapper.between if any(wrapper.roles.get(net, ("",))[0] == "read"
                                                             for pin, net in cell.pins.items() if pin in cell.model.inputs)]
            # read multiplexers that synthesis left off the compare path, whose memory-side pins March C- never sees
            members = {cell.name for cell in wrapper.between}
            off_path = []
            for net in wrapper.read_nets:
                for cell, pin in design.loads.get(net, []):
                    if cell.name not in members and any(cell.pins.get(other) in test_nets for other in cell.model.inputs
                                                        if other != pin):
                        off_path.append(f"{cell.name}/{pin}")
            gap.append((level, wrapper.name, len(off_path), len(copies), off_path[:1]))
            for lane, (name, pin, value) in enumerate(faults, start=1):
                cell = wrapper.design.by_name[name]
                if lane in hits:
                    for copy in copies:
                        rows.append(f"{copy + '/' if copy else ''}{name}/{pin}\tsa{value}\tDM\tmemtest\t0")
                    continue
                why = "flag unknown" if lane in undecided else "flag not set"
                key = (why, role_of(wrapper, cell, pin), value)
                reasons.setdefault(key, [0, f"{name}/{pin}"])[0] += len(copies)
            considered += len(faults) * len(copies)
            credited += len(hits) * len(copies)
            summary.append(f"{level}\t{wrapper.name}\t{2 + bit}\t{len(wrapper.between)}\t{len(on_read)}\t{len(faults)}\t"
                           f"{len(hits)}\t{len(undecided)}\t{len(copies)}\t{observe_count} observe_reg"
                           + "".join(f", {name}" for name in unknown if not name.endswith("/observe_reg")))
        print(f"{level}: {time.time() - started:.1f} s")

    # RESULTS
    with open(os.path.join(ARGS.out, "memtest_credit.tsv"), "w") as handle:
        handle.write("pin\tmodel\tclass\tset\tpattern\n")
        handle.write("".join(row + "\n" for row in rows))
    lines = [f"Faults considered: {considered} (stuck-at on every pin of the cells between rd_out and the fail flag, "
             f"every copy counted). Credited DM: {credited}. Not credited: {considered - credited}.", "",
             "level\twrapper\tstatus bit\tcells\tcells on rd_out\tfaults\tcredited\tflag unknown\tcopies\t"
             "sources taken as unknown"] + summary
    lines += ["", "not credited\tpin role\tstuck at\tfaults\texample"]
    for (why, role, value), (count, example) in sorted(reasons.items(), key=lambda item: -item[1][0]):
        lines.append(f"{why}\t{role}\t{value}\t{count}\t{example}")
    missed = sum(count * copies for _, _, count, copies, _ in gap)
    lines += ["", f"Memory-side pins of read multiplexers off the compare path (not considered above, never reached by "
                  f"March C-): {missed} pins, {2 * missed} stuck-at faults, every copy counted.",
              "level\twrapper\tpins\tcopies\texample"]
    lines += [f"{level}\t{name}\t{count}\t{copies}\t{example[0] if example else '-'}"
              for level, name, count, copies, example in gap]
    with open(os.path.join(ARGS.out, "memtest_summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    report(credited > 0, "credit", f"{credited} faults written to {os.path.join(ARGS.out, 'memtest_credit.tsv')}")
    finish()


if __name__ == "__main__":
    main()
