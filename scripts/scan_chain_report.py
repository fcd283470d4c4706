#!/usr/bin/env python3
# =====================================================================
# scan_chain_report.py  Scan chains traced through the final netlists
# =====================================================================

import argparse
import csv
import os
import re
import sys

SLICE_MODULE = "wsi_slice"
TILE_MODULE = "wsi_tile"
SCAN_FLOP = re.compile(r"SDFH")
LOCKUP_LATCH = re.compile(r"DLL")
BUFFERS = re.compile(r"(BUF|HB)")
INVERTERS = re.compile(r"INV")
CLOCK_GATES = re.compile(r"ICG")
SPARE = re.compile(r"^spare_([a-z0-9]+)_([a-z]+[0-9]*)_([0-9]+)$")
HIERARCHY = "/"


class ChainError(Exception):
    pass


# ---------------------------------------------------------------------
# Pin directions
# ---------------------------------------------------------------------

def lef_directions(paths):
    directions = {}
    for path in paths:
        macro, pin = None, None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro, pin = None, None
    return directions


# ---------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------

class Module:
    def __init__(self, name, text):
        self.name = name
        self.ports = {}
        for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;",
                                 text, re.M):
            direction, msb, lsb, port = match.groups()
            bits = [port] if msb is None else ["%s[%d]" % (port, i) for i in bit_range(int(msb), int(lsb))]
            self.ports[port] = (direction.upper(), bits)
        self.instances = {}
        body = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", text, flags=re.M)
        for match in re.finditer(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
            cell, name, connections = match.groups()
            if cell in ("module", "endmodule", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", connections, re.S):
                nets = pin.group(2).strip("{} \n").replace("\n", " ")
                pins[pin.group(1)] = [n.strip() for n in nets.split(",") if n.strip()]
            self.instances[name.lstrip("\\").strip()] = (cell, pins)

    def port_direction(self, port):
        return self.ports[re.sub(r"\[\d+\]$", "", port)][0]


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_modules(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ChainError("netlist %s is missing" % path)
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = Module(match.group(1), match.group(0))
    return modules


# ---------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------

class Connectivity:
    """Loads and drivers of every net of one module, by bit."""

    def __init__(self, module, directions, modules):
        self.module = module
        self.loads = {}
        self.driver = {}
        self.pins = {}
        for port, (direction, bits) in module.ports.items():
            for bit in bits:
                if direction == "INPUT":
                    self.driver[bit] = ("PORT", bit)
                else:
                    self.loads.setdefault(bit, []).append(("PORT", bit))
        for name, (cell, pins) in module.instances.items():
            bit_pins = {}
            for pin, nets in pins.items():
                if cell in modules:
                    bits = modules[cell].ports[pin][1]
                    direction = modules[cell].ports[pin][0]
                else:
                    if cell not in directions or pin not in directions[cell]:
                        raise ChainError("no direction for pin %s of cell %s" % (pin, cell))
                    bits = [pin] if len(nets) == 1 else ["%s[%d]" % (pin, i) for i in range(len(nets) - 1, -1, -1)]
                    direction = directions[cell][pin]
                if len(bits) != len(nets):
                    raise ChainError("%s.%s has %d nets for %d bits" % (name, pin, len(nets), len(bits)))
                for bit, net in zip(bits, nets):
                    bit_pins[bit] = net
                    if direction == "OUTPUT":
                        self.driver[net] = (name, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
            self.pins[name] = bit_pins

    def cell(self, name):
        return self.module.instances[name][0]

    def net(self, name, pin):
        return self.pins[name].get(pin)

    def clock_port(self, name, pin="CLK"):
        net = self.net(name, pin)
        for _ in range(64):
            if net is None or net not in self.driver:
                break
            source, source_pin = self.driver[net]
            if source == "PORT":
                return source_pin
            cell = self.cell(source)
            if CLOCK_GATES.match(cell):
                net = self.net(source, "CLK")
            elif BUFFERS.match(cell) or INVERTERS.match(cell):
                net = self.net(source, "A")
            else:
                break
        raise ChainError("no clock port found for %s" % name)


# ---------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------

class Chain:
    def __init__(self):
        self.flops = []
        self.clocks = []
        self.latches = []
        self.inversions = 0


def next_sinks(wiring, net, end_port, blocks):
    """Scan sinks reached from a net through buffers and inverters, with
    the inversions on the way."""
    found = []
    frontier = [(net, 0)]
    seen = {net}
    while frontier:
        current, inverted = frontier.pop()
        for name, pin in wiring.loads.get(current, []):
            if name == "PORT":
                if pin == end_port:
                    found.append(("end", name, pin, inverted))
                continue
            cell = wiring.cell(name)
            if pin == "SI" and SCAN_FLOP.match(cell):
                found.append(("flop", name, pin, inverted))
            elif pin == "D" and LOCKUP_LATCH.match(cell):
                found.append(("latch", name, pin, inverted))
            elif cell in blocks and pin.startswith("scan_in["):
                found.append(("block", name, pin, inverted))
            elif pin == "A" and (BUFFERS.match(cell) or INVERTERS.match(cell)):
                output = wiring.net(name, "Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    frontier.append((output, inverted + (1 if INVERTERS.match(cell) else 0)))
    return found


def trace(wiring, scan_in, scan_out, blocks, prefix=""):
    chain = Chain()
    net = scan_in
    visited = set()
    while True:
        sinks = next_sinks(wiring, net, scan_out, blocks)
        if not sinks:
            raise ChainError("%s: the chain stops at net %s" % (scan_in, net))
        if len(sinks) > 1:
            raise ChainError("%s: net %s fans out to %d scan inputs (%s)"
                             % (scan_in, net, len(sinks), ", ".join(s[1] for s in sinks[:3])))
        kind, name, pin, inverted = sinks[0]
        chain.inversions += inverted
        if kind == "end":
            return chain
        if name in visited:
            raise ChainError("%s: the chain returns to %s" % (scan_in, name))
        visited.add(name)
        if kind == "flop":
            chain.flops.append((prefix + name, wiring.cell(name), wiring.clock_port(name)))
            chain.inversions += 1
            net = wiring.net(name, "QN")
        elif kind == "latch":
            chain.latches.append(prefix + name)
            add_clock(chain, wiring.clock_port(name))
            net = wiring.net(name, "Q")
        else:
            index = int(re.search(r"\[(\d+)\]", pin).group(1))
            inner = blocks[wiring.cell(name)][index]
            clock = wiring.clock_port(name, "core_clk")
            chain.flops.extend((prefix + name + HIERARCHY + flop, cell, clock) for flop, cell, _ in inner.flops)
            chain.latches.extend(prefix + name + HIERARCHY + latch for latch in inner.latches)
            chain.inversions += inner.inversions
            net = wiring.net(name, "scan_out[%d]" % index)
        for _, _, clock in chain.flops[-1:]:
            add_clock(chain, clock)
        if net is None:
            raise ChainError("%s: %s has no output net" % (scan_in, name))


def add_clock(chain, clock):
    if clock not in chain.clocks:
        chain.clocks.append(clock)


def trace_module(module, directions, modules, blocks):
    wiring = Connectivity(module, directions, modules)
    inputs = module.ports["scan_in"][1][::-1]
    outputs = module.ports["scan_out"][1][::-1]
    if len(inputs) != len(outputs):
        raise ChainError("%s: %d scan inputs and %d scan outputs" % (module.name, len(inputs), len(outputs)))
    chains = [trace(wiring, scan_in, scan_out, blocks) for scan_in, scan_out in zip(inputs, outputs)]

    # Every scan flop of the module itself sits on one chain, but the
    # spares, which sit on none
    flops = {name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}
    spares = {name for name in flops if SPARE.match(name)}
    own = flops - spares
    chained = {flop for chain in chains for flop, _, _ in chain.flops if HIERARCHY not in flop}
    if spares & chained:
        stray = sorted(spares & chained)
        raise ChainError("%s: %d of %d scan flops of spare cells on a chain (%s)" % (module.name, len(stray),
                         len(spares), stray[0]))
    if own != chained:
        missing = sorted(own - chained)
        raise ChainError("%s: %d of %d scan flops on no chain%s" % (module.name, len(missing), len(own),
                         (" (" + missing[0] + ")") if missing else ""))
    return wiring, inputs, outputs, chains, len(spares)


# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------

def partition_of(chain):
    return chain.flops[0][0].split(HIERARCHY)[0] if HIERARCHY in chain.flops[0][0] else None


def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of the slice and tile netlists.")
    parser.add_argument("--slice", default="build/slice/6_final.v", help="final slice netlist")
    parser.add_argument("--tile", default="build/tile/6_final.v", help="final tile netlist")
    parser.add_argument("--output", default="build/release/scan_chains.csv")
    parser.add_argument("--flops", default="build/release/scan_chain_flops.csv", help="flop order of every chain")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef")]
    try:
        directions = lef_directions(lefs)
        slice_modules = read_modules([arguments.slice])
        if SLICE_MODULE not in slice_modules:
            raise ChainError("no module %s in %s" % (SLICE_MODULE, arguments.slice))
        modules = read_modules([arguments.tile])
        modules[SLICE_MODULE] = slice_modules[SLICE_MODULE]
        if TILE_MODULE not in modules:
            raise ChainError("no module %s in %s" % (TILE_MODULE, arguments.tile))

        # Slice partition alone, then the tile around its copies
        _, slice_in, slice_out, slice_chains, slice_spares = trace_module(modules[SLICE_MODULE], directions, {}, {})
        blocks = {SLICE_MODULE: slice_chains}
        _, tile_in, tile_out, tile_chains, tile_spares = trace_module(modules[TILE_MODULE], directions,
                                                                       {SLICE_MODULE: modules[SLICE_MODULE]}, blocks)
    except ChainError as problem:
        print("scan_chain_report: %s" % problem)
        return 1

    rows = []
    for design, inputs, outputs, chains in ((SLICE_MODULE, slice_in, slice_out, slice_chains),
                                            (TILE_MODULE, tile_in, tile_out, tile_chains)):
        for index, (scan_in, scan_out, chain) in enumerate(zip(inputs, outputs, chains)):
            instance = partition_of(chain) if design == TILE_MODULE else None
            if instance is None:
                units = {flop.split(".")[0] for flop, _, _ in chain.flops}
                instance = "u_spine" if design == TILE_MODULE and "u_spine" in units else "-"
            partition = "slice" if design == SLICE_MODULE or "u_slice" in instance else "spine"
            rows.append({"design": design, "chain": index, "partition": partition, "instance": instance,
                         "scan_in": scan_in, "scan_out": scan_out, "length": len(chain.flops),
                         "inversions": chain.inversions, "first_flop": chain.flops[0][0] if chain.flops else "-",
                         "last_flop": chain.flops[-1][0] if chain.flops else "-",
                         "clocks": " ".join(chain.clocks), "lockup_latches": " ".join(chain.latches) or "-",
                         "chain_object": chain})

    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    fields = ["design", "chain", "partition", "instance", "scan_in", "scan_out", "length", "inversions",
              "first_flop", "last_flop", "clocks", "lockup_latches"]
    with open(arguments.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)
    with open(arguments.flops, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["design", "chain", "position", "flop", "cell", "clock"])
        for row in rows:
            for position, (flop, cell, clock) in enumerate(row["chain_object"].flops):
                writer.writerow([row["design"], row["chain"], position, flop, cell, clock])

    # Summary
    for design, spares in ((SLICE_MODULE, slice_spares), (TILE_MODULE, tile_spares)):
        lengths = [row["length"] for row in rows if row["design"] == design]
        print("%-10s %3d chains, %d flops, lengths %d to %d" % (design, len(lengths), sum(lengths),
                                                                 min(lengths), max(lengths)))
        print("%-10s spares: %d scan flops of spare cells, on no chain" % (design, spares))
    for row in rows:
        if row["lockup_latches"] != "-":
            print("%-10s chain %d: clocks %s, lockup latches %s" % (row["design"], row["chain"], row["clocks"],
                                                                    row["lockup_latches"]))
    print("scan_chain_report: %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
