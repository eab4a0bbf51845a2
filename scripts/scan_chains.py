#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

LANE = "vrf_lane"
SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")


class ChainError(Exception):
    pass


class Level:
    """Drivers and loads of one module's nets."""

    def __init__(self, module, kit, blocks):
        self.module = module
        self.loads = {}
        self.outputs = {}
        for name, (cell, pins) in module.instances.items():
            directions = self.directions(cell, kit, blocks)
            for pin, bits in pins.items():
                for position, net in enumerate(bits):
                    if directions.get(pin) == "input":
                        self.loads.setdefault(net, []).append((name, pin, len(bits) - 1 - position))
                    else:
                        self.outputs[(name, pin, len(bits) - 1 - position)] = net
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left, 0))

    @staticmethod
    def directions(cell, kit, blocks):
        if cell in blocks:
            return {port: blocks[cell].ports[port][0] for port in blocks[cell].ports}
        rvt = netlist.kit_name(cell)
        if rvt in kit:
            return kit[rvt][1]
        if cell == "fakeregfile_128x64":
            return {}
        raise ChainError(f"no pin directions for cell {cell}")

    def cell(self, name):
        return self.module.instances[name][0]

    def pin(self, name, pin, bit=0):
        bits = self.module.instances[name][1].get(pin)
        if not bits:
            raise ChainError(f"{name} has no {pin} connection")
        return bits[len(bits) - 1 - bit]

    def successors(self, net, ports):
        """Chain steps reached from a net through repeaters, with the inversions on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ports:
                found.append(("port", current, None, inversions))
            for name, pin, bit in self.loads.get(current, []):
                if name == "assign":
                    if pin in ports:
                        found.append(("port", pin, None, inversions))
                    continue
                cell = self.cell(name)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, None, inversions))
                elif cell == LANE and pin == "scan_in":
                    found.append(("lane", name, bit, inversions))
                elif REPEATER.match(cell):
                    step = 1 if cell.startswith(("INV", "CKINV")) else 0
                    pending.append((self.pin(name, "Y"), inversions + step))
        return found


def trace(level, start, ports, lane_chains):
    """Flops, inversions and end port of the chain that starts on a net."""
    flops = []
    inversions = 0
    net = start
    while True:
        found = level.successors(net, ports)
        if not found:
            raise ChainError(f"chain from {start} stops at net {net} after {len(flops)} flops")
        if len(found) > 1:
            ends = ", ".join(item[1] for item in found)
            raise ChainError(f"chain from {start} forks at net {net} into {ends}")
        kind, name, bit, steps = found[0]
        inversions += steps
        if kind == "port":
            return flops, inversions, name
        if kind == "flop":
            flops.append(name)
            inversions += 1
            net = level.pin(name, "QN")
        else:
            length, lane_inversions = lane_chains[bit]
            flops.append((name, bit, length))
            inversions += lane_inversions
            net = level.outputs[(name, "scan_out", bit)]


def chains_of(level, lane_chains=None):
    module = level.module
    inputs = module.port_bits("scan_in")
    outputs = set(module.port_bits("scan_out"))
    result = []
    for start in sorted(inputs, key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1))):
        index = int(re.search(r"\[(\d+)\]", start).group(1))
        flops, inversions, end = trace(level, start, outputs, lane_chains)
        if end != f"scan_out[{index}]":
            raise ChainError(f"chain from {start} ends at {end}")
        result.append((flops, inversions))

    # Every scan flop and every lane chain must lie on exactly one chain.
    on_chain = {}
    for index, (flops, inversions) in enumerate(result):
        for flop in flops:
            key = flop if isinstance(flop, str) else flop[:2]
            if key in on_chain:
                raise ChainError(f"{key} is on chains {on_chain[key]} and {index}")
            on_chain[key] = index
    for name, (cell, pins) in module.instances.items():
        if SCAN_FLOP.match(cell) and name not in on_chain:
            raise ChainError(f"scan flop {name} is on no chain")
        if cell == LANE:
            for bit in range(len(pins["scan_in"])):
                if (name, bit) not in on_chain:
                    raise ChainError(f"chain {bit} of {name} is on no chain")
    return result


def length(flops):
    return sum(1 if isinstance(flop, str) else flop[2] for flop in flops)


# HARNESS
# Inputs that the shift does not use are tied low, and both clocks get the shift clock.
def harness(module, chains):
    count = len(chains)
    lengths = ", ".join(str(length(flops)) for flops, inversions in chains)
    inverts = ", ".join(str(inversions % 2) for flops, inversions in chains)
    lines = [
        f"// Generated by scripts/scan_chains.py from the netlist of {module.name}. Do not edit.",
        "package scan_chain_table;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTS [CHAINS] = '{{{inverts}}};",
        "endpackage",
        "",
        "module scan_dut (",
        "  input logic clock,",
        "  input logic reset_n,",
        f"  input logic [{count - 1}:0] scan_in,",
        f"  output logic [{count - 1}:0] scan_out",
        ");",
        f"  {module.name} dut (",
    ]
    connections = []
    for port in module.order:
        direction, width, lsb = module.ports[port]
        if port in ("clk", "pclk"):
            value = "clock"
        elif port in ("rst_n", "presetn", "spine_rst_n"):
            value = "reset_n"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lane", required=True, help="netlist of the lane")
    parser.add_argument("--top", help="netlist of the top, whose lanes are the lane netlist")
    parser.add_argument("--output", help="harness for the shift testbench")
    arguments = parser.parse_args()

    kit = netlist.kit_cells(arguments.platform)
    try:
        lane = netlist.only_module(arguments.lane)
        lane_chains = [(length(flops), inversions) for flops, inversions in chains_of(Level(lane, kit, {}))]
        for index, (flops, inversions) in enumerate(lane_chains):
            print(f"{LANE} chain {index}: {flops} flops, {inversions} inversions")
        module = lane
        chains = [(["flop"] * flops, inversions) for flops, inversions in lane_chains]
        if arguments.top:
            module = netlist.only_module(arguments.top)
            chains = chains_of(Level(module, kit, {LANE: lane}), lane_chains)
            for index, (flops, inversions) in enumerate(chains):
                lanes = sorted({flop[0] for flop in flops if not isinstance(flop, str)})
                through = f", through {' '.join(lanes)}" if lanes else ""
                print(f"{module.name} chain {index}: {length(flops)} flops, {inversions} inversions{through}")
    except ChainError as error:
        print(f"FAIL scan chains: {error}")
        sys.exit(1)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(harness(module, chains))


if __name__ == "__main__":
    main()
