#!/usr/bin/env python3
"""Holds a placed slice and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

OUTER_PREFIXES = ("ft_req_in_", "ft_rsp_out_")
SPINE_PREFIXES = ("rast_", "cmp_", "sbop_", "ft_req_out_", "ft_rsp_in_", "bist_", "scan_",
                  "clk", "rst_n", "mbist_mode")
OUTER_LAYERS = {"M6"}
SPINE_LAYERS = {"M4", "M6"}
SUPPLY_LAYERS = {"M6"}
ORIENT_MIRROR_X = {"N": False, "FN": True, "S": True, "FS": False}


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+|override\s+)*(\w+)\s*[:+?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "RECT":
                box = [float(value) for value in words[1:5]]
                macros[name]["pins"].setdefault(pin, []).append(box)
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (float(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for record in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        location = None
        if place:
            location = (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3))
        components[match.group(1)] = {"master": match.group(2), "place": location}
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for record in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", record, re.S)
        if not match:
            continue
        layers = set(re.findall(r"\+ LAYER (\w+)", match.group(3)))
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(3))
        use = re.search(r"\+ USE (\w+)", match.group(3))
        location = None
        if place:
            location = (float(place.group(1)) / units, float(place.group(2)) / units)
        pins[match.group(1)] = {"net": match.group(2), "layers": layers, "place": location,
                                "use": use.group(1) if use else "SIGNAL"}
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for record in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)(.*)", record, re.S)
            if match:
                nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def bounding_box(component, lef):
    x, y, orient = component["place"]
    width, height = lef[component["master"]]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(component, lef):
    """The side of the placed macro on which its signal pins lie."""
    master = lef[component["master"]]
    width, _ = master["size"]
    xs = [(box[0] + box[2]) / 2 for name, boxes in master["pins"].items()
          if name not in ("VDD", "VSS") for box in boxes]
    west = sum(xs) / len(xs) < width / 2
    orient = component["place"][2]
    if orient not in ORIENT_MIRROR_X:
        return None
    return "west" if west != ORIENT_MIRROR_X[orient] else "east"


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=54.0)
    parser.add_argument("--tolerance", type=float, default=2.0)
    args = parser.parse_args()

    config = read_config(args.config)
    limits = tomllib.loads(Path(args.limits).read_text())
    lef = read_lef(args.lef)
    floorplan = read_def(args.floorplan_def)
    placed = read_def(args.placed_def)
    faults = []

    # flow settings
    top_layer = limits["routing"]["top_layer"]
    if config.get("MAX_ROUTING_LAYER") != top_layer:
        faults.append(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, the limit is {top_layer}")
    top_level = int(top_layer[1:])
    for name, pin in placed["pins"].items():
        for layer in pin["layers"]:
            if re.fullmatch(r"M\d+", layer) and int(layer[1:]) > top_level:
                faults.append(f"pin {name} on {layer}, above {top_layer}")

    # utilization at the floorplan: cells, taps and macros over the core
    core = [float(value) for value in config["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in floorplan["components"].values():
        width, height = lef[component["master"]]["size"]
        used += width * height
    utilization = 100.0 * used / core_area
    print(f"utilization at floorplan: {utilization:.1f}% of {core_area:.0f} um2")
    if abs(utilization - args.utilization) > args.tolerance:
        faults.append(f"utilization {utilization:.1f}%, not {args.utilization}% +-{args.tolerance}")

    # macros: orientation, pin edges facing the core, keep-outs
    die = placed["die"]
    halo = float(config["MACRO_ROWS_HALO_X"])
    hold_depth = float(config["HOLD_BUFFER_DEPTH"])
    macros = {name: component for name, component in placed["components"].items()
              if lef[component["master"]]["class"] == "BLOCK"}
    boxes = {name: bounding_box(component, lef) for name, component in macros.items()}
    for name, component in sorted(macros.items()):
        box = boxes[name]
        side = pin_side(component, lef)
        print(f"macro {name}: {component['master']} {component['place'][2]} pins {side}")
        if side is None:
            faults.append(f"macro {name} is turned {component['place'][2]}, not upright or mirrored")
            continue
        reach = halo + hold_depth
        if side == "east":
            front = (box[2], box[1], box[2] + reach, box[3])
        else:
            front = (box[0] - reach, box[1], box[0], box[3])
        if front[0] < die[0] or front[2] > die[2]:
            faults.append(f"macro {name} faces the die edge with its pins")
        for other, other_box in boxes.items():
            if other != name and overlaps(front, other_box):
                faults.append(f"macro {name} has {other} within {reach} um of its pins")
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for row in floorplan["rows"]:
            row_box = (row[0], row[1], row[2], row[1] + 0.27)
            if overlaps(keep_out, row_box):
                faults.append(f"macro {name}: a row enters its {halo} um keep-out")
                break
        if component["master"].startswith("fakeram") and side != ("east" if box[0] - die[0] < die[2] - box[2] else "west"):
            faults.append(f"colour store {name} does not turn its pins inward")
        for other, other_box in boxes.items():
            if other < name and overlaps(box, other_box):
                faults.append(f"macros {name} and {other} overlap")

    # pins by interface and edge
    middle = (die[1] + die[3]) / 2
    for name, pin in sorted(placed["pins"].items()):
        if pin["place"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = pin["place"]
        if pin["use"] in ("POWER", "GROUND"):
            if not pin["layers"] <= SUPPLY_LAYERS:
                faults.append(f"supply pin {name} on {sorted(pin['layers'])}")
            continue
        if name.startswith(OUTER_PREFIXES):
            edge, layers = die[0], OUTER_LAYERS
        elif name.startswith(SPINE_PREFIXES):
            edge, layers = die[2], SPINE_LAYERS
        else:
            faults.append(f"pin {name} belongs to no interface")
            continue
        if abs(x - edge) > 0.5:
            faults.append(f"pin {name} at x {x:.2f}, not on its edge at {edge:.2f}")
        if not pin["layers"] <= layers:
            faults.append(f"pin {name} on {sorted(pin['layers'])}, not {sorted(layers)}")
        if name == "clk" and abs(y - middle) > 2.0:
            faults.append(f"clk at y {y:.2f}, not at mid-height {middle:.2f}")
    supplies = [name for name, pin in placed["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        faults.append("no supply pins")

    # scan chains
    chain_count = int(config["SCAN_CHAINS"])
    chain_limit = int(config["SCAN_CHAIN_LIMIT"])
    components = placed["components"]
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    readers = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            readers.setdefault(net, []).append((instance, pin))
    net_of_output = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            if instance != "PIN" and pin in ("QN", "Y"):
                net_of_output[instance] = net
    seen = set()
    for chain in range(chain_count):
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        if port_in not in placed["pins"] or port_out not in placed["pins"]:
            faults.append(f"chain {chain}: no scan ports")
            continue
        net = placed["pins"][port_in]["net"]
        buffers = [instance for instance, pin in readers.get(net, [])
                   if pin == "A" and components.get(instance, {}).get("master", "").startswith("BUF")]
        if len(buffers) == 1:
            net = net_of_output.get(buffers[0])
        length = 0
        while True:
            following = [instance for instance, pin in readers.get(net, [])
                         if pin == "SI" and instance in scan_flops]
            if len(following) != 1:
                break
            flop = following[0]
            if flop in seen:
                faults.append(f"chain {chain}: {flop} is in two chains")
                break
            seen.add(flop)
            length += 1
            net = net_of_output.get(flop)
        ends = [instance for instance, pin in readers.get(net, []) if pin == "A"]
        reaches_out = any(("PIN", port_out) in readers.get(net_of_output.get(end, ""), []) for end in ends)
        print(f"scan chain {chain}: {length} flops")
        if not reaches_out:
            faults.append(f"chain {chain} does not end at {port_out}")
        if length > chain_limit:
            faults.append(f"chain {chain} holds {length} flops, over {chain_limit}")
        if length == 0:
            faults.append(f"chain {chain} is empty")
    # scan_en must reach every scan flop through buffers and inverters alone
    reached = set()
    pending = [placed["pins"].get("scan_en", {}).get("net")]
    while pending:
        net = pending.pop()
        for instance, pin in readers.get(net, []):
            master = components.get(instance, {}).get("master", "")
            if pin == "A" and re.match(r"(BUF|INV|CKINV)", master):
                pending.append(net_of_output.get(instance))
            elif pin == "SE":
                reached.add(instance)
    unreached = scan_flops - reached
    if unreached:
        faults.append(f"scan_en misses {len(unreached)} scan flops, such as {sorted(unreached)[0]}")
    print(f"scan_en reaches {len(reached & scan_flops)} of {len(scan_flops)} scan flops")

    loose = scan_flops - seen
    if loose:
        faults.append(f"{len(loose)} scan flops are in no chain, such as {sorted(loose)[0]}")
    plain = [name for name, component in components.items() if component["master"].startswith("DFF")]
    if plain:
        faults.append(f"{len(plain)} flops have no scan, such as {plain[0]}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"floorplan check: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
