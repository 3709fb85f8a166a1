#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def wrong_bit(atpg, out):
    """stuck_clk.stil with the first H of an unload string turned into L."""
    source = os.path.join(atpg, "stuck_clk.stil")
    if not os.path.isfile(source):
        fail(f"{source} is missing")
    with open(source) as handle:
        text = handle.read()
    match = re.search(r'"scan_out\[\d+\]"\s*=\s*([LHX]*?)H', text)
    if not match:
        fail(f"{source} has no H in an unload string")
    position = match.end() - 1
    with open(os.path.join(out, "stuck_clk.stil"), "w") as handle:
        handle.write(text[:position] + "L" + text[position + 1:])
    masks = os.path.join(atpg, "masks.tsv")
    if os.path.isfile(masks):
        with open(masks) as source_handle, open(os.path.join(out, "masks.tsv"), "w") as handle:
            handle.write(source_handle.read())
    print(f"unload bit at character {position} of stuck_clk.stil changed from H to L")


def tied_as_detected(atpg, out, keep):
    """faults.tsv with a few real detected stuck-at faults and one tied or redundant fault claimed as DS."""
    source = os.path.join(atpg, "faults.tsv")
    if not os.path.isfile(source):
        fail(f"{source} is missing")
    detected, undetectable = [], []
    with open(source) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader)
        for fields in reader:
            if fields[4] != "part" or fields[2] not in ("sa0", "sa1"):
                continue
            if fields[3] == "DS" and fields[7] == "stuck_clk" and len(detected) < keep:
                detected.append(fields)
            elif fields[3] in ("TI", "RE") and (not undetectable or undetectable[0][3] == "RE"):
                undetectable = [fields]
    if not detected or not undetectable:
        fail(f"{source} lacks stuck_clk DS rows or a TI/RE row at the partition level")
    bad = list(undetectable[0])
    print(f"{bad[0]} {bad[2]} ({bad[3]}) claimed as DS by stuck_clk pattern 0")
    bad[3], bad[7], bad[8] = "DS", "stuck_clk", "0"
    with open(os.path.join(out, "faults.tsv"), "w") as handle:
        handle.write("\t".join(header) + "\n")
        for fields in detected + [bad]:
            handle.write("\t".join(fields) + "\n")
    for name in ("stuck_clk.stil", "masks.tsv"):
        path = os.path.join(atpg, name)
        if os.path.isfile(path):
            with open(path) as source_handle, open(os.path.join(out, name), "w") as handle:
                handle.write(source_handle.read())


def uncredited_delay(atpg, out, left):
    """faults.tsv whose memory-test transition credit at each level is one fault that the replay left
    uncredited (its flag stays clear), so that a delay draw of it must be missed."""
    source = os.path.join(atpg, "faults.tsv")
    for path in (source, left, os.path.join(atpg, "memtest.stil")):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    chosen = {}
    with open(left) as handle:
        for fields in csv.reader(handle, delimiter="\t"):
            if len(fields) == 4 and fields[3] == "flag stays clear" and fields[2] == "memory side":
                level = "part" if fields[0].startswith("u_part") else "top"
                chosen.setdefault(level, (fields[0], fields[1]))
    if len(chosen) != 2:
        fail(f"{left} lacks an uncredited memory-side fault at each level")
    rows = []
    with open(source) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader)
        for fields in reader:
            memtest_transition = fields[2] in ("str", "stf") and fields[3] == "DM"
            if (fields[0], fields[2]) in chosen.values():
                print(f"{fields[0]} {fields[2]} ({fields[3]}) claimed as DM by the memory test")
                fields[3], fields[7], fields[8] = "DM", "memtest", "0"
            elif memtest_transition:
                fields[3], fields[7], fields[8] = "BL", "-", "-"
            rows.append(fields)
    with open(os.path.join(out, "faults.tsv"), "w") as handle:
        handle.write("\t".join(header) + "\n")
        handle.write("".join("\t".join(fields) + "\n" for fields in rows))
    for name in ("memtest.stil", "masks.tsv"):
        path = os.path.join(atpg, name)
        if os.path.isfile(path):
            with open(path) as source_handle, open(os.path.join(out, name), "w") as handle:
                handle.write(source_handle.read())


def main():
    parser = argparse.ArgumentParser(description="Write a bad ATPG folder on which a pattern check must fail.")
    parser.add_argument("--kind", required=True, choices=("wrong-bit", "tied-as-detected", "uncredited-delay"))
    parser.add_argument("--atpg", required=True, help="a good ATPG folder of the partition (of the chip for "
                                                      "uncredited-delay)")
    parser.add_argument("--left", help="memtest_transition_left.tsv, for uncredited-delay")
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep", type=int, default=5, help="real detected faults kept with the bad one")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.kind == "wrong-bit":
        wrong_bit(args.atpg, args.out)
    elif args.kind == "uncredited-delay":
        uncredited_delay(args.atpg, args.out, args.left or "")
    else:
        tied_as_detected(args.atpg, args.out, args.keep)
    return 0


if __name__ == "__main__":
    sys.exit(main())
