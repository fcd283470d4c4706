#!/usr/bin/env python3
# =====================================================================
# cell_counts.py      Cell counts by RTL unit and layout class
# =====================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import section, spare_parts, statements  # noqa: E402

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
WRAPPERS = ("clock_gate", "staging_ram", "synchronizer", "reset_synchronizer")
NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^%s\s+%s\s*\(" % (NAME, NAME), re.S)
SKIPPED = ("input", "output", "inout", "wire", "assign", "supply0", "supply1")

# Cells that the layout adds, by name, after the tie cells
HOLD = re.compile(r"^hold\d+$")
ADDED = (
    ("Hold buffers",          HOLD),
    ("Port buffers",          re.compile(r"^(input|output)\d+$|_port_buffer\d*$")),
    ("Clock tree",            re.compile(r"^(clkbuf_|clkload\d|clock_|macro_clock_buffer_)")),
    ("Repair buffers",        re.compile(r"^(rebuffer|split|wire|max_length|max_cap|load_slew|fanout|gain)\d+$")),
    ("Repair logic",          re.compile(r"^remap\d+$")),
    ("Scan lockup latches",   re.compile(r"^scan_lockup_")),
)


class CountError(Exception):
    pass


# ---------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------

def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    current = None
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] == "endmodule":
            current = None
            words = words[1:]
        if not words:
            continue
        body = " ".join(words)
        if words[0] == "module":
            match = re.match(r"module\s+%s" % NAME, body)
            if not match:
                raise CountError("%s: unparsed module line: %.60s" % (path, body))
            current = plain(match.group(1))
            modules[current] = []
        elif words[0] in SKIPPED:
            continue
        elif current is None:
            raise CountError("%s: statement outside a module: %.60s" % (path, body))
        else:
            match = INSTANCE.match(body)
            if not match:
                raise CountError("%s: unparsed line in %s: %.60s" % (path, current, body))
            modules[current].append((plain(match.group(1)), plain(match.group(2))))
    if not modules:
        raise CountError("%s: no module" % path)
    return modules


def kind(master):
    match = CELL.match(master)
    if not match:
        return "macro"
    base = match.group(1)
    if base.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith(("BUF", "HB", "TIE")):
        return "buffer"
    return "logic"


# ---------------------------------------------------------------------
# Counts by unit
# ---------------------------------------------------------------------

def base_module(name):
    return re.sub(r"(\$\d+|__[0-9a-f]+)$", "", name)


def spare_counts(names):
    """Spares and their ties among instance names, counted apart."""
    kinds = [spare_parts(name) for name in names]
    ties = sum(1 for parts in kinds if parts and parts[1] == "tie")
    return sum(1 for parts in kinds if parts) - ties, ties


def unit_counts(modules, top, folded):
    if top not in modules:
        raise CountError("no module %s in the netlist" % top)
    units = {}

    def walk(module, path, unit):
        if unit not in units:
            units[unit] = {"module": base_module(module), "cells": 0, "flop": 0, "gate": 0, "inverter": 0,
                           "buffer": 0, "logic": 0, "macro": 0}
        for master, instance in modules[module]:
            if spare_parts(instance):
                continue
            if master in modules:
                child = path + [instance]
                walk(master, child, unit if base_module(master) in folded else "/".join(child))
            else:
                counts = units[unit]
                counts[kind(master)] += 1
                if kind(master) != "macro":
                    counts["cells"] += 1

    walk(top, [], "(top)")
    return sorted(units.items(), key=lambda item: (item[0] != "(top)", item[0]))


def read_totals(path):
    totals = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[1].isdigit():
                totals[words[0]] = int(words[1])
    for key in ("cells", "flops"):
        if key not in totals:
            raise CountError("%s: no %s line" % (path, key))
    return totals


def report_units(arguments):
    modules = read_netlist(arguments.netlist)
    rows = unit_counts(modules, arguments.top, set(arguments.fold))
    columns = ("cells", "flop", "gate", "inverter", "buffer", "logic", "macro")
    print("%-28s %-20s %7s %7s %6s %9s %8s %7s %6s" % ("unit", "module", "cells", "flops", "gates",
                                                     "inverters", "buffers", "logic", "macros"))
    total = {key: 0 for key in columns}
    for unit, counts in rows:
        print("%-28s %-20s %7d %7d %6d %9d %8d %7d %6d" % ((unit, counts["module"]) +
                                                         tuple(counts[key] for key in columns)))
        for key in columns:
            total[key] += counts[key]
    print("%-28s %-20s %7d %7d %6d %9d %8d %7d %6d" % (("total", arguments.top) +
                                                     tuple(total[key] for key in columns)))
    spares, ties = spare_counts(instance for cells in modules.values() for _, instance in cells)
    print("%-28s %d spare cells and %d tie cells, not counted" % ("spares", spares, ties))

    # The synthesis run counts the same netlist in its own way
    totals = read_totals(arguments.totals)
    if total["cells"] + total["macro"] != totals["cells"] or total["flop"] != totals["flops"]:
        raise CountError("netlist reads %d cells and %d flops, synthesis reported %d and %d"
                         % (total["cells"] + total["macro"], total["flop"], totals["cells"], totals["flops"]))
    print("cells and flops agree with %s" % arguments.totals)


# ---------------------------------------------------------------------
# Cells that the layout adds
# ---------------------------------------------------------------------

def read_layout(path):
    with open(path) as handle:
        text = handle.read()
    declared = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    if not declared:
        raise CountError("%s: no COMPONENTS section" % path)
    components = {}
    for words in statements(section(text, "COMPONENTS")):
        if words[0] == "-":
            components[words[1].replace("\\", "")] = words[2]
    if len(components) != int(declared.group(1)):
        raise CountError("%s: %d components read, %s declared" % (path, len(components), declared.group(1)))
    nets = section(text, "NETS")
    if not nets:
        raise CountError("%s: no NETS section" % path)
    loads = {}
    for words in statements(nets):
        if words[0] != "-":
            continue
        connections = " ".join(words[2:]).split(" + ")[0].replace("\\", "")
        pins = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", connections)
        for instance, pin in pins:
            if pin == "Y" and HOLD.match(instance):
                loads[instance] = [member for member in pins if member != (instance, pin)]
    return components, loads


def hold_ends(components, loads):
    """Counts hold buffers by the kind of pin that their chain ends at."""
    fed = {instance for sinks in loads.values() for instance, pin in sinks if HOLD.match(instance)}
    ends = {}
    for first in loads:
        if first in fed:
            continue
        chain = [first]
        kinds = set()
        for buffer in chain:
            for instance, pin in loads[buffer]:
                master = components.get(instance)
                if HOLD.match(instance) and pin == "A":
                    chain.append(instance)
                elif instance == "PIN" or master is None:
                    kinds.add("port")
                elif kind(master) == "macro":
                    kinds.add("macro or block pin")
                elif kind(master) == "flop":
                    kinds.add("scan input" if pin == "SI" else "flop data input")
                else:
                    kinds.add("logic")
        label = kinds.pop() if len(kinds) == 1 else "several kinds"
        ends[label] = ends.get(label, 0) + len(chain)
    return ends


def flat_cells(modules, top):
    if top not in modules:
        raise CountError("no module %s in the netlist" % top)
    return {instance: master for master, instance in modules[top]}


def placed_count(log):
    found = None
    with open(log) as handle:
        for line in handle:
            match = re.match(r"^placed cells\s+(\d+)\s*$", line)
            if match:
                found = int(match.group(1))
    if found is None:
        raise CountError("%s: no placed cells line" % log)
    return found


def report_layout(arguments):
    synthesized = flat_cells(read_netlist(arguments.synth), arguments.top)
    components, loads = read_layout(arguments.def_file)
    classes = {label: 0 for label, _ in ADDED}
    classes["Tie cells"] = 0
    unknown = []
    taps = fillers = 0
    blocks = 0
    kept = resized = swapped = removed = 0
    spares, ties = spare_counts(components)
    for name, master in components.items():
        if spare_parts(name):
            continue
        if master.startswith("TAPCELL"):
            taps += 1
        elif master.startswith(PHYSICAL):
            fillers += 1
        elif kind(master) == "macro":
            blocks += 1
        elif name in synthesized:
            before = synthesized[name]
            if before == master:
                kept += 1
            elif kind(before) == "flop" and master.startswith("SDF") and not before.startswith("SDF"):
                swapped += 1
            else:
                resized += 1
        elif master.startswith("TIE"):
            classes["Tie cells"] += 1
        else:
            for label, pattern in ADDED:
                if pattern.search(name):
                    classes[label] += 1
                    break
            else:
                unknown.append(name)
    if unknown:
        raise CountError("%d added cells of no known class, such as %s" % (len(unknown), ", ".join(unknown[:5])))
    for name, master in synthesized.items():
        if name not in components and kind(master) != "macro":
            removed += 1

    synthesized_cells = sum(1 for master in synthesized.values() if kind(master) != "macro")
    print("%-44s %s" % ("Layout of " + arguments.top, arguments.def_file))
    placed = sum(1 for name, master in components.items()
                 if not master.startswith(PHYSICAL) and kind(master) != "macro" and not spare_parts(name))
    added = sum(classes.values())
    print("%-44s %7d" % ("Synthesized cells", synthesized_cells))
    print("%-44s %7d" % ("  of which scan flops swapped in", swapped))
    print("%-44s %7d" % ("  of which resized or Vt swapped", resized))
    for label in ("Port buffers", "Clock tree", "Hold buffers", "Repair buffers", "Repair logic", "Tie cells",
                  "Scan lockup latches"):
        print("%-44s %+7d" % (label, classes[label]))
    print("%-44s %+7d" % ("Synthesized cells removed", -removed))
    print("%-44s %7d" % ("Placed cells", placed))
    print("%-44s %7d" % ("Taps (not counted)", taps))
    print("%-44s %7d" % ("Fillers (not counted)", fillers))
    print("%-44s %7d" % ("Macros and blocks (not counted)", blocks))
    print("%-44s %7d" % ("Spare cells (not counted)", spares))
    print("%-44s %7d" % ("Spare tie cells (not counted)", ties))
    ends = hold_ends(components, loads)
    for label in sorted(ends, key=lambda label: -ends[label]):
        print("%-44s %7d" % ("Hold buffers ending at " + label, ends[label]))

    if sum(ends.values()) != classes["Hold buffers"]:
        raise CountError("%d hold buffers in chains, %d placed" % (sum(ends.values()), classes["Hold buffers"]))
    if synthesized_cells + added - removed != placed:
        raise CountError("classes add up to %d, %d placed" % (synthesized_cells + added - removed, placed))
    # The stage log may count the spares and ties in with the design
    if arguments.log:
        logged = placed_count(arguments.log)
        if logged == placed:
            print("placed cells agree with %s" % arguments.log)
        elif logged == placed + spares + ties and spares + ties:
            print("placed cells agree with %s, which counts the %d spares and ties in" % (arguments.log, spares + ties))
        else:
            raise CountError("%s reports %d placed cells, the DEF holds %d and %d spares and ties"
                             % (arguments.log, logged, placed, spares + ties))


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Counts cells by RTL unit or by what the layout added.")
    commands = parser.add_subparsers(dest="command", required=True)

    units = commands.add_parser("units", help="counts by unit of a netlist that keeps the hierarchy")
    units.add_argument("netlist")
    units.add_argument("--top", required=True)
    units.add_argument("--totals", required=True, help="cells and flops as synthesis counted them")
    units.add_argument("--fold", nargs="*", default=list(WRAPPERS), help="modules counted in their parent")

    layout = commands.add_parser("layout", help="cells that the layout added to the synthesized netlist")
    layout.add_argument("--synth", required=True, help="flat synthesized netlist")
    layout.add_argument("--def", dest="def_file", required=True, help="final DEF")
    layout.add_argument("--top", required=True)
    layout.add_argument("--log", help="stage log whose placed cells line must agree")

    arguments = parser.parse_args()
    try:
        if arguments.command == "units":
            report_units(arguments)
        else:
            report_layout(arguments)
    except (CountError, OSError) as error:
        print("FAIL  %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
