#!/usr/bin/env python3
"""Writes the hand-off scan and BIST map of the routed top and slice."""

import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

from scan_shift import OUTPUT_PINS, Parser, Tracer

MACRO_MASTERS = ("fakeram7_64x256", "fakeregfile_64x64", "fakeram7_128x64")
BLOCK = "tdu_slice"
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
STATUS_REGISTERS = {"done": "BIST_DONE", "fail": "BIST_FAIL"}
RING_DATA = "ring_out_data"
RING_STAGES = 8


class MapError(Exception):
    pass


def fail(message):
    raise MapError(message)


# DEF components by master

def def_components(path, masters):
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match and match.group(2) in masters:
                    found[match.group(1).replace("\\", "")] = match.group(2)
    if not inside:
        fail(f"{path} has no COMPONENTS section")
    return found


# ring registers and the RTL

def ring_registers(interface):
    """Address of every register in the Ring registers table of the interface document."""
    text = Path(interface).read_text()
    section = re.search(r"^Ring registers\n-+\n(.*?)(?=^\S[^\n]*\n-+\n|\Z)", text, re.M | re.S)
    if not section:
        fail(f"{interface} has no Ring registers section")
    registers = {}
    for address, name in re.findall(r"^\s*\* - (0x[0-9A-Fa-f]+)\s*\n\s*- ``(\w+)``", section.group(1), re.M):
        registers[name] = int(address, 16)
    return registers


def package_registers(package):
    registers = {}
    for name, value in re.findall(r"localparam\s+logic\s*\[[^\]]*\]\s*REG_(\w+)\s*=\s*\d+'h([0-9A-Fa-f]+)\s*;",
                                  Path(package).read_text()):
        registers[name] = int(value, 16)
    return registers


def wrappers(rtl_dir):
    """Module that instantiates each macro master, and the instance name it gives it."""
    found = {}
    for path in sorted(Path(rtl_dir).glob("*.sv")):
        text = re.sub(r"//[^\n]*", "", path.read_text())
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        for master in MACRO_MASTERS:
            for instance in re.findall(rf"^\s*{master}\s+(\w+)\s*\(", text, re.M):
                if master in found:
                    fail(f"{master} is instantiated in {found[master][0]} and {module.group(1)}")
                found[master] = (module.group(1), instance)
    missing = [master for master in MACRO_MASTERS if master not in found]
    if missing:
        fail(f"no wrapper in {rtl_dir} instantiates {', '.join(missing)}")
    return found


# connectivity

def outputs(netlist, instance):
    return [net for pin, net in netlist.cells[instance][1].items() if pin in OUTPUT_PINS]


def inputs(netlist, instance):
    return [net for pin, net in netlist.cells[instance][1].items() if pin not in OUTPUT_PINS]


def is_flop(netlist, instance):
    return instance not in netlist.children and bool(SEQUENTIAL.match(netlist.cells[instance][0]))


def is_combinational(netlist, instance):
    cell = netlist.cells[instance][0]
    return (instance not in netlist.children and cell not in MACRO_MASTERS
            and not SEQUENTIAL.match(cell) and not CLOCK_GATE.match(cell))


def fanout(netlist, nets):
    """Flops (at D), output ports and block pins that nets reach through logic alone."""
    flops, ports, blocks = set(), set(), set()
    pending = list(nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        for port in netlist.port_of.get(net, []):
            if netlist.module.ports[port.split("[")[0]] == "output":
                ports.add(port)
        for instance, pin in netlist.loads.get(net, []):
            if instance in netlist.children:
                blocks.add((instance, pin))
            elif is_flop(netlist, instance):
                if pin == "D":
                    flops.add(instance)
            elif is_combinational(netlist, instance):
                pending += outputs(netlist, instance)
    return flops, ports, blocks


def fanin_flops(netlist, nets):
    """Flops that drive nets through logic alone."""
    flops = set()
    pending = list(nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, _ in netlist.drivers.get(net, []):
            if instance in netlist.children:
                continue
            if is_flop(netlist, instance):
                flops.add(instance)
            elif is_combinational(netlist, instance):
                pending += inputs(netlist, instance)
    return flops


def ring_bits(netlist, flop):
    """Bits of the outgoing ring frame's data that a flop reaches, register by register."""
    frontier = {flop}
    seen = {flop}
    reached = set()
    for _ in range(RING_STAGES):
        following = set()
        for current in frontier:
            flops, ports, _ = fanout(netlist, outputs(netlist, current))
            reached |= {port for port in ports if port.startswith(RING_DATA + "[")}
            following |= flops - seen
        seen |= following
        frontier = following
        if not frontier:
            break
    return sorted(int(re.search(r"\[(\d+)\]", port).group(1)) for port in reached)


def collar_flop(netlist, collar, register):
    # Synthesis flattens each wrapper and names its flops by their RTL path, so the
    # collar's done and fail registers are <wrapper>.u_march.done and .fail with a
    # cell suffix after '$'.
    pattern = re.compile(rf"^{re.escape(collar)}\.u_march\.{register}(\$.*)?$")
    found = [name for name in netlist.cells if pattern.match(name) and is_flop(netlist, name)]
    if len(found) != 1:
        fail(f"{collar}: {len(found)} flops for the collar's {register} register")
    return found[0]


# BIST

def status_path(top, source_nets, own_prefix, label):
    """Status flop and ring data bit reached from a collar output."""
    flops, _, _ = fanout(top, source_nets)
    if own_prefix:
        flops = {flop for flop in flops if not flop.startswith(own_prefix)}
    if len(flops) != 1:
        names = ", ".join(sorted(flops)[:3]) or "none"
        fail(f"{label} reaches {len(flops)} status flops ({names})")
    status = flops.pop()
    bits = ring_bits(top, status)
    if len(bits) != 1:
        fail(f"{label}: status flop {status} reaches ring data bits {bits or 'none'}")
    return status, bits[0]


# A macro's bit is traced rather than looked up. Names are used only to find
# the collar's done and fail flops inside the macro's wrapper. Connectivity then
# takes each through the slice's bist_done or bist_fail pin to one status flop
# in the top, and from there register by register to one bit of the outgoing
# ring frame's data, which is the bit that a read of BIST_DONE or BIST_FAIL
# returns.
def bist_map(tracer, macros, wrapper_of, registers):
    top = tracer.netlist("tdu_top")
    block = tracer.netlist(BLOCK)
    rows = []
    for name, master in sorted(macros.items()):
        instance, _, local = name.rpartition("/")
        netlist = block if instance else top
        wrapper, macro_instance = wrapper_of[master]
        collar, _, leaf = local.rpartition(".")
        if leaf != macro_instance or not collar:
            fail(f"{name}: a {master} is instance {macro_instance} of {wrapper}, not {leaf}")

        # the collar drives the macro's address pins through its mux
        address_nets = [net for pin, net in netlist.cells[local][1].items() if "addr" in pin]
        drivers = fanin_flops(netlist, address_nets)
        if not any(flop.startswith(collar + ".u_march.") for flop in drivers):
            fail(f"{name}: no flop of collar {collar} drives the macro's address")

        path = f"{instance}/" if instance else ""
        row = {"macro": name, "master": master, "wrapper": wrapper, "collar": path + collar}
        for register in ("done", "fail"):
            source = collar_flop(netlist, collar, register)
            label = f"{name} {register}"
            if instance:
                _, ports, _ = fanout(block, outputs(block, source))
                if len(ports) != 1:
                    fail(f"{label}: collar flop {source} reaches {len(ports)} slice ports {sorted(ports)}")
                port = ports.pop()
                if not port.startswith(f"bist_{register}["):
                    fail(f"{label}: collar flop {source} reaches slice port {port}")
                pin_net = top.pin(instance, port)
                if pin_net is None:
                    fail(f"{label}: {instance}.{port} is not connected")
                status, bit = status_path(top, [pin_net], "", label)
                row[f"{register}_port"] = f"{instance}.{port}"
            else:
                status, bit = status_path(top, outputs(top, source), collar + ".", label)
                row[f"{register}_port"] = ""
            row[f"{register}_flop"] = path + source
            row[f"{register}_status"] = status
            row[f"{register}_bit"] = bit
        if row["done_bit"] != row["fail_bit"]:
            fail(f"{name}: done lands in bit {row['done_bit']} and fail in bit {row['fail_bit']}")
        row["bit"] = row["done_bit"]
        rows.append(row)

    # every bit exactly once
    count = Counter(row["bit"] for row in rows)
    doubled = [bit for bit, times in count.items() if times > 1]
    if doubled:
        fail(f"status bits {doubled} carry more than one macro")
    if sorted(count) != list(range(len(rows))):
        fail(f"status bits {sorted(count)} are not 0 to {len(rows) - 1}")
    for row in rows:
        row["done_register"] = STATUS_REGISTERS["done"]
        row["fail_register"] = STATUS_REGISTERS["fail"]
        row["done_address"] = registers[STATUS_REGISTERS["done"]]
        row["fail_address"] = registers[STATUS_REGISTERS["fail"]]
    return sorted(rows, key=lambda row: row["bit"])


# scan

def block_output(netlist, port):
    """Block pin that drives a port through buffers and inverters."""
    net = netlist.find(port)
    for _ in range(100):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        if instance in netlist.children:
            return instance, pin
        if not is_combinational(netlist, instance) or pin != "Y":
            return None
        net = netlist.pin(instance, "A")
    return None


def scan_map(tracer, levels):
    top = tracer.netlist("tdu_top")
    high, low = top.module.ranges.get("scan_in", (None, None))
    if high is None or top.module.ranges.get("scan_out") != (high, low) or low != 0:
        fail("tdu_top has no scan_in and scan_out buses numbered from 0")
    chains = []
    faults = []
    for bit in range(high + 1):
        label = f"chain {bit}"
        net = top.find(f"scan_in[{bit}]")
        entry = tracer.next_stops(top, net)
        flops, inversions, end = tracer.trace("tdu_top", net, "", faults, label)
        if end is None:
            continue
        if end != f"scan_out[{bit}]":
            faults.append(f"{label}: ends at {end}")
            continue
        if not flops:
            faults.append(f"{label}: holds no flop")
            continue
        clocks = sorted({clock or "unknown" for _, clock in flops})
        instances = sorted({name.rpartition("/")[0] for name, _ in flops})
        if len(clocks) != 1 or clocks[0] == "unknown":
            faults.append(f"{label}: clocked by {', '.join(clocks)}")
            continue
        if len(instances) != 1:
            faults.append(f"{label}: spans {', '.join(name or 'tdu_top' for name in instances)}")
            continue
        instance = instances[0]
        local_in, local_out = f"scan_in[{bit}]", f"scan_out[{bit}]"
        if instance:
            kind, target, _ = entry[0]
            source = block_output(top, f"scan_out[{bit}]")
            if kind != "block" or target[0] != instance or source is None or source[0] != instance:
                faults.append(f"{label}: passes {instance} through logic")
                continue
            local_in, local_out = target[1], source[1]
        chains.append({
            "bit": bit,
            "level": levels[instance] if instance else "tdu_top",
            "instance": instance or "tdu_top",
            "scan_in": local_in,
            "scan_out": local_out,
            "clock": clocks[0],
            "length": len(flops),
            "inverting": "yes" if inversions % 2 else "no",
            "flops": [name for name, _ in flops],
        })
    if faults:
        fail("scan trace: " + "; ".join(faults[:5]) + (f"; {len(faults) - 5} more" if len(faults) > 5 else ""))
    return chains


def shift_protocol(sdc, holds):
    text = Path(sdc).read_text()
    clocks = {name: float(period) for period, name in
              re.findall(r"create_clock\s+-name\s+\S+\s+-period\s+([\d.]+)\s+\[get_ports\s+(\w+)\]", text)}
    cases = {port: value for value, port in
             re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]", text)}
    if not clocks or not cases:
        fail(f"{sdc} sets no clock or no case analysis")
    for port, value in cases.items():
        if holds.get(port, value) != value:
            fail(f"{port} is held at {holds[port]} in shift, and {sdc} holds it at {value}")
    return clocks, {**cases, **holds}


# bench

def bist_cycles(log):
    text = Path(log).read_text()
    if not re.search(r"^BENCH PASS", text, re.M):
        fail(f"{log} does not end in BENCH PASS")
    runs = re.findall(r"^BIST .*: all (\d+) macros done within (\d+) cycles", text, re.M)
    test = re.search(r"^test (\S+), seed (\d+)", text, re.M)
    if not runs or not test:
        fail(f"{log} reports no BIST run")
    return (max(int(cycles) for _, cycles in runs), {int(macros) for macros, _ in runs}, len(runs),
            test.group(1), int(test.group(2)))


# output

def header(script, sources):
    return [f"Generated by scripts/{script} from {', '.join(sources)}.", "Do not edit."]


def write_csv(path, notes, columns, rows):
    with open(path, "w", newline="") as handle:
        for note in notes:
            handle.write(f"# {note}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(columns)
        writer.writerows(rows)


def span(low, high):
    return f"{low} to {high}" if high != low else str(low)


def rst_table(columns, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [columns] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--package", default="rtl/tdu_pkg.sv")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--shift-sdc", default="constraints/tdu_top_shift.sdc")
    parser.add_argument("--hold", default="", help="static inputs in shift, as PORT=0 or PORT=1 by commas")
    parser.add_argument("--bench-log", required=True, help="testbench log of a BIST run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # registers
    registers = ring_registers(args.interface)
    package = package_registers(args.package)
    for name in STATUS_REGISTERS.values():
        if name not in registers:
            fail(f"{args.interface} lists no register {name}")
        if package.get(name) != registers[name]:
            fail(f"{name} is at {registers[name]:#04x} in {args.interface} and {package.get(name)} in {args.package}")
    control = registers.get("CONTROL")
    node_status = registers.get("NODE_STATUS")
    if control is None or node_status is None:
        fail(f"{args.interface} lists no CONTROL or NODE_STATUS")

    # netlists and DEFs
    modules = {}
    for path in (args.top_netlist, args.slice_netlist):
        try:
            modules.update(Parser(Path(path).read_text()).modules())
        except (OSError, ValueError, IndexError) as error:
            fail(f"{path}: cannot read the netlist: {error}")
    for name in ("tdu_top", BLOCK):
        if name not in modules:
            fail(f"no module {name} in the netlists")
    tracer = Tracer(modules)
    top = tracer.netlist("tdu_top")
    block = tracer.netlist(BLOCK)

    top_def = def_components(args.top_def, set(MACRO_MASTERS) | {BLOCK})
    slice_def = def_components(args.slice_def, set(MACRO_MASTERS))
    slices = sorted(name for name, master in top_def.items() if master == BLOCK)
    netlist_slices = sorted(name for name, (cell, _) in top.cells.items() if cell == BLOCK)
    if slices != netlist_slices:
        fail(f"slices {slices} in {args.top_def}, {netlist_slices} in {args.top_netlist}")
    for level, components, netlist, path in (("tdu_top", top_def, top, args.top_netlist),
                                             (BLOCK, slice_def, block, args.slice_netlist)):
        in_def = {name: master for name, master in components.items() if master in MACRO_MASTERS}
        in_netlist = {name: cell for name, (cell, _) in netlist.cells.items() if cell in MACRO_MASTERS}
        if in_def != in_netlist:
            fail(f"{level}: macros differ between the DEF and {path}")
    macros = {name: master for name, master in top_def.items() if master in MACRO_MASTERS}
    for instance in slices:
        macros.update({f"{instance}/{name}": master for name, master in slice_def.items()})

    bist = bist_map(tracer, macros, wrappers(args.rtl), registers)
    levels = {instance: BLOCK for instance in slices}
    chains = scan_map(tracer, levels)
    holds = dict(hold.split("=") for hold in args.hold.split(",")) if args.hold else {}
    clocks, shift_holds = shift_protocol(args.shift_sdc, holds)
    for chain in chains:
        if chain["clock"] not in clocks:
            fail(f"chain {chain['bit']} shifts on {chain['clock']}, which {args.shift_sdc} does not clock")
    cycles, counted, runs, test, seed = bist_cycles(args.bench_log)
    if counted != {len(bist)}:
        fail(f"{args.bench_log} counts {sorted(counted)} macros, the netlists hold {len(bist)}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    script = Path(__file__).name
    netlists = [args.top_netlist, args.slice_netlist]

    # scan files
    write_csv(out / "scan_chains.csv", header(script, netlists + [args.top_def, args.slice_def]),
              ["scan_in", "scan_out", "level", "instance", "level_scan_in", "level_scan_out", "clock", "flops",
               "inverting", "first_flop", "last_flop"],
              [[f"scan_in[{chain['bit']}]", f"scan_out[{chain['bit']}]", chain["level"], chain["instance"],
                chain["scan_in"], chain["scan_out"], chain["clock"], chain["length"],
                chain["inverting"], chain["flops"][0], chain["flops"][-1]] for chain in chains])
    write_csv(out / "scan_flops.csv",
              header(script, netlists) + ["Position 1 is the flop next to scan_in, and the last feeds scan_out."],
              ["scan_bit", "position", "flop"],
              [[chain["bit"], position, name] for chain in chains
               for position, name in enumerate(chain["flops"], 1)])

    # BIST file
    write_csv(out / "bist_map.csv", header(script, netlists + [args.top_def, args.slice_def, args.interface]),
              ["status_bit", "macro", "master", "wrapper", "collar", "done_register", "done_address",
               "fail_register", "fail_address", "collar_done_flop", "collar_fail_flop",
               "slice_done_port", "slice_fail_port", "status_done_flop", "status_fail_flop"],
              [[row["bit"], row["macro"], row["master"], row["wrapper"], row["collar"],
                row["done_register"], f"{row['done_address']:#04x}", row["fail_register"],
                f"{row['fail_address']:#04x}", row["done_flop"], row["fail_flop"], row["done_port"],
                row["fail_port"], row["done_status"], row["fail_status"]] for row in bist])

    # summary
    groups = {}
    for chain in chains:
        groups.setdefault((chain["level"], chain["clock"]), []).append(chain)
    group_rows = []
    for (level, clock), members in sorted(groups.items(), key=lambda item: item[1][0]["bit"]):
        lengths = [chain["length"] for chain in members]
        instances = sorted({chain["instance"] for chain in members})
        bits = [chain["bit"] for chain in members]
        group_rows.append([f"``{level}``", ", ".join(f"``{name}``" for name in instances), f"``{clock}``",
                           span(min(bits), max(bits)),
                           len(members), span(min(lengths), max(lengths)), f"{sum(lengths):,}"])
    bist_rows = [[row["bit"], f"``{row['macro']}``", f"``{row['master']}``", f"``{row['wrapper']}``"]
                 for row in bist]
    # periods are in ps, the kit's time unit
    frequencies = ", ".join(f"``{name}`` {1e6 / period:g} MHz" for name, period in sorted(clocks.items()))
    held = ", ".join(f"``{port}`` = {value}" for port, value in sorted(shift_holds.items()))
    done_mask = (1 << len(bist)) - 1
    lines = [
        "Marooner-TDU scan and BIST map",
        "==============================",
        "",
        f".. {header(script, netlists + [args.top_def, args.slice_def, args.bench_log])[0]}",
        "",
        f"The routed block has {len(chains)} scan chains with {sum(chain['length'] for chain in chains):,} flops "
        f"and {len(bist)} memory macros, each behind its own BIST collar. The files beside this one list every "
        "chain with its flops in shift order (scan_chains.csv, scan_flops.csv) and every macro with its status "
        "bit (bist_map.csv).",
        "",
        "Scan",
        "----",
        "",
    ] + rst_table(["Level", "Instances", "Clock", "Scan bits", "Chains", "Flops a chain", "Flops"], group_rows) + [
        "",
        f"During shift the inputs are held at {held}, and the clocks run at {frequencies}. "
        "A chain inverts where scan_chains.csv says so, counted from its scan_in bit to its scan_out bit.",
        "",
        "BIST",
        "----",
        "",
        f"Bit k of ``BIST_DONE`` ({registers['BIST_DONE']:#04x}) and ``BIST_FAIL`` ({registers['BIST_FAIL']:#04x}) "
        "belongs to the macro in row k. Each bit was traced in the netlists from the collar's done and fail "
        "registers through the status register to the outgoing ring frame.",
        "",
    ] + rst_table(["Bit", "Macro", "Master", "Wrapper"], bist_rows) + [
        "",
        "A test runs on the ring as follows.",
        "",
        "#. Assert ``rst_n`` for at least four ``clk`` cycles, set ``mbist_mode`` high and release ``rst_n``.",
        f"#. Read ``NODE_STATUS`` ({node_status:#04x}) until bit 0 is 1.",
        f"#. Write 0x41 to ``CONTROL`` ({control:#04x}). Bit 0 starts every collar and bits [7:4] keep "
        "4 launch credits.",
        f"#. Read ``BIST_DONE`` until it reads 0x{done_mask:X}.",
        "#. Read ``BIST_FAIL``. A set bit names a failing macro.",
        "#. Assert ``rst_n`` for at least four ``clk`` cycles, set ``mbist_mode`` low and release ``rst_n``.",
        "",
        f"The testbench's {test} test (seed {seed}) read all {len(bist)} done bits within {cycles:,} ``clk`` cycles "
        f"of the start write, ring accesses included, over {runs} runs.",
        "",
    ]
    (out / "handoff_map.rst").write_text("\n".join(lines))

    print(f"scan: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops")
    for row in group_rows:
        print(f"  {row[0].strip('`')} on {row[2].strip('`')}: {row[4]} chains, {row[5]} flops")
    print(f"bist: {len(bist)} macros, {cycles} cycles in the bench")
    for row in bist:
        print(f"  bit {row['bit']:2d}  {row['macro']}")
    print(f"map written to {out}")


if __name__ == "__main__":
    try:
        main()
    except MapError as error:
        sys.exit(f"handoff map: {error}")
