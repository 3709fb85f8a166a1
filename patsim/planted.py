#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import random
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Design, NetlistError  # noqa: E402
from prove import Graph, prove  # noqa: E402
from full import run  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
DETECTED = {"DS", "DC", "DT", "DM"}
UNDETECTABLE = {"RE", "TI"}
CLASSES = DETECTED | UNDETECTABLE | {"BL", "PD", "UD"}
MODELS = ("sa0", "sa1", "str", "stf")
CAPTURE_SETS = ("stuck_clk", "stuck_ring", "trans_clk", "trans_ring")
COLUMNS = ["pin", "cell", "model", "class", "level", "copy", "unit", "set", "pattern", "rep"]
SEEDS = (1, 2)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_seed():
    path = os.path.join(HERE, "seed")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read().split()
    if not text or not text[0].isdigit():
        fail(f"{path} holds no number")
    return int(text[0])


def read_faults(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:len(COLUMNS)] != COLUMNS:
            fail(f"{path}: header {header} differs from {COLUMNS}")
        for number, fields in enumerate(reader, 2):
            if len(fields) < len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            if row["class"] not in CLASSES or row["model"] not in MODELS or row["level"] not in ("part", "top"):
                fail(f"{path}:{number}: class {row['class']}, model {row['model']}, level {row['level']} not known")
            rows.append(row)
    return rows


def set_of(row):
    """The pattern set that proves a detected row, by its class."""
    return {"DC": "flush", "DT": "tap", "DM": "memtest"}.get(row["class"], row["set"])


def delayed(row):
    """A memory-test transition credit is planted as a one-cycle delay at every change of its pin, because a
    window held open through the whole set would make it a stuck-at fault."""
    return row["model"] in ("str", "stf") and set_of(row) == "memtest"


# DRAWS
FAMILIES = (("stuck-at", ("sa0", "sa1")), ("transition", ("str", "stf")))


def draw(rows, sets, levels, count, undetectable_count, seed, families=FAMILIES, memtest_count=30):
    generator = random.Random(seed)
    draws = []
    lacking = sorted({set_of(row) for row in rows if row["class"] in DETECTED and set_of(row) not in sets})
    if lacking:
        fail(f"faults.tsv credits the sets {', '.join(lacking)}, which have no STIL file")
    for level in levels:
        for family, models in families:
            pool = [row for row in rows if row["level"] == level and row["model"] in models
                    and row["class"] in DETECTED]
            if not pool:
                fail(f"no detected {family} fault at level {level} to draw from")
            if len(pool) < count:
                print(f"NOTE {level} {family}: only {len(pool)} detected faults, all drawn")
            draws += generator.sample(pool, min(count, len(pool)))
    pool = [row for row in rows if row["class"] in UNDETECTABLE]
    if undetectable_count and not pool:
        fail("no RE or TI fault to draw from")
    draws += generator.sample(pool, min(undetectable_count, len(pool)))

    # Memory-test delay draws come last and from their own generator, so the draws above stay as they were.
    if memtest_count and "memtest" not in sets:
        print("NOTE no memtest.stil, so no memory-test delay draws")
    if memtest_count and "memtest" in sets and any(family == "transition" for family, _ in families):
        generator = random.Random(seed + 1)
        taken = {id(row) for row in draws}
        for level in levels:
            pool = [row for row in rows if row["level"] == level and row["class"] == "DM" and delayed(row)
                    and id(row) not in taken]
            if not pool:
                fail(f"no memory-test transition credit at level {level} to draw from")
            if len(pool) < memtest_count:
                print(f"NOTE {level} memory-test delay: only {len(pool)} credited faults, all drawn")
            draws += [dict(row, family="memory-test delay")
                      for row in generator.sample(pool, min(memtest_count, len(pool)))]
    return draws


def find_sets(folders):
    sets = {}
    for folder in folders:
        for name in CAPTURE_SETS + ("flush", "tap", "memtest"):
            path = os.path.join(folder, f"{name}.stil")
            if name not in sets and os.path.isfile(path):
                sets[name] = path
    return sets


def site_lines(detected):
    lines = []
    for number, row in enumerate(detected, 1):
        mode = "\tdelay" if delayed(row) else ""
        lines.append(f"{number}\t{row['pin']}\t{row['model']}{mode}\n")
    return "".join(lines)


def families_of(models):
    families = [family for family in FAMILIES if family[0] in models.split(",")]
    if not families:
        fail(f"fault models '{models}': expected stuck-at, transition or both")
    return families


def write_sites(atpg, chip, out, count=300, undetectable=50, models="stuck-at,transition", memtest_count=30):
    """Sites of the draw, written to out/sites.txt for a build that this check can reuse."""
    rows = read_faults(os.path.join(atpg, "faults.tsv"))
    draws = draw(rows, find_sets([atpg]), ("part", "top") if chip else ("part",), count, undetectable, read_seed(),
                 families_of(models), memtest_count)
    path = os.path.join(out, "sites.txt")
    with open(path, "w") as handle:
        handle.write(site_lines([row for row in draws if row["class"] in DETECTED]))
    return path


# SIMULATION JOBS
def job_line(name, fault, seed, stil, row):
    set_name = set_of(row)
    if set_name in CAPTURE_SETS:
        if not row["pattern"].isdigit():
            return None
        mode, patterns = "both", row["pattern"]
    else:
        mode, patterns = "sequence", "-"
    # Transition faults outside an at-speed capture keep their window open through the whole set
    window = "capture" if set_name.startswith("trans") or row["model"] in ("sa0", "sa1") else "always"
    if delayed(row):
        window = "delay"
    return f"{name} {fault} {seed} {stil} {mode} {patterns} {window}"


def run_jobs(bench, cells, masks, lines, folder, number, timeout):
    path = os.path.join(folder, f"jobs{number}.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    command = [bench, "--cells", cells, "--jobs", path, "--timeout", str(timeout)]
    if masks:
        command += ["--masks", masks]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=timeout * max(1, len(lines)))
    except subprocess.TimeoutExpired:
        return {line.split()[0]: ("ERROR", "worker time-out", 0.0) for line in lines}
    results = {}
    for line in run.stdout.splitlines():
        match = re.match(r"JOB (\S+) (PASS|FAIL|ERROR)(.*?)(?: mismatches .* seconds ([\d.]+) first (.*))?$", line)
        if match:
            results[match.group(1)] = (match.group(2), (match.group(3) or "").strip() or (match.group(5) or ""),
                                       float(match.group(4) or 0))
    for line in lines:
        name = line.split()[0]
        if name not in results:
            results[name] = ("ERROR", f"no result (exit {run.returncode}) {run.stderr.strip()[:100]}", 0.0)
    return results


def main():
    parser = argparse.ArgumentParser(description="Plant faults drawn from the ATPG fault list and check its classes.")
    parser.add_argument("--atpg", required=True, help="ATPG folder with faults.tsv, masks.tsv and the STIL sets")
    parser.add_argument("--sets", action="append", default=[],
                        help="further folder with STIL sets (tap, memtest), after the ATPG folder")
    parser.add_argument("--part", required=True)
    parser.add_argument("--top", help="top netlist (absent: the partition alone)")
    parser.add_argument("--out", required=True, help="build folder for this check")
    parser.add_argument("--count", type=int, default=300, help="detected draws per level and model")
    parser.add_argument("--undetectable", type=int, default=50)
    parser.add_argument("--models", default="stuck-at,transition", help="fault models to draw detected faults from")
    parser.add_argument("--memtest-count", type=int, default=30,
                        help="memory-test transition credits per level, planted as one-cycle delays")
    parser.add_argument("--workers", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900, help="seconds per simulation or proof")
    parser.add_argument("--build-timeout", type=int, default=3600, help="seconds for writing and compiling the netlist")
    parser.add_argument("--reuse", action="store_true", help="keep an existing netlist of the same draws")
    parser.add_argument("--bench", help="output folder of a pattern simulation run with --plant, used when its "
                                        "sites match the draws")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)

    # INPUTS
    for path in [args.part, os.path.join(args.atpg, "faults.tsv")] + ([args.top] if args.top else []):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    sets = find_sets([args.atpg] + args.sets)
    masks = os.path.join(args.atpg, "masks.tsv")
    masks = masks if os.path.isfile(masks) else None
    rows = read_faults(os.path.join(args.atpg, "faults.tsv"))
    seed = read_seed()
    levels = ("part", "top") if args.top else ("part",)
    draws = draw(rows, sets, levels, args.count, args.undetectable, seed, families_of(args.models),
                 args.memtest_count)
    print(f"{len(rows)} faults read, sets {', '.join(sorted(sets))}, seed {seed}, {len(draws)} drawn")

    # INSTRUMENTED NETLIST
    detected = [row for row in draws if row["class"] in DETECTED]
    sites = os.path.join(args.out, "sites.txt")
    site_text = site_lines(detected)
    netlist = os.path.join(args.out, "chip")
    same = args.reuse and os.path.isfile(os.path.join(netlist, "chip.v")) and os.path.isfile(sites) \
        and open(sites).read() == site_text
    step = time.time()
    shared = None
    if args.bench:
        other = os.path.join(args.bench, "sites.txt")
        if os.path.isfile(other) and open(other).read() == site_text \
                and os.path.isfile(os.path.join(args.bench, "chip", "bench")):
            shared = os.path.join(args.bench, "chip")
            print(f"testbench of {args.bench} reused, its sites match the draws")
        else:
            print(f"NOTE {args.bench} has other sites or no testbench, compiling our own")
    if not same:
        with open(sites, "w") as handle:
            handle.write(site_text)
    if not shared and not same:
        top = ["--top", args.top] if args.top else []
        write = subprocess.run([sys.executable, os.path.join(HERE, "write_chip.py"), "--part", args.part, *top,
                                "--sites", sites, "--out", netlist], capture_output=True, text=True)
        print(write.stdout.strip())
        if write.returncode != 0:
            fail("chip netlist not written")
    if not shared:
        top_module = "pfd_top" if args.top else "pfd_part"
        output, code, _ = run(["bash", os.path.join(HERE, "build.sh"), netlist, top_module, str(args.workers)],
                              args.build_timeout, os.path.join(args.out, "build_sh.log"))
        print(output.strip().splitlines()[-1] if output.strip() else "build.sh printed nothing")
        if code != 0:
            fail("testbench not built")
        print(f"netlist written and compiled in {time.time() - step:.0f} s")
    bench = os.path.join(shared or netlist, "bench")
    cells = os.path.join(shared or netlist, "sequential.tsv")

    # CLEAN RUNS AND FAULT RUNS
    jobs = []
    used = {}
    skipped = {}
    for number, row in enumerate(detected, 1):
        name = set_of(row)
        line = job_line(f"d{number}", number, SEEDS[0], sets[name], row)
        if line is None:
            skipped[number] = f"no pattern index for set {name}"
            continue
        jobs += [line, job_line(f"e{number}", number, SEEDS[1], sets[name], row)]
        used.setdefault((name, line.split()[4]), set()).update([] if row["pattern"] == "-" else [row["pattern"]])
    for (name, mode), patterns in sorted(used.items()):
        for seed_value in SEEDS:
            listed = ",".join(sorted(patterns, key=int)) if mode == "both" else "-"
            for run_mode in ("direct", "serial") if mode == "both" else (mode,):
                jobs.insert(0, f"clean_{name}_{run_mode}_{seed_value} 0 {seed_value} {sets[name]} {run_mode} "
                               f"{listed} capture")
    step = time.time()
    chunks = [jobs[k::args.workers] for k in range(args.workers)]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.workers) as pool:
        futures = [pool.submit(run_jobs, bench, cells, masks, chunk, args.out, k, args.timeout)
                   for k, chunk in enumerate(chunks) if chunk]
        for future in futures:
            results.update(future.result())
    print(f"{len(jobs)} simulations in {time.time() - step:.0f} s on {args.workers} workers")

    # PROOFS
    undetectable = [row for row in draws if row["class"] in UNDETECTABLE]
    proofs = {}
    if undetectable:
        step = time.time()
        try:
            graph = Graph(Design(args.part, args.top, os.path.join(args.out, "liberty.json")))
        except NetlistError as error:
            fail(f"netlist: {error}")
        folder = os.path.join(args.out, "proofs")
        os.makedirs(folder, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(args.workers) as pool:
            futures = {row["pin"] + "/" + row["model"]: pool.submit(prove, graph, row["pin"], row["model"], folder,
                                                                    args.timeout) for row in undetectable}
            for key, future in futures.items():
                proofs[key] = future.result()
        print(f"{len(undetectable)} proofs in {time.time() - step:.0f} s")

    # TABLE
    entries = []
    for number, row in enumerate(detected, 1):
        if number in skipped:
            result, detail, seconds = "ERROR", skipped[number], 0.0
        else:
            first, second = results[f"d{number}"], results[f"e{number}"]
            seconds = first[2] + second[2]
            if first[0] == "FAIL" and second[0] == "FAIL":
                result, detail = "detected", first[1]
            elif "ERROR" in (first[0], second[0]):
                result, detail = "ERROR", first[1] if first[0] == "ERROR" else second[1]
            else:
                result, detail = "missed", f"seed {SEEDS[0]} {first[0]}, seed {SEEDS[1]} {second[0]}"
        entries.append((row, set_of(row), row["pattern"], result, seconds, detail))
    for row in undetectable:
        result, detail, seconds = proofs[row["pin"] + "/" + row["model"]]
        entries.append((row, "-", "-", result, seconds, detail))

    table = os.path.join(args.out, "draws.tsv")
    summary = {}
    with open(table, "w") as handle:
        handle.write("pin\tmodel\tclass\tlevel\tset\tpattern\tresult\tseconds\tdetail\n")
        for row, set_name, pattern, result, seconds, detail in entries:
            handle.write(f"{row['pin']}\t{row['model']}\t{row['class']}\t{row['level']}\t{set_name}\t"
                         f"{pattern}\t{result}\t{seconds:.2f}\t{detail}\n")
            family = row.get("family") or ("stuck-at" if row["model"] in ("sa0", "sa1") else "transition")
            group = "RE/TI" if row["class"] in UNDETECTABLE else row["level"]
            counts = summary.setdefault((group, family, row["class"]), [0, 0, 0, 0])
            counts[0] += 1
            counts[1] += result in ("detected", "proven")
            counts[2] += result in ("missed", "sat")
            counts[3] += result not in ("detected", "proven", "missed", "sat")
    failures = sum(result not in ("detected", "proven") for *_, result, _, _ in entries)

    clean_failures = []
    for name, (status, detail, seconds) in sorted(results.items()):
        if name.startswith("clean_"):
            print(f"{'PASS' if status == 'PASS' else 'FAIL'} clean run {name[6:]}: {status} {detail} {seconds:.1f} s")
            if status != "PASS":
                clean_failures.append(name)
    lines = ["group\tmodel\tclass\tdrawn\tconfirmed\tmissed\terrors"]
    lines += ["\t".join(key) + "\t" + "\t".join(str(value) for value in summary[key]) for key in sorted(summary)]
    for row, set_name, pattern, result, seconds, detail in entries:
        if result not in ("detected", "proven"):
            lines.append(f"NOT CONFIRMED {row['pin']} {row['model']} {row['class']} {row['level']} set {set_name} "
                         f"pattern {pattern}: {result} {detail}")
    spread = {}
    for row in detected:
        if row.get("family"):
            key = f"{row['copy']} {row['unit']}"
            spread[key] = spread.get(key, 0) + 1
    if spread:
        lines.append("memory-test delay draws by copy and unit: "
                     + ", ".join(f"{key} {count}" for key, count in sorted(spread.items())))
    totals = {}
    for (group, family, _), counts in summary.items():
        total = totals.setdefault((group, family), [0, 0, 0, 0])
        for k in range(4):
            total[k] += counts[k]
    for (group, family), (drawn, confirmed, missed, errors) in sorted(totals.items()):
        verdict = "PASS" if confirmed == drawn else "FAIL"
        lines.append(f"{verdict} {group} {family}: {drawn} drawn, {confirmed} confirmed, {missed} missed"
                     f"{f', {errors} errors' if errors else ''}")
    verdict = "FAIL" if failures or clean_failures or not draws else "PASS"
    lines.append(f"{verdict} planted faults: {len(detected)} detected draws, {len(undetectable)} RE/TI draws, "
                 f"{failures} not confirmed, {len(clean_failures)} clean runs failing, seed {seed}, "
                 f"{time.time() - started:.0f} s")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"draws in {table}, table in {os.path.join(args.out, 'summary.txt')}")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
