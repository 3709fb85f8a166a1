#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import sys

import klayout.db as db

PARSER = argparse.ArgumentParser(description="N-wells of a GDS that touch no tap cell.")
PARSER.add_argument("--gds", required=True)
PARSER.add_argument("--top", required=True, help="top cell")
PARSER.add_argument("--drop-taps", metavar="OUT", help="write a copy without the taps of one n-well and stop")
ARGS = PARSER.parse_args()

NWELL = (1, 0)
TAP_CELLS = "TAPCELL_ASAP7_75t_*"
LISTED = 10

Tap = collections.namedtuple("Tap", "name instance nested footprint")


def load():
    if not os.path.isfile(ARGS.gds):
        raise RuntimeError(f"{ARGS.gds} is missing")
    layout = db.Layout()
    try:
        layout.read(ARGS.gds)
    except RuntimeError as error:
        raise RuntimeError(f"{ARGS.gds} cannot be read ({error})")
    top = layout.cell(ARGS.top)
    if top is None:
        raise RuntimeError(f"{ARGS.gds} has no cell {ARGS.top}")
    return layout, top


# A tap's footprint is its own n-well, which merges into the n-well it sits in.
def find_taps(layout, top, nwell):
    masters = [cell for cell in layout.each_cell() if fnmatch.fnmatchcase(cell.name, TAP_CELLS)]
    own_wells = {cell.cell_index(): db.Region(cell.begin_shapes_rec(nwell)) for cell in masters}
    taps = []
    if not masters:
        return taps
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = list(own_wells)
    while not iterator.at_end():
        element = iterator.current_inst_element()
        trans = iterator.trans() * element.specific_cplx_trans()
        taps.append(Tap(layout.cell(iterator.inst_cell().cell_index()).name, element.inst(),
                        bool(iterator.path()) or element.inst().is_regular_array(),
                        own_wells[iterator.inst_cell().cell_index()].transformed(trans)))
        iterator.next()
    return taps


def centre(polygon, dbu):
    box = polygon.bbox()
    return box.center().x * dbu, box.center().y * dbu


def by_position(polygon):
    return polygon.bbox().bottom, polygon.bbox().left


# Every n-well of the partition carries at least four taps (both rows at each end of a strip), so
# one removed tap leaves every n-well tapped. All taps of the n-well with the fewest are removed.
def drop_taps(layout, wells, taps):
    footprints = db.Region()
    footprints.merged_semantics = False
    for tap in taps:
        footprints += tap.footprint
    counted = [(footprints.interacting(db.Region(well)).count(), by_position(well), well) for well in wells.each()]
    _, _, well = min((item for item in counted if item[0] > 0), key=lambda item: item[:2])
    dropped = [tap for tap in taps if not tap.footprint.interacting(db.Region(well)).is_empty()]
    if any(tap.nested for tap in dropped):
        raise RuntimeError("the taps to drop are not all single instances in the top cell")
    for tap in dropped:
        tap.instance.delete()
    layout.write(ARGS.drop_taps)
    x, y = centre(well, layout.dbu)
    print(f"dropped {len(dropped)} taps of the n-well at {x:.3f}, {y:.3f} um into {ARGS.drop_taps}")


def check(layout, top):
    dbu = layout.dbu
    nwell = layout.layer(*NWELL)

    # The fakeram macros are empty cells in the GDS, so every n-well comes from the standard cells.
    wells = db.Region(top.begin_shapes_rec(nwell)).merged()
    if wells.is_empty():
        raise RuntimeError(f"{ARGS.gds} holds no n-well ({NWELL[0]}/{NWELL[1]}) under {ARGS.top}")
    taps = find_taps(layout, top, nwell)
    if not taps:
        raise RuntimeError(f"{ARGS.gds} holds no tap cell {TAP_CELLS} under {ARGS.top}")
    if ARGS.drop_taps:
        drop_taps(layout, wells, taps)
        return True

    footprints = db.Region()
    for tap in taps:
        footprints += tap.footprint
    untapped = sorted(wells.not_interacting(footprints).each(), key=by_position)
    masters = collections.Counter(tap.name for tap in taps)
    print(f"{'n-wells':10} {wells.count():7}")
    print(f"{'tapped':10} {wells.count() - len(untapped):7}")
    print(f"{'untapped':10} {len(untapped):7}")
    print(f"{'taps':10} {len(taps):7}   " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())))
    if untapped:
        print(f"\n{'x um':>10} {'y um':>10} {'width um':>10} {'height um':>10}")
        for well in untapped[:LISTED]:
            x, y = centre(well, dbu)
            print(f"{x:10.3f} {y:10.3f} {well.bbox().width() * dbu:10.3f} {well.bbox().height() * dbu:10.3f}")
        x, y = centre(untapped[0], dbu)
        print(f"FAIL well-taps {ARGS.top}: {len(untapped)} of {wells.count()} n-wells have no tap "
              f"(first at {x:.3f}, {y:.3f} um)")
        return False
    print(f"PASS well-taps {ARGS.top}: {wells.count()} n-wells, all tapped")
    return True


def main():
    try:
        ok = check(*load())
    except Exception as error:
        print(f"FAIL well-taps {ARGS.top}: {error}")
        ok = False
    sys.exit(0 if ok else 1)


main()
