#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatesim import instance_cells, read_ports, simulate, tie_inputs  # noqa: E402

PARSER = argparse.ArgumentParser(description="Load the scan chains, capture at speed, unload, and compare every "
                                             "captured bit and every primary output with the pre-layout netlist.")
PARSER.add_argument("--top", required=True)
PARSER.add_argument("--netlist", action="append", required=True, help="the level's netlist, then the partition's")
PARSER.add_argument("--reference", action="append", required=True,
                    help="the level's pre-layout netlist, then the partition's")
PARSER.add_argument("--chains", required=True, help="chain order of the level (scan_chains.tsv)")
PARSER.add_argument("--part-chains", help="chain order of the partition, for the top")
PARSER.add_argument("--chain-count", type=int, required=True)
PARSER.add_argument("--macro-model", action="append", default=[])
PARSER.add_argument("--out", required=True)
PARSER.add_argument("--shift-period-ns", type=float, default=5.0)
PARSER.add_argument("--capture-period-ns", type=float, default=0.941)
PARSER.add_argument("--capture-cycles", type=int, default=2)
PARSER.add_argument("--seed", type=int, default=1)
PARSER.add_argument("--timeout", type=int, default=5400)
ARGS = PARSER.parse_args()

PARTITION = "pfd_part"

# Logical values that take a partition out of reset and the memory test, so that a capture does more
# than clear it. head_valid has no register of its own, because synthesis merged it into sums_delay[0].
PART_ENABLE = {"rst_n_q_reg": 1, "bist_en_q_reg": 0, "u_front/sums_delay_reg[0]": 0}
TOP_ENABLE = {"memory_rst_n_reg": 1, "log_rst_n_reg": 1, "u_bist_ctrl/bist_en_reg": 0}
BYTE_SELECT = "u_update/u_thumb/byte_select_reg[{}]"
MEAN = "u_update/u_thumb/mean_reg[{}]"
REGION_CLEARING = "u_update/u_region/clearing_reg"
# Bytes taken from the mean, and the region memory's clear sweep, in each pair. The region memory's port
# is idle in capture unless it is swept, so one pair sweeps it and the other does not.
MERGE_PAIRS = [(0x55, 1), (0xAA, 0)]
THUMB_BANK = re.compile(r"u_update/u_thumb/(?:g_bank\d\.)?u_thumb_ram(\d)$")
OBSERVE = re.compile(r"^(.*)/observe_reg\[(\d+)\]$")
CONTROL_BITS = 10                     # observe bits 9:0 also take the address, write and chip enables

failures = 0
chain_compared = 0
output_compared = 0


def report(ok, name, detail):
    global failures
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def finish():
    print(f"scan capture {ARGS.top}: {'FAIL' if failures else 'PASS'}, {chain_compared} chain bits and "
          f"{output_compared} output bits compared")
    sys.exit(1 if failures else 0)


def read_order(path):
    order = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            order.setdefault(int(row["chain"]), []).append(row["instance"])
    return order


def full_name(bit):
    prefix, name = bit
    return f"{prefix}/{name}" if prefix else name


def path(bit):
    prefix, name = bit
    return f"dut.{prefix + '.' if prefix else ''}\\{name} "


# INPUTS
inputs = ARGS.netlist + ARGS.reference + ARGS.macro_model + [ARGS.chains]
inputs += [ARGS.part_chains] if ARGS.part_chains else []
for file in inputs:
    if not os.path.isfile(file):
        report(False, "input", f"{file} is missing")
if failures:
    finish()
if len(ARGS.netlist) != len(ARGS.reference):
    report(False, "input", "give one pre-layout netlist for every netlist")
    finish()


# FLOPS
def level_cells(files):
    cells = {("", name): cell for name, cell in instance_cells(files[0]).items()}
    copies = sorted(name for (_, name), cell in cells.items() if cell == PARTITION)
    if copies and len(files) > 1:
        part = instance_cells(files[1])
        for copy in copies:
            cells.update({(copy, name): cell for name, cell in part.items()})
    return cells, copies


final_cells, copies = level_cells(ARGS.netlist)
reference_cells, reference_copies = level_cells(ARGS.reference)
if copies != reference_copies:
    report(False, "netlist", f"partition copies {copies} in the netlist, {reference_copies} before layout")
    finish()

order = read_order(ARGS.chains)
part_order = read_order(ARGS.part_chains) if ARGS.part_chains else {}
if sorted(order) != list(range(ARGS.chain_count)):
    report(False, "chain order", f"{ARGS.chains} lists chains {sorted(order)[:5]}..., "
           f"wanted 0 to {ARGS.chain_count - 1}")
    finish()

# Scan bits of each chain from scan_in to scan_out. Lockup latches hold no bit, and a row that names
# a partition's scan input stands for that partition chain.
chains = []
for chain in range(ARGS.chain_count):
    bits = []
    for instance in order[chain]:
        entry = re.fullmatch(r"(u_part\d+)/scan_in\[(\d+)\]", instance)
        if entry:
            bits += [(entry.group(1), name) for name in part_order.get(int(entry.group(2)), [])]
        elif not final_cells.get(("", instance), "").startswith(("DLL", "DHL")):
            bits.append(("", instance))
    chains.append(bits)
scan_bits = [bit for bits in chains for bit in bits]
index = {bit: position for position, bit in enumerate(scan_bits)}

wrong = [full_name(bit) for bit in scan_bits if not final_cells.get(bit, "").startswith("SDF")
         or not reference_cells.get(bit, "").startswith("DFF")]
if wrong or len(index) != len(scan_bits):
    report(False, "scan flops", f"{len(wrong)} chain entries are no scan flop in the netlist or no flop before "
           f"layout (first {', '.join(wrong[:3])}), {len(scan_bits) - len(index)} repeated")
    finish()
outside = [bit for bit, cell in reference_cells.items() if cell.startswith("DFF") and bit not in index]
unset = [full_name(bit) for bit in outside if not reference_cells[bit].startswith("DFFASR")]
if unset:
    report(False, "scan flops", f"{len(unset)} flops without asynchronous reset are in no chain "
           f"(first {', '.join(unset[:3])}), so no pattern sets them")
    finish()
report(True, "scan flops", f"{len(scan_bits)} in {ARGS.chain_count} chains, and "
       f"{f'{len(outside)} flops outside them, each with an asynchronous reset' if outside else 'none outside them'}")

ports = read_ports(ARGS.netlist, ARGS.top)
reference_ports = read_ports(ARGS.reference, ARGS.top)
if ports is None or reference_ports is None:
    report(False, "netlist", f"no module {ARGS.top} in the netlists or the pre-layout netlists")
    finish()
for name in ("clk", "rst_n", "scan_in", "scan_out", "scan_en", "test_mode"):
    if name not in ports or ports.get(name) != reference_ports.get(name):
        report(False, "netlist", f"port {name} is missing or differs before layout")
if failures:
    finish()

# Primary outputs but scan_out, one label a bit in the order of the sampled bus
outputs = sorted(name for name, (direction, _) in ports.items() if direction == "output" and name != "scan_out")
reference_outputs = sorted(name for name, (direction, _) in reference_ports.items()
                           if direction == "output" and name != "scan_out")
differing = [name for name in sorted(set(outputs) | set(reference_outputs))
             if ports.get(name) != reference_ports.get(name)]
if not outputs:
    report(False, "netlist", f"{ARGS.top} has no output but scan_out")
if differing:
    report(False, "netlist", f"output ports {', '.join(differing)} are missing or differ before layout")
if failures:
    finish()
output_bits = [name if ports[name][1] == 1 else f"{name}[{bit}]" for name in outputs for bit in range(ports[name][1])]

macros = [(prefix, name, int(match.group(1)), int(match.group(2))) for (prefix, name), cell in final_cells.items()
          if (match := re.match(r"fakeram\d*_(\d+)x(\d+)$", cell))]
reference_macros = sorted(bit for bit, cell in reference_cells.items() if cell.startswith("fakeram"))
if sorted((prefix, name) for prefix, name, _, _ in macros) != reference_macros:
    report(False, "macros", "the netlist and the pre-layout netlist hold different macros")
    finish()

# TESTBENCHES
# Both simulations hold test_mode high and trst_n low, and stop ring_clk and tck in capture. Before each
# capture, rst_n and ring_rst_n pulse low with the clocks stopped. That clears every flop outside the
# chains and no scan flop. The macros then get a known content and output, because the shift writes them.
SHIFT_HALF = ARGS.shift_period_ns / 2
CAPTURE_HALF = ARGS.capture_period_ns / 2
width = len(scan_bits)
has_ring = "ring_clk" in ports
driven = {name: name for name in ("clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_in") if name in ports}
connections = tie_inputs(ports, driven, {"test_mode": 1}) + [".scan_out(scan_out)"]
connections += [f".{name}({name})" for name in outputs]
ring_pulse = " ring_clk = 1'b1;" if has_ring else ""
ring_fall = " ring_clk = 1'b0;" if has_ring else ""
ring_reset = " ring_rst_n = 1'b0;" if "ring_rst_n" in ports else ""
ring_release = " ring_rst_n = 1'b1;" if "ring_rst_n" in ports else ""
declarations = "\n".join(f"  reg {name} = 1'b{value};" for name, value in
                         (("clk", 0), ("ring_clk", 0), ("rst_n", 1), ("ring_rst_n", 1), ("scan_en", 1))
                         if name in ports)
declarations += "".join(f"\n  wire {f'[{ports[name][1] - 1}:0] ' if ports[name][1] > 1 else ''}{name};"
                        for name in outputs)
output_bus = "{" + ", ".join(reversed(outputs)) + "}"
points = ARGS.capture_cycles + 1
observed = "\n".join(f"    state[{position}] = {path(bit)}.QN;" for position, bit in enumerate(scan_bits))
fills = []
for prefix, name, words, bits in macros:
    target = path((prefix, name))
    fills.append(f"    for (word = 0; word < {words}; word = word + 1) "
                 f"{target}.mem[word] = {{{bits // 16}{{word[7:0], ~word[7:0]}}}};")
    fills.append(f"    {target}.rd_out = {{{bits // 16}{{16'h5a3c}}}};")


# The outputs are sampled once loaded, at the end of every capture cycle but the last, and with the chain
# bits after the last. scan_in returns to 0, so both benches apply the same inputs while they are sampled.
def capture(tag):
    return f"""    scan_en = 1'b0;
    scan_in = 0;
    #1 rst_n = 1'b0;{ring_reset}
    #1 rst_n = 1'b1;{ring_release}
    fill_macros;
    #1 $display("{tag} %0d 0 %b", pass, {output_bus});
    for (pulse = 1; pulse <= {ARGS.capture_cycles}; pulse = pulse + 1) begin
      clk = 1'b1;
      #{CAPTURE_HALF} clk = 1'b0;
      #{CAPTURE_HALF};
      if (pulse < {ARGS.capture_cycles}) $display("{tag} %0d %0d %b", pass, pulse, {output_bus});
    end
    #1 $display("{tag} %0d {ARGS.capture_cycles} %b", pass, {output_bus});"""


def bench(module, body, extra=""):
    return f"""`timescale 1ns/100fs
module {module}_tb;
{declarations}
  reg [{ARGS.chain_count - 1}:0] scan_in = 0;
  wire [{ARGS.chain_count - 1}:0] scan_out;
  reg [{width - 1}:0] state;
  integer pass;
  integer cycle;
  integer pulse;
  integer word;
{extra}
  {ARGS.top} dut ({", ".join(connections)});

  task sample;
  begin
{observed}
  end
  endtask

  task fill_macros;
  begin
{chr(10).join(fills)}
  end
  endtask

  initial begin
{body}
    $display("CAPTURE DONE");
    $finish;
  end
endmodule
"""


def run(name, text, files):
    out = os.path.join(ARGS.out, name)
    os.makedirs(out, exist_ok=True)
    bench_path = os.path.join(out, f"{name}_tb.v")
    with open(bench_path, "w") as handle:
        handle.write(text)
    return simulate(bench_path, f"{name}_tb", files, out, ARGS.timeout)


def read_log(sim_log, tags):
    """{tag: {key: bits}} from the lines of the given tags, bits reversed to index order."""
    records = {tag: {} for tag in tags}
    done = False
    with open(sim_log) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] in tags:
                size = tags[fields[0]]
                if len(fields) < 2 or len(fields[-1]) != size or re.search(r"[^01xz]", fields[-1]):
                    return None, f"unparsed line in {sim_log}: {line[:80].rstrip()}"
                records[fields[0]][tuple(int(field) for field in fields[1:-1])] = fields[-1][::-1]
            done = done or line.startswith("CAPTURE DONE")
    if not done:
        return None, f"did not finish, see {sim_log}"
    return records, None


# Flops of the pre-layout netlist are set through the data input of their state element and one clock
# edge with every clock gate open. The input is forced, not the D pin, because Icarus joins D to the
# net that drives it.
deposit = "\n".join(f"      force {path(bit)}.int_fwire_d = value[{position}];"
                    for position, bit in enumerate(scan_bits))
release = "\n".join(f"      release {path(bit)}.int_fwire_d;" for bit in scan_bits)
reference_files = ARGS.reference + ARGS.macro_model

# RESET STATE
# The polarity of each flop's QN is taken from the pre-layout netlist held in reset, every clock gate open.
os.makedirs(ARGS.out, exist_ok=True)
reset_body = f"""    scan_en = 1'b1;
    rst_n = 1'b0;{ring_reset}
    repeat (8) begin
      #{SHIFT_HALF} clk = 1'b1;
      #{SHIFT_HALF} clk = 1'b0;
    end
    #1 sample;
    $display("RESET 0 %b", state);"""
sim_log, problem = run("reset", bench("reset", reset_body), reference_files)
reset_records, problem = (None, problem) if problem else read_log(sim_log, {"RESET": width})
if problem:
    report(False, "reset state", problem)
    finish()
reset_state = reset_records["RESET"].get((0,))
known = sum(1 for bit in reset_state if bit in "01")
report(True, "reset state", f"{known} of {width} scan flops known after 8 cycles of reset")


# PATTERNS
# Each pattern gives the QN value of every scan flop. A logical value v of a register is QN = r ^ v,
# where r is its QN in reset.
def named(names, prefixes):
    wanted = {}
    for prefix in prefixes:
        for name, value in names.items():
            bit = (prefix, name)
            if bit not in index or reset_state[index[bit]] not in "01":
                report(False, "pattern", f"{full_name(bit)} is not a scan flop with a known reset value")
                continue
            wanted[index[bit]] = int(reset_state[index[bit]]) ^ value
    return wanted


part_prefixes = copies if copies else [""]
enable = named(PART_ENABLE, part_prefixes)
if copies:
    enable.update(named(TOP_ENABLE, [""]))
generator = random.Random(ARGS.seed)


def random_state():
    return [generator.randint(0, 1) for _ in range(width)]


def setting(state, wanted):
    state = list(state)
    for position, value in wanted.items():
        state[position] = value
    return state


patterns = []
pairs = []
for pair, (selected, clearing) in enumerate(MERGE_PAIRS, 1):
    base = setting(setting(random_state(), enable), named({REGION_CLEARING: clearing}, part_prefixes))
    select = named({BYTE_SELECT.format(k): (selected >> k) & 1 for k in range(8)}, part_prefixes)
    pairs.append((len(patterns), len(patterns) + 1, selected))
    for level in (0, 1):
        mean = named({MEAN.format(k): level for k in range(8)}, part_prefixes)
        label = f"merge pair {pair}, mean {'ones' if level else 'zeros'}"
        patterns.append((label, setting(setting(base, select), mean)))
if failures:
    finish()
count = len(patterns)
report(True, "patterns", f"{count}, random with the pipelines out of reset, in pairs that differ only in the mean and "
       f"take bytes {' and '.join(f'{selected:#04x}' for _, _, selected in pairs)} from it, the region memory "
       f"swept in the first pair")

# Bit t of chain c enters at shift cycle t and stops in flop S - 1 - t after S cycles, inverted once per
# flop passed. The shorter chains take their leading bits as filler. The last pass only unloads.
lengths = [len(bits) for bits in chains]
shifts = max(lengths)
rows = []
for _, state in patterns + [("unload", None)]:
    stream = [[0] * ARGS.chain_count for _ in range(shifts)]
    if state is not None:
        start = 0
        for chain, bits in enumerate(chains):
            for position in range(len(bits)):
                stream[shifts - 1 - position][chain] = state[start + position] ^ ((position + 1) & 1)
            start += len(bits)
    rows += ["".join(str(bit) for bit in reversed(cycle_bits)) for cycle_bits in stream]
shift_file = os.path.abspath(os.path.join(ARGS.out, "shift_in.txt"))
with open(shift_file, "w") as handle:
    handle.write("\n".join(rows) + "\n")
value_file = os.path.abspath(os.path.join(ARGS.out, "states.txt"))
with open(value_file, "w") as handle:
    handle.write("\n".join("".join(str(bit) for bit in reversed(state)) for _, state in patterns) + "\n")

# SIMULATIONS
# The netlist is loaded and unloaded through the chains, in two runs that share the patterns between
# them. Pass p loads pattern p while it unloads pattern p - 1. The pre-layout netlist is set directly.
def final_body(first, last):
    return f"""    $readmemb("{shift_file}", shift_data);
    for (pass = {first}; pass <= {last}; pass = pass + 1) begin
      scan_en = 1'b1;
      #{SHIFT_HALF};
      for (cycle = 0; cycle < {shifts}; cycle = cycle + 1) begin
        scan_in = shift_data[pass * {shifts} + cycle];
        #{SHIFT_HALF / 2} if (pass > {first}) $display("OUT %0d %0d %b", pass, cycle, scan_out);
        #{SHIFT_HALF / 2} clk = 1'b1;{ring_pulse}
        #{SHIFT_HALF} clk = 1'b0;{ring_fall}
      end
      if (pass < {last}) begin
        #{SHIFT_HALF} sample;
        $display("LOADED %0d %b", pass, state);
{capture('OUTPUTS')}
        sample;
        $display("CAPTURED %0d %b", pass, state);
      end
    end"""


final_extra = f"  reg [{ARGS.chain_count - 1}:0] shift_data [0:{(count + 1) * shifts - 1}];\n"
reference_body = f"""    $readmemb("{value_file}", states);
    for (pass = 0; pass < {count}; pass = pass + 1) begin
      scan_en = 1'b1;
      value = states[pass];
      #{SHIFT_HALF};
{deposit}
      #{SHIFT_HALF / 2} clk = 1'b1;{ring_pulse}
      #{SHIFT_HALF} clk = 1'b0;{ring_fall}
{release}
      #{SHIFT_HALF};
{capture('EXPECTED_OUTPUTS')}
      sample;
      $display("EXPECTED %0d %b", pass, state);
    end"""
reference_extra = f"  reg [{width - 1}:0] states [0:{count - 1}];\n  reg [{width - 1}:0] value;\n"
half = (count + 1) // 2
final_files = ARGS.netlist + ARGS.macro_model
jobs = [("final_first", bench("final_first", final_body(0, half), final_extra), final_files),
        ("final_second", bench("final_second", final_body(half, count), final_extra), final_files),
        ("reference", bench("reference", reference_body, reference_extra), reference_files)]
with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
    results = list(pool.map(lambda job: run(*job), jobs))
tags = {"OUT": ARGS.chain_count, "LOADED": width, "CAPTURED": width, "EXPECTED": width,
        "OUTPUTS": len(output_bits), "EXPECTED_OUTPUTS": len(output_bits)}
records = {tag: {} for tag in tags}
for (name, _, _), (sim_log, problem) in zip(jobs, results):
    if not problem:
        found, problem = read_log(sim_log, tags)
    if problem:
        report(False, f"simulation {name}", problem)
        continue
    for tag in tags:
        records[tag].update(found[tag])
if failures:
    finish()
unloads = records["OUT"]
if len(unloads) != count * shifts or any(len(records[tag]) != count for tag in ("LOADED", "CAPTURED", "EXPECTED")) \
        or any(len(records[tag]) != count * points for tag in ("OUTPUTS", "EXPECTED_OUTPUTS")):
    report(False, "simulation", f"records missing, see the simulation logs under {ARGS.out}")
    finish()


# LOAD AND CAPTURE
# Unload cycle k shows the flop k places before scan_out, inverted k times.
def unloaded(number):
    bits = []
    for chain, chain_bits in enumerate(chains):
        length = len(chain_bits)
        for position in range(length):
            k = length - 1 - position
            seen = unloads[(number + 1, k)][chain]
            bits.append(seen if seen not in "01" else str(int(seen) ^ (k & 1)))
    return "".join(bits)


def moment(point):
    if point == 0:
        return "once loaded"
    if point == ARGS.capture_cycles:
        return f"at unload (after capture pulse {point})"
    return f"after capture pulse {point}"


captured = []
output_matched = output_unknown = 0
for number, (name, state) in enumerate(patterns):
    loaded = records["LOADED"][(number,)]
    missed = [position for position in range(width) if loaded[position] != str(state[position])]
    if missed:
        report(False, f"load pattern {number}", f"{len(missed)} of {width} flops hold a wrong bit after {shifts} shift "
               f"cycles, first {full_name(scan_bits[missed[0]])}")
    else:
        report(True, f"load pattern {number}", f"all {width} flops hold their bit after {shifts} shift cycles")

    expected = records["EXPECTED"][(number,)]
    held = records["CAPTURED"][(number,)]
    seen = unloaded(number)
    captured.append(seen)
    unknown = sum(1 for bit in expected if bit not in "01")
    if unknown:
        report(False, f"capture pattern {number} ({name})", f"{unknown} expected bits are unknown in the pre-layout "
               f"netlist")
    differ = [position for position in range(width) if seen[position] != expected[position]]
    lost = sum(1 for position in differ if held[position] == expected[position])
    if differ:
        report(False, f"capture pattern {number} ({name})", f"{len(differ)} of {width} unloaded bits differ from the "
               f"pre-layout netlist after {ARGS.capture_cycles} capture cycles, {lost} of them captured right and "
               f"lost in the unload")
    else:
        report(True, f"capture pattern {number} ({name})", f"all {width} unloaded bits match the pre-layout netlist "
               f"after {ARGS.capture_cycles} capture cycles")
    for position in differ[:40]:
        report(False, f"capture pattern {number}", f"{full_name(scan_bits[position])} unloaded {seen[position]}, "
               f"wanted {expected[position]} (QN), flop held {held[position]}")
    chain_compared += width

    # Outputs at every sample point
    # An output bit that is X or Z fails, against a known value as a mismatch and in both netlists as
    # unknown, because every flop and macro is set before the outputs are sampled.
    mismatches = []
    unknown = []
    for point in range(points):
        outputs_seen = records["OUTPUTS"][(number, point)]
        outputs_wanted = records["EXPECTED_OUTPUTS"][(number, point)]
        for position, label in enumerate(output_bits):
            entry = (point, label, outputs_seen[position], outputs_wanted[position])
            if outputs_seen[position] not in "01" and outputs_wanted[position] not in "01":
                unknown.append(entry)
            elif outputs_seen[position] != outputs_wanted[position]:
                mismatches.append(entry)
    total = points * len(output_bits)
    one_sided = sum(1 for _, _, seen_bit, wanted_bit in mismatches if seen_bit not in "01" or wanted_bit not in "01")
    output_compared += total
    output_matched += total - len(mismatches) - len(unknown)
    output_unknown += one_sided + len(unknown)
    if mismatches:
        report(False, f"outputs pattern {number} ({name})", f"{len(mismatches)} of {total} output bits differ from "
               f"the pre-layout netlist, {one_sided} of them unknown in one netlist")
    if unknown:
        report(False, f"outputs pattern {number} ({name})", f"{len(unknown)} of {total} output bits are unknown in "
               f"both netlists ({', '.join(sorted({label for _, label, _, _ in unknown})[:8])})")
    if not mismatches and not unknown:
        report(True, f"outputs pattern {number} ({name})", f"all {total} output bits match the pre-layout netlist, "
               f"{len(output_bits)} bits of {len(outputs)} ports at {points} points, none unknown")
    for point, label, seen_bit, wanted_bit in (mismatches + unknown)[:40]:
        report(False, f"outputs pattern {number}", f"{label} {moment(point)} is {seen_bit}, wanted {wanted_bit}")

output_toggled = sum(1 for position in range(len(output_bits))
                     if {values[position] for values in records["OUTPUTS"].values()} == {"0", "1"})
report(output_matched == output_compared, "outputs",
       f"{output_matched} of {output_compared} bits match over {count} patterns, {points * len(output_bits)} a pattern "
       f"({len(output_bits)} bits of {', '.join(outputs)} at {points} points), {output_unknown} unknown, "
       f"{output_toggled} of {len(output_bits)} bits seen both 0 and 1")

# MERGE
# In each pair only the mean differs, so every bit of a byte taken from the mean must differ between
# the two patterns and every other bit must not. The control bits are left out.
observers = {}
for position, bit in enumerate(scan_bits):
    match = OBSERVE.match(full_name(bit))
    if match:
        observers.setdefault(match.group(1), []).append((int(match.group(2)), position))
for wrapper in sorted(observers):
    bank = THUMB_BANK.search(wrapper)
    if bank is None:
        continue
    follows = holds = merged = kept = 0
    for first_index, second_index, selected in pairs:
        first = captured[first_index]
        second = captured[second_index]
        for bit, position in observers[wrapper]:
            if bit < CONTROL_BITS:
                continue
            if (selected >> (bit // 8)) & 1:
                merged += 1
                follows += first[position] != second[position]
            else:
                kept += 1
                holds += first[position] == second[position]
    prefix = wrapper.split("/")[0] + " " if copies else ""
    report(merged > 0 and follows == merged and holds == kept, f"merge {prefix}bank {bank.group(1)}",
           f"{follows} of {merged} merged bits follow the mean, {holds} of {kept} kept bits hold the old word")

# OBSERVE REGISTERS
wrappers = {full_name((prefix, name)).rsplit("/", 1)[0] for prefix, name, _, _ in macros}
active = 0
for wrapper in sorted(wrappers | set(observers)):
    bits = observers.get(wrapper, [])
    toggled = sum(1 for _, position in bits if {values[position] for values in captured} == {"0", "1"})
    active += toggled > 0 and wrapper in wrappers
    report(toggled > 0 and wrapper in wrappers, f"observe {wrapper}",
           f"{toggled} of {len(bits)} bits captured both 0 and 1 over {count} patterns"
           f"{'' if wrapper in wrappers else ', no macro beside it'}")
report(active == len(wrappers) > 0, "observe registers", f"{active} of {len(wrappers)} wrappers toggled")
finish()
