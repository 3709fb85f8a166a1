#!/usr/bin/env python3
import argparse
import collections
import os
import sys

PARSER = argparse.ArgumentParser(description="Test coverage of the production test program against its targets.")
PARSER.add_argument("--faults", required=True, help="faults.tsv of the ATPG run")
PARSER.add_argument("--stuck-target", type=float, default=98.0, help="stuck-at test coverage, chip and each level")
PARSER.add_argument("--transition-target", type=float, default=85.0, help="transition test coverage on clk, chip")
PARSER.add_argument("--copies", type=int, default=4)
PARSER.add_argument("--table", help="write the coverage table here as reStructuredText")
ARGS = PARSER.parse_args()

COLUMNS = ["pin", "cell", "model", "class", "level", "copy", "unit", "set", "pattern", "rep"]
DETECTED = {"DS", "DC", "DT", "DM"}
CLASSES = DETECTED | {"RE", "TI", "BL", "PD", "UD"}
MODELS = {"sa0": "stuck", "sa1": "stuck", "str": "transition", "stf": "transition"}

failures = 0


def report(ok, name, detail):
    global failures
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def finish():
    print(f"test coverage: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


# FAULT LIST
if not os.path.isfile(ARGS.faults):
    report(False, "input", f"{ARGS.faults} is missing")
    finish()

counts = collections.defaultdict(collections.Counter)
with open(ARGS.faults) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    if header != COLUMNS:
        report(False, "input", f"unexpected header {header}")
        finish()
    for number, line in enumerate(handle, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(COLUMNS):
            report(False, "input", f"line {number} has {len(fields)} fields")
            finish()
        row = dict(zip(COLUMNS, fields))
        if row["model"] not in MODELS or row["class"] not in CLASSES:
            report(False, "input", f"line {number}: model {row['model']}, class {row['class']}")
            finish()
        model = MODELS[row["model"]]
        for group in (row["copy"], "chip"):
            counts[(group, model)][row["class"]] += 1
            counts[(group, model)]["total"] += 1
            # The transition target counts launch-on-capture on clk and the chain test only.
            if model == "transition":
                on_clk = "UD" if row["class"] == "DS" and row["set"] != "trans_clk" else row["class"]
                counts[(group, "transition on clk")][on_clk] += 1
                counts[(group, "transition on clk")]["total"] += 1

expected = [f"u_part{copy}" for copy in range(ARGS.copies)] + ["top"]
missing = [group for group in expected if counts[(group, "stuck")]["total"] == 0]
if missing:
    report(False, "input", f"no faults for {', '.join(missing)}")
    finish()


# COVERAGE
def coverage(tally, credit_chain=True):
    detected = sum(tally[name] for name in DETECTED if credit_chain or name != "DC")
    testable = tally["total"] - tally["RE"] - tally["TI"]
    return 100.0 * detected / testable, 100.0 * detected / tally["total"]


rows = []
for group in expected + ["chip"]:
    for model in ("stuck", "transition", "transition on clk"):
        tally = counts[(group, model)]
        test, fault = coverage(tally)
        test_no_chain, _ = coverage(tally, credit_chain=False)
        rows.append((group, model, tally, test, fault, test_no_chain))
        print(f"{group:8} {model:17} total {tally['total']:7} " +
              " ".join(f"{name} {tally[name]}" for name in sorted(CLASSES)) +
              f"  TC {test:.2f}%  FC {fault:.2f}%  TC without chain test {test_no_chain:.2f}%")

for group, model, tally, test, fault, test_no_chain in rows:
    if model == "stuck":
        report(test >= ARGS.stuck_target, f"stuck-at {group}", f"test coverage {test:.2f}% against {ARGS.stuck_target}%")
    elif model == "transition on clk" and group == "chip":
        report(test >= ARGS.transition_target, "transition on clk, chip",
               f"test coverage {test:.2f}% with chain-test credit against {ARGS.transition_target}% "
               f"({test_no_chain:.2f}% without)")

# TABLE
if ARGS.table:
    names = ["DS", "DC", "DT", "DM", "RE", "TI", "BL", "PD", "UD"]
    with open(ARGS.table, "w") as handle:
        handle.write(".. Written by scripts/test_coverage.py from the ATPG's fault list.\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        cells = ["Level", "Model", "Faults"] + names + ["TC %", "FC %", "TC % no chain"]
        handle.write("   * - " + "\n     - ".join(cells) + "\n")
        for group, model, tally, test, fault, test_no_chain in rows:
            values = [group, model, f"{tally['total']:,}"] + [f"{tally[name]:,}" for name in names] + \
                     [f"{test:.2f}", f"{fault:.2f}", f"{test_no_chain:.2f}"]
            handle.write("   * - " + "\n     - ".join(values) + "\n")
finish()
