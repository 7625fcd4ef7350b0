#!/usr/bin/env python3
"""Copies a stitched netlist with the SE pin of one cell of a kind tied low."""

import re
import sys
from pathlib import Path

source, target, kind = sys.argv[1:4]
text = Path(source).read_text()

# the middle cell of the kind in the file
cells = list(re.finditer(rf"^\s*{kind}\w*_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
if not cells:
    sys.exit(f"{source} holds no {kind} cell")
cell = cells[len(cells) // 2]
pins, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", cell.group(2))
if count != 1:
    sys.exit(f"{cell.group(1)} has no single SE pin")

Path(target).write_text(text[:cell.start(2)] + pins + text[cell.end(2):])
print(f"SE of {cell.group(1)} tied low")
