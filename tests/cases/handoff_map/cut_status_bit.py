#!/usr/bin/env python3
"""Copies a top netlist with the D pin of one BIST status flop tied low."""

import re
import sys
from pathlib import Path

source, target, flop = sys.argv[1:4]
text = Path(source).read_text()

cells = list(re.finditer(rf"^\s*\w+\s+\\{re.escape(flop)}\S*\s*\((.*?)\);", text, re.M | re.S))
if len(cells) != 1:
    sys.exit(f"{source} holds {len(cells)} flops named {flop}")
cell = cells[0]
pins, count = re.subn(r"\.D\([^)]*\)", ".D(1'b0)", cell.group(1))
if count != 1:
    sys.exit(f"{flop} has no single D pin")

Path(target).write_text(text[:cell.start(1)] + pins + text[cell.end(1):])
print(f"D of {flop} tied low")
