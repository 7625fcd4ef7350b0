#!/usr/bin/env python3
"""Synthesis file list of one level, from its design file."""
import argparse
import json
import re
import sys

MODULE = re.compile(r"^\s*module\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*(?:\[[^\]]*\]\s*)*\()", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--box", action="append", default=[])
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    files = design["files"]

    defined_in = {}
    uses = {}
    for path in files:
        with open(path) as handle:
            text = COMMENT.sub("", handle.read())
        for name in MODULE.findall(text):
            if name in defined_in:
                sys.exit(f"{name} is declared in {defined_in[name]} and {path}")
            defined_in[name] = path
        uses[path] = set(INSTANCE.findall(text))

    top = design["top"]
    if top not in defined_in:
        sys.exit(f"no file of {args.design} declares {top}")
    for box in args.box:
        if box not in defined_in:
            sys.exit(f"no file of {args.design} declares the box {box}")

    # A hardened block keeps only the file that declares its ports, so files
    # that only its own hierarchy reads never rerun this level.
    needed = set()
    pending = [top]
    while pending:
        name = pending.pop()
        path = defined_in[name]
        if path in needed:
            continue
        needed.add(path)
        if name in args.box:
            continue
        pending.extend(used for used in uses[path] if used in defined_in)

    # Packages and other files without modules stay, in the design's order.
    module_files = set(defined_in.values())
    for path in files:
        if path in needed or path not in module_files:
            print(path)


if __name__ == "__main__":
    main()
