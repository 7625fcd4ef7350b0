#!/usr/bin/env python3
"""Traces the top's scan chains in a placed or routed DEF and holds them to the scan targets."""

import argparse
import fnmatch
import re
import sys
from collections import deque
from pathlib import Path

REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+|override\s+)*(\w+)\s*[:+?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_package(path):
    values = {}
    for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", Path(path).read_text()):
        values[match.group(1)] = int(match.group(2))
    return values


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        components[unescape(match.group(1))] = match.group(2)
    inputs = set()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+ NET \S+\s+\+ DIRECTION (\w+)", section, re.M):
        if match.group(2) == "INPUT":
            inputs.add(unescape(match.group(1)))
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for record in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)([^+]*)", record, re.S)
        if match:
            nets[unescape(match.group(1))] = [
                (unescape(instance), pin)
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    return components, inputs, nets


class Netlist:
    def __init__(self, components, inputs, nets):
        self.components = components
        self.ports = {}
        self.loads = {}
        self.driver = {}
        self.output_net = {}
        self.pin_net = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    self.ports[pin] = net
                if (instance == "PIN" and pin in inputs) or (instance != "PIN" and pin in OUTPUT_PINS):
                    self.driver[net] = (instance, pin)
                    if instance != "PIN":
                        self.output_net[instance] = net
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.components.get(instance, "")

    def forward(self, net, wanted):
        """Loads that satisfy wanted, reached from net through repeaters, each
        with the number of inversions on the way."""
        found = []
        queue = deque([(net, 0)])
        seen = {net}
        while queue:
            current, inversions = queue.popleft()
            for instance, pin in self.loads.get(current, []):
                master = self.master(instance)
                if wanted(instance, pin):
                    found.append((instance, pin, inversions))
                elif pin == "A" and REPEATER.match(master):
                    following = self.output_net.get(instance)
                    if following and following not in seen:
                        seen.add(following)
                        queue.append((following, inversions + (1 if INVERTER.match(master) else 0)))
        return found

    def clock_port(self, instance):
        net = self.pin_net.get((instance, "CLK"))
        for _ in range(200):
            if net is None:
                return None
            driver = self.driver.get(net)
            if driver is None:
                return None
            source, pin = driver
            if source == "PIN":
                return pin
            net = self.pin_net.get((source, "CLK")) or self.pin_net.get((source, "A"))
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/tdu_top/config.mk")
    parser.add_argument("--package", default="rtl/tdu_pkg.sv")
    arguments = parser.parse_args()

    config = read_config(arguments.config)
    package = read_package(arguments.package)
    slice_chains = package["SLICE_SCAN_CHAINS"]
    core_chains = package["TOP_SCAN_CHAINS"]
    ring_chains = package["RING_SCAN_CHAINS"]
    first_bit = 4 * slice_chains
    limit = int(config["SCAN_CHAIN_LIMIT"])
    skip_pattern = config["SCAN_SKIP_FLOPS"]
    faults = []
    for name, expected in (("SCAN_CHAINS", core_chains), ("RING_SCAN_CHAINS", ring_chains),
                           ("SCAN_FIRST_BIT", first_bit)):
        if int(config.get(name, -1)) != expected:
            faults.append(f"config {name} = {config.get(name)}, package gives {expected}")

    netlist = Netlist(*read_def(arguments.def_file))
    flops = {name for name, master in netlist.components.items() if re.match(r"^(SDF|DFF)", master)}
    scan_flops = {name for name in flops if netlist.master(name).startswith("SDF")}
    slices = {}
    for name, master in netlist.components.items():
        if master == "tdu_slice":
            slices[int(re.search(r"(\d+)$", name).group(1))] = name

    # the top's own chains
    domains = {bit: "clk" for bit in range(first_bit, first_bit + core_chains)}
    domains.update({bit: "ring_clk" for bit in range(first_bit + core_chains,
                                                     first_bit + core_chains + ring_chains)})
    on_chain = {}
    lengths = []
    for bit, domain in domains.items():
        port_in = f"scan_in[{bit}]"
        port_out = f"scan_out[{bit}]"
        net = netlist.ports.get(port_in)
        if net is None or port_out not in netlist.ports:
            faults.append(f"chain {bit}: no scan ports")
            continue
        members = []
        inversions = 0
        ended = False
        while True:
            following = netlist.forward(
                net, lambda instance, pin: (pin == "SI" and instance in scan_flops)
                or (instance == "PIN" and pin == port_out))
            if len(following) != 1:
                faults.append(f"chain {bit}: {len(following)} successors after {len(members)} flops")
                break
            instance, pin, steps = following[0]
            inversions += steps
            if instance == "PIN":
                ended = True
                break
            if instance in on_chain:
                faults.append(f"chain {bit}: {instance} is also on chain {on_chain[instance]}")
                break
            on_chain[instance] = bit
            members.append(instance)
            inversions += 1
            net = netlist.output_net.get(instance)
        clocks = {}
        for flop in members:
            clocks.setdefault(netlist.clock_port(flop), []).append(flop)
        mixed = [clock for clock in clocks if clock != domain]
        print(f"scan chain {bit}: {len(members)} flops on {', '.join(sorted(str(c) for c in clocks)) or 'none'}")
        lengths.append(len(members))
        if not ended:
            faults.append(f"chain {bit} does not reach {port_out}")
        elif inversions % 2:
            faults.append(f"chain {bit} inverts between {port_in} and {port_out}")
        if len(members) > limit:
            faults.append(f"chain {bit} holds {len(members)} flops, over {limit}")
        if not members:
            faults.append(f"chain {bit} is empty")
        for clock in mixed:
            faults.append(f"chain {bit} ({domain}) holds {len(clocks[clock])} flops on {clock}, "
                          f"such as {clocks[clock][0]}")
        skipped_on_chain = [flop for flop in members if fnmatch.fnmatchcase(flop, skip_pattern)]
        for flop in skipped_on_chain:
            faults.append(f"chain {bit} holds synchronizer first stage {flop}")

    # slice chains pass straight through
    through = 0
    for index in range(4):
        if index not in slices:
            faults.append(f"no slice {index}")
            continue
        for chain in range(slice_chains):
            bit = index * slice_chains + chain
            reach_in = netlist.forward(netlist.ports.get(f"scan_in[{bit}]"),
                                       lambda instance, pin: instance == slices[index]
                                       and pin == f"scan_in[{chain}]")
            slice_out = netlist.pin_net.get((slices[index], f"scan_out[{chain}]"))
            reach_out = netlist.forward(slice_out, lambda instance, pin: instance == "PIN"
                                        and pin == f"scan_out[{bit}]")
            if len(reach_in) != 1 or len(reach_out) != 1:
                faults.append(f"slice {index} chain {chain} does not pass through bit {bit}")
            elif (reach_in[0][2] + reach_out[0][2]) % 2:
                faults.append(f"slice {index} chain {chain} inverts on bit {bit}")
            else:
                through += 1
    print(f"slice chains passed through: {through} of {4 * slice_chains}")

    # every other flop
    loose = sorted(scan_flops - set(on_chain))
    if loose:
        faults.append(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")
    plain = sorted(flops - scan_flops)
    kept = [flop for flop in plain if fnmatch.fnmatchcase(flop, skip_pattern)]
    for flop in kept:
        print(f"off the chains: {flop} on {netlist.clock_port(flop)}")
    unexpected = [flop for flop in plain if flop not in kept]
    if unexpected:
        faults.append(f"{len(unexpected)} flops have no scan, such as {unexpected[0]}")
    if not kept:
        faults.append(f"no flop matches SCAN_SKIP_FLOPS {skip_pattern}")

    # scan_en reaches every scan flop and slice through buffers and inverters
    reached = netlist.forward(netlist.ports.get("scan_en"),
                              lambda instance, pin: (pin == "SE" and instance in scan_flops)
                              or (instance in slices.values() and pin == "scan_en"))
    reached_names = {instance for instance, _, _ in reached}
    missed = sorted((scan_flops | set(slices.values())) - reached_names)
    print(f"scan_en reaches {len(reached_names)} of {len(scan_flops) + len(slices)} scan flops and slices")
    if missed:
        faults.append(f"scan_en misses {len(missed)}, such as {missed[0]}")

    if lengths:
        print(f"top chains: {len(lengths)}, {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"top scan check: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
