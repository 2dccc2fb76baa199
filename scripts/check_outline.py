#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def die_of_def(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x1, y1, x2, y2 = (int(value) for value in match.groups())
                return units, (x1, y1, x2, y2)
    raise SystemExit(f"FAIL {path}: no DIEAREA")


def gds_outside(path, top, die_um, limit):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"FAIL {path}: no cell {top}")
    die = db.DBox(*die_um).to_itype(layout.dbu)
    found = []
    layers = 0

    # Only a layer whose bounding box passes the die is searched, and then only in the four strips around it.
    for layer in layout.layer_indexes():
        extent = cell.bbox(layer)
        if extent.empty():
            continue
        layers += 1
        if die.contains(extent.p1) and die.contains(extent.p2):
            continue
        name = str(layout.get_info(layer))
        left, bottom = min(extent.left, die.left) - 1, min(extent.bottom, die.bottom) - 1
        right, top = max(extent.right, die.right) + 1, max(extent.top, die.top) + 1
        strips = [db.Box(left, bottom, right, die.bottom), db.Box(left, die.top, right, top),
                  db.Box(left, bottom, die.left, top), db.Box(die.right, bottom, right, top)]
        seen = set()
        for strip in strips:
            iterator = cell.begin_shapes_rec_overlapping(layer, strip)
            while not iterator.at_end():
                box = iterator.shape().bbox().transformed(iterator.trans())
                where = f"layer {name} in {iterator.cell().name} at {box.to_dtype(layout.dbu)}"
                if where not in seen:
                    seen.add(where)
                    found.append(where if len(found) < limit else None)
                iterator.next()
    return layers, found


def lef_outside(path, macro, die_um, limit):
    size = None
    shapes = 0
    found = []
    layer = "?"
    inside = False
    section = "?"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] in ("PIN", "OBS"):
                section = " ".join(words[:2]) if words[0] == "PIN" else "OBS"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                values = [float(word) for word in words[1:] if word not in (";", "MASK") and not word.isalpha()]
                if words[0] == "RECT" and len(values) != 4 or len(values) < 4 or len(values) % 2:
                    raise SystemExit(f"FAIL {path}:{number}: cannot read {line.strip()}")
                shapes += 1
                xs, ys = values[0::2], values[1::2]
                x1, y1, x2, y2 = die_um
                if min(xs) < x1 or min(ys) < y1 or max(xs) > x2 or max(ys) > y2:
                    where = f"{section} layer {layer} line {number}: {' '.join(words[1:-1])}"
                    found.append(where if len(found) < limit else None)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    if size is None:
        raise SystemExit(f"FAIL {path}: no MACRO {macro} with a SIZE")
    return size, shapes, found


def report(kind, path, count, unit, found):
    for line in found:
        if line is not None:
            print(f"  outside: {line}")
    if found:
        print(f"FAIL {kind} {path}: {len(found)} shapes outside the die")
        return False
    if count == 0:
        print(f"FAIL {kind} {path}: no shapes read")
        return False
    print(f"PASS {kind} {path}: every shape inside the die ({count} {unit})")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for its die")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    parser.add_argument("--limit", type=int, default=20, help="shapes named at most")
    args = parser.parse_args()

    units, die = die_of_def(args.def_file)
    die_um = tuple(value / units for value in die)
    print(f"die of {args.top}: {die_um[0]:g} {die_um[1]:g} {die_um[2]:g} {die_um[3]:g} um")
    passed = True

    if args.gds:
        layers, found = gds_outside(args.gds, args.top, die_um, args.limit)
        passed &= report("GDS", args.gds, layers, "layers", found)

    if args.lef:
        size, shapes, found = lef_outside(args.lef, args.top, die_um, args.limit)
        width, height = die_um[2] - die_um[0], die_um[3] - die_um[1]
        if abs(size[0] - width) > 5e-4 or abs(size[1] - height) > 5e-4:
            print(f"FAIL LEF {args.lef}: SIZE {size[0]:g} BY {size[1]:g}, die {width:g} by {height:g}")
            passed = False
        passed &= report("LEF", args.lef, shapes, "shapes", found)

    if not args.gds and not args.lef:
        print("FAIL nothing to check")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
