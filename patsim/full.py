#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import resource
import signal
import subprocess
import sys
import time

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
CAPTURE_SETS = ("stuck_clk", "stuck_ring", "trans_clk", "trans_ring")
SEQUENCE_SETS = ("flush", "tap", "memtest")
CHIP_SETS = CAPTURE_SETS + SEQUENCE_SETS
PART_SETS = CAPTURE_SETS + ("flush",)
NOT_STROBED = "not strobed by the set"


def run(command, timeout, log=None):
    start = time.time()
    # The command runs in its own process group, so that a time-out also stops the compiler under build.sh
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                               start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=timeout)
        output, code = stdout + stderr[-2000:], process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        output, code = f"FAIL time-out after {timeout} s\n", 3
    if log:
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n" + output)
    return output, code, time.time() - start


def masks_for(folder, name):
    """Masks files for a set, and whether any of them names the set."""
    files = [path for path in (os.path.join(folder, "masks.tsv"), os.path.join(folder, f"{name}_masks.tsv"),
                               os.path.join(folder, f"{name}.masks.tsv")) if os.path.isfile(path)]
    named = False
    for path in files:
        with open(path) as handle:
            named |= any(line.startswith(name + "\t") for line in handle)
    return files, named


def build(part, top, out, workers, timeout, sites=None):
    """Chip netlist written and compiled into out/chip, returns an error or None."""
    netlist = os.path.join(out, "chip")
    command = [sys.executable, os.path.join(HERE, "write_chip.py"), "--part", part, "--out", netlist]
    command += ["--top", top] if top else []
    command += ["--sites", sites] if sites else []
    output, code, seconds = run(command, timeout, os.path.join(out, "write_chip.log"))
    if code:
        return f"chip netlist not written (exit {code}): {output.strip().splitlines()[-1] if output.strip() else ''}"
    print(f"chip netlist written in {seconds:.0f} s")
    command = ["bash", os.path.join(HERE, "build.sh"), netlist, "pfd_top" if top else "pfd_part", str(workers)]
    output, code, seconds = run(command, timeout, os.path.join(out, "build_sh.log"))
    if code:
        return f"testbench not built (exit {code}): {output.strip().splitlines()[-1] if output.strip() else ''}"
    print(f"testbench compiled in {seconds:.0f} s")
    return None


def main():
    parser = argparse.ArgumentParser(description="Simulate every pattern set on the final netlists.")
    parser.add_argument("--part", required=True, help="partition netlist")
    parser.add_argument("--top", help="top netlist (absent: the partition alone)")
    parser.add_argument("--atpg", required=True, help="folder with the STIL sets, masks.tsv and faults.tsv")
    parser.add_argument("--out", required=True, help="folder for the netlist, the testbench and the logs")
    parser.add_argument("--sets", help="sets that must be present, comma separated (default: every set of the level)")
    parser.add_argument("--may-be-empty", help="sets allowed to hold no pattern (default: the ring sets of the partition)")
    parser.add_argument("--serial", type=int, default=10, help="patterns of each capture set shifted serially")
    parser.add_argument("--seeds", default="1,2")
    parser.add_argument("--workers", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the compile and for each simulation")
    parser.add_argument("--bench", help="folder of an existing build to use instead of compiling")
    parser.add_argument("--plant", action="store_true",
                        help="compile the netlist with the sites of the planted check, so that it can reuse the build")
    parser.add_argument("--count", type=int, default=300, help="with --plant, detected draws per level and model")
    parser.add_argument("--undetectable", type=int, default=50, help="with --plant, RE and TI draws")
    parser.add_argument("--models", default="stuck-at,transition", help="with --plant, models of the detected draws")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)

    # INPUTS
    expected = args.sets.split(",") if args.sets else list(CHIP_SETS if args.top else PART_SETS)
    if args.may_be_empty is not None:
        may_be_empty = set(filter(None, args.may_be_empty.split(",")))
    else:
        may_be_empty = set() if args.top else {"stuck_ring", "trans_ring"}
    unknown = [name for name in expected if name not in CHIP_SETS]
    if unknown:
        print(f"FAIL unknown set {', '.join(unknown)}")
        return 1
    missing = [path for path in [args.part] + ([args.top] if args.top else []) if not os.path.isfile(path)]
    if not os.path.isdir(args.atpg):
        missing.append(args.atpg)
    if missing:
        print(f"FAIL missing {', '.join(missing)}")
        return 1

    # BUILD
    if args.bench:
        bench_folder = args.bench
    else:
        sites = None
        if args.plant:
            sys.path.insert(0, HERE)
            import planted
            sites = planted.write_sites(args.atpg, args.top is not None, args.out, args.count, args.undetectable,
                                         args.models)
        error = build(args.part, args.top, args.out, args.workers, args.timeout, sites)
        if error:
            print(f"FAIL {error}")
            print(f"FAIL pattern simulation: no testbench, {time.time() - started:.0f} s")
            return 1
        bench_folder = os.path.join(args.out, "chip")
    bench = os.path.join(bench_folder, "bench")
    cells = os.path.join(bench_folder, "sequential.tsv")
    for path in (bench, cells):
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            return 1

    # RUNS
    logs = os.path.join(args.out, "logs")
    os.makedirs(logs, exist_ok=True)
    seeds = args.seeds.split(",")
    runs = []
    present = [name for name in CHIP_SETS if name in expected or os.path.isfile(os.path.join(args.atpg, f"{name}.stil"))]
    notes = {}
    for name in present:
        stil = os.path.join(args.atpg, f"{name}.stil")
        if not os.path.isfile(stil):
            continue
        files, named = masks_for(args.atpg, name)
        extra = [option for path in files for option in ("--masks", path)]
        # The TAP and memory-test generators write X for a bit they do not compare, and no masks rows
        if name in ("tap", "memtest") and not named:
            extra += ["--unmasked-cause", NOT_STROBED]
            notes[name] = f"no masks rows for {name}, its X strobes counted as {NOT_STROBED}"
        for seed in seeds:
            base = [bench, "--cells", cells, "--stil", stil, "--seed", seed, "--timeout", str(args.timeout)] + extra
            if name in CAPTURE_SETS:
                runs.append((name, f"direct seed {seed}", base + ["--direct"]))
                runs.append((name, f"serial {args.serial} seed {seed}", base + ["--serial", str(args.serial)]))
            else:
                runs.append((name, f"sequence seed {seed}", base + ["--sequence"]))

    def one(item):
        name, label, command = item
        log = os.path.join(logs, f"{name}_{label.replace(' ', '_')}.log")
        return (name, label) + run(command, args.timeout + 120, log)

    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(args.workers) as pool:
        for name, label, output, code, seconds in pool.map(one, runs):
            outcomes.setdefault(name, []).append((label, output, code, seconds))

    # SETS
    failing = []
    for name in present:
        stil = os.path.join(args.atpg, f"{name}.stil")
        if not os.path.isfile(stil):
            print(f"FAIL {name}: {stil} is missing")
            failing.append(name)
            continue
        problems, strobes, patterns, masked, seconds, empty = [], 0, None, {}, 0.0, False
        for label, output, code, took in outcomes[name]:
            seconds += took
            if "EMPTY set" in output:
                empty = True
            unexplained, parsed = 0, False
            for line in output.splitlines():
                match = re.match(r"set \S+: (\d+) patterns, (\d+) strobes compared, (\d+) mismatches, \d+ masked"
                                 r"(?: \((.*)\))?$", line)
                if match:
                    parsed = True
                    patterns = int(match.group(1)) if label.startswith(("direct", "sequence")) else patterns
                    strobes += int(match.group(2))
                    for part in filter(None, (match.group(4) or "").split(", ")):
                        cause, count = part.rsplit(" ", 1)
                        masked[cause] = max(masked.get(cause, 0), int(count))
                        unexplained += int(count) if cause == "unexplained" else 0
            if code:
                detail = [line for line in output.splitlines() if line.startswith(("MISMATCH", "FAIL"))][:3]
                problems.append(f"{label} exit {code} ({'; '.join(detail) or 'no output'})")
            elif not parsed and "EMPTY set" not in output:
                problems.append(f"{label}: no result line from bench")
            elif unexplained:
                problems.append(f"{label}: {unexplained} X strobes without a masks row")
        if empty:
            verdict = "FAIL" if name not in may_be_empty else "PASS"
            print(f"{verdict} {name}: EMPTY set, no pattern{'' if verdict == 'PASS' else ' but the set must have patterns'}")
            if verdict == "FAIL":
                failing.append(name)
            continue
        masks_text = ", ".join(f"{cause} {count}" for cause, count in sorted(masked.items())) or "none"
        summary = (f"{name}: {patterns} patterns, {len(outcomes[name])} runs "
                   f"({', '.join(label for label, *_ in outcomes[name])}), {strobes} strobes compared, "
                   f"X strobes per run: {masks_text}, {seconds:.0f} s")
        if name in notes:
            summary += f", {notes[name]}"
        if problems:
            failing.append(name)
            print(f"FAIL {summary}: {'; '.join(sorted(set(problems)))}")
        else:
            print(f"PASS {summary}")

    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    verdict = "FAIL" if failing else "PASS"
    print(f"{verdict} pattern simulation: {len(present) - len(failing)} of {len(present)} sets pass"
          f"{' (failing: ' + ', '.join(failing) + ')' if failing else ''}, {len(runs)} runs, "
          f"{time.time() - started:.0f} s, largest process {peak:.0f} MB")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
