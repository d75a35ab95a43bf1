#!/usr/bin/env python3
"""Pins of the narrow top against the base revision's: run with openroad -python."""

import argparse
import os
import sys

EDGES = ("west", "south", "east", "north")


def read_block(path):
    import odb

    # read_db aborts the interpreter on a file that is not there.
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path}: no block")
    return chip.getBlock()


def die_of(block):
    die = block.getDieArea()
    return (die.xMin(), die.yMin(), die.xMax(), die.yMax())


def pins_of(block):
    """Signal pins by name: a list of (layer, x0, y0, x1, y1) shapes each."""
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[bterm.getName()] = sorted(shapes)
    return pins


def edge_of(shapes, die):
    """The one die edge that every shape of a pin touches, or None."""
    edges = set()
    for _, x0, y0, x1, y1 in shapes:
        touched = [edge for edge, on in zip(EDGES, (x0 == die[0], y0 == die[1], x1 == die[2], y1 == die[3])) if on]
        if len(touched) != 1:
            return None
        edges.add(touched[0])
    return edges.pop() if len(edges) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("narrow")
    parser.add_argument("--cut", type=float, default=3.0, help="um taken off the north edge")
    args = parser.parse_args(sys.argv[1:])

    misses = 0

    def result(ok, check, detail):
        nonlocal misses
        print(f"{'PASS' if ok else 'FAIL'} {check:22} {detail}")
        misses += not ok

    try:
        base_block = read_block(args.base)
        narrow_block = read_block(args.narrow)
    except Exception as error:
        print(f"FAIL read                   {error}")
        print("check_pins: could not read both databases")
        return 1

    # Outline
    dbu = base_block.getDbUnitsPerMicron()
    cut = round(args.cut * dbu)
    base_die = die_of(base_block)
    narrow_die = die_of(narrow_block)
    expected_die = (base_die[0], base_die[1], base_die[2], base_die[3] - cut)
    result(narrow_block.getDbUnitsPerMicron() == dbu and narrow_die == expected_die, "outline",
           f"narrow die {[v / dbu for v in narrow_die]} um, base {[v / dbu for v in base_die]} um less {args.cut} um north")

    # Pin sets and edges
    base_pins = pins_of(base_block)
    narrow_pins = pins_of(narrow_block)
    result(len(base_pins) > 0, "pins_found", f"{len(base_pins)} signal pins in the base revision")
    missing = sorted(set(base_pins) - set(narrow_pins))
    extra = sorted(set(narrow_pins) - set(base_pins))
    result(not missing and not extra, "port_set", f"missing {len(missing)} {missing[:5]}, added {len(extra)} {extra[:5]}")

    by_edge = {edge: [] for edge in EDGES}
    off_edge = []
    for name, shapes in base_pins.items():
        edge = edge_of(shapes, base_die)
        if edge is None:
            off_edge.append(name)
        else:
            by_edge[edge].append(name)
    result(not off_edge, "base_edges", f"{len(off_edge)} base pins on no single edge {sorted(off_edge)[:5]}")

    # West, south and east: every shape exactly as in the base revision
    for edge in ("west", "south", "east"):
        moved = [name for name in by_edge[edge] if narrow_pins.get(name) != base_pins[name]]
        result(not moved, f"{edge}_shapes",
               f"{len(by_edge[edge]) - len(moved)} of {len(by_edge[edge])} pins with their base shapes, moved: {sorted(moved)[:5]}")

    # North: down by the cut, on the same layer and x, in the same order
    north = by_edge["north"]
    moved = []
    for name in north:
        expected = sorted((layer, x0, y0 - cut, x1, y1 - cut) for layer, x0, y0, x1, y1 in base_pins[name])
        if narrow_pins.get(name) != expected or edge_of(narrow_pins.get(name, []), narrow_die) != "north":
            moved.append(name)
    result(not moved, "north_shapes",
           f"{len(north) - len(moved)} of {len(north)} pins down {args.cut} um with their base layer and x, moved: {sorted(moved)[:5]}")

    def west_to_east(pins, names):
        return sorted(names, key=lambda name: (min(shape[1] for shape in pins[name]), name))

    present = [name for name in north if narrow_pins.get(name)]
    base_order = west_to_east(base_pins, present)
    narrow_order = west_to_east(narrow_pins, present)
    first = next((i for i, (a, b) in enumerate(zip(base_order, narrow_order)) if a != b), None)
    result(first is None and len(present) == len(north), "north_order",
           f"{len(present)} north pins west to east as in the base revision"
           + ("" if first is None else f", first difference at {first}: {base_order[first]} against {narrow_order[first]}"))

    print(f"check_pins: {misses} misses" if misses else "check_pins: every pin kept")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
