#!/usr/bin/env python3
"""Horizontal wires across vertical cut lines, from a global-route guide file.

Reads the route guides that the global-route stage writes (route.guide: per
net, one box per global-routing cell run and layer, in database units) and
counts, for each cut line x = X um, the guide boxes on the horizontal layers
that run across it, summed over bands of y. A box crosses the cut when it
spans more than one global-routing cell in x and X lies strictly inside it.
The figures are demand only: capacity depends on blockages, straps and the
layer adjustments, which the guides do not hold.

    guide_cuts.py route.guide --cuts 38.9,62 --bands 0,11,39,49,72,121
"""

import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("guide", help="route.guide of a global-route stage")
    parser.add_argument("--cuts", required=True, help="cut lines, x in um, comma separated")
    parser.add_argument("--bands", required=True, help="band edges in y, um, comma separated")
    parser.add_argument("--layers", default="M2,M4,M6", help="horizontal layers")
    parser.add_argument("--dbu", type=int, default=1000, help="database units per um")
    parser.add_argument("--gcell", type=float, default=0.57, help="global-routing cell, um")
    args = parser.parse_args()

    cuts = [float(value) for value in args.cuts.split(",")]
    edges = [float(value) for value in args.bands.split(",")]
    layers = args.layers.split(",")
    gcell = int(round(args.gcell * args.dbu))
    if len(edges) < 2 or edges != sorted(edges):
        sys.exit("guide_cuts: bands must be at least two rising edges")

    counts = {cut: collections.Counter() for cut in cuts}
    boxes = 0
    with open(args.guide) as guide:
        for number, line in enumerate(guide, 1):
            fields = line.split()
            if len(fields) != 5:
                if len(fields) == 1 or not fields:
                    continue
                sys.exit(f"guide_cuts: line {number} not understood: {line.strip()}")
            try:
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
            except ValueError:
                sys.exit(f"guide_cuts: line {number} not understood: {line.strip()}")
            boxes += 1
            layer = fields[4]
            if layer not in layers or x1 - x0 <= gcell:
                continue
            middle = (y0 + y1) / 2 / args.dbu
            for cut in cuts:
                if x0 < cut * args.dbu < x1:
                    for low, high in zip(edges, edges[1:]):
                        if low <= middle < high:
                            counts[cut][(layer, low, high)] += 1
                            break
    if boxes == 0:
        sys.exit("guide_cuts: no guide boxes read")

    print(f"{'cut x':>7}  {'band y':>13}  " + "  ".join(f"{layer:>5}" for layer in layers))
    for cut in cuts:
        for low, high in zip(edges, edges[1:]):
            row = "  ".join(f"{counts[cut][(layer, low, high)]:5d}" for layer in layers)
            print(f"{cut:7.1f}  {low:6.1f}-{high:6.1f}  {row}")


if __name__ == "__main__":
    main()
