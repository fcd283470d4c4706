#!/usr/bin/env python3
# =====================================================================
# view_changes.py     Arcs of two Liberty timing views of one block
# =====================================================================
#
# Compares the timing view of a block before and after a change, table
# by table. Each table is keyed by its pin, related pin, timing type and
# kind (cell_rise, rise_constraint and so on) and stands for its largest
# entry. The report lists the tables whose largest entry moved most, and
# fails when a table is found in one view alone or a view holds no
# table, since the two views then do not describe the same ports.
#
# Usage: view_changes.py BEFORE.lib AFTER.lib [COUNT]

import re
import sys

GROUP = re.compile(r"([A-Za-z_0-9]+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"([A-Za-z_0-9]+)\s*:\s*(.*?)\s*;?\s*$")
NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE]-?\d+)?")


class ViewError(Exception):
    pass


def tables(path):
    """Largest entry of each timing table, by pin, related pin, type and kind."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    stack = []
    found = {}
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        group = GROUP.match(stripped)
        if group:
            stack.append((group.group(1), group.group(2).strip().strip('"'), {}))
            continue
        if stripped.startswith("}"):
            if not stack:
                raise ViewError(f"{path}:{number}: a group closes that never opened")
            stack.pop()
            continue
        if stripped.startswith("values"):
            values = [float(value) for value in NUMBER.findall(stripped)]
            pins = [item for item in stack if item[0] == "pin"]
            arcs = [item for item in stack if item[0] == "timing"]
            if not pins or not arcs:
                continue
            if not values:
                raise ViewError(f"{path}:{number}: a table without values")
            attributes = arcs[-1][2]
            key = (pins[-1][1], attributes.get("related_pin", ""),
                   attributes.get("timing_type", "combinational"), stack[-1][0])
            found[key] = max(found.get(key, values[0]), max(values))
            continue
        attribute = ATTRIBUTE.match(stripped)
        if attribute and stack:
            stack[-1][2][attribute.group(1)] = attribute.group(2).strip('"')
    if stack:
        raise ViewError(f"{path}: {len(stack)} groups never close")
    if not found:
        raise ViewError(f"{path}: no timing table")
    return found


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__ if __doc__ else "usage: view_changes.py BEFORE.lib AFTER.lib [COUNT]")
        return 2
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 5
    try:
        before = tables(sys.argv[1])
        after = tables(sys.argv[2])
    except (OSError, ViewError) as error:
        print(f"view_changes: {error}")
        return 1
    alone = sorted(set(before) ^ set(after))
    for key in alone:
        side = "before" if key in before else "after"
        print(f"view_changes: only {side}: {' '.join(key)}")
    changes = sorted(((after[key] - before[key], key) for key in before if key in after),
                     key=lambda item: -abs(item[0]))
    ports = [item for item in changes if item[1][2] != "minimum_period"]
    print(f"view_changes: {len(before)} tables before, {len(after)} after, {len(alone)} in one alone")
    for change, key in [item for item in changes if item[1][2] == "minimum_period"][:1]:
        print(f"view_changes: minimum period of {key[0]} {before[key]:.2f} -> {after[key]:.2f} ({change:+.2f})")
    for change, key in ports[:count]:
        print(f"view_changes: {key[0]} from {key[1] or '-'} {key[2]} {key[3]} "
              f"{before[key]:.2f} -> {after[key]:.2f} ({change:+.2f})")
    if ports:
        print(f"view_changes: largest port table change {abs(ports[0][0]):.2f}")
    return 1 if alone else 0


if __name__ == "__main__":
    sys.exit(main())
