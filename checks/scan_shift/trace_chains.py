#!/usr/bin/env python3
# Scan chain tracer

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import cell_models  # noqa: E402
import netlist as netlist_reader  # noqa: E402

HEAD = re.compile(r"^u_tap\.g_chain_cell\[(\d+)\]\.u_head_cell\.")
TAIL = re.compile(r"^u_tap\.g_chain_cell\[(\d+)\]\.u_tail_cell\.")
# An isolation clamp, which a switched chain's tail passes on its A input
CLAMP = re.compile(r"\.u_clamp$")
TAP_PREFIX = "u_tap."


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


class Library:
    def __init__(self, path):
        with open(path) as handle:
            library = cell_models.parse(cell_models.tokenize(handle.read())).find("library")[0]
        self.outputs = {}
        self.inputs = {}
        self.polarity = {}
        self.scan_in = {}
        self.scan_out = {}
        self.flops = set()
        for cell in library.find("cell"):
            name = cell.args[0]
            pins = [(pin_name, pin) for pin in cell.find("pin") for pin_name in pin.args]
            self.outputs[name] = {pin_name for pin_name, pin in pins if pin.attributes.get("direction") == "output"}
            self.inputs[name] = [pin_name for pin_name, pin in pins if pin.attributes.get("direction") == "input"]
            if cell.find("ff"):
                self.flops.add(name)

            # Buffers and inverters pass the scan data on
            functions = [pin.attributes.get("function", "") for _, pin in pins if pin.attributes.get("direction") == "output"]
            if len(self.inputs[name]) == 1 and len(functions) == 1:
                source = self.inputs[name][0]
                compact = functions[0].replace(" ", "")
                if compact in (source, f"({source})"):
                    self.polarity[name] = 0
                elif compact in (f"!{source}", f"!({source})"):
                    self.polarity[name] = 1

            for test_cell in cell.find("test_cell"):
                for pin in test_cell.find("pin"):
                    signal = pin.attributes.get("signal_type", "")
                    for pin_name in pin.args:
                        if signal == "test_scan_in":
                            self.scan_in[name] = pin_name
                        elif signal == "test_scan_out":
                            self.scan_out[name] = (pin_name, 0)
                        elif signal == "test_scan_out_inverted" and name not in self.scan_out:
                            self.scan_out[name] = (pin_name, 1)


class Aliases:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("shift_netlist")
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    try:
        design = netlist_reader.read(arguments.netlist)
    except ValueError as error:
        fail(f"cannot read {arguments.netlist}: {error}")
    print(f"scan_shift: {len(design.instances)} instances read from {arguments.netlist}")

    # Join nets that assigns make equal
    aliases = Aliases()
    for left, right in design.aliases:
        if left[0] == "net" and right[0] == "net":
            aliases.join(left[1], right[1])

    # Index drivers and loads
    loads = {}
    driver = {}
    for instance in design.instances:
        outputs = library.outputs.get(instance.cell, set())
        for pin, connection in instance.pins.items():
            if connection is None or connection[0] != "net":
                continue
            net = aliases.find(connection[1])
            if pin in outputs:
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    heads = {}
    tails = {}
    for instance in design.instances:
        match = HEAD.match(instance.name)
        if match:
            heads[int(match.group(1))] = instance
        match = TAIL.match(instance.name)
        if match:
            tails[int(match.group(1))] = instance
    if not heads:
        fail("no chain head cells (u_tap.g_chain_cell[*].u_head_cell) in the netlist")
    if sorted(heads) != sorted(tails) or sorted(heads) != list(range(len(heads))):
        fail(f"chain head cells {sorted(heads)} and tail cells {sorted(tails)} do not pair up")

    def output_net(instance):
        for pin in library.outputs.get(instance.cell, ()):
            connection = instance.pins.get(pin)
            if connection and connection[0] == "net":
                return aliases.find(connection[1])
        return None

    # Follow a net through buffers, inverters and isolation clamps to the scan
    # inputs and tails it reaches
    def reach(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if library.scan_in.get(instance.cell) == pin:
                    found.append((instance, inverted))
                elif TAIL.match(instance.name):
                    found.append((instance, inverted))
                elif CLAMP.search(instance.name) and pin == "A":
                    following = output_net(instance)
                    if following is not None:
                        pending.append((following, inverted))
                elif instance.cell in library.polarity and not HEAD.match(instance.name):
                    following = output_net(instance)
                    if following is not None:
                        pending.append((following, inverted ^ library.polarity[instance.cell]))
        return found

    chains = {}
    problems = []
    on_chain = {}
    for chain in sorted(heads):
        head = heads[chain]
        net = output_net(head)
        flops = []
        inverted = 0
        broken = None
        if net is None:
            broken = "head cell output is unconnected"
        while broken is None:
            found = reach(net)
            if not found:
                if not flops:
                    broken = "not stitched: the head cell reaches no scan input"
                else:
                    broken = f"broken after {flops[-1]}: its scan output reaches no scan input and no tail"
                break
            if len(found) > 1:
                names = ", ".join(instance.name for instance, _ in found[:4])
                broken = f"forks after {flops[-1] if flops else 'the head'}: reaches {names}"
                break
            instance, step_inversion = found[0]
            inverted ^= step_inversion
            if TAIL.match(instance.name):
                if instance is not tails[chain]:
                    broken = f"ends at the tail cell of another chain, {instance.name}"
                break
            if instance.name in on_chain:
                broken = f"runs into {instance.name}, already on chain {on_chain[instance.name]}"
                break
            on_chain[instance.name] = chain
            flops.append(instance.name)
            pin, out_inversion = library.scan_out[instance.cell]
            connection = instance.pins.get(pin)
            if not connection or connection[0] != "net":
                broken = f"scan output {instance.name}/{pin} is unconnected"
                break
            inverted ^= out_inversion
            net = aliases.find(connection[1])
        if broken:
            problems.append(f"chain {chain} {broken}")
        else:
            chains[chain] = (flops, inverted)
        print(f"scan_shift: chain {chain}: " + (f"{len(flops)} flops{', inverted' if inverted else ''}" if not broken else broken))

    # Every flop outside the TAP must sit on a chain
    off_chain = [instance for instance in design.instances
                 if instance.cell in library.flops and not instance.name.startswith(TAP_PREFIX)
                 and instance.name not in on_chain]
    scan_flops = sum(1 for instance in design.instances if instance.cell in library.scan_in)
    print(f"scan_shift: {scan_flops} scan flops, {len(on_chain)} on chains, {len(off_chain)} flops outside the TAP on no chain")
    for instance in off_chain[:10]:
        print(f"    off every chain: {instance.name} ({instance.cell})")

    if not chains:
        fail("no chain is stitched; scan insertion has not run on this netlist")
    if problems:
        fail("; ".join(problems))
    if off_chain:
        fail(f"{len(off_chain)} flops outside the TAP are on no chain")

    with open(arguments.output, "w") as handle:
        handle.write("// Chains traced by trace_chains.py\n\n")
        handle.write(f"  localparam integer CHAIN_COUNT = {len(chains)};\n")
        handle.write("  integer chain_length [0:CHAIN_COUNT-1];\n")
        handle.write("  reg     chain_inverted [0:CHAIN_COUNT-1];\n\n")
        handle.write("  initial begin\n")
        for chain in sorted(chains):
            flops, inverted = chains[chain]
            handle.write(f"    chain_length[{chain}] = {len(flops)};\n")
            handle.write(f"    chain_inverted[{chain}] = 1'b{inverted};\n")
        handle.write("  end\n")
    total = sum(len(flops) for flops, _ in chains.values())
    print(f"scan_shift: {len(chains)} chains, {total} flops in series")

    # Keep the TAP, every flop and the logic that drives their clock, reset
    # and scan pins. The functional cones behind the D pins are removed to
    # speed up the simulation: a flop with its scan enable high ignores D, and
    # an unknown scan enable still shows as an unknown shifted bit.
    keep = set()
    pending = []

    def add_inputs(instance):
        outputs = library.outputs.get(instance.cell, set())
        tap_cell = instance.name.startswith(TAP_PREFIX)
        for pin, connection in instance.pins.items():
            if pin in outputs or connection is None or connection[0] != "net":
                continue
            if pin == "D" and instance.cell in library.flops and not tap_cell:
                continue
            pending.append(aliases.find(connection[1]))

    for instance in design.instances:
        if instance.cell in library.flops or instance.name.startswith(TAP_PREFIX):
            keep.add(id(instance))
            add_inputs(instance)
    for port in ("tdo", "tdo_en"):
        pending.append(aliases.find(port))
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        source = driver.get(net)
        if source and id(source[0]) not in keep:
            keep.add(id(source[0]))
            add_inputs(source[0])

    removed = sorted(instance.span for instance in design.instances if id(instance) not in keep)
    pieces = []
    last = 0
    for start, end in removed:
        pieces.append(design.text[last:start])
        last = end
    pieces.append(design.text[last:])
    with open(arguments.shift_netlist, "w") as handle:
        handle.write("".join(pieces))
    print(f"scan_shift: shift netlist keeps {len(keep)} of {len(design.instances)} instances, "
          f"functional logic behind D pins and the macros removed")


if __name__ == "__main__":
    sys.exit(main())
