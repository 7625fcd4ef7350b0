#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist for the scan shift simulation."""

import argparse
import re
import sys
from pathlib import Path

# cell kinds by master name
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.X)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise ValueError(f"unexpected text {skipped.strip()[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


def constant_bits(text):
    width, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        value = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        digits = format(value, "b")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit.lower()}" for digit in digits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise ValueError(f"parameters on {cell} are not expected in a netlist")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.index]
        self.index += 1
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        if value in module.ranges:
            high, low = module.ranges[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


class Netlist:
    """Connectivity of one module, with assigns folded into one name per net."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = {}
        self.drivers = {}
        self.cells = {}
        self.children = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, {})
            child = modules.get(cell)
            if child is not None:
                self.children[name] = child
            for pin, bits in pins.items():
                if child is not None:
                    names = port_bits(child, pin)
                    if len(names) != len(bits):
                        raise ValueError(f"{name}.{pin}: {len(bits)} bits for a port of {len(names)}")
                    direction = child.ports.get(pin)
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - k}]" for k in range(len(bits))]
                    direction = "output" if pin in OUTPUT_PINS or pin.startswith("rd_out") else "input"
                for pin_bit, net in zip(names, bits):
                    net = self.find(net)
                    self.cells[name][1][pin_bit] = net
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((name, pin_bit))
        self.port_of = {}
        for port in module.ports:
            for bit in port_bits(module, port):
                self.port_of.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a.startswith("1'b"):
                a, b = b, a
            self.parent[a] = b

    def pin(self, instance, pin):
        return self.cells[instance][1].get(pin)


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.nets = {}

    def netlist(self, name):
        if name not in self.nets:
            self.nets[name] = Netlist(self.modules[name], self.modules)
        return self.nets[name]

    def next_stops(self, net_list, net):
        """Scan elements reached from a net through buffers and inverters."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in net_list.port_of.get(net, []):
                if port.startswith("scan_out") and net_list.module.ports[port.split("[")[0]] == "output":
                    stops.append(("port", port, inversions))
            for instance, pin in net_list.loads.get(net, []):
                cell = net_list.cells[instance][0]
                if instance in net_list.children:
                    if pin.startswith("scan_in"):
                        stops.append(("block", (instance, pin), inversions))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", instance, inversions))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = net_list.pin(instance, "Y")
                    if output is not None:
                        pending.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
        return stops

    def clock_port(self, net_list, net):
        """Port of the module that clocks a net, through buffers, inverters and clock gates."""
        for _ in range(1000):
            ports = [port for port in net_list.port_of.get(net, [])
                     if net_list.module.ports[port.split("[")[0]] == "input"]
            if ports:
                return ports[0]
            drivers = net_list.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if instance in net_list.children:
                return None
            cell = net_list.cells[instance][0]
            if pin == "Y" and (BUFFER.match(cell) or INVERTER.match(cell)):
                net = net_list.pin(instance, "A")
            elif pin == "GCLK" and CLOCK_GATE.match(cell):
                net = net_list.pin(instance, "CLK")
            else:
                return None
        return None

    def trace(self, module_name, start_net, path, faults, label):
        """Follows one chain from a net to a scan_out port of the module.

        Returns the flops as (hierarchical name, clock port of this module),
        the inversions on the way and the port reached.
        """
        net_list = self.netlist(module_name)
        flops = []
        inversions = 0
        net = start_net
        visited = set()
        while True:
            stops = self.next_stops(net_list, net)
            if len(stops) != 1:
                where = f"after {flops[-1][0]}" if flops else "at its input"
                if not stops:
                    faults.append(f"{label}: stops {where}, {len(flops)} flops on")
                else:
                    names = ", ".join(str(stop[1]) for stop in stops[:3])
                    faults.append(f"{label}: forks {where} into {names}")
                return flops, inversions, None
            kind, target, steps = stops[0]
            inversions += steps
            if kind == "port":
                return flops, inversions, target
            if kind == "flop":
                if target in visited:
                    faults.append(f"{label}: loops at {path}{target}")
                    return flops, inversions, None
                visited.add(target)
                clock = self.clock_port(net_list, net_list.pin(target, "CLK"))
                flops.append((f"{path}{target}", clock))
                inversions += 1
                net = net_list.pin(target, "QN")
                if net is None:
                    faults.append(f"{label}: {path}{target} drives nothing")
                    return flops, inversions, None
                continue
            instance, port = target
            child = net_list.children[instance].name
            child_net = self.netlist(child).find(port)
            inner, inner_inversions, end = self.trace(child, child_net, f"{path}{instance}/", faults,
                                                      f"{label} in {instance}")
            inversions += inner_inversions
            for name, clock in inner:
                outer = net_list.pin(instance, clock) if clock else None
                flops.append((name, self.clock_port(net_list, outer) if outer else None))
            if end is None:
                return flops, inversions, None
            net = net_list.pin(instance, end)
            if net is None:
                faults.append(f"{label}: {instance}.{end} is not connected")
                return flops, inversions, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-flops", type=int, required=True)
    parser.add_argument("--clocks", default="clk,ring_clk", help="shift clocks, in the order of the bench")
    parser.add_argument("--hold", default="", help="static inputs in shift, as PORT=0 or PORT=1 by commas")
    parser.add_argument("--bench", required=True, help="chain table and design wrapper for the bench")
    parser.add_argument("--map", required=True, help="scan map, one row a chain")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        try:
            modules.update(Parser(Path(path).read_text()).modules())
        except (OSError, ValueError, IndexError) as error:
            sys.exit(f"{path}: cannot read the netlist: {error}")
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {' '.join(args.netlists)}")
    top = modules[args.top]
    if "scan_in" not in top.ranges or top.ranges["scan_in"] != top.ranges.get("scan_out"):
        sys.exit(f"{args.top} has no scan_in and scan_out buses of one width")
    high, low = top.ranges["scan_in"]
    if low != 0:
        sys.exit(f"{args.top} numbers its chains from {low}, not 0")

    tracer = Tracer(modules)
    net_list = tracer.netlist(args.top)
    clocks = args.clocks.split(",")
    faults = []
    rows = []
    chained = []
    for chain in range(low, high + 1):
        label = f"chain {chain}"
        flops, inversions, end = tracer.trace(args.top, net_list.find(f"scan_in[{chain}]"), "", faults, label)
        chained += [name for name, _ in flops]
        if end is None:
            rows.append((chain, len(flops), 0, -1, "-", "broken"))
            continue
        if end != f"scan_out[{chain}]":
            faults.append(f"{label}: ends at {end}")
        clock_ports = sorted({clock or "unknown" for _, clock in flops})
        partitions = sorted({name.rpartition("/")[0] or args.top for name, _ in flops})
        if not flops:
            faults.append(f"{label}: holds no flop")
        if len(flops) > args.max_flops:
            faults.append(f"{label}: holds {len(flops)} flops, over {args.max_flops}")
        if len(clock_ports) > 1:
            faults.append(f"{label}: mixes clocks {', '.join(clock_ports)}")
        if len(partitions) > 1:
            faults.append(f"{label}: spans {', '.join(partitions)}")
        clock = clock_ports[0] if clock_ports else "unknown"
        if clock not in clocks:
            faults.append(f"{label}: shifted by {clock}, which is no shift clock")
        rows.append((chain, len(flops), inversions % 2, clocks.index(clock) if clock in clocks else -1,
                     partitions[0] if partitions else "-", clock))

    # chain table and design wrapper for the bench
    count = high + 1
    lengths = [0] * count
    inverts = [0] * count
    phases = [0] * count
    for chain, length, invert, phase, _, _ in rows:
        lengths[chain] = length
        inverts[chain] = invert
        phases[chain] = max(phase, 0)
    holds = dict(hold.split("=") for hold in args.hold.split(",")) if args.hold else {}
    connections = []
    for index, clock in enumerate(clocks):
        if clock in top.ports:
            connections.append(f"    .{clock} (clocks[{index}])")
    for port, value in holds.items():
        if port in top.ports:
            connections.append(f"    .{port} (1'b{value})")
    connections += ["    .scan_in (scan_in)", "    .scan_out (scan_out)"]
    lines = [
        "package scan_chain_pkg;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CLOCKS = {len(clocks)};",
        f"  localparam int LONGEST = {max(lengths, default=0)};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "  localparam bit INVERTS [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};",
        "  localparam int CLOCK [CHAINS] = '{" + ", ".join(map(str, phases)) + "};",
        "  localparam string CLOCK_NAME [CLOCKS] = '{" + ", ".join(f'"{clock}"' for clock in clocks) + "};",
        "endpackage",
        "",
        "module scan_design (",
        f"  input  logic [{len(clocks) - 1}:0] clocks,",
        f"  input  logic [{count - 1}:0] scan_in,",
        f"  output logic [{count - 1}:0] scan_out",
        ");",
        f"  {args.top} u_design (",
        ",\n".join(connections),
        "  );",
        "endmodule",
    ]
    Path(args.bench).write_text("\n".join(lines) + "\n")

    table = ["chain\tflops\tinverting\tpartition\tclock"]
    table += [f"{chain}\t{length}\t{'yes' if invert else 'no'}\t{partition}\t{clock}"
              for chain, length, invert, _, partition, clock in rows]
    Path(args.map).write_text("\n".join(table) + "\n")

    # full scan: every scan flop of the hierarchy is on a chain
    def scan_flops(module_name, path):
        found = []
        for cell, name, _ in modules[module_name].instances:
            if cell in modules:
                found += scan_flops(cell, f"{path}{name}/")
            elif SCAN_FLOP.match(cell):
                found.append(f"{path}{name}")
        return found

    on_chains = set(chained)
    if len(on_chains) < len(chained):
        faults.append(f"{len(chained) - len(on_chains)} flops are on two chains")
    loose = [name for name in scan_flops(args.top, "") if name not in on_chains]
    if loose:
        faults.append(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")

    total = sum(row[1] for row in rows)
    lengths_found = [row[1] for row in rows if row[5] != "broken"]
    print(f"{len(rows)} chains, {total} flops, {min(lengths_found, default=0)} to "
          f"{max(lengths_found, default=0)} a chain, {sum(row[2] for row in rows)} inverting")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"scan trace: {len(faults)} faults")


if __name__ == "__main__":
    main()
