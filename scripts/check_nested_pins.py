#!/usr/bin/env python3
"""DRC markers of the top that lie on pins of macros inside the slices.

The top's DRC draws the slices from their GDS, in which the SRAM macros are
empty cells, so a via that lands on a macro's M4 supply bar inside a slice
stands alone there and breaks width rules that the bar itself would cover.
The slice's own DRC draws those pins and passes. This check maps every macro
pin inside every slice instance to the top's coordinates and fails unless
each marker of the named rules lies on such a pin.

    scripts/check_nested_pins.py --markers build/signoff/tdu_top/drc/violations.txt \\
        --rules M4.W.3 --layer M4 --top-def build/tdu_top/final/tdu_top.def \\
        --block tdu_slice --block-def build/tdu_slice/final/tdu_slice.def MACRO.lef ...
"""

import argparse
import re
import sys

TOLERANCE = 0.001


def fail(message):
    print(f"NESTED PINS ERROR: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die or "COMPONENTS" not in text:
        fail(f"{path} has no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    die = [float(value) / scale for value in die.groups()]
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", section):
        name, master, x, y, orient = match.groups()
        components.append((name, master, float(x) / scale, float(y) / scale, orient))
    return die, components


def read_lef(path, layer):
    text = read_text(path)
    macros = {}
    for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = macro.groups()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            fail(f"{path}: macro {name} has no SIZE")
        rects = []
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
            current = None
            for line in pin.group(2).splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    current = words[1]
                elif words[0] == "RECT" and current == layer:
                    rects.append(tuple(float(value) for value in words[1:5]))
        macros[name] = (float(size.group(1)), float(size.group(2)), rects)
    if not macros:
        fail(f"{path} holds no macro")
    return macros


def place(rect, x, y, width, height, orient):
    x1, y1, x2, y2 = rect
    if orient == "N":
        corners = [(x + x1, y + y1), (x + x2, y + y2)]
    elif orient == "S":
        corners = [(x + width - x1, y + height - y1), (x + width - x2, y + height - y2)]
    elif orient == "FN":
        corners = [(x + width - x1, y + y1), (x + width - x2, y + y2)]
    elif orient == "FS":
        corners = [(x + x1, y + height - y1), (x + x2, y + height - y2)]
    else:
        fail(f"orientation {orient} is not handled")
    (ax, ay), (bx, by) = corners
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def covered(marker, rect):
    x1, y1, x2, y2 = marker
    left, bottom, right, top = rect
    return (left - TOLERANCE <= min(x1, x2) and max(x1, x2) <= right + TOLERANCE and
            bottom - TOLERANCE <= min(y1, y2) and max(y1, y2) <= top + TOLERANCE)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--markers", required=True)
    parser.add_argument("--rules", required=True, help="comma-separated rule names")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    macros = {}
    for lef in args.lefs:
        macros.update(read_lef(lef, args.layer))

    block_die, block_components = read_def(args.block_def)
    block_width = block_die[2] - block_die[0]
    block_height = block_die[3] - block_die[1]
    inner = [component for component in block_components if component[1] in macros]
    if not inner:
        fail(f"{args.block_def} places none of the macros in the LEF files")

    top_die, top_components = read_def(args.top_def)
    blocks = [component for component in top_components if component[1] == args.block]
    if not blocks:
        fail(f"{args.top_def} places no {args.block}")

    pins = []
    for block_name, _, block_x, block_y, block_orient in blocks:
        for macro_name, master, macro_x, macro_y, macro_orient in inner:
            width, height, rects = macros[master]
            for rect in rects:
                in_block = place(rect, macro_x, macro_y, width, height, macro_orient)
                pins.append((f"{block_name}.{macro_name}",
                             place(in_block, block_x, block_y, block_width, block_height, block_orient)))

    rules = set(args.rules.split(","))
    markers = []
    for number, line in enumerate(read_text(args.markers).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            fail(f"{args.markers}:{number}: cannot read '{line}'")
        if words[0] in rules:
            markers.append((words[0], tuple(float(value) for value in words[1:])))

    outside = []
    where = {}
    for rule, marker in markers:
        owners = [name for name, rect in pins if covered(marker, rect)]
        if owners:
            where[owners[0]] = where.get(owners[0], 0) + 1
        else:
            outside.append((rule, marker))

    print(f"{len(markers)} markers of {', '.join(sorted(rules))}; {len(pins)} {args.layer} pin shapes "
          f"of {len(inner)} macros in {len(blocks)} {args.block} instances")
    for owner in sorted(where):
        print(f"  {where[owner]:5d} on pins of {owner}")
    for rule, marker in outside[:20]:
        print(f"  off any pin: {rule} at ({marker[0]:.3f}, {marker[1]:.3f})")
    if outside:
        print(f"NESTED PINS FAIL: {len(outside)} of {len(markers)} markers lie off the nested macros' pins")
        sys.exit(1)
    print(f"NESTED PINS PASS: all {len(markers)} markers lie on the nested macros' pins")


if __name__ == "__main__":
    main()
